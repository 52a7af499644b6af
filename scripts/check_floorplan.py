#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
CHAIN_SPREAD = 0.02
MAX_CHANNEL = 10.0
EDGE = 1.0
ROW_HEIGHT = 0.27

SIDES = {
    "dpd_chain": [
        ("east", r"m_axis_dac_"),
        ("south", r"rx_in_"),
        ("north", r"rx_out_"),
        ("west", r"(clk|rst_n|s_axis_tx_|fb_|reg_|bist_|test_mode|scan_en|scan_in|scan_out)"),
    ],
    "dpd_array": [
        ("east", r"m_axis_dac_"),
        ("south", r"rx_in_"),
        ("north", r"rx_out_"),
        ("west", r"(clk|rst_n|axil_|s_axil_|s_axis_obs_|s_axis_tx_|tck|trst_n|tap_|test_mode|scan_en|scan_in|scan_out)"),
    ],
}
LAYERS = {"dpd_chain": ("M2", "M6"), "dpd_array": ("M2", "M7")}
SUPPLY_PIN_LAYER = {"dpd_chain": "M6", "dpd_array": "M9"}
SIGNAL_PIN_LAYERS = {"west": ("M4",), "east": ("M4",), "south": ("M5", "M3"), "north": ("M5", "M3")}
HUB_PORTS = r"(clk|rst_n|axil_rst_n|axil_aclk|s_axil_|s_axis_obs_)"
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
FILL_CELL = re.compile(r"^(FILLER|DECAP)")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
                if found:
                    settings[found.group(1)] = found.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = [number / design["units"] for number in numbers]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    words = statement.split()
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            design["components"][name] = (words[2], int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if layer and placed:
            design["pins"][name] = (layer.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units,
                                    use.group(1) if use else "SIGNAL")
    elif section == "NETS":
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["wire_layers"].add(layer)


def side_of(x, y, die):
    if x <= die[0] + EDGE:
        return "west"
    if x >= die[2] - EDGE:
        return "east"
    if y <= die[1] + EDGE:
        return "south"
    if y >= die[3] - EDGE:
        return "north"
    return "inside"


def check_pins(level, design, summary):
    die = design["die"]
    counted = {}
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            check(layer == SUPPLY_PIN_LAYER[level], "supply pin %s is on %s, not %s" % (name, layer, SUPPLY_PIN_LAYER[level]))
            continue
        side = side_of(x, y, die)
        wanted = next((rule_side for rule_side, pattern in SIDES[level] if re.match(pattern, name)), None)
        counted[side] = counted.get(side, 0) + 1
        if check(wanted is not None, "pin %s has no side in the floorplan" % name):
            check(side == wanted, "pin %s is on the %s side, not the %s" % (name, side, wanted))
            check(layer in SIGNAL_PIN_LAYERS[wanted], "pin %s on the %s side is on %s" % (name, wanted, layer))
    for index in range(257):
        source = "rx_in_data[%d]" % index if index < 256 else "rx_in_valid"
        sink = "rx_out_data[%d]" % index if index < 256 else "rx_out_valid"
        if source in design["pins"] and sink in design["pins"]:
            check(abs(design["pins"][source][1] - design["pins"][sink][1]) < 0.001,
                  "%s and %s are not at the same x" % (source, sink))
    summary.append("pins: %s" % ", ".join("%d %s" % (count, side) for side, count in sorted(counted.items())))


def macro_box(design, sizes, name):
    master, x, y, orientation = design["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, settings, summary):
    die = design["die"]
    frozen = [float(value) for value in settings["DIE_AREA"].split()]
    check(all(abs(placed - wanted) < 0.0005 for placed, wanted in zip(die, frozen)),
          "the die %s is not the frozen outline %s" % (" ".join("%.3f" % value for value in die), settings["DIE_AREA"]))

    # Hold every row inside the frozen core
    core = [float(value) for value in settings["CORE_AREA"].split()]
    outside = 0
    for words in design["rows"]:
        x, y = int(words[3]) / design["units"], int(words[4]) / design["units"]
        width = int(words[7]) * int(words[11]) / design["units"]
        if x < core[0] - 0.0005 or y < core[1] - 0.0005 or x + width > core[2] + 0.0005 or y + ROW_HEIGHT > core[3] + 0.0005:
            outside += 1
            if outside <= 5:
                failures.append("row %s at %.3f %.3f lies outside the core %s" % (words[1], x, y, settings["CORE_AREA"]))
    summary.append("outline: die %s um (frozen %s), %d rows, %d outside the core %s"
                   % (" ".join("%.3f" % value for value in die), settings["DIE_AREA"], len(design["rows"]), outside,
                      settings["CORE_AREA"]))


def check_keepouts(design, sizes, macros, halo_x, halo_y, summary):
    boxes = [macro_box(design, sizes, name) for name in macros]
    intruders = 0
    for name, (master, x, y, orientation) in design["components"].items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes:
            if x < box[2] + halo_x - 1e-3 and x + width > box[0] - halo_x + 1e-3 and \
               y < box[3] + halo_y - 1e-3 and y + height > box[1] - halo_y + 1e-3:
                intruders += 1
                if intruders <= 5:
                    failures.append("cell %s lies in the keep-out of a macro" % name)
    summary.append("keep-outs: %d macros with halos of %.2f x %.2f um, %d cells inside" % (len(boxes), halo_x, halo_y, intruders))


# The utilization target holds for the placement, so a routed layout only reports its own, without fillers and decaps.
def check_chain_floorplan(design, sizes, settings, summary, routed=False):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in design["components"].values()
               if master in sizes and not (routed and FILL_CELL.match(master)))
    utilization = used / core_area
    if not routed:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              "utilization %.1f%% is outside %.0f%% +- %.0f" % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    check(abs(width - 2 * height) < 0.01, "the outline %.3f x %.3f is not 2:1" % (width, height))
    if routed:
        summary.append("utilization: %.1f%% of a %.2f x %.2f um core after routing (reported), die %.3f x %.3f um"
                       % (100 * utilization, core[2] - core[0], core[3] - core[1], width, height))
    else:
        summary.append("utilization: %.1f%% of a %.2f x %.2f um core (target %.0f%% +- %.0f), die %.3f x %.3f um"
                       % (100 * utilization, core[2] - core[0], core[3] - core[1], 100 * UTILIZATION,
                          100 * UTILIZATION_TOLERANCE, width, height))

    macros = sorted(name for name, entry in design["components"].items() if entry[0].startswith("fakeregfile"))
    roles = {}
    for prefix, pattern in (("shadow", "shadow"), ("live", "live")):
        for tap, name in enumerate(sorted((name for name in macros if pattern in name), key=natural)):
            roles["%s%d" % (prefix, tap)] = name
    roles["delay"] = next((name for name in macros if design["components"][name][0] == "fakeregfile_128x64"), None)
    channel = [float(value) for value in settings["FLOORPLAN_CHANNEL"].split()]
    row_y = float(settings["FLOORPLAN_MACRO_Y"])
    for slot in settings["FLOORPLAN_MACROS"].split():
        role, orientation, x = slot.split(":")
        name = roles.get(role)
        if not check(name is not None, "no register file for %s" % role):
            continue
        master, placed_x, placed_y, placed_orientation = design["components"][name]
        check(DEF_ORIENTATION.get(placed_orientation) == orientation,
              "%s %s is %s, not %s" % (role, name, DEF_ORIENTATION.get(placed_orientation), orientation))
        check(abs(placed_y - row_y) < 0.001, "%s %s is at y %.3f, off the macro row at %.3f" % (role, name, placed_y, row_y))
        box = macro_box(design, sizes, name)
        if role.startswith("live"):
            check(box[0] >= channel[1], "%s %s is not east of the bus channel" % (role, name))
        else:
            check(box[2] <= channel[0], "%s %s is not west of the bus channel" % (role, name))
    summary.append("macros: %d in one row at y %.3f, %s" % (len(macros), row_y, settings["FLOORPLAN_MACROS"]))
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    check_keepouts(design, sizes, macros, halo_x, halo_y, summary)


def check_array_floorplan(design, sizes, settings, summary):
    die = design["die"]
    partitions = {}
    for name, entry in design["components"].items():
        found = re.fullmatch(r"u_chain(\d)", name)
        if found and entry[0] == "dpd_chain":
            partitions[int(found.group(1))] = name
    check(sorted(partitions) == list(range(8)), "partitions found: %s" % sorted(partitions))
    boxes = {index: macro_box(design, sizes, name) for index, name in partitions.items()}
    margin = float(settings["FLOORPLAN_PORT_MARGIN"])
    for index, name in partitions.items():
        box = boxes[index]
        check(design["components"][name][3] == "N", "%s is not in R0" % name)
        check(abs(box[2] - (die[2] - margin)) < 0.001, "%s is not %.3f um in from the east edge" % (name, margin))
    if 0 in boxes:
        check(abs(boxes[0][1] - (die[1] + margin)) < 0.001, "u_chain0 is not %.3f um in from the south edge" % margin)
    if 7 in boxes:
        check(abs(boxes[7][3] - (die[3] - margin)) < 0.001, "u_chain7 is not %.3f um in from the north edge" % margin)
    spine = float(settings["FLOORPLAN_SPINE"])
    pitch = sizes["dpd_chain"][1] + float(settings["FLOORPLAN_CHANNEL_Y"])
    for index, box in boxes.items():
        check(abs(box[0] - spine) < 0.0005 and abs(box[1] - (margin + index * pitch)) < 0.0005,
              "u_chain%d is at %.3f %.3f, not at its origin %.3f %.3f" % (index, box[0], box[1], spine, margin + index * pitch))
    channels = [boxes[k + 1][1] - boxes[k][3] for k in range(7) if k in boxes and k + 1 in boxes]
    for k, channel in enumerate(channels):
        check(0 < channel <= MAX_CHANNEL, "the channel above u_chain%d is %.3f um" % (k, channel))
    summary.append("partitions: 8 in one column, %.3f um port margin, channels %s um, spine %.3f um"
                   % (margin, " ".join("%.2f" % channel for channel in channels), spine))

    # Hold stream pins beside their partition, and the hub's ports between u_chain3 and u_chain4
    widths = {"s_axis_tx_tdata": 28, "m_axis_dac_tdata": 32, "s_axis_tx_tvalid": 1, "s_axis_tx_tready": 1,
              "m_axis_dac_tvalid": 1}
    hub = (boxes[3][1], boxes[4][3]) if 3 in boxes and 4 in boxes else (die[1], die[3])
    for name, (layer, x, y, use) in design["pins"].items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found and found.group(1) in widths:
            index = int(found.group(2)) // widths[found.group(1)]
            if index in boxes:
                check(boxes[index][1] <= y <= boxes[index][3], "%s is not beside u_chain%d" % (name, index))
        elif re.match(HUB_PORTS, name):
            check(hub[0] <= y <= hub[1], "%s is not at the hub's height" % name)
    check_keepouts(design, sizes, list(partitions.values()), float(settings["MACRO_ROWS_HALO_X"]),
                   float(settings["MACRO_ROWS_HALO_Y"]), summary)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_layers(level, design, settings, summary):
    low, high = LAYERS[level]
    check(settings.get("MIN_ROUTING_LAYER") == low, "MIN_ROUTING_LAYER is %s, not %s" % (settings.get("MIN_ROUTING_LAYER"), low))
    check(settings.get("MAX_ROUTING_LAYER") == high, "MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), high))
    top = int(high[1:])
    for layer in sorted(design["wire_layers"]):
        check(layer.startswith("M") and int(layer[1:]) <= top, "signal wires on %s, above %s" % (layer, high))
    summary.append("layers: signals %s to %s, %d signal wire layers in the DEF" % (low, high, len(design["wire_layers"])))


def check_chains(design, settings, summary, buffers=("BUF",)):
    count = int(settings["SCAN_CHAINS"])
    offset = int(settings.get("SCAN_PORT_OFFSET", "0"))
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    scan_cells = [name for name, entry in components.items()
                  if entry[0].startswith("SDF") or entry[0].startswith("DFFASRHQN")]

    def next_element(net, seen):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = components[inst][0] if inst in components else ""
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("lockup", inst))
                elif inst.endswith("_scan_mux") and pin == "B2":
                    found.append(("mux", inst))
                elif master.startswith(buffers) and pin == "A" and (inst, "Y") in net_of and net_of[(inst, "Y")] not in seen:
                    seen.add(net_of[(inst, "Y")])
                    queue.append(net_of[(inst, "Y")])
        return found

    lengths = []
    for chain in range(count):
        port = "scan_in[%d]" % (chain + offset)
        net = net_of.get(("PIN", port))
        flops, lockups, end, last = 0, 0, None, None
        seen = {net}
        while net is not None:
            found = next_element(net, seen)
            if not check(len(found) == 1, "chain %d branches or stops after %d flops (%s)" % (chain, flops, found[:3])):
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            if kind == "mux":
                item = next(inst for inst, pin in design["nets"][net_of[(item, "Y")]] if pin == "D")
                kind = "flop"
            if kind == "flop":
                flops += 1
                last = item
                net = net_of.get((item, "QN"))
            else:
                lockups += 1
                net = net_of.get((item, "Q"))
            if net in seen:
                check(False, "chain %d loops at %s" % (chain, item))
                break
            seen.add(net)
        check(end == "scan_out[%d]" % (chain + offset), "chain %d from %s ends at %s" % (chain, port, end))
        check(not re.search(r"\.stage\[0\]", last or ""), "chain %d ends on a synchronizer's first stage %s" % (chain, last))
        lengths.append(flops)
        summary.append("chain %d: %s to %s, %d flops, %d lockup latches" % (chain, port, end, flops, lockups))
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= CHAIN_SPREAD, "chain lengths %d to %d differ by %.1f%%" % (min(lengths), max(lengths), 100 * spread))
        summary.append("chains: %d of %d to %d flops (%.2f%% apart), %d of %d scan flops stitched"
                       % (count, min(lengths), max(lengths), 100 * spread, sum(lengths), len(scan_cells)))
        check(sum(lengths) == len(scan_cells), "%d scan flops, but %d in chains" % (len(scan_cells), sum(lengths)))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets")
    parser.add_argument("level", choices=sorted(SIDES))
    parser.add_argument("def_file", nargs="?", help="default: the level's placed DEF under build/")
    parser.add_argument("--settings", nargs="+", help="default: the level's config.mk and its generated outline.mk")
    parser.add_argument("--lef", action="append", default=[], help="further LEF; the top takes the partition's abstract")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: report the utilization, and follow the chains through the repair's inverters and hold buffers")
    arguments = parser.parse_args()
    level = arguments.level
    if not arguments.def_file:
        arguments.def_file = "build/%s/results/asap7/%s/base/3_place.def" % (level, level)
    if not arguments.settings:
        arguments.settings = ["flow/%s/config.mk" % level, "build/%s/outline.mk" % level]
    if level == "dpd_array" and not arguments.lef:
        arguments.lef = ["build/dpd_chain/views/dpd_chain.lef"]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "fakeregfile_*.lef")) + arguments.lef
    sizes = read_lef_sizes(lefs)
    settings = read_settings(arguments.settings)
    print("check: reading %s" % arguments.def_file)
    design = read_def(arguments.def_file)

    summary = []
    check_outline(design, settings, summary)
    check_pins(arguments.level, design, summary)
    if arguments.level == "dpd_chain":
        check_chain_floorplan(design, sizes, settings, summary, arguments.routed)
    else:
        check_array_floorplan(design, sizes, settings, summary)
    check_layers(arguments.level, design, settings, summary)
    check_chains(design, settings, summary, ("BUF", "HB", "INV") if arguments.routed else ("BUF",))

    for line in summary:
        print("check: " + line)
    for line in failures:
        print("check: FAIL " + line)
    if failures:
        print("check: %s floorplan FAILED, %d violations" % (arguments.level, len(failures)))
        sys.exit(1)
    print("check: %s floorplan passed" % arguments.level)


if __name__ == "__main__":
    main()
