#!/usr/bin/env python3
import argparse
import json
import re
import sys


def find(pattern, text, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise SystemExit(f"tap definition: cannot find {what} in the RTL")
    return match


def literal(text):
    width, base, digits = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip()).groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])


def widths(text):
    # declared widths of the module's signals, one bit where no range is given
    found = {}
    for declaration in re.finditer(r"(?:input|output)?\s*logic\s*(\[(\d+):(\d+)\])?\s+(\w+)\s*[,;)]", text):
        high, low = declaration.group(2), declaration.group(3)
        found[declaration.group(4)] = int(high) - int(low) + 1 if high else 1
    return found


def fields(signals, sizes, bit=0):
    # a concatenation lists its most significant part first
    placed = []
    for name in reversed(signals):
        if name not in sizes:
            raise SystemExit(f"tap definition: no width for {name}")
        placed.append({"name": name, "low": bit, "high": bit + sizes[name] - 1})
        bit += sizes[name]
    return placed


def captured_fields(parts, sizes, tap, bit=0):
    # a part of the shift register itself holds what an earlier state loaded into those bits, and a
    # sized literal is a constant
    placed = []
    for part in reversed(parts):
        held = re.fullmatch(r"shift\[[^\]:]+:(\d+)\]", part)
        if held:
            low = int(held.group(1))
            if low != bit:
                raise SystemExit(f"tap definition: {part} captured at bit {bit}")
            load = find(rf"shift_next\[[^\]:]+:{low}\]\s*=\s*\{{([^}}]*)\}}", tap, f"the load of {part}").group(1)
            loaded = fields([name.strip() for name in load.split(",")], sizes, bit)
            placed.extend(loaded)
            bit = loaded[-1]["high"] + 1
        elif re.fullmatch(r"\d+'[bhd][0-9a-fA-F_]+", part):
            width, value = literal(part)
            placed.append({"constant": value, "low": bit, "high": bit + width - 1})
            bit += width
        else:
            placed.extend(fields([part], sizes, bit))
            bit += sizes[part]
    return placed


