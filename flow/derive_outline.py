#!/usr/bin/env python3
# Outline derivation from the first synthesis

import argparse
import math
import os
import re
import sys

from floorplan import UTILIZATION, ROW_HEIGHT, cell_areas, kit_lefs, read_instances, read_lef_sizes, tap_area

# Placement grid of the kit (um)
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M5_PITCH = 0.048
M7_PITCH = 0.064

# Die heights step by 0.432 um so that twice the height falls on sites and on the M3 and M5 tracks
HEIGHT_STEP = 0.432
WIDTH_STEP = 0.432

CORE_MARGIN = 1.08
MACRO_HALO = 1.08
PIN_GAP = 14.04
CHANNEL_WIDTH = 14.04
MIN_EAST_GAP = 14.04

MIN_PARTITION_CHANNEL = 5.0
PARTITION_COUNT = 8

# Rows between the column and the east, south and north edges, for the top's port buffers
PORT_MARGIN = 5.184

# Share of the M5 and M7 tracks that the spine's signals may take
SPINE_TRACK_SHARE = 0.5


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def partition_outline(cell_area, macro_area, sizes):
    margin = CORE_MARGIN
    taps = 0.0
    for _ in range(3):
        core_area = (cell_area + macro_area + taps) / UTILIZATION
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
        if best is None or abs(utilization - UTILIZATION) < abs(best[4] - UTILIZATION):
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
        sys.exit("derive: the macro row leaves %.2f um at the east edge, under %.2f" % (east_gap, MIN_EAST_GAP))
    return slots, (channel_start, channel_end), east_gap


def chain(arguments):
    sizes, _ = read_lef_sizes(kit_lefs(arguments.platform))
    print("derive: reading %s" % arguments.netlist)
    masters = read_instances(arguments.netlist)
    standard, after_scan, macros, flops = cell_areas(masters, sizes)
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    print("derive: %d cells, %d flops, %.1f um2 standard cells (%.1f after scan), %d macros of %.1f um2"
          % (len(masters), flops, standard, after_scan, sum(macros.values()), macro_area))

    width, height, core_width, core_height, utilization, taps = partition_outline(after_scan, macro_area, sizes)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 4), round(CORE_MARGIN + core_height, 4))
    print("derive: die %.3f x %.3f um, core %.3f x %.3f um, %.2f%% utilization with %.1f um2 of taps"
          % (width, height, core[2] - core[0], core[3] - core[1], 100 * utilization, taps))

    memories = {
        "delay": sizes["fakeregfile_128x64"],
        "table": sizes["fakeregfile_64x64"],
        "taps": macros.get("fakeregfile_64x64", 0) // 2,
    }
    slots, channel, east_gap = macro_row(width, memories)
    for role, orientation, x in slots:
        print("derive: %-8s %-2s at x %.3f" % (role, orientation, x))
    print("derive: bus channel %.3f to %.3f um, %.2f um left east of the row" % (channel[0], channel[1], east_gap))

    print("derive: DIE_AREA = 0 0 %.3f %.3f" % (width, height))
    print("derive: CORE_AREA = %.3f %.3f %.3f %.3f" % core)
    print("derive: FLOORPLAN_MACROS = %s" % " ".join("%s:%s:%.3f" % slot for slot in slots))
    print("derive: FLOORPLAN_CHANNEL = %.3f %.3f" % channel)


def array(arguments):
    sizes, pins = read_lef_sizes(kit_lefs(arguments.platform) + [arguments.partition_lef])
    partition_width, partition_height = sizes["dpd_chain"]
    print("derive: reading %s" % arguments.netlist)
    masters = read_instances(arguments.netlist)
    standard, after_scan, macros, flops = cell_areas(masters, sizes)
    print("derive: %d cells, %d flops, %.1f um2 standard cells (%.1f after scan), %d partitions"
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
    area_width = after_scan / UTILIZATION / column
    spine = snap_up(max(routing_width, area_width) + MACRO_HALO, WIDTH_STEP)
    print("derive: %d spine-fed pins a partition, %d wires at the hub, %.2f um for routing, %.2f um for cells"
          % (len(spine_fed), crossing, routing_width, area_width))

    width = round(spine + partition_width + PORT_MARGIN, 4)
    hub = (round(PORT_MARGIN + 3 * (partition_height + channel) + partition_height, 4),
           round(PORT_MARGIN + 4 * (partition_height + channel), 4))
    print("derive: die %.3f x %.3f um, column %.3f um high, spine %.3f um, channels %.3f um, port margin %.3f um"
          % (width, height, column, spine, channel, PORT_MARGIN))

    print("derive: DIE_AREA = 0 0 %.3f %.3f" % (width, height))
    print("derive: CORE_AREA = 0 0 %.3f %.3f" % (width, core_height))
    print("derive: FLOORPLAN_SPINE = %.3f" % spine)
    print("derive: FLOORPLAN_CHANNEL_Y = %.3f" % channel)
    print("derive: FLOORPLAN_PORT_MARGIN = %.3f" % PORT_MARGIN)
    print("derive: FLOORPLAN_HUB = %.3f %.3f" % hub)


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline from its synthesized netlist")
    parser.add_argument("level", choices=["chain", "array"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--partition-lef")
    arguments = parser.parse_args()
    if arguments.level == "chain":
        chain(arguments)
    else:
        if not arguments.partition_lef:
            sys.exit("derive: the top needs --partition-lef")
        array(arguments)


if __name__ == "__main__":
    main()
