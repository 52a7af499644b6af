#!/usr/bin/env python3
# Layout picture of a DEF

import argparse
import glob
import os
import subprocess
import sys
import tempfile


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "fakeregfile_64x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")]
    return lefs


def die_size(def_file):
    units = 1000.0
    with open(def_file) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words and words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                return ((max(numbers[0::2]) - min(numbers[0::2])) / units, (max(numbers[1::2]) - min(numbers[1::2])) / units)
    sys.exit("picture: no DIEAREA in %s" % def_file)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a small PNG")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--resolution", type=float, default=0.26,
                        help="microns a pixel; above about a row height the cells are left out")
    parser.add_argument("--routing", action="store_true", help="draw the signal wires too")
    parser.add_argument("--power", action="store_true", help="draw the power grid too")
    arguments = parser.parse_args()

    lines = ["read_lef %s" % lef for lef in kit_lefs() + arguments.lef]
    lines.append("read_def %s" % os.path.abspath(arguments.def_file))
    hidden = [] if arguments.power else ["Nets/Power", "Nets/Ground"]
    if not arguments.routing:
        hidden += ["Nets/Signal", "Nets/Clock"]
    options = " ".join("-display_option {{%s} false}" % name for name in hidden)
    width, height = die_size(arguments.def_file)
    print("picture: %.1f x %.1f um at %.2f um a pixel" % (width, height, arguments.resolution))
    lines.append("save_image -resolution %.4f %s %s" % (arguments.resolution, options, os.path.abspath(arguments.png_file)))

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print("picture: drawing %s" % arguments.def_file)
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(arguments.png_file):
        sys.stdout.write(result.stdout[-3000:])
        sys.exit("picture: openroad failed")
    print("picture: wrote %s, %d kB" % (arguments.png_file, os.path.getsize(arguments.png_file) // 1024))


if __name__ == "__main__":
    main()
