#!/usr/bin/env python3
# Read-back check of the hand-off

import argparse
import concurrent.futures
import datetime
import os
import re
import subprocess
import sys
from pathlib import Path

from handoff_sdc import commands_of
from handoff_timer import PHASES, judge, level_files, run

LEVELS = ("dpd_chain", "dpd_array")

# Commands that name a clock by itself as their last word
CLOCK_COMMANDS = ("set_clock_uncertainty", "set_propagated_clock", "set_clock_latency", "set_clock_transition")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.MULTILINE)


def session(folder, level, mode, role, sdc, corner, work, label=None):
    """Time the level's hand-off netlist and parasitics under one set of constraints at one corner."""
    name = "%s_%s_%s_%s" % (level, mode, corner, label or role)
    settings = dict(level_files(folder, level), HANDOFF_CORNERS=corner, HANDOFF_ROLE=role, HANDOFF_SDC=str(sdc))
    status, log, seconds = run(settings, name, work)
    return name, status, log, seconds


def model_session(level, mode, corner, model, wrapper, sdc, work):
    """Time a level's Liberty model, alone in its wrapper, under one set of constraints."""
    name = "%s_%s_%s_model" % (level, mode, corner)
    settings = {"HANDOFF_DESIGN": "%s_model" % level, "HANDOFF_NETLIST": str(wrapper), "HANDOFF_MODEL": str(model),
                "HANDOFF_SPEF": "", "HANDOFF_PARTITION_SPEF": "", "HANDOFF_CORNERS": corner, "HANDOFF_ROLE": "handoff",
                "HANDOFF_SDC": str(sdc)}
    status, log, seconds = run(settings, name, work)
    return name, status, log, seconds


def model_file(folder, level, mode, corner):
    """A level's Liberty model: the functional mode's keeps the name of the first releases."""
    if mode == "func":
        return Path(folder) / level / ("%s_%s.lib" % (level, corner))
    return Path(folder) / level / ("%s_%s_%s.lib" % (level, mode, corner))


