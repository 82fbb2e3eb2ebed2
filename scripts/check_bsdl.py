#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAP_PINS = {"jtag_tck", "jtag_tms", "jtag_tdi", "jtag_trst_n", "jtag_tdo"}
CLOCK_PINS = {"core_clk", "spi_sck"}


def strip_comments(text, marker):
    return "\n".join(line.split(marker)[0] for line in text.splitlines())


def attribute(bsdl, name):
    # A BSDL attribute value is one or more string literals joined by &
    match = re.search(r"attribute\s+" + name + r"\s+of\s+\w+\s*:\s*entity\s+is\s+(.*?);", bsdl, re.S | re.I)
    if not match:
        raise ValueError(f"attribute {name} missing")
    value = match.group(1).strip()
    if value.startswith('"'):
        return "".join(re.findall(r'"([^"]*)"', value))
    return value


def sized_literal(token):
    width, base, digits = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", token.strip()).groups()
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
    return format(value, f"0{width}b")


# RTL: CHIP TOP
def read_top():
    text = strip_comments((ROOT / "rtl/gfec.sv").read_text(), "//")
    length = int(re.search(r"localparam int BSR_LENGTH\s*=\s*(\d+);", text).group(1))
    input_position = [int(v) for v in re.search(r"INPUT_POSITION \[INPUTS\] = '\{(.*?)\};", text, re.S).group(1).split(",")]
    output_position = [int(v) for v in re.search(r"OUTPUT_POSITION \[OUTPUTS\] = '\{(.*?)\};", text, re.S).group(1).split(",")]

    ports = {}
    for direction, width, names in re.findall(r"(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*[,)]", text):
        ports[names] = (direction, int(width[1:].split(":")[0]) + 1 if width else 1)

    widths = {name: int(msb) + 1 for msb, name in re.findall(r"logic \[(\d+):0\]\s+(\w+);", text)}

    # Pad core nets back to port bits
    net_to_pin = {}
    for pad, net in re.findall(r"gfec_pad_in\s+\w+\s*\(\.pad\(([\w\[\]]+)\),\s*\.core\(([\w\[\]]+)\)\)", text):
        net_to_pin[net] = pad.replace("[", "(").replace("]", ")")

    concat = re.search(r"assign input_pin = \{(.*?)\};", text, re.S).group(1)
    input_bits = []
    for net in [n.strip() for n in concat.split(",")]:
        if net in widths:
            bits = [f"{net}[{i}]" for i in range(widths[net] - 1, -1, -1)]
        else:
            bits = [net]
        input_bits.extend(bits)
    input_bits.reverse()
    input_pins = [net_to_pin[bit] for bit in input_bits]

    output_pins = {}
    for pad, index in re.findall(r"gfec_pad_out\s+\w+\s*\(\.pad\(([\w\[\]]+)\),\s*\.core\(output_pad\[(\d+)\]\)", text):
        output_pins[int(index)] = pad.replace("[", "(").replace("]", ")")

    if "bsr_chain[BSR_LENGTH] = tdi_core" not in text.replace("assign ", "") or ".bsr_out         (bsr_chain[0])" not in text:
        raise ValueError("cannot confirm that cell 0 is next to TDO")

    expected = {}
    for position, pin in zip(input_position, input_pins):
        expected[position] = ("input", pin)
    for index, position in enumerate(output_position):
        expected[position] = ("output", output_pins[index])
        expected[position + 1] = ("control", output_pins[index])
    return length, expected, ports


# RTL: TAP
def read_tap():
    text = strip_comments((ROOT / "rtl/gfec_tap.sv").read_text(), "//")
    opcodes = {name: value for name, value in re.findall(r"localparam logic \[3:0\] (\w+)\s*=\s*4'b([01]{4});", text)}
    idcode_parts = re.search(r"IDCODE_VALUE = \{(.*?)\};", text).group(1).split(",")
    idcode = "".join(sized_literal(part) for part in idcode_parts)
    ir_length = int(re.search(r"logic \[(\d+):0\]\s+ir_shift;", text).group(1)) + 1
    capture = re.search(r"state == CAPTURE_IR\) begin\s*ir_shift <= 4'b([01]{4});", text).group(1)
    return opcodes, idcode, ir_length, capture