def main():
    parser = argparse.ArgumentParser(description="write the TAP definition of the block from its RTL")
    parser.add_argument("tap", help="the TAP module")
    parser.add_argument("--top", required=True, help="the top module, for the instance and its parameters")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.tap) as handle:
        tap = re.sub(r"//[^\n]*", "", handle.read())
    with open(arguments.top) as handle:
        top = re.sub(r"//[^\n]*", "", handle.read())

    module = find(r"\bmodule\s+(\w+)", tap, "the module name").group(1)
    design = find(r"\bmodule\s+(\w+)", top, "the top module name").group(1)
    instance = find(rf"\b{module}\s*(#\s*\((?P<parameters>.*?)\)\s*)?(?P<name>\w+)\s*\(", top, f"the instance of {module}")
    sizes = widths(tap)

    # instruction register and codes
    register = find(r"instruction\s*<=\s*shift\[(\d+):0\]", tap, "the Update-IR load")
    length = int(register.group(1)) + 1
    codes = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)_CODE\s*=\s*([^;]+);", tap):
        width, code = literal(value)
        if width != length:
            raise SystemExit(f"tap definition: {name}_CODE has {width} bits, the instruction register {length}")
        codes[name] = format(code, f"0{length}b")
    if not codes:
        raise SystemExit("tap definition: no instruction codes in the RTL")
    selects = dict((select, name) for select, name in re.findall(r"assign\s+select_(\w+)\s*=\s*instruction\s*==\s*(\w+)_CODE\s*;", tap))
    captured = find(rf"CAPTURE_IR:\s*begin\s*shift_next\[{length - 1}:0\]\s*=\s*([^;]+);", tap, "the Capture-IR value").group(1)
    reset = find(r"if\s*\(\s*!tap_rst_n\s*\)\s*begin\s*instruction\s*<=\s*(\w+)_CODE", tap, "the reset instruction").group(1)

    # identification code, with the top's parameter if it sets one
    parameter = find(r"parameter\s+logic\s*\[(\d+):0\]\s*IDCODE\s*=\s*([^\s,)]+)", tap, "the IDCODE parameter")
    sizes["IDCODE"] = int(parameter.group(1)) + 1
    identification = parameter.group(2)
    override = re.search(r"\.IDCODE\s*\(\s*([^)\s]+)\s*\)", instance.group("parameters") or "")
    identification = literal(override.group(1) if override else identification)[1]

    # data register lengths: the whole shift register by default, shorter where Shift-DR feeds tdi in lower
    shift = find(r"SHIFT_DR:\s*begin(.*?)\n\s*end\s*\n\s*default", tap, "the Shift-DR branch").group(1)
    default = find(r"shift_next\s*=\s*\{\s*tdi\s*,\s*shift\[(\w+)-1:1\]\s*\}", shift, "the full shift").group(1)
    default_length = int(find(rf"localparam\s+int\s+{default}\s*=\s*(\d+)", tap, default).group(1))
    lengths = {selects[select]: int(bit) + 1
               for select, bit in re.findall(r"if\s*\(\s*select_(\w+)\s*\)\s*begin\s*shift_next\[(\d+)\]\s*=\s*tdi", shift)}
    one_bit = find(r"if\s*\(([^)]*)\)\s*begin\s*shift_next\[0\]\s*=\s*tdi", shift, "the one-bit registers").group(1)
    full = {selects[select] for select in re.findall(r"!\s*select_(\w+)", one_bit)}

    # what Capture-DR loads and what Update-DR takes
    captures = {}
    for select, low, value in re.findall(r"if\s*\(\s*select_(\w+)[^)]*\)\s*begin\s*capture_value(?:\[(?:\d+:)?(\d+)\])?\s*=\s*([^;]+);", tap):
        value = value.strip()
        signals = [part.strip() for part in value.strip("{}").split(",")] if value.startswith("{") else [value]
        captures[selects[select]] = captured_fields(signals, sizes, tap, int(low or 0))
    updates = {}
    for select, target, bit in re.findall(r"state\s*==\s*UPDATE_DR\s*&&\s*select_(\w+)\s*\)\s*begin\s*(\w+)\s*<=\s*shift\[(\d+)\]", tap):
        updates.setdefault(selects[select], []).append({"name": target, "low": int(bit), "high": int(bit), "effect": "load"})
    for select, bit, target in re.findall(r"state\s*==\s*UPDATE_DR\s*&&\s*select_(\w+)\s*&&\s*shift\[(\d+)\]\s*\)\s*begin\s*(\w+)\s*<=\s*!", tap):
        updates.setdefault(selects[select], []).append({"name": target, "low": int(bit), "high": int(bit), "effect": "toggle on 1"})

    instructions = []
    for name, code in sorted(codes.items(), key=lambda item: item[1]):
        entry = {"name": name, "code": code,
                 "length": lengths.get(name, default_length if name in full else 1)}
        if name in captures:
            entry["capture"] = captures[name]
        if name in updates:
            entry["update"] = updates[name]
        instructions.append(entry)
    # IEEE 1149.1 gives BYPASS the all-ones code; every code without a register of its own selects it too
    if "1" * length not in codes.values():
        instructions.append({"name": "BYPASS", "code": "1" * length, "length": 1})

    definition = {
        "design": design,
        "instance": instance.group("name"),
        "ports": {port: port for port in ("tck", "tms", "tdi", "tdo", "trst_n") if port in sizes},
        "instruction_length": length,
        "instruction_capture": format(literal(captured)[1], f"0{length}b"),
        "reset_instruction": reset,
        "idcode": f"0x{identification:08x}",
        "other_codes": "BYPASS",
        "shift_register": {"name": "shift", "length": default_length},
        "instruction_register": {"name": "instruction", "length": length},
        "instructions": instructions,
    }
    with open(arguments.output, "w") as handle:
        json.dump(definition, handle, indent=2)
        handle.write("\n")
    print(f"{len(instructions)} instructions, IDCODE {definition['idcode']}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
