#!/usr/bin/env python3
# Design description of the release 1.2 copy

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Point a level's design description at the release 1.2 copy of its sources")
    parser.add_argument("source", help="designs/NAME.json inside the copy")
    parser.add_argument("--copy", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.source).read_text())
    copy = arguments.copy.rstrip("/")

    # Move every source, bench file, vector folder and the model into the copy
    def moved(name):
        if name.startswith("$") or name.startswith("/"):
            return name
        if not (Path(copy) / name).exists():
            raise SystemExit("design_json: %s is not in the copy %s" % (name, copy))
        return "%s/%s" % (copy, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"].get("data", [])]
    design["model"] = moved(design["model"])

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print("design_json: %s with %d sources from %s" % (arguments.out, len(design["files"]), copy))


if __name__ == "__main__":
    main()
