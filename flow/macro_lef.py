#!/usr/bin/env python3
# Register file abstract with its supply rails clear of the signal pins

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a macro LEF with its supply rails cut back to the M4 obstruction")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the obstruction's extent on M4, which leaves the pin strips along both long edges free
    text = open(arguments.lef).read()
    found = re.search(r"OBS.*?LAYER M4 ;\s*RECT (\S+) \S+ (\S+) \S+ ;", text, re.S)
    if not found:
        sys.exit("macro_lef: %s has no M4 obstruction" % arguments.lef)
    low, high = float(found.group(1)), float(found.group(2))

    # Cut each M4 rect of VDD and VSS to that extent, so that a rail ends no nearer the pins than the obstruction does
    lines = []
    pin = None
    layer = None
    cut = 0
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin in ("VDD", "VSS") and layer == "M4":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            if x1 < low or x2 > high:
                line = "%sRECT %.3f %.3f %.3f %.3f ;" % (line[:line.index("RECT")], max(x1, low), y1, min(x2, high), y2)
                cut += 1
        lines.append(line)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("macro_lef: %d supply rails cut to x %.3f to %.3f, written to %s" % (cut, low, high, arguments.out))


if __name__ == "__main__":
    main()
