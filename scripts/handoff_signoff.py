#!/usr/bin/env python3
# Sign-off report of a level for the hand-off

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy a level's sign-off report and summarize it")
    parser.add_argument("report", help="report.json of the level's whole sign-off run")
    parser.add_argument("--layout", action="append", default=[], metavar="FILE",
                        help="a layout file that the run must have judged as it is now")
    parser.add_argument("--out", required=True, help="folder of the level's sign-off files in the hand-off")
    arguments = parser.parse_args()

    report = json.loads(Path(arguments.report).read_text())
    name = report["name"]

    # Refuse a report of other layouts, or of a partial run
    for layout in arguments.layout:
        judged = report["inputs"].get(layout)
        if judged is None:
            sys.exit("handoff_signoff: FAIL: the sign-off of %s did not read %s" % (name, layout))
        if judged != sha256(layout):
            sys.exit("handoff_signoff: FAIL: %s changed after the sign-off of %s; run it again" % (layout, name))
    if report["not_run"]:
        sys.exit("handoff_signoff: FAIL: the sign-off of %s left out %s" % (name, ", ".join(report["not_run"])))

    # Copy the report, and write the verdict, each check and the main figures
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(arguments.report, out / "report.json")
    figures = report["figures"]
    lines = ["Sign-off of %s: %s" % (name, report["verdict"]), ""]
    lines += ["The run judged these layout files, which are the ones handed off:"]
    lines += ["  %s  %s" % (report["inputs"][layout], layout) for layout in arguments.layout]
    lines += ["", "Checks:"]
    for check, result in report["checks"].items():
        failed = [item["name"] for item in result["items"] if item["status"] not in ("pass", "n/a")]
        lines.append("  %-12s %-5s %s" % (check, result["status"], ", ".join(failed)))
    lines += ["", "Worst slack in ps (setup / hold):"]
    modes = sorted({key.split("_")[2] for key in figures if key.startswith("setup_slack_") and key.count("_") == 4})
    for mode in modes:
        cells = []
        for corner in ("SS", "TT", "FF"):
            setup = figures.get("setup_slack_%s_%s_ns" % (mode, corner))
            hold = figures.get("hold_slack_%s_%s_ns" % (mode, corner))
            if setup is not None and hold is not None:
                cells.append("%s %.1f / %.1f" % (corner, setup * 1000, hold * 1000))
        lines.append("  %-8s %s" % (mode, ",  ".join(cells)))
    lines += [""]
    for key, label in (("die_area_um2", "die area (um2)"), ("placed_cells", "placed cells"), ("utilisation_pct", "utilization (%)"),
                       ("power_mw", "power (mW)"), ("ir_drop_pct", "static IR drop (%)"), ("drc_violations", "DRC violations"),
                       ("router_violations", "router violations")):
        if key in figures:
            lines.append("  %-20s %s" % (label, "%g" % round(figures[key], 3)))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("handoff_signoff: %s %s, %d checks, summary in %s" % (name, report["verdict"], len(report["checks"]), out / "summary.txt"))


if __name__ == "__main__":
    main()
