#!/usr/bin/env python3
# Floorplan step on real and oversized netlists

import argparse
import os
import re
import subprocess
import sys

FLOORPLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
KEYWORDS = ("module", "input", "output", "wire", "inout", "assign")


# Split a netlist into instance statements and other lines
def statements(path):
    with open(path) as netlist:
        lines = iter(netlist)
        for line in lines:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                yield None, [line]
                continue
            block = [line]
            while not block[-1].rstrip().endswith(";"):
                block.append(next(lines))
            yield found.group(1), block


# Write each standard cell as often as copies(index) says, with every extra copy renamed
def rewrite(source, target, copies):
    index = 0
    with open(target, "w") as out:
        for master, block in statements(source):
            if master is None or master.startswith("fakeregfile") or master == "dpd_chain":
                out.writelines(block)
                continue
            for copy in range(copies(index)):
                if copy == 0:
                    out.writelines(block)
                else:
                    name = INSTANCE.match(block[0]).group(2)
                    out.write(block[0].replace(name, name + "_extra%d" % copy, 1))
                    out.writelines(block[1:])
            index += 1


def drop_instance(source, target, name):
    with open(target, "w") as out:
        for master, block in statements(source):
            if master is not None and INSTANCE.match(block[0]).group(2) == name:
                continue
            out.writelines(block)


def resize_abstract(source, target, grow):
    with open(source) as lef, open(target, "w") as out:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            if words[:1] == ["SIZE"] and macro == "dpd_chain":
                line = "  SIZE %.3f BY %.3f ;\n" % (float(words[1]), float(words[3]) + grow)
            out.write(line)


failures = []


def expect(name, arguments, passes, message, work):
    out = os.path.join(work, name, "outline.mk")
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([sys.executable, FLOORPLAN] + arguments + ["--out", out], capture_output=True, text=True)
    said = (result.stdout + result.stderr).strip().splitlines()
    last = said[-1] if said else "(no output)"
    if passes:
        good = result.returncode == 0 and os.path.exists(out)
    else:
        good = result.returncode != 0 and not os.path.exists(out) and message in result.stderr
    print("floorplan test: %-28s exit %d, %s: %s" % (name, result.returncode, "as expected" if good else "WRONG", last))
    if not good:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser(description="Run the floorplan step on the real netlists and on ones it must refuse")
    parser.add_argument("--chain-netlist", required=True)
    parser.add_argument("--array-netlist", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Make the bad inputs from the real ones
    print("floorplan test: writing bad inputs in %s" % work)
    chain_more = os.path.join(work, "chain_fifth_more.v")
    rewrite(arguments.chain_netlist, chain_more, lambda index: 2 if index % 5 == 0 else 1)
    chain_less = os.path.join(work, "chain_fifth_less.v")
    rewrite(arguments.chain_netlist, chain_less, lambda index: 0 if index % 5 == 0 else 1)
    array_more = os.path.join(work, "array_nine_times.v")
    rewrite(arguments.array_netlist, array_more, lambda index: 9)
    array_seven = os.path.join(work, "array_seven_partitions.v")
    drop_instance(arguments.array_netlist, array_seven, "u_chain7")
    taller = os.path.join(work, "dpd_chain_taller.lef")
    resize_abstract(arguments.partition_lef, taller, 0.432)

    chain = ["chain", "--netlist"]
    array = ["array", "--partition-lef"]
    expect("chain_real", chain + [arguments.chain_netlist], True, "", work)
    expect("chain_fifth_more", chain + [chain_more], False, "utilization", work)
    expect("chain_fifth_less", chain + [chain_less], False, "utilization", work)
    expect("array_real", array + [arguments.partition_lef, "--netlist", arguments.array_netlist], True, "", work)
    expect("array_nine_times", array + [arguments.partition_lef, "--netlist", array_more], False, "utilization", work)
    expect("array_seven_partitions", array + [arguments.partition_lef, "--netlist", array_seven], False,
           "holds 8 partitions", work)
    expect("array_taller_partition", array + [taller, "--netlist", arguments.array_netlist], False,
           "not the frozen", work)

    if failures:
        print("floorplan test: FAILED %s" % ", ".join(failures))
        sys.exit(1)
    print("floorplan test: passed")


if __name__ == "__main__":
    main()
