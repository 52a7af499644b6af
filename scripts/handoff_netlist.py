#!/usr/bin/env python3
# Whole-array netlist

import argparse
import re
import sys
from pathlib import Path


def modules_of(path):
    """Names of the modules that a netlist defines, and of the cells that it instantiates."""
    text = Path(path).read_text()
    defined = re.findall(r"^\s*module\s+(\S+)", text, re.MULTILINE)
    used = set(re.findall(r"^\s+([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.MULTILINE))
    return text, defined, used


def main():
    parser = argparse.ArgumentParser(description="Write the top's final netlist with the partition's module in one file")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--partition", required=True, help="final netlist of the partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Check that each file holds one module, and that the top instantiates the partition
    top_text, top_modules, top_cells = modules_of(arguments.top)
    partition_text, partition_modules, _ = modules_of(arguments.partition)
    if len(top_modules) != 1 or len(partition_modules) != 1:
        sys.exit("handoff_netlist: FAIL: expected one module in each netlist, found %s and %s" % (top_modules, partition_modules))
    partition = partition_modules[0]
    if partition not in top_cells:
        sys.exit("handoff_netlist: FAIL: %s does not instantiate %s" % (top_modules[0], partition))
    instances = len(re.findall(r"^\s+%s\s+\S+\s*\(" % re.escape(partition), top_text, re.MULTILINE))

    # Write the partition first, then the top
    Path(arguments.out).write_text(partition_text.rstrip("\n") + "\n\n" + top_text)
    print("handoff_netlist: %s with %s and %d instances of %s" % (Path(arguments.out).name, top_modules[0], instances, partition))


if __name__ == "__main__":
    main()
