#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tkinter
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|[^\s\w]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        with open(path) as handle:
            self.read(tokens(handle.read()))
        self.drivers = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def read(self, words):
        i = 0
        count = len(words)

        def name_at(j):
            word = words[j]
            if word.startswith("\\"):
                word = word[1:]
            j += 1
            if j + 2 < count and words[j] == "[" and words[j + 2] == "]":
                word = f"{word}[{words[j + 1]}]"
                j += 3
            return word, j

        def expression(j):
            # one bit or a concatenation; a bus connection keeps its bits in order
            if words[j] == "{":
                bits = []
                j += 1
                while words[j] != "}":
                    if words[j] == ",":
                        j += 1
                        continue
                    part, j = expression(j)
                    bits.extend(part)
                return bits, j + 1
            if words[j] == ")":
                return [], j
            word, j = name_at(j)
            return [word], j

        while i < count:
            word = words[i]
            if word in ("module", "wire", "endmodule", "supply0", "supply1"):
                while i < count and words[i] != ";" and word != "endmodule":
                    i += 1
                i += 1
            elif word in ("input", "output", "inout"):
                j = i + 1
                bits = None
                if words[j] == "[":
                    high, low = int(words[j + 1]), int(words[j + 3])
                    bits = range(min(high, low), max(high, low) + 1)
                    j += 5
                while words[j] != ";":
                    if words[j] != ",":
                        name = words[j].lstrip("\\")
                        if bits is None:
                            self.ports[name] = word
                        else:
                            for bit in bits:
                                self.ports[f"{name}[{bit}]"] = word
                    j += 1
                i = j + 1
            elif word == "assign":
                left, j = expression(i + 1)
                right, j = expression(j + 1)
                for a, b in zip(left, right):
                    self.alias[a] = b
                while words[j] != ";":
                    j += 1
                i = j + 1
            else:
                cell = word
                name, j = name_at(i + 1)
                if words[j] != "(":
                    raise SystemExit(f"cannot read the netlist near '{cell} {name}'")
                j += 1
                pins = {}
                while words[j] != ")":
                    if words[j] == ".":
                        pin = words[j + 1]
                        j += 3
                        bits, j = expression(j)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        j += 1
                    else:
                        j += 1
                self.cells[name] = cell
                self.pins[name] = pins
                while words[j] != ";":
                    j += 1
                i = j + 1
        for name in self.pins:
            self.pins[name] = {pin: self.net(net) for pin, net in self.pins[name].items()}

    def clock_root(self, name, gate_pattern):
        net = self.pins[name].get("CLK", self.pins[name].get("GATE", self.pins[name].get("GATE_N")))
        gated = False
        for _ in range(100):
            if net in self.ports:
                return net, gated
            driver = self.drivers.get(net)
            if driver is None:
                return None, gated
            source, _ = driver
            cell = self.cells[source]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[source]["A"]
            elif CLOCK_GATE.match(cell):
                gated = gated or gate_pattern in source
                net = self.pins[source]["CLK"]
            else:
                return None, gated
        return None, gated


def trace(netlist, index, problems):
    # walk back from scan_out through the flops' scan inputs to scan_in
    start = f"scan_in[{index}]"
    net = netlist.net(f"scan_out[{index}]")
    chain = []
    latches = []
    at_end = True
    inversions = 0
    while True:
        if net == start:
            if inversions % 2:
                problems.append(f"chain {index} inverts its data after {start}")
            break
        if netlist.ports.get(net) == "input":
            problems.append(f"chain {index} reaches the port {net}, not {start}")
            return None
        if re.fullmatch(r"\d+'[bB][01]", net):
            problems.append(f"scan_out[{index}] is held at {net}: the netlist has no stitched scan chains")
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            problems.append(f"chain {index}: net {net} has no driver")
            return None
        source, pin = driver
        cell = netlist.cells[source]
        pins = netlist.pins[source]
        if cell.startswith("sg13g2_tie"):
            problems.append(f"scan_out[{index}] is tied by {source}: the netlist has no stitched scan chains")
            return None
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            # repair may put inverter pairs on a hop; an odd count would invert the scan data
            inversions += 1
            net = pins["A"]
        elif LATCH.match(cell) and pin == "Q":
            latches.append(source)
            net = pins["D"]
        elif SCAN_FLOP.match(cell) and pin == "Q":
            if source in chain:
                problems.append(f"chain {index} loops at {source}")
                return None
            if pins.get("SCD") == pins.get("Q"):
                problems.append(f"{source} takes its own output as scan data: the netlist has no stitched scan chains")
                return None
            if inversions % 2:
                problems.append(f"chain {index} inverts its data after {source}")
            inversions = 0
            chain.append(source)
            at_end = False
            net = pins.get("SCD")
        elif at_end:
            # a gate at the chain's end, such as the one that holds scan_out low outside test mode
            inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
            reaching = [n for n in inputs if reaches_chain(netlist, n, start)]
            if len(reaching) != 1:
                problems.append(f"chain {index}: cannot tell which input of {cell} {source} carries the chain")
                return None
            net = reaching[0]
        else:
            problems.append(f"chain {index} passes through {cell} {source}")
            return None
    chain.reverse()
    latches.reverse()
    return chain, latches


