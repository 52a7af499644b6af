#!/usr/bin/env python3
# Pins of a hand-off abstract against the layout

import argparse
import gzip
import re
import sys

import klayout.db as db

# DEF orientations as rotations and mirrors
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE", "ANTENNA")


class Unparsed(Exception):
    pass


def read_lef(path):
    """The macro's name, size in microns and its pins: {name: {direction, use, shapes: [(layer, rect)]}}."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if in_obstruction:
            in_obstruction = key != "END"
            continue
        if pin is not None:
            if key == "PORT":
                in_port = True
            elif key == "LAYER" and in_port:
                layer = words[1]
            elif key == "RECT" and in_port and layer:
                pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif key == "END" and in_port:
                in_port = False
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key in ("DIRECTION", "USE") and not in_port:
                pins[pin][key.lower()] = words[1]
            elif not any(key.startswith(attribute) for attribute in PIN_ATTRIBUTES):
                raise Unparsed("%s:%d: %s" % (path, number, line.strip()))
            continue
        if key == "MACRO":
            if macro is not None:
                raise Unparsed("%s:%d: a second macro %s" % (path, number, words[1]))
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
        elif key == "OBS":
            in_obstruction = True
        elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise Unparsed("%s:%d: the origin is not 0 0" % (path, number))
    if macro is None or size is None:
        raise Unparsed("%s holds no macro with a size" % path)
    return macro, size, pins


def read_def(path):
    """The design's name, units, die and its pins: {name: {direction, use, shapes: [(layer, box)]}}."""
    design = units = die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not in_pins:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unparsed("%s:%d: the die is not a rectangle" % (path, number))
                    die = numbers
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                parse_def_pin(path, number, statement, pins)
                statement = []
    if design is None or units is None or die is None or not in_pins:
        raise Unparsed("%s lacks a design, units, die or pins" % path)
    return design, units, die, pins


def parse_def_pin(path, number, words, pins):
    if words[0] != "-":
        raise Unparsed("%s:%d: %s" % (path, number, " ".join(words)))
    name = words[1]
    pin = pins.setdefault(name, {"shapes": []})
    port = []
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise Unparsed("%s:%d: %s in pin %s" % (path, number, words[index], name))
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            numbers = [int(word) for word in words[index + 3:index + 11] if re.fullmatch(r"-?\d+", word)]
            port.append((words[index + 2], db.Box(*numbers)))
            index += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            location = db.Vector(int(words[index + 3]), int(words[index + 4]))
            transformation = db.Trans(ORIENTATIONS[words[index + 6]], location)
            pin["shapes"] += [(layer, box.transformed(transformation)) for layer, box in port]
            port = []
            index += 7
        else:
            raise Unparsed("%s:%d: %s in pin %s" % (path, number, key, name))
    if port:
        raise Unparsed("%s:%d: pin %s has shapes without a place" % (path, number, name))


def liberty_pins(path):
    """Signal pins of a Liberty view, bus bits included."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    return set(re.findall(r"(?<![\w_])pin\s*\(\s*\"?([^\"\)]+?)\"?\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description="Check that a LEF abstract's pins lie where the DEF puts them")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="a timing view, whose pins must be the LEF's signal pins")
    arguments = parser.parse_args()

    try:
        macro, size, lef_pins = read_lef(arguments.lef)
        design, units, die, def_pins = read_def(arguments.layout)
    except (Unparsed, KeyError, ValueError, IndexError, OSError) as error:
        sys.exit("handoff_pins: FAIL: cannot read: %s" % error)
    faults = []

    # Compare the outline
    if macro != design:
        faults.append("the LEF holds %s and the DEF %s" % (macro, design))
    outline = [round(size[0] * units), round(size[1] * units)]
    if die[:2] != [0, 0] or die[2:] != outline:
        faults.append("the LEF's size %s is not the DEF's die %s" % (outline, die))

    # Compare the pin names, their kinds and their shapes layer by layer
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        faults.append("pin %s is only in the %s" % (name, "LEF" if name in lef_pins else "DEF"))
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for key in ("direction", "use"):
            if lef_pin.get(key) != def_pin.get(key):
                faults.append("pin %s is %s %s in the LEF and %s in the DEF" % (name, key, lef_pin.get(key), def_pin.get(key)))
        layers = {layer for layer, _ in lef_pin["shapes"]} | {layer for layer, _ in def_pin["shapes"]}
        if not layers:
            faults.append("pin %s has no shape" % name)
        for layer in sorted(layers):
            lef_region = db.Region([db.Box(*(round(value * units) for value in rect))
                                    for shape_layer, rect in lef_pin["shapes"] if shape_layer == layer])
            def_region = db.Region([box for shape_layer, box in def_pin["shapes"] if shape_layer == layer])
            apart = lef_region ^ def_region
            if not apart.is_empty():
                faults.append("pin %s on %s differs by %s" % (name, layer, apart.bbox()))
            shapes += lef_region.count()

    # Compare each timing view's pins with the LEF's signal pins
    signals = {name for name, pin in lef_pins.items() if pin.get("use") not in ("POWER", "GROUND")}
    for path in arguments.liberty:
        found = liberty_pins(path)
        if found != signals:
            faults.append("%s has %d pins that the LEF lacks and lacks %d of its signal pins, among them %s"
                          % (path, len(found - signals), len(signals - found), sorted(found ^ signals)[:4]))

    for fault in faults[:20]:
        print("handoff_pins: %s" % fault)
    if faults:
        sys.exit("handoff_pins: FAIL: %s against %s, %d faults" % (arguments.lef, arguments.layout, len(faults)))
    print("handoff_pins: %s matches %s: %d pins with %d shapes, %d timing views" %
          (arguments.lef, arguments.layout, len(lef_pins), shapes, len(arguments.liberty)))


if __name__ == "__main__":
    main()
