#!/usr/bin/env python3
# Content stamp for make

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp only when the content of its inputs changes")
    parser.add_argument("stamp", help="stamp file that make compares by date")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts as an input")
    arguments = parser.parse_args()

    # Hash names and contents in the order given
    digest = hashlib.sha256()
    for text in arguments.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in arguments.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit("content_stamp: %s is missing, so %s cannot be judged" % (name, arguments.stamp))
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    line = digest.hexdigest() + "\n"

    # Keep the old date when nothing changed
    stamp = Path(arguments.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print("content_stamp: %s changed" % arguments.stamp)


if __name__ == "__main__":
    main()
