#!/usr/bin/env python3
# Timer sessions on the hand-off netlists

import os
import re
import subprocess
import time
from pathlib import Path

RESULT = re.compile(r"^handoff_session: result setup (\S+) hold (\S+) gaps (\d+) endpoints (\d+)$", re.MULTILINE)
PHASES = (("handoff_session: reading parasitics", "handoff_session: parasitics read"),
          ("handoff_session: reading constraints", "handoff_session: constraints read"))
SESSION_SECONDS = 1800


def level_files(folder, level):
    """The hand-off netlist and parasitics of a level, as the session reads them."""
    folder = Path(folder)
    return {"HANDOFF_DESIGN": level,
            "HANDOFF_NETLIST": str(folder / level / ("%s.v" % level)),
            "HANDOFF_SPEF": str(folder / level / ("%s.spef" % level)),
            "HANDOFF_PARTITION_SPEF": str(folder / level / "dpd_chain.spef")}


def run(settings, name, work):
    """Run one single-threaded session; give its exit status, log and seconds."""
    if "OPENROAD_EXE" not in os.environ:
        raise RuntimeError("OPENROAD_EXE names no timer")
    environment = dict(os.environ, HANDOFF_OUT=str(Path(work) / name), **settings)
    command = [os.environ["OPENROAD_EXE"], "-exit", "-no_splash", "-threads", "1", str(Path(__file__).with_name("handoff_session.tcl"))]
    started = time.time()
    try:
        finished = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
        log = finished.stdout + finished.stderr
        status = finished.returncode
    except subprocess.TimeoutExpired as error:
        log = "%s\ntimed out after %d s" % (error.stdout or "", SESSION_SECONDS)
        status = -1
    (Path(work) / (name + ".log")).write_text(log)
    return status, log, time.time() - started


def judge(name, status, log, work, timed=True, allowed=(), phases=PHASES):
    """The session's result, or None, and the faults in its log: an error anywhere, a warning while reading parasitics or constraints."""
    faults = []
    if status != 0:
        faults.append("exit %s" % status)
    faults += [line.strip() for line in log.splitlines() if re.search(r"\bERROR\b|^Error", line)]
    for start, end in phases:
        if start not in log or log.count(start) != log.count(end):
            faults.append("the session never finished '%s'" % start.split(": ")[1])
        for part in re.findall(re.escape(start) + r"\n(.*?)" + re.escape(end), log, re.DOTALL):
            faults += [line.strip() for line in part.splitlines() if re.search(r"warning|error", line, re.IGNORECASE)
                       and not any(re.search(pattern, line) for pattern in allowed)]
    results = RESULT.findall(log)
    if not timed:
        return None, faults + ["a result line"] * len(results)
    if len(results) != 1:
        faults.append("%d result lines" % len(results))
        return None, faults
    setup, hold, _, endpoints = results[0]
    gaps = Path(work) / (name + ".gaps")
    if not gaps.is_file():
        faults.append("no gap report")
        return None, faults
    ports = Path(work) / (name + ".ports")
    if not ports.is_file():
        faults.append("no port report")
        return None, faults
    slacks = {}
    for line in ports.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or not all(re.fullmatch(r"none|-?\d+\.\d+", word) for word in words[1:]):
            faults.append("unparsed port line: %s" % line)
            continue
        slacks[words[0]] = tuple(None if word == "none" else float(word) for word in words[1:])
    return {"setup": float(setup), "hold": float(hold), "gaps": gaps.read_text(), "endpoints": int(endpoints),
            "ports": slacks}, faults
