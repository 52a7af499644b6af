#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import glob
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|memory)\s*\(", line):
                    sequential.add(cell)
    return directions, functions, sequential


def read_netlist(path):
    """Instances with their pin connections, and the top's input ports."""
    instances = {}
    inputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    if match.group(1) is None:
                        inputs.add(match.group(3))
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add("%s[%d]" % (match.group(3), bit))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if line.strip().startswith(");"):
                instances[current[1]] = (current[0], current[2])
                current = None
                continue
            match = PIN.match(line)
            if match:
                net = match.group(2).strip()
                if net.startswith("{"):
                    # Split a concatenation on a bus pin, most significant bit first
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        current[2]["%s[%d]" % (match.group(1), len(bits) - 1 - index)] = bit
                elif net.lstrip("\\").strip():
                    current[2][match.group(1)] = net.lstrip("\\").strip()
    return instances, inputs


def base_name(instance):
    """Register name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Patterns:
    """Random values of the cones' inputs, the same for both netlists, one bit a pattern."""

    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def value(self, name):
        if name not in self.values:
            digest = hashlib.sha256(("%d:%s" % (self.seed, name)).encode()).digest()
            generator = random.Random(digest)
            self.values[name] = generator.getrandbits(self.count)
        return self.values[name]

    def evaluate(self, function, inputs):
        if function not in self.compiled:
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([01])\b", lambda match: "MASK" if match.group(1) == "1" else "0", text)
            self.compiled[function] = compile(text, function, "eval")
        return eval(self.compiled[function], {"MASK": self.mask}, inputs) & self.mask


def direction(directions, cell, pin):
    pins = directions[cell]
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


class Netlist:
    def __init__(self, path, directions, functions, sequential, patterns):
        self.instances, self.inputs = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.patterns = patterns
        self.sequential = sequential
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise SystemExit("cones: cell %s of %s has no Liberty" % (cell, name))
            for pin, net in pins.items():
                if direction(directions, cell, pin) == "output":
                    self.driver[net] = (name, pin)
        self.registers = {base_name(name): name for name, (cell, _) in self.instances.items() if cell in sequential}
        self.memo = {}

    def is_state(self, name):
        return self.instances[name][0] in self.sequential

    def value(self, net):
        """Value of a net on the random patterns, back to registers, macros and ports."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top not in self.driver:
                if top not in self.inputs:
                    raise SystemExit("cones: net %s has no driver" % top)
                self.memo[top] = self.patterns.value("port:" + top)
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell, pins = self.instances[name]
            if self.is_state(name):
                self.memo[top] = self.patterns.value("state:%s.%s" % (base_name(name), pin))
                stack.pop()
                continue
            fanin = {p: n for p, n in pins.items() if direction(self.directions, cell, p) == "input"}
            missing = [n for n in fanin.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                raise SystemExit("cones: %s/%s of %s has no function in Liberty" % (cell, pin, name))
            self.memo[top] = self.patterns.evaluate(function, {p: self.memo[n] for p, n in fanin.items()})
            stack.pop()
        return self.memo[net]

    def register_value(self, register):
        cell, pins = self.instances[self.registers[register]]
        return {p: self.value(n) for p, n in sorted(pins.items()) if direction(self.directions, cell, p) == "input"}

    def cone(self, nets):
        """Combinational cells behind the nets, and the nets where the cone meets registers and ports."""
        cells = []
        boundary = {}
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                boundary[net] = ("port", net, "")
                continue
            name, pin = self.driver[net]
            if self.is_state(name):
                boundary[net] = ("state", base_name(name), pin)
                continue
            cell, pins = self.instances[name]
            if name not in cells:
                cells.append(name)
            for p, n in pins.items():
                if direction(self.directions, cell, p) == "input":
                    stack.append(n)
        return cells, boundary


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state differs and write their new cones")
    parser.add_argument("released", help="synthesized netlist of the release")
    parser.add_argument("patched", help="synthesized netlist of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect", required=True, help="file of register patterns that the change must touch, one a line")
    parser.add_argument("--out", required=True, help="Tcl file for the layout step")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns, one bit each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read both netlists
    paths = [path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))]
    directions, functions, sequential = read_liberty(paths)
    print("cones: %d cells read from %d Liberty files" % (len(directions), len(paths)))
    patterns = Patterns(arguments.patterns, arguments.seed)
    released = Netlist(arguments.released, directions, functions, sequential, patterns)
    patched = Netlist(arguments.patched, directions, functions, sequential, patterns)
    print("cones: %d and %d registers" % (len(released.registers), len(patched.registers)))

    # Compare every register's next state on the same random patterns
    only_released = sorted(set(released.registers) - set(patched.registers))
    only_patched = sorted(set(patched.registers) - set(released.registers))
    if only_released or only_patched:
        sys.exit("cones: registers differ between the netlists: %s" % (only_released + only_patched)[:10])
    changed = sorted(name for name in patched.registers
                     if patched.register_value(name) != released.register_value(name))
    print("cones: %d registers have a new fan-in" % len(changed))

    # Hold the result to the registers that the RTL change names
    patterns = [line.strip() for line in Path(arguments.expect).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    expected = sorted(name for name in patched.registers
                      if any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
                             for pattern in patterns))
    if changed != expected:
        extra = sorted(set(changed) - set(expected))
        lost = sorted(set(expected) - set(changed))
        sys.exit("cones: the changed registers differ from %s: %d more (%s), %d fewer (%s)"
                 % (arguments.expect, len(extra), extra[:5], len(lost), lost[:5]))

    # Collect the new cones
    d_nets = {}
    for name in changed:
        cell, pins = patched.instances[patched.registers[name]]
        before = released.register_value(name)
        d_nets[name] = {pin: net for pin, net in pins.items()
                        if direction(directions, cell, pin) == "input" and patched.value(net) != before[pin]}
    cells, boundary = patched.cone([net for pins in d_nets.values() for net in pins.values()])
    print("cones: %d cells in the new cones, %d boundary nets" % (len(cells), len(boundary)))

    # Write the cones for the layout step
    with open(arguments.out, "w") as handle:
        handle.write("# Written by eco/eco1/cones.py from %s\n" % arguments.patched)
        handle.write("set eco_registers {\n")
        for name in changed:
            for pin, net in sorted(d_nets[name].items()):
                handle.write("  {%s %s %s}\n" % (name, pin, net))
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name in cells:
            cell, pins = patched.instances[name]
            handle.write("  {%s %s {%s}}\n" % (name, cell, " ".join("%s %s" % item for item in sorted(pins.items()))))
        handle.write("}\n")
        handle.write("set eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            handle.write("  {%s %s %s %s}\n" % (net, kind, name, pin or "-"))
        handle.write("}\n")

    # Summarize
    with open(arguments.report, "w") as handle:
        handle.write("registers with a new fan-in: %d\n" % len(changed))
        for name in changed:
            handle.write("  %s\n" % name)
        handle.write("cells in the new cones: %d\n" % len(cells))
        counts = {}
        for name in cells:
            counts[patched.instances[name][0]] = counts.get(patched.instances[name][0], 0) + 1
        for cell, count in sorted(counts.items(), key=lambda item: -item[1]):
            handle.write("  %5d %s\n" % (count, cell))
        handle.write("boundary nets: %d\n" % len(boundary))
        for net, (kind, name, pin) in sorted(boundary.items(), key=lambda item: item[1]):
            handle.write("  %s %s %s\n" % (kind, name, pin))
    print("cones: wrote %s and %s" % (arguments.out, arguments.report))


if __name__ == "__main__":
    main()
