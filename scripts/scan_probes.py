#!/usr/bin/env python3
# Flip-flop probes of the top netlist

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(SDF[HL]|DFF[HL]QN|DFFASR[HL]QN)x\d+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s+\(")


def reference(instance, pin):
    if instance.startswith("\\"):
        return "dut.%s .%s" % (instance, pin)
    return "dut.%s.%s" % (instance, pin)


def main():
    parser = argparse.ArgumentParser(description="Write hierarchical probes of every flip-flop in a flat netlist")
    parser.add_argument("netlist", help="netlist of the top, partitions as instances")
    parser.add_argument("output", help="SystemVerilog include to write")
    arguments = parser.parse_args()

    # Collect the instances of the top module
    instances = {}
    for line in Path(arguments.netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match:
            instances[match.group(2)] = match.group(1)
    flops = sorted(name for name, master in instances.items() if FLOP.match(master))
    if not flops:
        sys.exit("scan_probes: no flip-flop found in %s" % arguments.netlist)

    # Take the functional input ahead of the scan multiplexer that the stitch put in front of a flop with set or reset
    names = []
    samples = []
    muxed = 0
    for index, instance in enumerate(flops):
        name = instance.lstrip("\\")
        names.append('  probe_name[%d] = "%s";' % (index, name.replace("\\", "\\\\").replace('"', '\\"')))
        mux = ("\\" if instance.startswith("\\") else "") + name + "_scan_mux"
        if FLOP.match(instances[instance]).group(1).endswith("L"):
            names.append("  probe_low_pin[%d] = 1'b1;" % index)
        if mux in instances:
            names.append("  probe_muxed[%d] = 1'b1;" % index)
            samples.append("  data[%d] = %s;" % (index, reference(mux, "A1")))
            muxed += 1
        else:
            samples.append("  data[%d] = %s;" % (index, reference(instance, "D")))
        samples.append("  clock[%d] = %s;" % (index, reference(instance, "CLK")))
        if instances[instance].startswith("DFFASR"):
            samples.append("  cleared[%d] = !%s || !%s;" % (index, reference(instance, "SETN"), reference(instance, "RESETN")))

    # Write the names, then one task that samples data, clock and any asserted set or reset of every flop
    lines = ["// Flip-flop probes of %s" % arguments.netlist, ""]
    lines.append("localparam int TOP_PROBES = %d;" % len(flops))
    lines.append("string probe_name [TOP_PROBES];")
    lines.append("bit probe_low_pin [TOP_PROBES];")
    lines.append("bit probe_muxed [TOP_PROBES];")
    lines.append("")
    lines.append("function automatic void name_probes();")
    lines.extend(names)
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic sample_probes(output bit [TOP_PROBES-1:0] data, output bit [TOP_PROBES-1:0] clock,")
    lines.append("                             output bit [TOP_PROBES-1:0] cleared);")
    lines.append("  cleared = '0;")
    lines.extend(samples)
    lines.append("endtask")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("scan_probes: %d flip-flops, %d behind a scan multiplexer, in %s" % (len(flops), muxed, arguments.output))


if __name__ == "__main__":
    main()
