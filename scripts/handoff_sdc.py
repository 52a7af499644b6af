#!/usr/bin/env python3
# Hand-off constraints from the resolved ones

import argparse
import re
import sys
from pathlib import Path

from handoff_timer import judge, level_files, run

MODES = {
    "func": "functional mode",
    "shift": "scan shift mode",
    "capture": "scan capture mode",
    "mbist": "memory BIST mode",
}

# Commands that may stand in a hand-off SDC, and the queries they may hold
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "list"}
MACHINE_PATH = re.compile(r"(^|[\s{\"])/(work|opt|var|tmp|home|root|usr|etc|mnt)/")


def fail(message):
    sys.exit("handoff_sdc: FAIL: %s" % message)


def commands_of(text):
    """Join continued lines, and give each command with the number of its first line."""
    joined = []
    start = None
    parts = []
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        joined.append((start, " ".join(part.strip() for part in parts)))
        start = None
        parts = []
    if parts:
        fail("the file ends inside a continued line")
    return joined


def check_command(number, command):
    """Refuse a command outside the list, a variable, a script or a path of this machine."""
    name = command.split()[0]
    if name not in COMMANDS:
        fail("line %d is not a constraint of the hand-off: %s" % (number, command[:120]))
    bare = re.sub(r"\{[^{}]*\}", "{}", command)
    if "$" in bare or ";" in bare:
        fail("line %d holds a variable or a second command: %s" % (number, command[:120]))
    for query in re.findall(r"\[(\S+)", bare):
        if query not in QUERIES:
            fail("line %d calls %s: %s" % (number, query, command[:120]))
    if MACHINE_PATH.search(command):
        fail("line %d names a path of this machine: %s" % (number, command[:120]))


def resolve(text):
    """The hand-off's constraints from those that write_sdc gave: ([lines], {clock: reference pin}, {command: count})."""
    lines = []
    derates = set()
    references = {}
    counts = {}
    for number, command in commands_of(text):
        stripped = command.strip()
        if stripped == "" or stripped.startswith("#"):
            continue
        check_command(number, stripped)

        # Let each corner find the driving cell in its own library
        if stripped.startswith("set_driving_cell"):
            stripped = re.sub(r" -library \S+", "", stripped)

        # Name the kind of every derate, and keep one of each
        if stripped.startswith("set_timing_derate"):
            if not re.search(r" -(cell_delay|net_delay|cell_check)\b", stripped):
                kinds = [stripped.replace("set_timing_derate", "set_timing_derate -%s" % kind, 1)
                         for kind in ("cell_delay", "net_delay")]
            else:
                kinds = [stripped]
            for derate in kinds:
                if derate not in derates:
                    derates.add(derate)
                    lines.append(derate)
            continue

        for clock, pin in re.findall(r"-clock \[get_clocks \{([^}]*)\}\].* -reference_pin \[get_pins \{([^}]*)\}\]", stripped):
            if references.setdefault(clock, pin) != pin:
                fail("clock %s has two reference registers" % clock)
        name = stripped.split()[0]
        counts[name] = counts.get(name, 0) + 1
        lines.append(stripped)
    if counts.get("current_design") != 1 or "create_clock" not in counts:
        fail("the constraints have no design or no clock")
    counts["set_timing_derate"] = len(derates)
    return lines, references, counts


# A port delay as write_sdc gives it: value, clock, side, -add_delay, reference register, one port
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{([^}]*)\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}\s]*)\}\]$")


def delays(lines):
    """Split the port delays from the other constraints: ([other lines], [(index, command, value, clock, side, pin, port)])."""
    other, found = [], []
    for line in lines:
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                fail("a port delay of a form that this resolver does not read: %s" % line[:160])
            command, value, clock, side, pin, port = match.groups()
            found.append((len(other), command, float(value), clock, side, pin, port))
        else:
            other.append(line)
    keys = [(command, clock, side, port) for _, command, _, clock, side, _, port in found]
    if len(set(keys)) != len(keys):
        fail("a port has two delays of one kind and clock")
    return other, found


def delay_line(command, value, clock, side, port, pin=None):
    reference = " -reference_pin [get_pins {%s}]" % pin if pin else ""
    return "%s %.3f -clock [get_clocks {%s}] -%s -add_delay%s [get_ports {%s}]" % (command, value, clock, side, reference, port)


def assemble(other, found, values):
    """The constraints with each port delay at its new value, in their first place."""
    lines = list(other)
    for offset, (index, command, _, clock, side, _, port) in enumerate(found):
        lines.insert(index + offset, delay_line(command, values[(command, clock, side, port)], clock, side, port))
    return lines


