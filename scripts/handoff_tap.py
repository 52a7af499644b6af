#!/usr/bin/env python3
# TAP instructions and data registers of the array

import argparse
import re
import sys
import textwrap
from pathlib import Path

GENERATOR = "scripts/handoff_tap.py"


class Fault(Exception):
    pass


def find(pattern, text, what):
    match = re.search(pattern, text, re.DOTALL)
    if not match:
        raise Fault("cannot find %s" % what)
    return match


def evaluate(expression, values):
    """An integer expression of parameters, as the RTL writes it."""
    expression = re.sub(r"\w+::", "", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if names - set(values):
        raise Fault("unknown parameters %s in %s" % (sorted(names - set(values)), expression))
    if not re.fullmatch(r"[\w\s()+\-*/]+", expression):
        raise Fault("cannot evaluate %s" % expression)
    return int(eval(expression, {"__builtins__": {}}, dict(values)))


def parameters(text, values, keyword):
    """Parameters of a package or a module header, in order, each from those before it."""
    values = dict(values)
    for name, expression in re.findall(r"%s\s+int\s+(\w+)\s*=\s*([^,;)]+?)\s*[,;)]" % keyword, text):
        values[name] = evaluate(expression, values)
    return values


def literal(text):
    """The value and width of a sized literal such as 4'b1000."""
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", text)
    if not match:
        raise Fault("%s is not a sized literal" % text)
    return int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16), int(match.group(1))


def width(range_text, values):
    high, low = range_text.split(":")
    return evaluate(high, values) - evaluate(low, values) + 1


def case_items(text, state, what):
    """The case items of the branch that runs in a TAP state: {instruction: (slice, value)}."""
    block = find(r"state == %s\) begin\s*case \(instruction\)(.*?)endcase" % state, text, what).group(1)
    items = {}
    for line in block.strip().splitlines():
        match = re.fullmatch(r"\s*(\w+):\s*data_shift(\[[^\]]+\])?\s*<=\s*(.+?);\s*", line)
        if not match:
            raise Fault("cannot read the %s item: %s" % (what, line.strip()))
        items[match.group(1)] = (match.group(2), match.group(3))
    return items


