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


def write(path, design, mode, lines, references, origin):
    header = ["# %s, %s, resolved on the final layout" % (design, MODES[mode]), "", "set_units -time ps -capacitance fF"]
    if references:
        header += ["", "# Port delays count from the clock arrival at one register of their clock. Of the registers that",
                   "# the project's constraints take at each corner alone and at all corners together, this is the",
                   "# one that times every corner closest to them, the one taken %s:" % origin]
        header += ["#   %-6s %s" % (clock, pin) for clock, pin in sorted(references.items())]
    Path(path).write_text("\n".join(header + [""] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Resolve the constraints of one mode on a level's hand-off netlist")
    parser.add_argument("sdc", help="the project's constraints of the mode")
    parser.add_argument("--folder", required=True, help="the hand-off folder, which holds the level's netlist and parasitics")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference of worst slack, in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.folder) / "work" / "resolve"
    work.mkdir(parents=True, exist_ok=True)
    files = level_files(arguments.folder, arguments.design)
    label = "%s_%s" % (arguments.design, arguments.mode)

    # With every corner loaded, the fast SIMPLE RVT library, a later release, has arcs on its XOR and XNOR cells that the
    # slow one lacks, and warns of them. That session only chooses the reference registers, whose clocks pass no such cell.
    def timed(name, settings):
        status, log, seconds = run(dict(files, **settings), name, work)
        together = len(settings["HANDOFF_CORNERS"].split()) > 1
        result, faults = judge(name, status, log, work, timed=not together,
                               allowed=[r"STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_\w+/X(N)?OR2x\d_ASAP7_75t_R "] if together else [])
        if faults:
            fail("%s: %s" % (name, "; ".join(faults[:3])))
        print("handoff_sdc: %s in %.0f s%s" % (name, seconds, "" if result is None else
              ", setup %.2f hold %.2f ps" % (result["setup"], result["hold"])), flush=True)
        return result

    # Write the constraints back as the project's helper resolves them at each corner alone and at all corners together
    # The helper takes the register nearest the mean clock arrival. That choice moves the common clock path of the port
    # paths, so registers chosen at different corners time a corner a few ps apart.
    project = {}
    candidates = []
    for corners in [arguments.corners] + [[corner] for corner in arguments.corners]:
        name = "%s_%s_write" % (label, "_".join(corners))
        project[corners[0] if len(corners) == 1 else None] = timed(name, {
            "HANDOFF_CORNERS": " ".join(corners), "HANDOFF_ROLE": "write", "HANDOFF_SDC": arguments.sdc})
        lines, references, counts = resolve((work / (name + ".sdc")).read_text())
        origin = "at %s alone" % corners[0] if len(corners) == 1 else "at %s together" % ", ".join(corners)
        if all(references != other[1] for other in candidates):
            candidates.append((lines, references, counts, origin))

    # Time each distinct resolution at every corner, and keep the one that departs least from the project's own timing
    best = None
    for index, (lines, references, counts, origin) in enumerate(candidates):
        path = work / ("%s_candidate%d.sdc" % (label, index))
        write(path, arguments.design, arguments.mode, lines, references, origin)
        departure = 0.0
        for corner in arguments.corners:
            result = timed("%s_candidate%d_%s" % (label, index, corner),
                           {"HANDOFF_CORNERS": corner, "HANDOFF_ROLE": "handoff", "HANDOFF_SDC": str(path)})
            departure = max(departure, abs(result["setup"] - project[corner]["setup"]), abs(result["hold"] - project[corner]["hold"]))
        print("handoff_sdc: %s, registers taken %s, departs up to %.2f ps" % (path.name, origin, departure), flush=True)
        if best is None or departure < best[0]:
            best = (departure, index)
    departure, index = best
    lines, references, counts, origin = candidates[index]
    if departure > arguments.tolerance:
        fail("%s: every resolution departs from the project's timing by more than %.1f ps, the least by %.2f ps"
             % (label, arguments.tolerance, departure))
    write(arguments.out, arguments.design, arguments.mode, lines, references, origin)
    summary = ", ".join("%d %s" % (count, name) for name, count in sorted(counts.items()))
    print("handoff_sdc: %s with the registers taken %s, within %.2f ps of the project's timing at %s; %s"
          % (Path(arguments.out).name, origin, departure, ", ".join(arguments.corners), summary))


if __name__ == "__main__":
    main()
