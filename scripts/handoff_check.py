#!/usr/bin/env python3
# Read-back check of the hand-off

import argparse
import concurrent.futures
import datetime
import os
import subprocess
import sys
from pathlib import Path

from handoff_timer import judge, level_files, run

LEVELS = ("dpd_chain", "dpd_array")


def session(folder, level, mode, role, sdc, corner, work):
    """Time the level's hand-off netlist and parasitics under one set of constraints at one corner."""
    name = "%s_%s_%s_%s" % (level, mode, corner, role)
    settings = dict(level_files(folder, level), HANDOFF_CORNERS=corner, HANDOFF_ROLE=role, HANDOFF_SDC=str(sdc))
    status, log, seconds = run(settings, name, work)
    return name, status, log, seconds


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
    if faults:
        sys.exit("handoff_check: FAIL: %s" % "; ".join(faults))
    names = ["%s_%s_%s" % (level, mode, corner) for level, mode, corner, _, _ in jobs]
    if len(set(names)) != len(names):
        sys.exit("handoff_check: FAIL: two sessions share a name, and with it their report files")
    print("handoff_check: %d sessions, %d at a time" % (2 * len(jobs), arguments.sessions), flush=True)
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.sessions) as pool:
        futures = {}
        for level, mode, corner, project, handoff in jobs:
            for role, sdc in (("project", project), ("handoff", handoff)):
                futures[pool.submit(session, folder, level, mode, role, sdc, corner, work)] = (level, mode, corner, role)
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            name, status, log, seconds = future.result()
            result, problems = judge(name, status, log, work)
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

    # Check that each abstract's pins lie where the level's DEF puts them
    pins = []
    for level in LEVELS:
        views = [str(folder / level / ("%s_%s.lib" % (level, corner))) for corner in arguments.corners]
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
            "", head] + rows + [""] + pins + [""] + ["fault: %s" % fault for fault in faults]
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join([head] + rows))
    if faults:
        for fault in faults[:20]:
            print("handoff_check: %s" % fault)
        sys.exit("handoff_check: FAIL: %d faults, record in %s" % (len(faults), arguments.out))
    print("handoff_check: PASS, %d sessions within %.1f ps, abstracts match their layouts; record in %s"
          % (2 * len(jobs), arguments.tolerance, arguments.out))


if __name__ == "__main__":
    main()
