#!/usr/bin/env python3
# Outlines of the partition and the top

import argparse
import glob
import json
import math
import os
import re
import sys

TARGET_UTILIZATION = 0.52

# Placement grid of the kit (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
M7_PITCH = 0.064

# Die heights step by 0.432 um so that twice the height falls on sites and on the M3 and M5 tracks
HEIGHT_STEP = 0.432
WIDTH_STEP = 0.432

CORE_MARGIN = 1.08
MACRO_HALO = 1.08
MACRO_Y = 1.152
PIN_GAP = 14.04
CHANNEL_WIDTH = 14.04
MIN_EAST_GAP = 14.04

MIN_PARTITION_CHANNEL = 5.0
PARTITION_COUNT = 8

# Rows between the column and the east, south and north edges, for the top's port buffers
PORT_MARGIN = 5.184

# Share of the M5 and M7 tracks that the spine's signals may take
SPINE_TRACK_SHARE = 0.5

SCAN_EQUIVALENT = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1",
    "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3",
}

# Scan multiplexer of a flop with an asynchronous reset
ASYNC_FLOP = "DFFASRHQNx1"
SCAN_MUX_CELLS = ["AO22x1", "INVx1"]


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pins[macro].append(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
    masters = []
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters.append(found.group(1))
    return masters


def base_name(master):
    return master.split("_ASAP7_75t_")[0]


def cell_areas(masters, sizes):
    standard = 0.0
    after_scan = 0.0
    macros = {}
    flops = 0
    missing = set()
    for master in masters:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        if master.startswith("fakeregfile") or master == "dpd_chain":
            macros[master] = macros.get(master, 0) + 1
            continue
        standard += area
        base = base_name(master)
        flavour = master[len(base):]
        if base in SCAN_EQUIVALENT:
            flops += 1
            scan_width, scan_height = sizes[SCAN_EQUIVALENT[base] + flavour]
            after_scan += scan_width * scan_height
        elif base == ASYNC_FLOP:
            flops += 1
            after_scan += area
            for extra in SCAN_MUX_CELLS:
                extra_width, extra_height = sizes[extra + flavour]
                after_scan += extra_width * extra_height
        else:
            after_scan += area
    if missing:
        sys.exit("floorplan: no LEF size for " + ", ".join(sorted(missing)))
    return standard, after_scan, macros, flops


def tap_area(core_width, core_height, sizes):
    width, height = sizes["TAPCELL_ASAP7_75t_R"]
    rows = int(core_height / ROW_HEIGHT)
    per_row = 2 + int(core_width / 25.0)
    return rows * per_row * width * height


def partition_outline(cell_area, macro_area, sizes):
    margin = CORE_MARGIN
    taps = 0.0
    for _ in range(3):
        core_area = (cell_area + macro_area + taps) / TARGET_UTILIZATION
        # (2h - 2m)(h - 2m) = core area, for a die of 2h by h
        estimate = (6 * margin + math.sqrt(36 * margin**2 - 8 * (4 * margin**2 - core_area))) / 4
        taps = tap_area(2 * estimate - 2 * margin, estimate - 2 * margin, sizes)

    # Take the grid height whose utilization lies nearest the target
    best = None
    for step in range(-3, 4):
        height = snap(estimate, HEIGHT_STEP) + step * HEIGHT_STEP
        width = 2 * height
        core_width = math.floor((width - 2 * margin) / SITE_WIDTH + 1e-6) * SITE_WIDTH
        core_height = math.floor((height - 2 * margin) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
        taps = tap_area(core_width, core_height, sizes)
        utilization = (cell_area + macro_area + taps) / (core_width * core_height)
        if best is None or abs(utilization - TARGET_UTILIZATION) < abs(best[4] - TARGET_UTILIZATION):
            best = (round(width, 4), round(height, 4), round(core_width, 4), round(core_height, 4), utilization, taps)
    return best


def macro_row(width, memories):
    delay_width = memories["delay"][0]
    table_width = memories["table"][0]
    taps = memories["taps"]

    # Put the delay memory with its pins to the west edge, then the shadow tables in facing pairs
    slots = []
    x = CORE_MARGIN + PIN_GAP + MACRO_HALO
    x = snap_up(x, WIDTH_STEP)
    slots.append(("delay", "R0", x))
    x += delay_width + 2 * MACRO_HALO
    shadows = [("shadow%d" % tap) for tap in range(taps)]
    lives = [("live%d" % tap) for tap in range(taps)]
    for group in (shadows, lives):
        for index, role in enumerate(group):
            # The first of a pair faces east and the second west, across one gap for both
            facing_east = index % 2 == 0
            x = snap_up(x, WIDTH_STEP)
            slots.append((role, "MY" if facing_east else "R0", x))
            if facing_east and index + 1 < len(group):
                x += table_width + 2 * MACRO_HALO + PIN_GAP
            else:
                x += table_width + 2 * MACRO_HALO
        if group is shadows:
            channel_start = snap_up(x - MACRO_HALO, WIDTH_STEP)
            channel_end = channel_start + CHANNEL_WIDTH
            x = channel_end + MACRO_HALO
    east_gap = width - CORE_MARGIN - (x - MACRO_HALO)
    if east_gap < MIN_EAST_GAP:
        sys.exit("floorplan: the macro row leaves %.2f um at the east edge, under %.2f" % (east_gap, MIN_EAST_GAP))
    return slots, (channel_start, channel_end), east_gap


def write_outline(path, lines):
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        for key, value in lines:
            out.write("export %s = %s\n" % (key, value))


def kit_lefs(platform):
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "lef", "fakeregfile_64x64.lef"), os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
    return lefs


def chain(arguments):
    sizes, _ = read_lef_sizes(kit_lefs(arguments.platform))
    print("floorplan: reading %s" % arguments.netlist)
    masters = read_instances(arguments.netlist)
    standard, after_scan, macros, flops = cell_areas(masters, sizes)
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    print("floorplan: %d cells, %d flops, %.1f um2 standard cells (%.1f after scan), %d macros of %.1f um2"
          % (len(masters), flops, standard, after_scan, sum(macros.values()), macro_area))

    width, height, core_width, core_height, utilization, taps = partition_outline(after_scan, macro_area, sizes)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 4), round(CORE_MARGIN + core_height, 4))
    print("floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% utilization with %.1f um2 of taps"
          % (width, height, core[2] - core[0], core[3] - core[1], 100 * utilization, taps))

    memories = {
        "delay": sizes["fakeregfile_128x64"],
        "table": sizes["fakeregfile_64x64"],
        "taps": macros.get("fakeregfile_64x64", 0) // 2,
    }
    slots, channel, east_gap = macro_row(width, memories)
    for role, orientation, x in slots:
        print("floorplan: %-8s %-2s at x %.3f" % (role, orientation, x))
    print("floorplan: bus channel %.3f to %.3f um, %.2f um left east of the row" % (channel[0], channel[1], east_gap))

    write_outline(arguments.out, [
        ("DIE_AREA", "0 0 %.3f %.3f" % (width, height)),
        ("CORE_AREA", "%.3f %.3f %.3f %.3f" % core),
        ("MACRO_ROWS_HALO_X", "%.2f" % MACRO_HALO),
        ("MACRO_ROWS_HALO_Y", "%.2f" % MACRO_HALO),
        ("FLOORPLAN_MACROS", " ".join("%s:%s:%.3f" % slot for slot in slots)),
        ("FLOORPLAN_MACRO_Y", "%.3f" % MACRO_Y),
        ("FLOORPLAN_CHANNEL", "%.3f %.3f" % channel),
    ])
    summary = {
        "level": "dpd_chain", "netlist": arguments.netlist, "cells": len(masters), "flops": flops,
        "standard_area_um2": round(standard, 2), "scan_area_um2": round(after_scan, 2),
        "tap_area_um2": round(taps, 2), "macro_area_um2": round(macro_area, 2),
        "die_um": [width, height], "core_um": list(core), "utilization": round(utilization, 4),
        "macros": [list(slot) for slot in slots], "channel_um": list(channel),
    }
    with open(os.path.splitext(arguments.out)[0] + ".json", "w") as out:
        json.dump(summary, out, indent=1)


