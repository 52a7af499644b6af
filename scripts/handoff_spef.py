#!/usr/bin/env python3
# Hand-off parasitics: the sign-off's own extraction of a level

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit("handoff_spef: FAIL: %s" % message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the SPEF that the sign-off extracted for a level, after checking it")
    parser.add_argument("run", help="the level's whole sign-off run folder, which holds parasitics/CORNER.spef")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.run) / "parasitics"

    # Every corner's file must be there, and the same, since the kit has one set of RC rules
    files = [folder / ("%s.spef" % corner) for corner in arguments.corners]
    missing = [str(path) for path in files if not path.is_file() or path.stat().st_size == 0]
    if missing:
        fail("missing or empty: %s" % ", ".join(missing))
    digests = {sha256(path) for path in files}
    if len(digests) != 1:
        fail("the corners' files differ, so one hand-off SPEF cannot serve them: %s" % ", ".join(map(str, files)))

    # The file must name the level and hold nets
    with open(files[0]) as file:
        head = file.read(1 << 16)
    design = re.search(r'^\*DESIGN "([^"]*)"', head, re.MULTILINE)
    if not design or design.group(1) != arguments.design:
        fail("%s names the design %s, not %s" % (files[0], design.group(1) if design else "nothing", arguments.design))
    nets = 0
    with open(files[0]) as file:
        for line in file:
            if line.startswith("*D_NET"):
                nets += 1
    if nets == 0:
        fail("%s holds no net" % files[0])
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(files[0], arguments.out)
    print("handoff_spef: %s, the sign-off's extraction of %s at %s (one file), %d nets"
          % (Path(arguments.out).name, arguments.design, ", ".join(arguments.corners), nets))


if __name__ == "__main__":
    main()
