#!/usr/bin/env python3
# Partition power by part

import argparse
import glob
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = FLOW_HOME + "/platforms/asap7/lib/NLDM"

# The clock pins of flip-flops are costed at this input slew (ps), since the run leaves no slews behind
NOMINAL_SLEW_PS = 20.0

# Units of the partition, by the RTL path that starts an instance name
UNITS = [
    ("u_input", "u_input (dpd_chain_input)"),
    ("u_predistorter", "u_predistorter (dpd_predistorter)"),
    ("u_bin_update", "u_bin_update (dpd_bin_update)"),
    ("u_loop_delay", "u_loop_delay (dpd_loop_delay)"),
    ("u_commit_sequencer", "u_commit_sequencer (dpd_commit_sequencer)"),
    ("u_table_control", "u_table_control (dpd_table_control)"),
    ("u_register_bank", "u_register_bank (dpd_register_bank)"),
    ("u_rx_stage", "u_rx_stage (dpd_rx_stage)"),
]

# Memory wrappers, and the registers of each macro port
WRAPPER = re.compile(r"^(gen_tap\[(\d+)\]\.u_(shadow|live)_memory|u_delay_memory)\.(.*)$")
READ_REGISTERS = ("raddr_q", "ren_q", "rdata_q")
WRITE_REGISTERS = ("waddr_q", "wen_q", "wdata_q")
READ_PINS = ("rclk", "raddr_in", "ren_in", "rdata_out")

SCAN = "scan chains (lockup latches, scan-only buffers)"
BIST = "BIST engines, five wrappers"
CLOCK_TREE = "clock tree buffers and inverters"
MACRO_CLOCK_BUFFERS = "clock buffers driving register-file clock pins"
CLOCK_GATES = "clock gates"
PORT_GATES = "register-file port clock gates"
PHYSICAL = "fill, tap and decap cells"


def fail(message):
    print("power_breakdown: FAIL: " + message)
    sys.exit(1)


def macro_label(match):
    if match.group(1) == "u_delay_memory":
        return "loop-delay memory"
    return "%s table %s" % (match.group(3), match.group(2))


def macro_order(key):
    # Macros in the order of their BIST index, the read port before the write port
    kind = 0 if key.startswith("loop-delay") else 1 if key.startswith("shadow") else 2
    tap = re.search(r"table (\d+)", key)
    side = 0 if ("rclk" in key or "read" in key) else 1
    return (kind, int(tap.group(1)) if tap else 0, side)


def unit_of(instance):
    if instance.startswith("scan_lockup_"):
        return SCAN
    match = WRAPPER.match(instance)
    if match:
        rest = match.group(4)
        if rest.startswith("u_bist."):
            return BIST
        if rest.startswith("u_bist_clock_gate."):
            return CLOCK_GATES
        if rest.startswith(("u_read_clock_gate.", "u_write_clock_gate.")):
            return PORT_GATES
        register = rest.split("[")[0].split("$")[0]
        if register in READ_REGISTERS:
            return "%s wrapper, read port registers" % macro_label(match)
        if register in WRITE_REGISTERS:
            return "%s wrapper, write port registers" % macro_label(match)
        return None
    for prefix, label in UNITS:
        if instance.startswith(prefix + "."):
            return label
    return None


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')


def parse_group(tokens, position):
    # A group is NAME ( ARGS ) { BODY }, its body holds attributes and groups
    body = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            position += 3
            if tokens[position] == ";":
                position += 1
            body.append((name, value.strip('"')))
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group, position = parse_group(tokens, position + 1)
                body.append((name, (arguments, group)))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body.append((name, arguments))
            continue
        position += 1
    return body, position


def read_liberty_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    # Energy in Liberty is capacitance times voltage squared
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    time_unit = re.search(r"time_unit\s*:\s*\"?1(\w+)\"?", text)
    scales = {"ff": 1e-15, "pf": 1e-12, "ps": 1e-12, "ns": 1e-9}
    energy_unit = float(capacitance.group(1)) * scales[capacitance.group(2).lower()]
    time_scale = scales[time_unit.group(1).lower()]

    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        tokens = TOKEN.findall(text[match.end():position])
        body, _ = parse_group(tokens, 0)
        cells[name] = describe_cell(body)
        cells[name]["energy_unit"] = energy_unit
        cells[name]["time_unit"] = time_scale
    return cells


def groups(body, kind):
    return [value for name, value in body if name == kind and isinstance(value, tuple)]