# BSDL
def split_cells(register):
    # Cells are "number (fields)", and a port bit inside the fields has its own parentheses
    entries = []
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*(\d+)\s*\(").match(register, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(register[index], 0)
            index += 1
        entries.append((int(match.group(1)), register[match.end():index - 1]))
        position = index
    if register[position:].strip():
        raise ValueError(f"unparsed boundary register text: {register[position:][:40]}")
    return entries


def read_bsdl(path):
    bsdl = strip_comments(Path(path).read_text(), "--")
    length = int(attribute(bsdl, "BOUNDARY_LENGTH"))
    cells = {}
    order = []
    for number, body in split_cells(attribute(bsdl, "BOUNDARY_REGISTER")):
        fields = [field.strip() for field in re.split(r",(?![^(]*\))", body)]
        if number in cells:
            raise ValueError(f"cell {number} listed twice")
        cells[number] = fields
        order.append(number)

    opcodes = {}
    for name, codes in re.findall(r"(\w+)\s*\(([01,\s]+)\)", attribute(bsdl, "INSTRUCTION_OPCODE")):
        opcodes[name] = [code.strip() for code in codes.split(",")]

    ports = {}
    port_block = re.search(r"port\s*\((.*?)\);\s*use", bsdl, re.S | re.I).group(1)
    for names, mode, vector in re.findall(r"([\w\s,]+?)\s*:\s*(in|out|inout|buffer|linkage)\s+(bit_vector\s*\([^)]*\)|bit)", port_block):
        for name in names.split(","):
            ports[name.strip()] = (mode, vector)

    return {
        "length": length,
        "cells": cells,
        "order": order,
        "opcodes": opcodes,
        "idcode": attribute(bsdl, "IDCODE_REGISTER"),
        "ir_length": int(attribute(bsdl, "INSTRUCTION_LENGTH")),
        "capture": attribute(bsdl, "INSTRUCTION_CAPTURE"),
        "ports": ports,
    }


# COMPARISON
def compare(bsdl_path):
    errors = []
    length, expected, rtl_ports = read_top()
    rtl_opcodes, rtl_idcode, rtl_ir_length, rtl_capture = read_tap()
    bsdl = read_bsdl(bsdl_path)

    if bsdl["length"] != length or len(bsdl["cells"]) != length:
        errors.append(f"boundary length: BSDL {bsdl['length']} with {len(bsdl['cells'])} cells, RTL {length}")
    if bsdl["order"] != sorted(bsdl["order"]):
        errors.append("boundary cells are not listed in order")

    for number in range(length):
        fields = bsdl["cells"].get(number)
        if fields is None:
            errors.append(f"cell {number}: missing")
            continue
        kind, pin = expected[number]
        if kind == "input":
            function = "clock" if pin in CLOCK_PINS else "input"
            want = ["BC_4", pin, function, "X"]
        elif kind == "output":
            want = ["BC_1", pin, "output3", "X", str(number + 1), "0", "Z"]
        else:
            want = ["BC_1", "*", "control", "0"]
        if fields != want:
            errors.append(f"cell {number}: BSDL ({', '.join(fields)}), RTL ({', '.join(want)})")

    covered = {pin.split("(")[0] for _, pin in expected.values()}
    for name, (direction, width) in rtl_ports.items():
        if name not in bsdl["ports"]:
            errors.append(f"port {name}: not in the BSDL")
            continue
        mode, vector = bsdl["ports"][name]
        if mode != ("in" if direction == "input" else "out"):
            errors.append(f"port {name}: BSDL mode {mode}, RTL {direction}")
        bsdl_width = 1 if vector == "bit" else abs(int(re.findall(r"\d+", vector)[0]) - int(re.findall(r"\d+", vector)[1])) + 1
        if bsdl_width != width:
            errors.append(f"port {name}: BSDL width {bsdl_width}, RTL {width}")
        if name not in TAP_PINS and name not in covered:
            errors.append(f"port {name}: no boundary cell")

    if bsdl["ir_length"] != rtl_ir_length:
        errors.append(f"instruction length: BSDL {bsdl['ir_length']}, RTL {rtl_ir_length}")
    if bsdl["capture"] != rtl_capture:
        errors.append(f"instruction capture: BSDL {bsdl['capture']}, RTL {rtl_capture}")
    if bsdl["idcode"] != rtl_idcode:
        errors.append(f"IDCODE: BSDL {bsdl['idcode']}, RTL {rtl_idcode}")

    # SAMPLE in the RTL is SAMPLE and PRELOAD in the BSDL, and every code
    # that the RTL doesn't decode acts as BYPASS
    names = {"SAMPLE": ["SAMPLE", "PRELOAD"]}
    for name, code in rtl_opcodes.items():
        for bsdl_name in names.get(name, [name]):
            if bsdl["opcodes"].get(bsdl_name) != [code]:
                errors.append(f"opcode {bsdl_name}: BSDL {bsdl['opcodes'].get(bsdl_name)}, RTL {code}")
    free = {format(code, "04b") for code in range(16)} - set(rtl_opcodes.values())
    if set(bsdl["opcodes"].get("BYPASS", [])) != free or "1111" not in free:
        errors.append(f"BYPASS codes: BSDL {sorted(bsdl['opcodes'].get('BYPASS', []))}, RTL {sorted(free)}")
    extra = set(bsdl["opcodes"]) - {"BYPASS", "PRELOAD"} - set(rtl_opcodes)
    if extra:
        errors.append(f"instructions not in the RTL: {sorted(extra)}")

    return errors, length


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else ROOT / "doc/gfec.bsdl"
    try:
        errors, length = compare(path)
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"BSDL CHECK FAIL: cannot read the sources ({error!r})")
        return 1
    for error in errors:
        print(error)
    if errors:
        print(f"BSDL CHECK FAIL: {len(errors)} differences")
        return 1
    print(f"BSDL CHECK PASS: {length} cells and the instruction set match the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