def reaches_chain(netlist, net, start):
    for _ in range(100):
        if net == start:
            return True
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        source, pin = driver
        cell = netlist.cells[source]
        if BUFFER.match(cell) or INVERTER.match(cell) or (LATCH.match(cell) and pin == "Q"):
            net = netlist.pins[source]["D" if LATCH.match(cell) else "A"]
        else:
            return bool(SCAN_FLOP.match(cell)) and pin == "Q"
    return False


def source(netlist, net):
    # the net behind any buffers and inverters, and whether an odd count of inverters lies between
    inverted = False
    for _ in range(100):
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        cell = netlist.cells[driver[0]]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            break
        net = netlist.pins[driver[0]]["A"]
    return net, inverted


def between(netlist, chain):
    # lockup latches lie on the path from each flop's Q to the next flop's SCD
    counts = []
    for first, second in zip(chain, chain[1:]):
        net = netlist.pins[second]["SCD"]
        found = 0
        while True:
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == first:
                break
            name = driver[0]
            if LATCH.match(netlist.cells[name]):
                found += 1
                net = netlist.pins[name]["D"]
            else:
                net = netlist.pins[name]["A"]
        counts.append(found)
    return counts


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist of the block")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spread", type=float, default=0.01, help="largest length difference over the shortest")
    parser.add_argument("--test-clock", default="tck")
    parser.add_argument("--cfg-gate", default="u_cfg_gate", help="name part of the clock gate that makes clk_cfg")
    parser.add_argument("--lengths", help="write the lengths as simulator plusargs to this file")
    parser.add_argument("--settings", help="flow settings whose scan_exclude names the flops kept off the chains")
    parser.add_argument("--order", help="write each chained flop as chain, place from scan_in and name to this file")
    arguments = parser.parse_args()

    kept_off = []
    if arguments.settings:
        tcl = tkinter.Tcl()
        tcl.evalfile(arguments.settings)
        kept_off = tcl.splitlist(tcl.getvar("scan_exclude"))

    netlist = Netlist(arguments.netlist)
    problems = []
    chains = []
    for index in range(arguments.chains):
        found = trace(netlist, index, problems)
        chains.append(found)

    flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell)]
    domain = {}
    for name in flops:
        root, gated = netlist.clock_root(name, arguments.cfg_gate)
        if root is None:
            problems.append(f"{name}: its clock comes from no port")
        domain[name] = "tap" if root == arguments.test_clock else ("clk_cfg" if gated else root)

    on_chain = {}
    for index, found in enumerate(chains):
        if found is None:
            continue
        chain, latches = found
        for name in chain:
            on_chain[name] = index
        crossings = 0
        for (first, second), count in zip(zip(chain, chain[1:]), between(netlist, chain)):
            if domain[first] != domain[second]:
                crossings += 1
                if count == 0:
                    problems.append(f"chain {index} passes from {domain[first]} to {domain[second]} "
                                    f"at {first} to {second} without a lockup latch")
        print(f"chain {index}: {len(chain)} flops, {crossings} clock crossings, {len(latches)} lockup latches")

    enables = defaultdict(list)
    for name in on_chain:
        net, inverted = source(netlist, netlist.pins[name].get("SCE", "unconnected"))
        enables[f"{net} inverted" if inverted else net].append(name)
    if len(enables) > 1 or any(re.fullmatch(r"\d+'[bB][01]|unconnected", net) for net in enables):
        for net, names in sorted(enables.items(), key=lambda item: len(item[1])):
            problems.append(f"{len(names)} flops on chains take scan enable from {net}, such as {names[0]}")
    elif enables:
        print(f"scan enable: {next(iter(enables))}")

    test_flops = [name for name in flops if domain[name] == "tap"]
    other_flops = [name for name in flops if domain[name] != "tap"]
    for name in test_flops:
        if name in on_chain:
            problems.append(f"TAP register {name} is on chain {on_chain[name]}")
    excluded = [name for name in other_flops if name not in on_chain
                and any(fnmatch.fnmatchcase(name, pattern) for pattern in kept_off)]
    missing = [name for name in other_flops if name not in on_chain and name not in excluded]
    if missing and all(found is not None for found in chains):
        for name in missing[:20]:
            problems.append(f"{name} ({domain[name]}) is on no chain")
        if len(missing) > 20:
            problems.append(f"{len(missing) - 20} more flops are on no chain")
    print(f"flops: {len(other_flops)} of clk_core and clk_cfg, {len(other_flops) - len(missing) - len(excluded)} of them "
          f"on chains and {len(excluded)} kept off by the settings; {len(test_flops)} TAP registers")

    lengths = [len(found[0]) for found in chains if found is not None]
    if len(lengths) == arguments.chains:
        shortest, longest = min(lengths), max(lengths)
        if shortest == 0:
            problems.append("a chain holds no flop")
        else:
            spread = (longest - shortest) / shortest
            print(f"lengths {shortest} to {longest}, spread {100 * spread:.2f}% (at most {100 * arguments.spread:.2f}%)")
            if spread > arguments.spread:
                problems.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.2f}%")
        if arguments.lengths and not problems:
            with open(arguments.lengths, "w") as handle:
                handle.write(" ".join(f"+chain_length{i}={n}" for i, n in enumerate(lengths)) + "\n")
        if arguments.order and not problems:
            with open(arguments.order, "w") as handle:
                for index, (chain, _) in enumerate(chains):
                    handle.writelines(f"{index} {place} {name}\n" for place, name in enumerate(chain))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print("PASS every chain runs from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