def attribute(body, kind, default=None):
    for name, value in body:
        if name == kind and isinstance(value, str):
            return value
    return default


def table_values(group):
    index = []
    values = []
    for name, value in group:
        if name == "index_1":
            index = [float(item) for item in " ".join(value).replace(",", " ").split()]
        if name == "values":
            values = [float(item) for item in " ".join(value).replace(",", " ").split()]
    return index, values


def describe_cell(body):
    cell = {"pins": {}, "sequential": False, "memory": False, "clock_gate": False}
    if groups(body, "ff") or groups(body, "latch") or groups(body, "statetable"):
        cell["sequential"] = True
    if attribute(body, "clock_gating_integrated_cell"):
        cell["sequential"] = True
        cell["clock_gate"] = True
    if groups(body, "memory"):
        cell["sequential"] = True
        cell["memory"] = True
    for arguments, group in groups(body, "pin") + groups(body, "bus"):
        energy = []
        for _, power in groups(group, "internal_power"):
            sides = [table_values(tables[0][1]) for tables in
                     (groups(power, "rise_power"), groups(power, "fall_power")) if tables]
            energy.append((attribute(power, "when"), sides))
        for pin in arguments:
            cell["pins"][pin] = {
                "direction": attribute(group, "direction", "input"),
                "clock": attribute(group, "clock") == "true",
                "energy": energy,
            }
    return cell


