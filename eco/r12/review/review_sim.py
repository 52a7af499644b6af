#!/usr/bin/env python3
# Review testbench runner

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
]

VERILATOR = [
    "verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
    "-j", "4", "--build-jobs", "4", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    # The bench's checks are cheap, and an optimized build of the partition bench takes minutes
    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0",
]


def say(text):
    print("review_sim: " + text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Build a testbench on one copy of the partition sources and run it")
    parser.add_argument("--design", required=True, help="design description whose files list the sources")
    parser.add_argument("--src", required=True, help="source tree that the description points into")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--tb", required=True, help="testbench file")
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--fault", help="patch applied to a copy of the sources first")
    parser.add_argument("--expect", choices=["pass", "fail", "report"], default="pass",
                        help="outcome every run must have; report only prints each run's outcome")
    parser.add_argument("--cases-plusarg", action="store_true", help="pass the copy's tests/cases as +cases")
    parser.add_argument("--chdir-src", action="store_true", help="run from the copy, for benches that open tests/cases")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run; the default is one run without")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    src = Path(arguments.src)
    work.mkdir(parents=True, exist_ok=True)

    # Copy and patch the sources for a fault
    tree = src
    if arguments.fault:
        tree = work / "src"
        if tree.exists():
            shutil.rmtree(tree)
        shutil.copytree(src, tree)
        with open(arguments.fault) as patch:
            subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "-d", str(tree)], stdin=patch, check=True)
        say("%s applied to a copy in %s" % (arguments.fault, tree))

    # List the sources from the design description
    design = json.loads(Path(arguments.design).read_text())
    prefix = str(src).rstrip("/") + "/"
    files = []
    for name in design["files"]:
        if not name.startswith(prefix):
            sys.exit("review_sim: %s is not under %s" % (name, prefix))
        files.append(str(tree / name[len(prefix):]))
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [str(stdcell / name) for name in CELL_MODELS]
    memories = sorted(str(path) for path in (tree / "rtl/mem").glob("fakeregfile_*.sv"))
    bench = [str(tree / "tb/dpd_bench_pkg.sv"), arguments.tb]
    for path in models + memories + files + bench:
        if not Path(path).is_file():
            sys.exit("review_sim: missing source %s" % path)

    # Build
    build = work / "obj"
    say("building %s on %s" % (arguments.top, tree))
    with open(work / "build.log", "w") as log:
        result = subprocess.run(VERILATOR + ["--top-module", arguments.top, "--Mdir", str(build)]
                                + models + memories + files + bench, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("review_sim: build failed, see %s" % (work / "build.log"))

    # Run each plusargs set
    outcomes = []
    for index, run in enumerate(arguments.run or [""]):
        plusargs = run.split()
        if arguments.cases_plusarg:
            plusargs.append("+cases=%s" % (tree / "tests/cases"))
        command = [str((build / ("V" + arguments.top)).resolve())] + plusargs
        say("running %s" % (" ".join(command[1:]) or "with no plusargs"))
        result = subprocess.run(command, cwd=tree if arguments.chdir_src else None, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
        (work / ("run%d.log" % index)).write_text(result.stdout)
        lines = result.stdout.splitlines()
        mismatches = [line for line in lines if line.startswith("MISMATCH")]
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if arguments.expect != "report":
            for line in lines:
                if not line.startswith("MISMATCH") and not line.startswith("- "):
                    print("  " + line)
        for line in mismatches[:3 if arguments.expect != "report" else 1]:
            print("  " + line[:160])

        # A run passes only on its own closing line, and a crash or $error counts as a failure
        passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not mismatches and result.returncode == 0
        outcomes.append(passed)
        say("%s %s: %s" % (arguments.top, run or "run", "PASS" if passed else "FAIL"))

        # A bad input must be caught by the bench's own checks, not by a crash
        if arguments.expect == "pass" and not passed:
            sys.exit("review_sim: %s failed on %s" % (arguments.top, tree))
        if arguments.expect == "fail" and not (verdicts and verdicts[-1] == "BENCH FAIL" and mismatches):
            sys.exit("review_sim: %s did not catch %s" % (arguments.top, arguments.fault))

    say("%d of %d runs passed on %s" % (sum(outcomes), len(outcomes), tree))


if __name__ == "__main__":
    main()
