#!/usr/bin/env python3
# Scan chain map of the array

import argparse
import gzip
import re
import sys
from pathlib import Path

GENERATOR = "scripts/handoff_chains.py"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


class Fault(Exception):
    pass


def read_liberty(paths):
    """Each cell's pins by direction, its output functions, and whether it holds a flip-flop or a latch."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "kind": "logic"})
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"\s*ff\s*\(", line):
                        cell["kind"] = "flop"
                    elif re.match(r"\s*latch\s*\(", line):
                        cell["kind"] = "latch"
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                        if match and match.group(1) == "input":
                            cell["inputs"].add(pin)
                        elif match:
                            cell["outputs"].setdefault(pin, "")
                        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                        if match:
                            cell["outputs"][pin] = match.group(1).replace(" ", "")
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            source = next(iter(cell["inputs"]))
            function = next(iter(cell["outputs"].values())).strip("()")
            if function == source:
                cell["kind"] = "buffer"
            elif function in ("!" + source, source + "'"):
                cell["kind"] = "inverter"
    return cells


class Module:
    """A flat netlist module: its ports, nets, instances and the driver of each net bit."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read_verilog(path):
    tokens = TOKEN.findall(Path(path).read_text().replace("\r", ""))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Fault("%s: expected %s, found %s near token %d" % (path, expected, token, position))
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        """The net bits of a connection, most significant first."""
        if tokens[position] == ")":
            return []
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Fault("%s: %s in a concatenation" % (path, separator))
        if re.match(r"\d+'", token):
            return ["const:" + token]
        name = name_of(token)
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return ["%s[%s]" % (name, index)]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = name_of(take())
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = token
                    if take() == ";":
                        break
            elif token == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise Fault("%s: assign of %d bits from %d" % (path, len(target), len(source)))
                module.aliases.update(zip(target, source))
            else:
                cell = name_of(token)
                name = name_of(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
    return modules


class Tracer:
    """Walks a module backwards from a net to the element that drives it through buffers and inverters."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                submodule = modules[cell]
                for pin, bits in pins.items():
                    ports = submodule.bits(pin)
                    if len(ports) != len(bits):
                        raise Fault("%s.%s has %d bits, connected to %d" % (name, pin, len(ports), len(bits)))
                    for port, bit in zip(ports, bits):
                        if submodule.ports.get(port) == "output":
                            self.drivers[bit] = ("block", name, port)
                continue
            if cell not in cells:
                raise Fault("cell %s of %s has no Liberty view" % (cell, name))
            for pin, bits in pins.items():
                if pin in cells[cell]["outputs"] and bits:
                    self.drivers[bits[0]] = ("cell", name, pin)
        for bit, direction in module.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit, None)

    def net_of(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            raise Fault("%s/%s in %s is not connected" % (instance, pin, self.module.name))
        return bits[0]

    def back(self, net):
        """Elements from the net backwards to a port or a block pin: ([(instance, cell, inverts)], end)."""
        elements = []
        inversions = 0
        while True:
            net = self.module.aliases.get(net, net)
            if net not in self.drivers:
                raise Fault("net %s of %s has no driver" % (net, self.module.name))
            kind, name, pin = self.drivers[net]
            if kind in ("port", "block"):
                return elements, (kind, name, pin, inversions)
            cell = self.module.instances[name][0]
            facts = self.cells[cell]
            if facts["kind"] in ("buffer", "inverter"):
                inversions ^= facts["kind"] == "inverter"
                net = self.net_of(name, next(iter(facts["inputs"])))
            elif facts["kind"] == "flop":
                elements.append((name, cell, inversions ^ (pin == "QN")))
                inversions = 0
                net = self.scan_net(name, cell)
            elif facts["kind"] == "latch":
                elements.append((name, cell, inversions ^ (pin == "QN")))
                inversions = 0
                net = self.net_of(name, "D")
            else:
                raise Fault("%s (%s) drives the scan path at %s in %s" % (name, cell, net, self.module.name))

    def scan_net(self, name, cell):
        """The net at a scan flop's SI pin, or at the scan input of the multiplexer that the stitch put before a plain flop."""
        if "SI" in self.cells[cell]["inputs"]:
            return self.net_of(name, "SI")
        mux = name + "_scan_mux"
        if mux not in self.module.instances:
            raise Fault("flop %s has no scan input" % name)
        return self.net_of(mux, "B2")


def read_map(path):
    """The flow's scan map: {chain: ([instance, ...], end port, flops, latches)}."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        chain = int(words[0])
        elements, _, _, _ = chains.setdefault(chain, ([], None, None, None))
        if words[1] == "end" and len(words) == 8:
            chains[chain] = (elements, words[2], int(words[3]), int(words[5]))
        elif words[1].isdigit() and len(words) == 6 and int(words[1]) == len(elements):
            elements.append(words[2])
        else:
            raise Fault("%s:%d: %s" % (path, number, line.strip()))
    return chains


def compare_with_map(label, traced, mapped, scan_out):
    elements, port, flops, latches = mapped
    names = [name for name, _, _ in traced]
    if names != elements:
        first = next((index for index, pair in enumerate(zip(names, elements)) if pair[0] != pair[1]), min(len(names), len(elements)))
        raise Fault("%s differs from the flow's map at position %d (%d elements traced, %d mapped)" % (label, first, len(names), len(elements)))
    if port != scan_out:
        raise Fault("%s ends at %s, and the flow's map says %s" % (label, scan_out, port))


def main():
    parser = argparse.ArgumentParser(description="Write the map of the array's scan chains from the final netlists")
    parser.add_argument("--netlist", required=True, help="the whole array's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-map", required=True, help="the flow's scan_chains.map of the top")
    parser.add_argument("--partition-map", required=True, help="the flow's scan_chains.map of the partition")
    parser.add_argument("--edges", required=True, help="clock edge of each register in scan shift")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        modules = read_verilog(arguments.netlist)
        top = modules[arguments.top]
        partition = modules[arguments.partition]
        edges = dict(line.split() for line in open(arguments.edges) if line.strip())
        print("handoff_chains: read %d cells, %d instances in %s, %d in %s, %d register edges" %
              (len(cells), len(top.instances), top.name, len(partition.instances), partition.name, len(edges)))

        # Trace the partition's chains from their outputs back to their inputs
        partition_tracer = Tracer(partition, cells, modules)
        partition_map = read_map(arguments.partition_map)
        bodies = {}
        for port in partition.bits("scan_out"):
            elements, (kind, name, _, inversions) = partition_tracer.back(port)
            if kind != "port" or not name.startswith("scan_in["):
                raise Fault("%s's %s is fed from %s %s, not a scan input" % (partition.name, port, kind, name))
            chain = int(re.search(r"\[(\d+)\]", port).group(1))
            if name != "scan_in[%d]" % chain:
                raise Fault("%s's chain to %s starts at %s" % (partition.name, port, name))
            bodies[chain] = (list(reversed(elements)), name, inversions)
            compare_with_map("%s chain %d" % (partition.name, chain), bodies[chain][0], partition_map[chain], port)
        print("handoff_chains: %d chains in %s match the flow's map" % (len(bodies), partition.name))

        # Trace every scan output of the top, through a partition or through the top's own chains
        top_tracer = Tracer(top, cells, modules)
        top_map = read_map(arguments.top_map)
        chains = []
        top_bodies = {}
        for port in top.bits("scan_out"):
            if port not in top_tracer.drivers and top.aliases.get(port, port) not in top_tracer.drivers:
                raise Fault("%s is not driven" % port)
            elements, (kind, name, pin, inversions) = top_tracer.back(port)
            if kind == "block" and not elements:
                body = int(re.search(r"\[(\d+)\]", pin).group(1))
                body_elements, body_input, body_inversions = bodies[body]
                feed = top.instances[name][1]["scan_in"][partition.bits("scan_in").index(body_input)]
                before, (feed_kind, scan_in, _, in_inversions) = top_tracer.back(feed)
                if before or feed_kind != "port":
                    raise Fault("%s/%s is not fed straight from a scan input port" % (name, body_input))
                latches = sum(cells[cell]["kind"] == "latch" for _, cell, _ in body_elements)
                chains.append((scan_in, port, name, body, len(body_elements) - latches, latches,
                               in_inversions ^ body_inversions, inversions))
            elif kind == "port" and elements:
                traced = list(reversed(elements))
                mapped = next((chain for chain, entry in top_map.items() if entry[1] == port), None)
                if mapped is None:
                    raise Fault("%s is in no chain of the top's map" % port)
                compare_with_map("%s chain %d" % (top.name, mapped), traced, top_map[mapped], port)
                top_bodies[mapped] = traced
                latches = sum(cells[cell]["kind"] == "latch" for _, cell, _ in traced)
                chains.append((name, port, "top", mapped, len(traced) - latches, latches, inversions, 0))
            else:
                raise Fault("%s is fed from %s %s, through %d elements" % (port, kind, name, len(elements)))
        inputs = sorted(chain[0] for chain in chains)
        if len(set(inputs)) != len(inputs) or set(inputs) != set(top.bits("scan_in")):
            raise Fault("the chains do not use every scan input once")
        print("handoff_chains: %d chains traced from scan_out to scan_in, %d of the top match the flow's map"
              % (len(chains), len(top_bodies)))

        # Take each register's edge, the same in every partition
        def edge_of(name, prefixes):
            found = {edges.get(prefix + name) for prefix in prefixes}
            if len(found) != 1 or None in found:
                raise Fault("%s has the edges %s in scan shift" % (name, sorted(map(str, found))))
            return found.pop()

        instances = sorted({chain[2] for chain in chains if chain[2] != "top"})
        lines = ["# Generated by %s from the final netlists and the flow's scan maps; do not edit" % GENERATOR,
                 "#",
                 "# Scan chains of %s in scan shift (test_mode and scan_en high), every chain on clk." % top.name,
                 "# Edge: the clk edge on which a flop loads, or the clk level at which a lockup latch is open.",
                 "# Inverts: 1 where an element passes the complement of its scan input on to the next element",
                 "# (output QN, or an odd number of inverters on the way). In and out count the inverters",
                 "# between a scan port and its partition pin or first element.",
                 "#",
                 "# chain  scan_in  scan_out  instance  body  flops  latches  in  out"]
        for index, (scan_in, scan_out, instance, body, flops, latches, in_inversions, out_inversions) in \
                enumerate(sorted(chains, key=lambda chain: int(re.search(r"\[(\d+)\]", chain[0]).group(1)))):
            body_name = "%s/%d" % (partition.name if instance != "top" else top.name, body)
            lines.append("chain %d %s %s %s %s %d %d %d %d" % (index, scan_in, scan_out, instance, body_name, flops,
                                                               latches, in_inversions, out_inversions))
        lines += ["#", "# Elements from scan_in to scan_out, with names inside the body's own module", "#",
                  "# body  position  instance  cell  edge  inverts"]
        for body, elements in sorted(bodies.items()):
            for position, (name, cell, inverts) in enumerate(elements[0]):
                edge = edge_of(name, [instance + "/" for instance in instances])
                lines.append("%s/%d %d %s %s %s %d" % (partition.name, body, position, name, cell, edge, inverts))
        for body, elements in sorted(top_bodies.items()):
            for position, (name, cell, inverts) in enumerate(elements):
                lines.append("%s/%d %d %s %s %s %d" % (top.name, body, position, name, cell, edge_of(name, [""]), inverts))
    except (Fault, KeyError, OSError, IndexError, ValueError) as error:
        sys.exit("handoff_chains: FAIL: %s" % error)

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("handoff_chains: %s, %d chains, %d chip-level flops, lengths %d to %d" %
          (arguments.out, len(chains), sum(chain[4] for chain in chains),
           min(chain[4] for chain in chains), max(chain[4] for chain in chains)))


if __name__ == "__main__":
    main()