def main():
    parser = argparse.ArgumentParser(description="Write the table of TAP instructions from the RTL")
    parser.add_argument("--rtl", required=True, help="the RTL folder")
    parser.add_argument("--netlist", required=True, help="the array's final netlist, whose TAP registers must match")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl)

    try:
        # Parameters of the package, and of the TAP and BIST controllers as the top instantiates them
        package = parameters((rtl / "chain/dpd_pkg.sv").read_text(), {}, "parameter")
        top = (rtl / "top/dpd_array.sv").read_text()
        tap = (rtl / "top/tap_controller.sv").read_text()
        bist = (rtl / "top/bist_controller.sv").read_text()
        for module, instance in (("tap_controller", "u_tap"), ("bist_controller", "u_bist")):
            find(r"\b%s\s+%s\s*\(" % (module, instance), top, "%s %s in dpd_array" % (module, instance))
        tap_values = parameters(tap, package, "parameter")
        bist_values = parameters(bist, package, "parameter")

        # Instruction register: codes, width, capture and reset values
        codes = {}
        ir_width = None
        for size, name, value in re.findall(r"localparam logic \[(\d+):0\] (\w+) = (\d+'[bh][0-9a-fA-F]+);", tap):
            if name == "IDCODE_VALUE":
                continue
            number, bits = literal(value)
            codes[name] = number
            if ir_width not in (None, bits):
                raise Fault("instructions of %d and %d bits" % (ir_width, bits))
            ir_width = bits
        idcode_value, idcode_bits = literal(find(r"IDCODE_VALUE = (\d+'h[0-9a-fA-F]+);", tap, "IDCODE_VALUE").group(1))
        ir_capture = find(r"state == CAPTURE_IR\) begin\s*instruction_shift <= (\S+);", tap, "the IR capture").group(1)
        ir_reset = find(r"if \(!tap_reset_n\) begin\s*instruction <= (\w+);", tap, "the IR reset").group(1)
        find(r"instruction_shift <= \{tap_tdi, instruction_shift\[%d:1\]\}" % (ir_width - 1), tap, "the IR shift toward bit 0")
        find(r"tap_tdo <= .*data_shift\[0\]", tap, "TDO from bit 0")

        # Data registers from the capture and shift branches
        data_width = width(find(r"logic \[([^\]]+)\]\s+data_shift;", tap, "data_shift").group(1), tap_values)
        captures = case_items(tap, "CAPTURE_DR", "Capture-DR")
        shifts = case_items(tap, "SHIFT_DR", "Shift-DR")
        if set(captures) != set(shifts) or set(captures) - {"default"} != set(codes):
            raise Fault("the capture and shift branches name %s and %s, the codes %s" % (sorted(captures), sorted(shifts), sorted(codes)))
        registers = {}
        for name, (part, value) in shifts.items():
            if part is None:
                length = data_width
            elif ":" in part:
                length = width(part.strip("[]"), tap_values)
            else:
                length = 1
            shifted = re.fullmatch(r"\{tap_tdi, data_shift\[(.+):1\]\}", value)
            if not (shifted and evaluate(shifted.group(1), tap_values) == length - 1 or length == 1 and value == "tap_tdi"):
                raise Fault("%s does not shift toward bit 0: %s" % (name, value))
            registers[name] = (length, captures[name][1])

        # Registers loaded at Update-DR
        updates = {}
        for name, body in re.findall(r"state == UPDATE_DR && instruction == (\w+)\) begin(.*?)end", tap, re.DOTALL):
            updates.setdefault(name, []).extend(re.findall(r"(\w+) <=", body))

        # Fields of the BIST status, from the controller's concatenation
        fields = find(r"assign status = \{([^}]*)\};", bist, "the BIST status").group(1)
        status = []
        low = 0
        for signal in reversed([name.strip() for name in fields.split(",")]):
            bits = width(find(r"logic \[([^\]]+)\]\s+%s;" % signal, bist, signal).group(1), bist_values)
            status.append("[%d:%d] %s" % (low + bits - 1, low, signal))
            low += bits
        if low != data_width:
            raise Fault("the status has %d bits and data_shift %d" % (low, data_width))

        # Check the widths against the registers of the final netlist
        netlist = Path(arguments.netlist).read_text()
        for register, expected in (("data_shift", data_width), ("instruction", ir_width)):
            found = len(set(re.findall(r"u_tap\.%s\[(\d+)\]" % register, netlist)))
            if found != expected:
                raise Fault("the netlist has %d bits of u_tap.%s, the RTL %d" % (found, register, expected))
    except (Fault, OSError, ValueError) as error:
        sys.exit("handoff_tap: FAIL: %s" % error)

    # Describe what each register captures
    def captured(name, value):
        if value == "IDCODE_VALUE":
            return "%d'h%0*X" % (idcode_bits, idcode_bits // 4, idcode_value)
        if value == "'0":
            return "all zero"
        if value == "status_sync":
            return "BIST status, synchronized to tck: " + ", ".join(status)
        return value

    unused = [code for code in range(1 << ir_width) if code not in codes.values()]
    rows = []
    for name, code in sorted(codes.items(), key=lambda item: item[1]):
        length, value = registers[name]
        rows.append(("%d'b%s" % (ir_width, format(code, "0%db" % ir_width)), name, str(length), captured(name, value),
                     ", ".join(updates.get(name, [])) or "nothing"))
    length, value = registers["default"]
    rows.append(("%d others" % len(unused), "BYPASS", str(length), captured("default", value), "nothing"))

    heads = ("Code", "Instruction", "Length", "Captures", "Update-DR loads")
    sizes = [max(len(row[index]) for row in rows + [heads]) for index in range(len(heads))]
    rule = "  ".join("=" * size for size in sizes)
    table = [rule, "  ".join(head.ljust(size) for head, size in zip(heads, sizes)).rstrip(), rule]
    table += ["  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows]
    table.append(rule)
    text = [".. Generated by %s from rtl/top/tap_controller.sv and rtl/top/bist_controller.sv; do not edit" % GENERATOR,
            "",
            "TAP instructions of dpd_array",
            "=============================",
            "",
        ] + textwrap.wrap(
            "The instruction register is %d bits. It captures %s and is reset to %s. Every register shifts least "
            "significant bit first, from ``tap_tdi`` toward bit 0, and ``tap_tdo`` shows bit 0. The codes without "
            "an instruction of their own (%s) select a one-bit bypass register."
            % (ir_width, ir_capture, ir_reset, ", ".join(format(code, "0%db" % ir_width) for code in unused)), 100) + [
            "",
        ] + table
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("handoff_tap: %s, %d instructions, instruction register of %d bits, data register of %d bits"
          % (arguments.out, len(codes), ir_width, data_width))


if __name__ == "__main__":
    main()
