#!/usr/bin/env python3
# Measured targets of the final levels

import argparse
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
SLVT_SHARE = 0.32
CHAIN_SPREAD = 0.02
CHAIN_COUNT = {"dpd_chain": 8, "dpd_array": 4}
SCAN_PORT_OFFSET = {"dpd_chain": 0, "dpd_array": 64}
CORE_PERIOD = 813.8
ARRIVAL_WINDOW = 0.05 * CORE_PERIOD
PARTITION_INSERTION = (150.0, 250.0)
PARTITIONS = ["u_chain%d" % index for index in range(8)]
CLOCK_SOURCE_REGISTERS = re.compile(r"^u_clocks\.divider\W")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")

results = []


def record(level, figure, value, limit, passed):
    verdict = "PASS" if passed else "FAIL"
    results.append(verdict)
    print("measure: %-9s %-44s %-22s %-26s %s" % (level, figure, value, limit, verdict))


def missing(level, figure, reason):
    results.append("FAIL")
    print("measure: %-9s %-44s %-22s %-26s %s" % (level, figure, "-", reason, "FAIL"))


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "nets": {}, "pin_net": {}}
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                design["units"] = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                design["components"][unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    pending = line
                elif pending:
                    pending += line
                if pending and ("+" in pending or ";" in pending):
                    read_net(design, pending)
                    pending = ""
    if "units" not in design or not design["components"] or not design["nets"]:
        raise ValueError("%s has no units, components or nets" % path)
    return design


def read_net(design, text):
    head = re.split(r"\s\+\s|;", text)[0]
    name = unescape(head.split()[1])
    connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"][name] = connections
    for inst, pin in connections:
        design["pin_net"][(inst, unescape(pin))] = name


def core_area(level, build):
    path = os.path.join(build, level, "outline.mk")
    with open(path) as outline:
        for line in outline:
            match = re.match(r"export CORE_AREA\s*=\s*(.+)", line)
            if match:
                left, bottom, right, top = (float(value) for value in match.group(1).split())
                return (right - left) * (top - bottom)
    raise ValueError("%s gives no CORE_AREA" % path)


def utilization(design, sizes, area):
    used = 0.0
    for name, cell in design["components"].items():
        if FILL_CELL.match(cell):
            continue
        if cell not in sizes:
            raise ValueError("no LEF size for %s (%s)" % (cell, name))
        width, height = sizes[cell]
        used += width * height
    return used / area


def slvt_share(netlist):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    with open(netlist) as verilog:
        for line in verilog:
            match = re.match(r"\s*(\S+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S", line)
            if match and not FILL_CELL.match(match.group(1)) and not match.group(1).startswith("TAPCELL"):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError("%s holds no standard cell" % netlist)
    return counts["SL"], total


# Follow one chain from its scan input port through buffers, lockup latches and scan muxes
# A flop without a scan input (the TAP's, with their asynchronous reset) is taken only behind its own scan mux.
def trace_chain(design, port):
    components = design["components"]
    net = design["pin_net"].get(("PIN", port))
    chain = []
    latches = 0
    seen = set()
    while net is not None:
        found = []
        frontier = [(net, False)]
        visited = set()
        while frontier:
            current, muxed = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                cell = components.get(inst, "")
                output = design["pin_net"].get((inst, "Y"))
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", inst))
                elif pin == "D" and cell.startswith("DLL"):
                    found.append(("latch", inst))
                elif pin == "D" and cell.startswith("DFF") and muxed:
                    found.append(("flop", inst))
                elif inst.endswith("_scan_mux") and output:
                    frontier.append((output, True))
                elif pin == "A" and BUFFER_CELL.match(cell) and output:
                    frontier.append((output, muxed))
                elif pin.startswith("scan_in") and not cell.startswith(("SDF", "DLL")):
                    found.append(("block", inst))
        if len(found) != 1:
            return None, "%d successors after %s" % (len(found), chain[-1] if chain else port)
        kind, item = found[0]
        if kind == "port":
            return (chain, latches, item), None
        if kind == "block":
            return None, "block"
        if item in seen:
            return None, "loop at %s" % item
        seen.add(item)
        if kind == "flop":
            chain.append(item)
            net = design["pin_net"].get((item, "QN")) or design["pin_net"].get((item, "Q"))
        else:
            latches += 1
            net = design["pin_net"].get((item, "Q"))
    return None, "open output after %s" % (chain[-1] if chain else port)


def read_chain_map(path):
    chains = {}
    stated = {}
    with open(path) as chain_map:
        for line in chain_map:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 4:
                raise ValueError("%s: cannot parse '%s'" % (path, line.strip()))
            if words[1] == "end":
                stated[int(words[0])] = int(words[3])
            elif not words[3].startswith("DLL"):
                chains.setdefault(int(words[0]), []).append(words[2])
    if stated != {index: len(chain) for index, chain in chains.items()}:
        raise ValueError("%s: the chain lengths at the chain ends disagree with the chains" % path)
    return chains


def check_chains(level, design, chain_map_path):
    offset = SCAN_PORT_OFFSET[level]
    ports = sorted((pin for inst, pin in design["pin_net"] if inst == "PIN" and pin.startswith("scan_in[")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    traced = {}
    for port in ports:
        result, fault = trace_chain(design, port)
        if fault == "block":
            continue
        index = int(re.search(r"\d+", port).group()) - offset
        if fault:
            missing(level, "scan chain from %s" % port, fault)
            continue
        chain, latches, end = result
        if end != "scan_out[%d]" % (index + offset):
            missing(level, "scan chain from %s" % port, "ends at %s" % end)
            continue
        traced[index] = chain
        print("measure: %-9s chain %d from %s to %s, %d flops, %d lockup latches" % (level, index, port, end, len(chain), latches))
    record(level, "scan chains in the final layout", "%d" % len(traced), "exactly %d" % CHAIN_COUNT[level],
           len(traced) == CHAIN_COUNT[level])
    if traced:
        lengths = [len(chain) for chain in traced.values()]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        record(level, "scan chain lengths (flops)", "%d to %d, %.2f%%" % (min(lengths), max(lengths), 100 * spread),
               "within %.0f%%" % (100 * CHAIN_SPREAD), spread <= CHAIN_SPREAD)
    chains = read_chain_map(chain_map_path)
    agree = sorted(chains) == sorted(traced) and all(set(chains[index]) == set(traced[index]) for index in traced)
    record(level, "chain map against the final layout", "%d chains" % len(chains), "same flops in each chain", agree)


# The divider's register drives axi_clk, so it is a source of the tree rather than a sink and is left out of the skew.
def read_arrivals(path):
    registers = {}
    clock_pins = {}
    with open(path) as arrivals:
        for line in arrivals:
            words = line.split()
            if len(words) != 5:
                raise ValueError("%s: cannot parse '%s'" % (path, line.strip()))
            kind, level, name, early, late = words
            middle = (float(early) + float(late)) / 2
            if kind == "clock_pin":
                clock_pins.setdefault(level, []).append(middle)
            elif kind == "clk" and not CLOCK_SOURCE_REGISTERS.match(name):
                registers.setdefault(level, []).append(middle)
    return registers, clock_pins


def check_clock(corner, path):
    registers, clock_pins = read_arrivals(path)
    for level in ["top"] + PARTITIONS:
        if level not in registers:
            raise ValueError("%s has no clk register of %s" % (path, level))
    every = [value for values in registers.values() for value in values]
    mean = sum(every) / len(every)
    top_mean = sum(registers["top"]) / len(registers["top"])
    record("array", "clk insertion delay at %s (ps)" % corner,
           "%.1f mean, %.1f to %.1f" % (mean, min(every), max(every)), "reported", True)
    worst = max(abs(value - mean) for value in every)
    record("array", "clk skew at %s, all registers (ps)" % corner, "%.1f, worst %.1f off" % (max(every) - min(every), worst),
           "within %.1f of the mean" % ARRIVAL_WINDOW, worst <= ARRIVAL_WINDOW)
    offsets = []
    for partition in PARTITIONS:
        values = registers[partition]
        partition_mean = sum(values) / len(values)
        offsets.append(partition_mean - top_mean)
        if corner == "SS" and partition in clock_pins:
            insertion = partition_mean - min(clock_pins[partition])
            record(partition, "own insertion delay at SS (ps)", "%.1f" % insertion,
                   "%.0f to %.0f" % PARTITION_INSERTION, PARTITION_INSERTION[0] <= insertion <= PARTITION_INSERTION[1])
        elif corner == "SS":
            missing(partition, "own insertion delay at SS (ps)", "no clock pin arrival")
    record("array", "partition mean less top mean at %s (ps)" % corner,
           "%+.1f to %+.1f" % (min(offsets), max(offsets)), "within %.1f" % ARRIVAL_WINDOW,
           max(abs(offset) for offset in offsets) <= ARRIVAL_WINDOW)
    for level in ["top"] + PARTITIONS:
        values = registers[level]
        level_mean = sum(values) / len(values)
        print("measure: %-9s clk at %s: %d registers, %.1f to %.1f ps, mean %.1f" % (level, corner, len(values), min(values),
                                                                                  max(values), level_mean))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--flat", default=None)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--variant", default="eco", help="flow variant of the final layouts of both levels")
    parser.add_argument("--partition-lef", default=None, help="abstract of the partition, default its views under --build")
    arguments = parser.parse_args()
    build = arguments.build
    variant = arguments.variant
    flat = arguments.flat or os.path.join(build, "checks", "flat")
    lef_dir = os.path.join(arguments.flow_home, "platforms", "asap7", "lef")
    sizes_paths = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    sizes_paths += [os.path.join(lef_dir, "fakeregfile_64x64.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef"),
                    arguments.partition_lef or os.path.join(build, "dpd_chain", "views", "dpd_chain.lef")]

    # Read the cell and block sizes
    try:
        sizes = read_lef_sizes(sizes_paths)
    except OSError as error:
        missing("both", "LEF sizes", str(error))
        sizes = {}
    print("measure: %d cell and block sizes read" % len(sizes))

    # Measure each level
    for level in ("dpd_chain", "dpd_array"):
        results_dir = os.path.join(build, level, "results", "asap7", level)
        final_def = os.path.join(results_dir, variant, "6_final.def")
        final_netlist = os.path.join(results_dir, variant, "6_final.v")
        placed_def = os.path.join(results_dir, "base", "3_place.def")
        chain_map = os.path.join(results_dir, "base", "scan_chains.map")
        print("measure: %s from %s" % (level, final_def))
        try:
            area = core_area(level, build)
            if level == "dpd_chain":
                placed = utilization(read_def(placed_def), sizes, area)
                record(level, "utilization as placed", "%.1f%%" % (100 * placed),
                       "%.0f%% +- %.0f" % (100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE),
                       abs(placed - UTILIZATION) <= UTILIZATION_TOLERANCE)
            design = read_def(final_def)
            routed = utilization(design, sizes, area)
            record(level, "utilization after routing", "%.1f%% of %.0f um2" % (100 * routed, area), "reported", True)
        except (OSError, ValueError) as error:
            missing(level, "utilization", str(error))
            design = None
        try:
            slvt, total = slvt_share(final_netlist)
            record(level, "SLVT share of cells", "%.1f%% (%d of %d)" % (100.0 * slvt / total, slvt, total),
                   "at most %.0f%%" % (100 * SLVT_SHARE), slvt <= SLVT_SHARE * total)
        except (OSError, ValueError) as error:
            missing(level, "SLVT share of cells", str(error))
        if design is None:
            missing(level, "scan chains", "no final layout")
            continue
        try:
            check_chains(level, design, chain_map)
        except (OSError, ValueError) as error:
            missing(level, "scan chains", str(error))

    # Clock arrival of every register, from the flat timing run
    netlists = [os.path.join(build, level, "results", "asap7", level, variant, "6_final.v") for level in ("dpd_chain", "dpd_array")]
    for corner in ("SS", "FF"):
        path = os.path.join(flat, "func_%s.arrival" % corner)
        try:
            if any(os.path.getmtime(path) < os.path.getmtime(netlist) for netlist in netlists):
                raise ValueError("%s is older than a final netlist, so run the flat timing again" % path)
            check_clock(corner, path)
        except (OSError, ValueError) as error:
            missing("array", "clock arrival at %s" % corner, str(error))

    failed = results.count("FAIL")
    print("measure: %d figures, %d failed" % (len(results), failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