def write_wrapper(netlist, level, out):
    """A netlist that holds the level once, as a cell of its model, with the level's own ports."""
    text = Path(netlist).read_text()
    start = text.find("module %s (" % level)
    if start < 0:
        sys.exit("handoff_check: FAIL: %s holds no module %s" % (netlist, level))
    ports = DECLARATION.findall(text[start:text.index("endmodule", start)])
    if not ports:
        sys.exit("handoff_check: FAIL: module %s in %s declares no ports" % (level, netlist))
    lines = ["// %s as its timing model" % level,
             "module %s_model (%s);" % (level, ", ".join(name for _, _, name in ports))]
    lines += [" %s %s%s;" % (direction, width or "", name) for direction, width, name in ports]
    lines += [" %s u_model (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)), "endmodule"]
    Path(out).write_text("\n".join(lines) + "\n")


def model_constraints(text):
    """The hand-off's constraints as a model in its wrapper can take them: ([lines], {port: reason}, {reason: count}).

    Driving cells go, since the model was written without them. So do commands on pins, cells and nets inside the
    level, and clocks whose source lies there. Ports are left out of the comparison where the model cannot stand for
    the netlist: a clock's own port, whose slack is that of paths inside the level; a port timed on a clock from inside
    the level, for which the model has no pin; and a port under a bound that ignores the clock latency, which the
    model's arcs count.
    """
    commands = [command.strip() for _, command in commands_of(text)]
    commands = [command for command in commands if command and not command.startswith("#")]

    # Find the clocks that start inside the level, and the port of every clock
    inner = set()
    clock_ports = {}
    for command in commands:
        if not command.startswith(("create_clock", "create_generated_clock")):
            continue
        name = re.search(r"-name (\S+)", command).group(1)
        target = command.rsplit("[", 1)[1] if "[" in command else ""
        master = re.search(r"-master_clock \[get_clocks \{([^}]*)\}\]", command)
        if target.startswith("get_pins") or "-source [get_pins" in command or (master and master.group(1) in inner):
            inner.add(name)
        for port in re.findall(r"get_ports \{([^}]*)\}", target):
            clock_ports[port] = "the port of clock %s" % name

    lines = []
    left_out = dict(clock_ports)
    dropped = {}
    for command in commands:
        name = command.split()[0]
        clocks = set(re.findall(r"get_clocks \{([^}]*)\}", command))
        if name in CLOCK_COMMANDS:
            clocks.add(command.split()[-1].strip("{}"))
        ports = re.findall(r"get_ports \{([^}]*)\}", command)
        if name == "current_design":
            continue
        if name == "set_driving_cell":
            dropped["driving cell"] = dropped.get("driving cell", 0) + 1
            continue
        if name.startswith("create_") and re.search(r"-name (\S+)", command).group(1) in inner:
            dropped["clock from inside the level"] = dropped.get("clock from inside the level", 0) + 1
            continue
        if clocks & inner:
            clock = sorted(clocks & inner)[0]
            for port in ports:
                left_out.setdefault(port, "timed on clock %s, which starts inside the level" % clock)
            dropped["on a clock from inside the level"] = dropped.get("on a clock from inside the level", 0) + 1
            continue
        if name in ("set_max_delay", "set_min_delay") and "-ignore_clock_latency" in command:
            for port in ports:
                left_out.setdefault(port, "bounded without clock latency (%s)" % name)
            dropped["bound without clock latency"] = dropped.get("bound without clock latency", 0) + 1
            continue
        if re.search(r"\[get_(pins|cells|nets) ", command):
            dropped["on objects inside the level"] = dropped.get("on objects inside the level", 0) + 1
            continue
        lines.append(command)
    return lines, left_out, dropped


def bus_groups(ports):
    """Ports named by bus, with the number of bits where there are several."""
    groups = {}
    for port in ports:
        base = port.split("[")[0]
        groups[base] = groups.get(base, 0) + 1
    return ", ".join("%s (%d)" % (base, count) if count > 1 else base for base, count in sorted(groups.items()))


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views against the project's own constraints, and check the abstracts' pins")
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--constraints", default="constraints", help="the project's constraints")
    parser.add_argument("--def", dest="layouts", action="append", required=True, metavar="LEVEL=DEF",
                        help="final DEF of a level, for the pins of its abstract")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference of worst slack, in ps")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL:MODE:CORNER=FILE",
                        help="time this file in place of the hand-off's SDC of the mode")
    parser.add_argument("--model", nargs="+", default=[], metavar="MODE",
                        help="modes whose Liberty models are timed in a wrapper and compared with the netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    work = folder / "work" / "readback"
    work.mkdir(parents=True, exist_ok=True)
    layouts = dict(item.split("=", 1) for item in arguments.layouts)
    replaced = dict(item.split("=", 1) for item in arguments.sdc)
    if "OPENROAD_EXE" not in os.environ:
        sys.exit("handoff_check: FAIL: OPENROAD_EXE names no timer")
    for corner in arguments.corners:
        if "HANDOFF_LIBS_%s" % corner not in os.environ:
            sys.exit("handoff_check: FAIL: HANDOFF_LIBS_%s names no libraries" % corner)
    faults = []

    # Time every level, mode and corner with the project's constraints and with the hand-off's
    jobs = []
    for level in LEVELS:
        for mode in arguments.modes:
            project = Path(arguments.constraints) / ("%s_%s.sdc" % (level, mode))
            if not project.is_file():
                faults.append("%s is missing" % project)
            for corner in arguments.corners:
                handoff = Path(replaced.get("%s:%s:%s" % (level, mode, corner),
                                            folder / level / ("%s_%s_%s.sdc" % (level, mode, corner))))
                if not handoff.is_file():
                    faults.append("%s is missing" % handoff)
                jobs.append((level, mode, corner, project, handoff))

    # Each model is timed alone in a wrapper, and the netlist beside it under the same constraints without driving cells,
    # since the model was written without them: a Liberty pin has one lumped capacitance, which a driver would see
    # in place of the wire behind the pin.
    models = []
    left_out = {}
    for mode in arguments.model:
        if mode not in arguments.modes:
            faults.append("the model of %s has no constraints to be timed with" % mode)
    for level in LEVELS:
        wrapper = work / ("%s_model.v" % level)
        if arguments.model:
            write_wrapper(folder / level / ("%s.v" % level), level, wrapper)
        for level_, mode, corner, _, handoff in jobs:
            if level_ != level or mode not in arguments.model:
                continue
            model = model_file(folder, level, mode, corner)
            if not model.is_file() or model.stat().st_size == 0:
                faults.append("%s is missing or empty" % model)
                continue
            text = Path(handoff).read_text()
            ideal = work / ("%s_%s_%s_ideal.sdc" % (level, mode, corner))
            ideal.write_text(re.sub(r"(?m)^set_driving_cell .*\n", "", text))
            lines, ports, dropped = model_constraints(text)
            bounded = work / ("%s_%s_%s_model.sdc" % (level, mode, corner))
            bounded.write_text("\n".join(lines) + "\n")
            left_out[(level, mode, corner)] = (ports, dropped)
            models.append((level, mode, corner, model, wrapper, ideal, bounded))
    if faults:
        sys.exit("handoff_check: FAIL: %s" % "; ".join(faults))
    names = ["%s_%s_%s" % (level, mode, corner) for level, mode, corner, _, _ in jobs]
    if len(set(names)) != len(names):
        sys.exit("handoff_check: FAIL: two sessions share a name, and with it their report files")
    print("handoff_check: %d sessions, %d at a time" % (2 * len(jobs) + 2 * len(models), arguments.sessions), flush=True)
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.sessions) as pool:
        futures = {}
        for level, mode, corner, project, handoff in jobs:
            for role, sdc in (("project", project), ("handoff", handoff)):
                futures[pool.submit(session, folder, level, mode, role, sdc, corner, work)] = (level, mode, corner, role)
        for level, mode, corner, model, wrapper, ideal, bounded in models:
            futures[pool.submit(session, folder, level, mode, "handoff", ideal, corner, work, "ideal")] = (level, mode, corner, "ideal")
            futures[pool.submit(model_session, level, mode, corner, model, wrapper, bounded, work)] = (level, mode, corner, "model")
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            name, status, log, seconds = future.result()
            result, problems = judge(name, status, log, work, phases=PHASES[1:] if key[3] == "model" else PHASES)
            outcomes[key] = result
            for problem in problems[:5]:
                faults.append("%s: %s" % (name, problem))
            if result:
                print("handoff_check: %-32s setup %9.2f hold %7.2f ps, %4.0f s" % (name, result["setup"], result["hold"], seconds), flush=True)
            else:
                print("handoff_check: %-32s FAILED, %s" % (name, "; ".join(problems[:2])), flush=True)

    # Compare the hand-off's figures with the project's own
    rows = []
    for level, mode, corner, _, _ in jobs:
        project = outcomes.get((level, mode, corner, "project"))
        handoff = outcomes.get((level, mode, corner, "handoff"))
        if not project or not handoff:
            rows.append("%-10s %-8s %-3s %s" % (level, mode, corner, "no result"))
            continue
        setup = handoff["setup"] - project["setup"]
        hold = handoff["hold"] - project["hold"]
        verdict = "pass"
        if abs(setup) > arguments.tolerance or abs(hold) > arguments.tolerance:
            verdict = "FAIL"
            faults.append("%s %s %s: the hand-off's worst slack differs by %.2f ps in setup and %.2f ps in hold"
                          % (level, mode, corner, setup, hold))
        ports = 0
        for port, slacks in project["ports"].items():
            for column, side in enumerate(("setup", "hold")):
                wanted, got = slacks[column], handoff["ports"].get(port, (None, None))[column]
                if (wanted is None) != (got is None) or (wanted is not None and abs(wanted - got) > arguments.tolerance):
                    ports += 1
                    if ports <= 3:
                        faults.append("%s %s %s: port %s %s slack %s against the project's %s"
                                      % (level, mode, corner, port, side, got, wanted))
        if ports:
            verdict = "FAIL"
            faults.append("%s %s %s: %d port slacks differ by more than %.1f ps" % (level, mode, corner, ports, arguments.tolerance))
        if project["gaps"] != handoff["gaps"] or project["endpoints"] != handoff["endpoints"]:
            verdict = "FAIL"
            faults.append("%s %s %s: the constraints leave other gaps or endpoints" % (level, mode, corner))
        rows.append("%-10s %-8s %-3s %10.2f %10.2f %7.2f %8.2f %8.2f %6.2f  %s" % (
            level, mode, corner, project["setup"], handoff["setup"], setup, project["hold"], handoff["hold"], hold, verdict))

    # Compare each model with the netlist, port by port, where the model can stand for it
    model_rows = []
    omitted = []
    for level, mode, corner, _, _, _, _ in models:
        netlist = outcomes.get((level, mode, corner, "ideal"))
        model = outcomes.get((level, mode, corner, "model"))
        ports, dropped = left_out[(level, mode, corner)]
        if corner == arguments.corners[0]:
            reasons = {}
            for port, reason in ports.items():
                reasons.setdefault(reason, []).append(port)
            omitted.append("%s %s: %s; left out of the comparison: %s" % (
                level, mode, ", ".join("%d %s" % (count, kind) for kind, count in sorted(dropped.items())) or "no command dropped",
                "; ".join("%s, %s" % (bus_groups(names), reason) for reason, names in sorted(reasons.items())) or "no port"))
        if not netlist or not model:
            model_rows.append("%-10s %-8s %-3s %s" % (level, mode, corner, "no result"))
            continue
        compared = 0
        worst = {"netlist": [None, None], "model": [None, None]}
        largest = [0.0, 0.0]
        misses = 0
        for port, slacks in sorted(netlist["ports"].items()):
            if port in ports:
                continue
            compared += 1
            for column, side in enumerate(("setup", "hold")):
                wanted, got = slacks[column], model["ports"].get(port, (None, None))[column]
                for role, value in (("netlist", wanted), ("model", got)):
                    if value is not None and (worst[role][column] is None or value < worst[role][column]):
                        worst[role][column] = value
                if wanted is not None and got is not None and abs(got - wanted) > abs(largest[column]):
                    largest[column] = got - wanted
                if (wanted is None) != (got is None) or (wanted is not None and abs(wanted - got) > arguments.tolerance):
                    misses += 1
                    if misses <= 3:
                        faults.append("%s %s %s: the model gives port %s %s slack %s against the netlist's %s"
                                      % (level, mode, corner, port, side, got, wanted))
        verdict = "pass"
        if misses:
            verdict = "FAIL"
            faults.append("%s %s %s: %d port slacks of the model differ by more than %.1f ps" % (level, mode, corner, misses, arguments.tolerance))
        if None in worst["netlist"] or None in worst["model"]:
            verdict = "FAIL"
            faults.append("%s %s %s: no port of the model has a timed setup and hold path" % (level, mode, corner))
            model_rows.append("%-10s %-8s %-3s %5d %s" % (level, mode, corner, compared, "no timed port"))
            continue
        model_rows.append("%-10s %-8s %-3s %5d %5d %10.2f %10.2f %7.2f %8.2f %8.2f %6.2f  %s" % (
            level, mode, corner, compared, len(ports), worst["netlist"][0], worst["model"][0], largest[0],
            worst["netlist"][1], worst["model"][1], largest[1], verdict))

    # Check that each abstract's pins lie where the level's DEF puts them, and that every model has them
    pins = []
    for level in LEVELS:
        views = [str(model_file(folder, level, mode, corner)) for mode in ["func"] + [mode for mode in arguments.model if mode != "func"]
                 for corner in arguments.corners]
        command = [sys.executable, str(Path(__file__).with_name("handoff_pins.py")), "--lef", str(folder / level / ("%s.lef" % level)),
                   "--def", layouts[level]] + [item for view in views for item in ("--liberty", view)]
        finished = subprocess.run(command, capture_output=True, text=True)
        print(finished.stdout.strip(), flush=True)
        pins.append(finished.stdout.strip().splitlines()[-1] if finished.stdout.strip() else finished.stderr.strip())
        if finished.returncode != 0:
            faults.append(finished.stderr.strip() or "handoff_pins failed on %s" % level)

    # Write the record and the verdict
    head = "%-10s %-8s %-3s %10s %10s %7s %8s %8s %6s  %s" % ("level", "mode", "cor", "setup", "hand-off", "diff",
                                                              "hold", "hand-off", "diff", "verdict")
    text = ["Read-back of %s on %s" % (folder, datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")),
            "Worst slack in ps with the project's constraints and with the hand-off's, tolerance %.1f ps on the worst slack and on" % arguments.tolerance,
            "each port's worst setup and hold slack",
            "", head] + rows
    if models:
        model_head = "%-10s %-8s %-3s %5s %5s %10s %10s %7s %8s %8s %6s  %s" % (
            "level", "mode", "cor", "ports", "out", "setup", "model", "diff", "hold", "model", "diff", "verdict")
        text += ["", "Models against the netlist, both with the hand-off's constraints without driving cells: worst port slack",
                 "in ps, and the largest difference of a port's slack, tolerance %.1f ps on each port's worst setup and hold slack" % arguments.tolerance,
                 "", model_head] + model_rows + [""] + omitted
    text += [""] + pins + [""] + ["fault: %s" % fault for fault in faults]
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join([head] + rows))
    if models:
        print("\n".join([model_head] + model_rows))
    if faults:
        for fault in faults[:20]:
            print("handoff_check: %s" % fault)
        sys.exit("handoff_check: FAIL: %d faults, record in %s" % (len(faults), arguments.out))
    if models:
        print("handoff_check: PASS, %d sessions within %.1f ps, %d models within %.1f ps of the netlist, abstracts match their "
              "layouts; record in %s" % (2 * len(jobs), arguments.tolerance, len(models), arguments.tolerance, arguments.out))
    else:
        print("handoff_check: PASS, %d sessions within %.1f ps, abstracts match their layouts; record in %s"
              % (2 * len(jobs), arguments.tolerance, arguments.out))


if __name__ == "__main__":
    main()