def array(arguments):
    sizes, pins = read_lef_sizes(kit_lefs(arguments.platform) + [arguments.partition_lef])
    partition_width, partition_height = sizes["dpd_chain"]
    print("floorplan: reading %s" % arguments.netlist)
    masters = read_instances(arguments.netlist)
    standard, after_scan, macros, flops = cell_areas(masters, sizes)
    print("floorplan: %d cells, %d flops, %.1f um2 standard cells (%.1f after scan), %d partitions"
          % (len(masters), flops, standard, after_scan, macros.get("dpd_chain", 0)))

    # Size the spine for the four partitions' spine-fed pins that pass one cut at the hub
    local = re.compile(r"^(s_axis_tx_|m_axis_dac_|rx_in_|rx_out_|scan_in|scan_out|VDD|VSS)")
    spine_fed = [name for name in pins["dpd_chain"] if not local.match(name)]
    crossing = (PARTITION_COUNT // 2) * len(spine_fed)
    tracks_per_um = SPINE_TRACK_SHARE * (1 / M5_PITCH + 1 / M7_PITCH)
    routing_width = crossing / tracks_per_um
    # Take the narrowest channel of 5 um or more that keeps each partition on the M4 tracks
    channel = snap_up(MIN_PARTITION_CHANNEL, M4_PITCH)
    column = PARTITION_COUNT * partition_height + (PARTITION_COUNT - 1) * channel
    height = round(column + 2 * PORT_MARGIN, 4)
    core_height = round(math.floor(height / ROW_HEIGHT + 1e-6) * ROW_HEIGHT, 4)
    area_width = after_scan / TARGET_UTILIZATION / column
    spine = snap_up(max(routing_width, area_width) + MACRO_HALO, WIDTH_STEP)
    print("floorplan: %d spine-fed pins a partition, %d wires at the hub, %.1f um for routing, %.1f um for cells"
          % (len(spine_fed), crossing, routing_width, area_width))

    width = round(spine + partition_width + PORT_MARGIN, 4)
    hub = (round(PORT_MARGIN + 3 * (partition_height + channel) + partition_height, 4),
           round(PORT_MARGIN + 4 * (partition_height + channel), 4))
    print("floorplan: die %.2f x %.2f um, spine %.2f um, channels %.3f um, port margin %.3f um, hub between y %.2f and %.2f"
          % (width, height, spine, channel, PORT_MARGIN, hub[0], hub[1]))

    write_outline(arguments.out, [
        ("DIE_AREA", "0 0 %.3f %.3f" % (width, height)),
        ("CORE_AREA", "0 0 %.3f %.3f" % (width, core_height)),
        ("FLOORPLAN_SPINE", "%.3f" % spine),
        ("FLOORPLAN_CHANNEL_Y", "%.3f" % channel),
        ("FLOORPLAN_PORT_MARGIN", "%.3f" % PORT_MARGIN),
        ("FLOORPLAN_HUB", "%.3f %.3f" % hub),
    ])
    summary = {
        "level": "dpd_array", "netlist": arguments.netlist, "cells": len(masters), "flops": flops,
        "standard_area_um2": round(standard, 2), "scan_area_um2": round(after_scan, 2),
        "partition_um": [partition_width, partition_height], "spine_fed_pins": len(spine_fed),
        "routing_width_um": round(routing_width, 2), "area_width_um": round(area_width, 2),
        "spine_um": spine, "channel_um": channel, "port_margin_um": PORT_MARGIN, "die_um": [width, height], "hub_um": list(hub),
    }
    with open(os.path.splitext(arguments.out)[0] + ".json", "w") as out:
        json.dump(summary, out, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Write a level's outline as a make include")
    parser.add_argument("level", choices=["chain", "array"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--partition-lef")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    if arguments.level == "chain":
        chain(arguments)
    else:
        if not arguments.partition_lef:
            sys.exit("floorplan: the top needs --partition-lef")
        array(arguments)


if __name__ == "__main__":
    main()
