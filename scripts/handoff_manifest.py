#!/usr/bin/env python3
# Manifest of the hand-off

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its size and sha256")
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("files", nargs="+", help="the files that the hand-off must hold, relative to the folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    # Refuse a missing or empty view, and any file that is not listed
    expected = set(arguments.files)
    found = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    found.discard(str(Path(arguments.out).relative_to(folder)))
    faults = ["%s is missing" % name for name in sorted(expected - found)]
    faults += ["%s is empty" % name for name in sorted(expected & found) if (folder / name).stat().st_size == 0]
    faults += ["%s is not a view of the hand-off" % name for name in sorted(found - expected)
               if not name.startswith("work/")]
    if faults:
        print("\n".join("handoff_manifest: %s" % fault for fault in faults))
        sys.exit("handoff_manifest: FAIL: %d faults in %s" % (len(faults), folder))

    # Name the commit, and whether the work tree had changes
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=normal")
    state = "clean" if not changes else "with %d changed or untracked files" % len(changes.splitlines())
    lines = ["# Hand-off of dpd_array and dpd_chain, built from commit %s, work tree %s" % (commit, state),
             "# sha256  bytes  file"]
    total = 0
    for name in sorted(expected):
        size = (folder / name).stat().st_size
        total += size
        lines.append("%s  %d  %s" % (sha256(folder / name), size, name))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("handoff_manifest: %d files, %.1f MB, commit %s, work tree %s" % (len(expected), total / 1e6, commit[:7], state))


if __name__ == "__main__":
    main()
