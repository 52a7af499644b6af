#!/usr/bin/env python3
# Derivative power beside release 1.2

import argparse
import hashlib
import json
import sys
from pathlib import Path

# Release 1.2 figures in mW, from its whole sign-off runs and its streaming run (runs/r12.rst)
RELEASE_12 = {"peak": 45.21, "array": 368.3, "stream": 42.83}
PARTITIONS = 8


def read_power(path, top, layout):
    report_path = Path(path)
    if not report_path.is_file():
        return None, "no report %s" % path
    report = json.loads(report_path.read_text())
    if report.get("top") != top:
        return None, "%s is a report of %s, not %s" % (path, report.get("top"), top)

    # Take the figure only from a run on the final layout as it stands
    judged = report.get("inputs", {}).get(layout)
    if judged is None:
        return None, "%s names no input %s" % (path, layout)
    if not Path(layout).is_file() or hashlib.sha256(Path(layout).read_bytes()).hexdigest() != judged:
        return None, "%s was run on another %s" % (path, layout)
    check = report.get("checks", {}).get("power")
    if check is None:
        return None, "%s holds no power check" % path
    if check.get("status") != "pass":
        return None, "the power check of %s is '%s'" % (path, check.get("status"))
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        return None, "%s gives no power_mw" % path
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    return float(value), total


def main():
    parser = argparse.ArgumentParser(description="Print the derivative's power at the sign-off and streaming workloads")
    parser.add_argument("--peak", required=True, help="report.json of the partition's whole sign-off run")
    parser.add_argument("--array", required=True, help="report.json of the top's whole sign-off run, printed when it exists")
    parser.add_argument("--stream", required=True, help="report.json of the partition's streaming power run")
    parser.add_argument("--chain-def", required=True, help="final DEF of the partition, which both partition runs must have read")
    parser.add_argument("--array-def", required=True, help="final DEF of the top")
    arguments = parser.parse_args()

    # Read each run, the top's only where it exists
    rows = [
        ("peak", "dpd_chain_t3", "partition, sign-off workload", arguments.peak, arguments.chain_def, True),
        ("array", "dpd_array_t3", "top, sign-off workload", arguments.array, arguments.array_def, False),
        ("stream", "dpd_chain_t3", "partition, streaming workload", arguments.stream, arguments.chain_def, True),
    ]
    failed = 0
    figures = {}
    for key, top, label, path, layout, required in rows:
        value, text = read_power(path, top, layout)
        before = RELEASE_12[key]

        # The top holds eight partitions, so a top figure below eight partition figures has left them out
        if key == "array" and value is not None and figures.get("peak") and value < PARTITIONS * figures["peak"]:
            value, text = None, "its %.2f mW is below eight partitions at %.2f mW, so it leaves them out" % (value, figures["peak"])
        if value is None:
            verdict = "FAIL" if required else "not usable" if Path(path).is_file() else "not run"
            failed += required
            print("power: %-30s %10s   1.2: %7.2f mW   %s (%s)" % (label, "-", before, verdict, text))
            continue
        figures[key] = value
        change = 100.0 * (value - before) / before
        print("power: %-30s %7.2f mW   1.2: %7.2f mW   %+6.1f%%   %s" % (label, value, before, change, path))
        print("power: %-30s %s" % ("", text))
    if failed:
        print("power: %d figure%s missing" % (failed, "" if failed == 1 else "s"))
        return 1
    print("power: the derivative's figures were read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