def write(path, design, mode, corner, lines, notes):
    header = ["# %s, %s, at %s, resolved on the final layout" % (design, MODES[mode], corner), "",
              "set_units -time ps -capacitance fF"]
    if notes:
        header += ["",
                   "# Every port delay is a number. The project's constraints count each budget from the clock arrival at",
                   "# the register nearest the mean arrival at %s. Here an input's delay is the budget plus that arrival," % corner,
                   "# and an output's the budget less it, each corrected by the clock pessimism that the port's worst path",
                   "# gets back, so that every port's worst setup and hold slack at %s equal those of the project's" % corner,
                   "# constraints. Time another corner with that corner's file.",
                   "# Budget, clock and side: ports, and the range of their delays in ps"]
        header += ["#   %s" % note for note in notes]
    Path(path).write_text("\n".join(header + [""] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Resolve the constraints of one mode at one corner on a level's hand-off netlist")
    parser.add_argument("sdc", help="the project's constraints of the mode")
    parser.add_argument("--folder", required=True, help="the hand-off folder, which holds the level's netlist and parasitics")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference of worst slack, in ps")
    parser.add_argument("--port-tolerance", type=float, default=0.05,
                        help="largest difference of a port's worst slack from the project's, in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.folder) / "work" / "resolve"
    work.mkdir(parents=True, exist_ok=True)
    files = level_files(arguments.folder, arguments.design)
    label = "%s_%s_%s" % (arguments.design, arguments.mode, arguments.corner)

    def timed(name, role, sdc):
        status, log, seconds = run(dict(files, HANDOFF_CORNERS=arguments.corner, HANDOFF_ROLE=role, HANDOFF_SDC=str(sdc)), name, work)
        result, faults = judge(name, status, log, work)
        if faults:
            fail("%s: %s" % (name, "; ".join(faults[:3])))
        print("handoff_sdc: %s in %.0f s, setup %.2f hold %.2f ps" % (name, seconds, result["setup"], result["hold"]), flush=True)
        return result

    # The project's constraints at this corner alone, as the sign-off times them, written back resolved
    project = timed(label + "_write", "write", arguments.sdc)
    lines, references, counts = resolve((work / (label + "_write.sdc")).read_text())
    other, found = delays(lines)

    # The same delays counted from the ideal clock edge, to see how far each port's slack moves without its reference register
    bare = {(command, clock, side, port): value for _, command, value, clock, side, _, port in found}
    draft = work / (label + "_draft.sdc")
    write(draft, arguments.design, arguments.mode, arguments.corner, assemble(other, found, bare), [])
    ideal = timed(label + "_draft", "handoff", draft)

    # Each referenced delay gets the clock arrival that makes its port's worst slack equal the project's: setup slack falls
    # and hold slack rises one for one with the delay. A port that no timed path passes gets the middle of its group's values.
    values = {}
    groups = {}
    for _, command, value, clock, side, pin, port in found:
        key = (command, clock, side, port)
        if pin is None:
            values[key] = value
            continue
        group = (command, clock, side, value)
        column = 0 if side == "max" else 1
        wanted = project["ports"].get(port, (None, None))[column]
        got = ideal["ports"].get(port, (None, None))[column]
        if wanted is not None and got is not None:
            arrival = got - wanted if side == "max" else wanted - got
            values[key] = value + arrival
            groups.setdefault(group, []).append(arrival)
        else:
            groups.setdefault(group, [])
            values[key] = None
    for _, command, value, clock, side, pin, port in found:
        key = (command, clock, side, port)
        if values[key] is None:
            arrivals = sorted(groups[(command, clock, side, value)]) or sorted(
                arrival for (other_command, other_clock, other_side, _), group in groups.items()
                if (other_command, other_clock, other_side) == (command, clock, side) for arrival in group)
            if not arrivals:
                fail("%s: no port of %s -%s on clock %s has a timed path to resolve its clock arrival" % (label, command, side, clock))
            values[key] = value + arrivals[len(arrivals) // 2]
    notes = []
    for (command, clock, side, value), arrivals in sorted(groups.items()):
        resolved = [values[(command, clock, side, port)] for _, c, v, k, s, pin, port in found
                    if (c, k, s, v) == (command, clock, side, value) and pin]
        notes.append("%s -%s %g on %s: %d ports, %.3f to %.3f (%d without a timed path, at the middle of the others)"
                     % (command, side, value, clock, len(resolved), min(resolved), max(resolved), len(resolved) - len(arrivals)))
    write(arguments.out + ".tmp", arguments.design, arguments.mode, arguments.corner, assemble(other, found, values), notes)

    # Time the file, which must give every port the project's slack, and the same gaps
    final = timed(label + "_final", "handoff", arguments.out + ".tmp")
    faults = []
    for port, slacks in sorted(project["ports"].items()):
        for column, side in enumerate(("setup", "hold")):
            wanted, got = slacks[column], final["ports"].get(port, (None, None))[column]
            if (wanted is None) != (got is None) or (wanted is not None and abs(wanted - got) > arguments.port_tolerance):
                faults.append("%s %s slack %s against the project's %s" % (port, side, got, wanted))
    for side in ("setup", "hold"):
        if abs(final[side] - project[side]) > arguments.tolerance:
            faults.append("worst %s slack %.2f against the project's %.2f ps" % (side, final[side], project[side]))
    if final["gaps"] != project["gaps"] or final["endpoints"] != project["endpoints"]:
        faults.append("the constraints leave other gaps or endpoints than the project's")
    if faults:
        fail("%s: %d faults: %s" % (label, len(faults), "; ".join(faults[:5])))
    Path(arguments.out + ".tmp").rename(arguments.out)
    referenced = sum(1 for item in found if item[5])
    summary = ", ".join("%d %s" % (count, name) for name, count in sorted(counts.items()))
    print("handoff_sdc: %s, %d port delays resolved to numbers, each port within %.2f ps of the project's slack, worst "
          "setup %.2f and hold %.2f ps; %s" % (Path(arguments.out).name, referenced, arguments.port_tolerance,
                                               final["setup"], final["hold"], summary))


if __name__ == "__main__":
    main()