def interpolate(index, values, slew):
    if not index or len(values) == 1:
        return values[0]
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(item for item in range(len(index) - 1) if index[item] <= slew)
    fraction = (slew - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# Boolean 'when' expressions, evaluated as probabilities of independent pins

def when_probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|[01]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = expression_or()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = duty(token)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1.0 - value
        return value

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] == "!"
                                          or tokens[position] == "(" or re.match(r"\w", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            value *= primary()
        return value

    def expression_xor():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            other = term()
            value = value + other - 2.0 * value * other
        return value

    def expression_or():
        nonlocal position
        value = expression_xor()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            other = expression_xor()
            value = 1.0 - (1.0 - value) * (1.0 - other)
        return value

    return expression_or()


def pin_power(cell, pin, density, duty):
    # Liberty energy per transition, rise and fall averaged, times transitions a second
    slew = NOMINAL_SLEW_PS * 1e-12 / cell["time_unit"]
    total = 0.0
    for when, sides in cell["pins"][pin]["energy"]:
        if not sides:
            continue
        energy = sum(interpolate(index, values, slew) for index, values in sides) / len(sides)
        weight = when_probability(when, duty) if when else 1.0
        total += energy * weight
    return total * density * cell["energy_unit"]


# Netlist reading

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(item) for item in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[left] = right
    name_pattern = r"(\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + name_pattern + r"\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                nets = [item.strip().lstrip("\\") for item in net[1:-1].split(",")]
            else:
                nets = [net.lstrip("\\")]
            pins[pin] = [item for item in nets if item]
        instances[name] = {"cell": cell, "pins": pins}
    return ports, instances, aliases


# Run folder reading

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("%s has no instance table header" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s: a row with %d fields: %s" % (path, len(fields), line.strip()))
            rows[fields[0]] = {"cell": fields[1], "internal": float(fields[2]), "total": float(fields[-1])}
    return rows


def read_config(path):
    data = {}
    pending = [path]
    while pending:
        name = pending.pop(0)
        with open(name, "rb") as handle:
            config = tomllib.load(handle)
        includes = config.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(data.get(key), dict):
                merged = dict(data[key])
                for inner, inner_value in value.items():
                    if isinstance(inner_value, dict) and isinstance(merged.get(inner), dict):
                        merged[inner] = {**merged[inner], **inner_value}
                    else:
                        merged[inner] = inner_value
                data[key] = merged
            elif key not in data:
                data[key] = value
    return data


def print_table(title, headings, rows, footer):
    width = max(len(label) for label, _ in rows + footer)
    widths = [max(len(heading), 8) for heading in headings[1:]]
    line = "  ".join(["=" * width] + ["=" * column for column in widths])

    def text(label, values):
        cells = ["" if value is None else "%.3f" % value for value in values]
        return "  ".join([label.ljust(width)] + [cell.rjust(column) for cell, column in zip(cells, widths)]).rstrip()

    print()
    print(title)
    print(line)
    print("  ".join([headings[0].ljust(width)] + [heading.rjust(column) for heading, column in zip(headings[1:], widths)]))
    print(line)
    for label, values in rows + footer:
        print(text(label, values))
    print(line)


def main():
    parser = argparse.ArgumentParser(description="Break a partition's sign-off power run down by part")
    parser.add_argument("run", help="folder of a power run (signoff run CONFIG --only power --out RUN)")
    parser.add_argument("--config", required=True, help="sign-off configuration of that run")
    parser.add_argument("--netlist", help="final netlist (default: 6_final.v beside the configuration's DEF)")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--csv", help="write the table to this file as well")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    config = read_config(arguments.config)
    netlist_path = arguments.netlist or str(Path(config["files"]["def"]).with_name("6_final.v"))
    for path in (run / "report.json", run / "power/instances.tsv", run / "activity/activity.tcl", Path(netlist_path)):
        if not path.is_file():
            fail("%s is missing" % path)

    # Read the run
    report = json.loads((run / "report.json").read_text())
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        fail("%s has no power_mw figure" % (run / "report.json"))
    print("power_breakdown: run %s, %s, power_mw %.3f" % (run, report.get("name"), power_mw))
    instances = read_instances(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    print("power_breakdown: %d instances, activity of %d pins" % (len(instances), len(activity)))
    ports, netlist, aliases = read_netlist(netlist_path)
    print("power_breakdown: netlist %s with %d instances" % (netlist_path, len(netlist)))
    macro_mw = config.get("power", {}).get("macro_mw", {})

    # Read the cells in use from the typical libraries
    wanted = {item["cell"] for item in netlist.values()}
    libraries = sorted(path for path in glob.glob(LIBERTY_DIR + "/asap7sc7p5t_*_TT_*.lib*")
                       if re.search(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(R|L|SL)VT_TT_", path))
    libraries += [LIBERTY_DIR + "/%s.lib" % name for name in sorted(macro_mw)]
    cells = {}
    for path in libraries:
        cells.update(read_liberty_cells(path, wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        fail("no Liberty for %s" % ", ".join(missing))
    print("power_breakdown: %d cells from %d libraries" % (len(cells), len(libraries)))

    # Connect every net to its driver and loads
    def net_name(net):
        return aliases.get(net, net)

    drivers = {}
    loads = defaultdict(list)
    for name, instance in netlist.items():
        cell = cells[instance["cell"]]
        for pin, nets in instance["pins"].items():
            if pin not in cell["pins"]:
                fail("%s (%s) has no pin %s in Liberty" % (name, instance["cell"], pin))
            for net in nets:
                if cell["pins"][pin]["direction"] == "output":
                    drivers[net_name(net)] = (name, pin)
                else:
                    loads[net_name(net)].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[net_name(port)].append((None, port))
    for left, right in aliases.items():
        if left in ports and ports[left] == "output":
            loads[right].append((None, left))

    def outputs(name):
        cell = cells[netlist[name]["cell"]]
        return [net_name(net) for pin, nets in netlist[name]["pins"].items()
                if cell["pins"][pin]["direction"] == "output" for net in nets]

    def inputs(name):
        cell = cells[netlist[name]["cell"]]
        return [net_name(net) for pin, nets in netlist[name]["pins"].items()
                if cell["pins"][pin]["direction"] != "output" for net in nets]

    def sequential(name):
        return cells[netlist[name]["cell"]]["sequential"]

    # Trace the clock network from the clock port
    clock_tree = set()
    clock_gates = set()
    frontier = ["clk"]
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads.get(net, []):
            if name is None:
                continue
            cell = cells[netlist[name]["cell"]]
            if not cell["sequential"]:
                clock_tree.add(name)
                frontier.extend(outputs(name))
            elif cell["clock_gate"] and cell["pins"][pin]["clock"]:
                clock_gates.add(name)
                frontier.extend(outputs(name))
    print("power_breakdown: clock network of %d buffers and inverters and %d clock gates" %
          (len(clock_tree), len(clock_gates)))

    # Endpoints of every load pin on a register, latch, clock gate, macro or port
    def endpoint(name, pin):
        if name is None:
            return "port"
        cell = cells[netlist[name]["cell"]]
        if pin in ("SE", "SI"):
            return SCAN
        if name in clock_gates:
            if unit_of(name) == PORT_GATES:
                side = "read" if ".u_read_clock_gate." in name else "write"
                return "%s wrapper, %s port registers" % (macro_label(WRAPPER.match(name)), side)
            return unit_of(name) if unit_of(name) != CLOCK_GATES else BIST
        if cell["memory"]:
            match = WRAPPER.match(name)
            if not match:
                return None
            side = "read" if pin in READ_PINS else "write"
            return "%s wrapper, %s port registers" % (macro_label(match), side)
        return unit_of(name)

    unassigned = []
    forward_memo = {}
    backward_memo = {}

    def forward(name, stack=()):
        if name in forward_memo:
            return forward_memo[name]
        if name in stack:
            fail("combinational loop through %s" % name)
        found = set()
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load is not None and not sequential(load) and load not in clock_tree:
                    found |= forward(load, stack + (name,))
                else:
                    found.add(endpoint(load, pin))
        forward_memo[name] = frozenset(found)
        return forward_memo[name]

    def backward(name, stack=()):
        if name in backward_memo:
            return backward_memo[name]
        if name in stack:
            fail("combinational loop through %s" % name)
        found = set()
        for net in inputs(name):
            source, _ = drivers.get(net, (None, None))
            if source is None:
                continue
            if sequential(source) or source in clock_tree:
                found.add(unit_of(source) if not cells[netlist[source]["cell"]]["memory"] else endpoint(source, "rdata_out"))
            else:
                found |= backward(source, stack + (name,))
        backward_memo[name] = frozenset(found)
        return backward_memo[name]

    sys.setrecursionlimit(100000)

    # Charge every instance of the run
    parts = defaultdict(lambda: {"flops": 0.0, "clock_pins": 0.0, "combinational": 0.0, "total": 0.0})
    quiet_flops = []
    port_access = {}
    shared_cells = 0
    shared_power = 0.0
    for name, row in instances.items():
        power = row["total"]
        if name not in netlist:
            if power == 0.0:
                parts[PHYSICAL]["total"] += power
                continue
            unassigned.append("%s (%s, %.3g W) is not in the netlist" % (name, row["cell"], power))
            continue
        if netlist[name]["cell"] != row["cell"]:
            fail("%s is %s in the run and %s in the netlist" % (name, row["cell"], netlist[name]["cell"]))
        cell = cells[row["cell"]]

        if cell["memory"]:
            match = WRAPPER.match(name)
            if not match:
                unassigned.append("macro %s" % name)
                continue
            label = macro_label(match)
            clock_total = 0.0
            for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
                density, _ = activity.get("%s.%s" % (name, pin), (None, None))
                _, access = activity.get("%s.%s" % (name, enable), (None, None))
                if density is None or access is None:
                    fail("no activity for %s.%s or %s.%s" % (name, pin, name, enable))
                clock = pin_power(cell, pin, density, lambda item: 0.5)
                parts["%s %s" % (label, pin)]["total"] += clock
                port_access["%s %s" % (label, pin)] = access
                clock_total += clock
            if clock_total > power:
                fail("%s: clock pins %.3g W above the instance's %.3g W" % (name, clock_total, power))
            parts["register files, other pins and leakage"]["total"] += power - clock_total
            parts["register files, macro_mw added"]["total"] += macro_mw.get(row["cell"], 0.0) * 1e-3
            continue

        if name in clock_tree:
            macro_loads = [load for net in outputs(name) for load, _ in loads.get(net, [])
                           if load is not None and cells[netlist[load]["cell"]]["memory"]]
            parts[MACRO_CLOCK_BUFFERS if macro_loads else CLOCK_TREE]["total"] += power
            continue
        if name in clock_gates:
            parts[PORT_GATES if unit_of(name) == PORT_GATES else CLOCK_GATES]["total"] += power
            continue

        if cell["sequential"]:
            unit = unit_of(name)
            if unit is None:
                unassigned.append("register %s" % name)
                continue
            clock_pins = [pin for pin, data in cell["pins"].items() if data["clock"]]
            clock_power = 0.0
            for pin in clock_pins:
                density, _ = activity.get("%s.%s" % (name, pin), (0.0, 0.0))

                def duty(pin_name, name=name):
                    if ("%s.%s" % (name, pin_name)) not in activity:
                        fail("no activity for %s.%s" % (name, pin_name))
                    return activity["%s.%s" % (name, pin_name)][1]
                clock_power += pin_power(cell, pin, density, duty)
            parts[unit]["flops"] += power
            parts[unit]["clock_pins"] += clock_power
            parts[unit]["total"] += power
            data_pins = [pin for pin in netlist[name]["pins"] if pin not in clock_pins]
            quiet = all(activity.get("%s.%s" % (name, pin), (1.0, 0.0))[0] == 0.0 for pin in data_pins)
            if quiet and clock_power > 0:
                quiet_flops.append(clock_power / row["internal"])
            continue

        # Combinational cells go to the units whose registers they feed
        found = forward(name)
        units = {unit for unit in found if unit not in (None, "port", SCAN)}
        if not units and SCAN in found:
            units = {SCAN}
        if not units and "port" in found:
            units = {unit for unit in backward(name) if unit is not None}
            if not units:
                units = {"ports, input to output"}
        if None in found:
            unassigned.append("%s (%s) feeds a register of no known unit" % (name, row["cell"]))
            continue
        if not units:
            unassigned.append("%s (%s) feeds nothing" % (name, row["cell"]))
            continue
        if len(units) > 1:
            shared_cells += 1
            shared_power += power
        for unit in units:
            parts[unit]["combinational"] += power / len(units)
            parts[unit]["total"] += power / len(units)

    for name in netlist:
        if name not in instances:
            unassigned.append("%s is in the netlist but not in the run" % name)
    if unassigned:
        for item in unassigned[:20]:
            print("  unassigned: " + item)
        fail("%d instances could not be assigned to a part" % len(unassigned))

    print("power_breakdown: %d combinational cells (%.3f mW) feed registers of several units and are shared evenly" %
          (shared_cells, shared_power * 1e3))

    # Check the clock-pin estimate on flip-flops whose data pins never toggle
    if quiet_flops:
        low = (min(quiet_flops) - 1.0) * 100.0
        high = (max(quiet_flops) - 1.0) * 100.0
        print("power_breakdown: clock-pin estimate %+.1f%% to %+.1f%% of the internal power of %d quiet flip-flops" %
              (low, high, len(quiet_flops)))

    # Table in the order of the design
    port_rows = sorted((key for key in parts if key.endswith((" rclk", " wclk", " port registers"))), key=macro_order)
    order = [key for key in port_rows if key.endswith("clk")]
    order += ["register files, other pins and leakage", "register files, macro_mw added", MACRO_CLOCK_BUFFERS,
              CLOCK_TREE, CLOCK_GATES, PORT_GATES]
    order += [label for _, label in UNITS]
    order += [key for key in port_rows if key.endswith("port registers")]
    order += [BIST, SCAN, "ports, input to output", PHYSICAL]
    order = [key for key in order if key in parts]
    leftover = sorted(set(parts) - set(order))
    if leftover:
        fail("parts outside the table: %s" % ", ".join(leftover))

    rows = []
    for key in order:
        part = parts[key]
        logic = part["flops"] > 0 or part["combinational"] > 0
        rows.append((key, [part["flops"] * 1e3 if logic else None,
                           part["clock_pins"] * 1e3 if part["flops"] > 0 else None,
                           part["combinational"] * 1e3 if logic else None,
                           part["total"] * 1e3]))
    total = sum(values[-1] for _, values in rows)
    print_table("Power in mW", ("Part", "Flip-flops", "FF clock pins", "Combinational", "Total"), rows,
                [("Sum of the parts", [None, None, None, total]), ("Run power_mw", [None, None, None, power_mw])])

    # A gate per port leaves the clock pin one pulse in each cycle with the enable high
    # The estimate holds only for free-running port clocks, so a layout that has the gates gets none.
    gate_rows = []
    if PORT_GATES in parts:
        port_access = {}
        print("power_breakdown: the register-file ports have their own clock gates, so no saving is estimated")
    for key in [key for key in order if key in port_access]:
        now = parts[key]["total"] * 1e3
        gate_rows.append((key, [port_access[key], now, now * port_access[key], now * (1.0 - port_access[key])]))
    saved = sum(values[-1] for _, values in gate_rows)
    if gate_rows:
        print_table("Register-file clock pins with a gate per port, estimate in mW",
                    ("Port", "Access duty", "Now", "Gated", "Saved"), gate_rows, [("Sum", [None, None, None, saved])])

    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("part,flops_mw,flop_clock_pins_mw,combinational_mw,total_mw\n")
            for key, values in rows:
                handle.write('"%s",%s\n' % (key, ",".join("" if value is None else "%.4f" % value for value in values)))
            handle.write('"sum",,,,%.4f\n"power_mw",,,,%.4f\n' % (total, power_mw))

    difference = abs(total - power_mw) / power_mw * 100.0
    if difference > arguments.tolerance_pct:
        fail("the parts add up to %.3f mW against the run's %.3f mW (%.2f%%)" % (total, power_mw, difference))
    print("power_breakdown: PASS, the parts add up to the run's power within %.3f%%" % difference)


if __name__ == "__main__":
    main()
