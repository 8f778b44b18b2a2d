#!/usr/bin/env python3
"""Write a copy of a netlist of the block with one fault planted, for the self-tests of the netlist checks."""

import argparse
import re
import sys
from collections import defaultdict

from scan_chains import BUFFER, FLOP, INVERTER, OUTPUT_PINS, SCAN_FLOP, Netlist, source


def instance_span(text, name):
    """Start and end of the statement of the instance, found by its name with or without escape."""
    pattern = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r"\s*\()", re.M)
    found = pattern.search(text)
    if found is None:
        raise SystemExit(f"no instance {name} in the netlist")
    end = text.index(";", found.start())
    return found.start(), end + 1


def instance_named(text, prefix):
    """The first instance whose name begins with the prefix."""
    found = re.search(r"^\s*\w+\s+\\?(" + re.escape(prefix) + r"\S*)", text, re.M)
    if found is None:
        raise SystemExit(f"no instance named {prefix}* in the netlist")
    return found.group(1)


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if found is None:
        raise SystemExit(f"{name} has no pin {pin}")
    value = found.group(1).strip()
    # an escaped name ends at white space
    return value + " " if value.startswith("\\") else value


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def add_cells(text, wires, cells):
    # wires go ahead of the first wire of the module, cells ahead of endmodule
    first = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first.start()] + "".join(f" wire {wire};\n" for wire in wires) + text[first.start():]
    last = text.rindex("endmodule")
    return text[:last] + "".join(cells) + text[last:]


def driving_register(netlist, port):
    """The register behind a port, through buffers and pairs of inverters that repair puts there."""
    net = netlist.net(port)
    inverted = False
    for _ in range(20):
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        cell = netlist.cells[driver[0]]
        if FLOP.match(cell) and not inverted:
            return driver[0]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            break
        net = netlist.pins[driver[0]]["A"]
    raise SystemExit(f"no register drives {port} through buffers and inverter pairs alone")


def tap_reset_gate(netlist):
    """The gate that joins trst_n and por_n into the TAP reset, with the pins that each reaches."""
    loads = defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    gates = []
    nets = [netlist.net("trst_n")]
    while nets:
        for name, pin in loads[nets.pop()]:
            if BUFFER.match(netlist.cells[name]):
                nets.append(netlist.pins[name]["X"])
            else:
                gates.append((name, pin))
    if len(gates) != 1 or not netlist.cells[gates[0][0]].startswith("sg13g2_and2"):
        raise SystemExit(f"trst_n reaches {gates}, not one two-input and")
    gate, trst_pin = gates[0]
    por_pin = "B" if trst_pin == "A" else "A"
    if source(netlist, netlist.pins[gate][por_pin]) != ("por_n", False):
        raise SystemExit(f"the other input of {gate} does not come from por_n through buffers")
    return gate, trst_pin, por_pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True,
                        choices=["reset-free", "scanned-test-mode", "chain-break", "no-test-exit", "instruction-bit",
                                 "tdo-rising-edge", "tap-reset-trst", "tap-reset-por", "toggle-reset-trst", "collar-fail",
                                 "bist-select"])
    parser.add_argument("--port", default="tdo", help="the output whose register loses its reset (reset-free)")
    parser.add_argument("--bit", type=int, default=3, help="the instruction register bit held at 0 (instruction-bit)")
    parser.add_argument("--collar", default="u_log1.u_log.u_collar", help="the collar whose fail flag never sets (collar-fail)")
    parser.add_argument("--macro", default="u_remap0.u_table.u_sram.u_macro",
                        help="the macro whose BIST port select is held (bist-select)")
    parser.add_argument("--value", type=int, choices=[0, 1], default=0, help="the level of that select (bist-select)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.fault == "reset-free":
        # the register behind the port keeps whatever it powered up with
        register = driving_register(Netlist(args.netlist), args.port)
        text = reconnect(text, register, "RESET_B", "1'b1")
        note = f"{register} drives {args.port} and has lost its reset"
    elif args.fault == "scanned-test-mode":
        # test_mode reaches the block through two scan flops, which take their neighbour's bit when scan_en rises
        register = instance_named(text, "u_tap.test_mode$")
        mode = connection(text, register, "Q")
        neighbour = instance_named(text, "u_clocks.u_core_sync.stage2$")
        enable = connection(text, neighbour, "SCE")
        text = reconnect(text, register, "Q", "planted_test_mode_register")
        text = add_cells(text, ["planted_test_mode_register", "planted_test_mode_first"], [
            f" sg13g2_sdfrbpq_1 planted_test_mode_sync0 (.CLK(clk_core), .RESET_B(1'b1), .D(planted_test_mode_register),"
            f" .SCD({connection(text, neighbour, 'Q')}), .SCE({enable}), .Q(planted_test_mode_first));\n",
            f" sg13g2_sdfrbpq_1 planted_test_mode_sync1 (.CLK(clk_core), .RESET_B(1'b1), .D(planted_test_mode_first),"
            f" .SCD(planted_test_mode_first), .SCE({enable}), .Q({mode}));\n",
        ])
        note = f"test_mode from {register} passes two scan flops beside {neighbour}"
    elif args.fault == "chain-break":
        flops = [name for name, cell in Netlist(args.netlist).cells.items() if SCAN_FLOP.match(cell)]
        register = sorted(flops)[len(flops) // 2]
        text = reconnect(text, register, "SCD", "1'b0")
        note = f"{register} takes its scan data from 1'b0"
    elif args.fault == "no-test-exit":
        register = instance_named(text, "u_clocks.test_history[0]$")
        text = reconnect(text, register, "D", "1'b0")
        note = f"{register} never sees test_mode, so leaving test mode resets nothing"
    elif args.fault == "instruction-bit":
        register = instance_named(text, f"u_tap.instruction[{args.bit}]$")
        text = reconnect(text, register, "D", "1'b0")
        note = f"{register} is stuck at 0"
    elif args.fault == "tdo-rising-edge":
        # the tdo register takes the rising-edge tck tree of the controller
        register = instance_named(text, "u_tap.tdo$")
        clock = connection(text, instance_named(text, "u_tap.state[0]$"), "CLK")
        text = reconnect(text, register, "CLK", clock)
        note = f"{register} is clocked by {clock.strip()}, on the rising edge of tck"
    elif args.fault in ("tap-reset-trst", "tap-reset-por"):
        gate, trst_pin, por_pin = tap_reset_gate(Netlist(args.netlist))
        pin = trst_pin if args.fault == "tap-reset-trst" else por_pin
        text = reconnect(text, gate, pin, "1'b1")
        note = f"{gate} no longer takes {'trst_n' if pin == trst_pin else 'por_n'} into the TAP reset"
    elif args.fault == "toggle-reset-trst":
        # the start toggle takes the TAP reset, so a trst_n after a start from the TAP reads as another start
        gate = tap_reset_gate(Netlist(args.netlist))[0]
        register = instance_named(text, "u_tap.bist_start_toggle$")
        text = reconnect(text, register, "RESET_B", connection(text, gate, "X"))
        note = f"{register} is reset by trst_n as well as por_n"
    elif args.fault == "collar-fail":
        register = instance_named(text, f"{args.collar}.fail$")
        text = reconnect(text, register, "D", "1'b0")
        note = f"{register} never sets"
    else:
        text = reconnect(text, args.macro, "A_BIST_MEN", f"1'b{args.value}")
        note = f"{args.macro} has A_BIST_MEN held at {args.value}"

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"planted: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
