#!/usr/bin/env python3
# Netlist against RTL with eqcheck

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
MACRO_LIBS = ["fakeregfile_64x64.lib", "fakeregfile_128x64.lib"]


def libraries():
    found = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found += glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (family, flavour)))
    return found + [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]


def drop_output(text, top, port):
    # Turn a port of the top module into a plain wire
    start = re.search(r"^module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("equivalence: no module %s in the netlist" % top)
    header_end = text.index(");", start.end())
    header = text[start.start():header_end]
    header = re.sub(r",\s*\\?%s\b(?=\s*[,)]|\s*$)" % re.escape(port), "", header)
    header = re.sub(r"\(\s*\\?%s\s*,\s*" % re.escape(port), "(", header)
    body = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2",
                  text[header_end:], count=1, flags=re.M)
    return text[:start.start()] + header + body


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sources", required=True, help="file that lists the RTL, one a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", help="stage folder of the synthesis run")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    arguments = parser.parse_args()

    # Work in the real folder, with the inputs one folder below
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    sources = [os.path.realpath(line.strip()) for line in open(arguments.sources) if line.strip()]

    # Copy the netlist, without the scan outputs that the RTL ties to zero
    text = open(arguments.netlist).read()
    if arguments.scan:
        text = drop_output(text, arguments.top, "scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as netlist:
        netlist.write(text)
    if arguments.stages:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    # Write the reference
    print("equivalence: writing the reference of %s" % arguments.top, flush=True)
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", "in/ref.v", "--findings", "in/findings.txt"]
    for library in libraries():
        command += ["--lib", library]
    for module in arguments.blackbox:
        command += ["--blackbox", module]
    if arguments.scan:
        command += ["--remove-port", "scan_out"]
    subprocess.run(command + sources, cwd=work, check=True)
    kinds = {line.split()[0] for line in open(os.path.join(inputs, "findings.txt")) if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}
    if loose:
        print("equivalence: the reference leaves values open (%s), so an x of the RTL matches any value" % ", ".join(sorted(loose)))

    # Write the job
    clocks = arguments.clock or ["clk"]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % arguments.top,
        "verilog_design2_top: '%s'" % arguments.top,
        "liberty_files: %s" % quoted(libraries()),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
        "budget_wall_s: %d" % arguments.wall,
        "threads: %d" % arguments.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # The lockup latches of the scan chains have no partner in the RTL, which the control rule refuses
    if len(clocks) > 1 or arguments.scan:
        lines.append("control_rule: off")
    if arguments.scan:
        lines.append("constants: {scan_en: 0}")
    if arguments.stages:
        lines.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Run the proof
    print("equivalence: proving %s against the RTL in %s" % (arguments.netlist, work), flush=True)
    started = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        out.write(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print("equivalence: %s (exit %d, %.0f s)" % (verdict[-1].split("] ", 2)[-1] if verdict else "no verdict",
                                                 result.returncode, time.time() - started))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
