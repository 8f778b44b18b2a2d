#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys

ARC_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
             "rising_edge", "falling_edge", "combinational")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    words = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(words):
        word = words[i]
        if word == "}":
            stack.pop()
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == ":":
            end = words.index(";", i + 2)
            stack[-1].attributes[word] = " ".join(unquote(w) for w in words[i + 2:end])
            i = end + 1
            continue
        if i + 1 < len(words) and words[i + 1] == "(":
            end = words.index(")", i + 2)
            args = [unquote(w) for w in words[i + 2:end] if w != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = end + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                i = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            continue
        raise SystemExit(f"{path}: cannot read the Liberty near '{' '.join(words[i:i + 6])}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for n in (1, 2):
            variable = template.attributes.get(f"variable_{n}") if template else None
            index = group.attributes.get(f"index_{n}") or (template.attributes.get(f"index_{n}") if template else None)
            if variable:
                self.variables.append(variable)
                self.indices.append(numbers(" ".join(index)))
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.indices) == 2 else [[value for row in rows for value in row]]

    def at(self, point):
        def place(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            k = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return k, k + 1, (value - index[k]) / (index[k + 1] - index[k])

        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            row = self.values[0]
            low, high, share = place(self.indices[0], point[self.variables[0]])
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = place(self.indices[0], point[self.variables[0]])
        low2, high2, share2 = place(self.indices[1], point[self.variables[1]])
        first = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        second = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return first + share1 * (second - first)


def model_arcs(path):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ARC_TYPES:
                continue
            related = timing.attributes["related_pin"]
            # early figures stand in the group with an sdf_cond
            side = "early" if "sdf_cond" in timing.attributes else "late"
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arc = arcs.setdefault((name, related, kind), {"capacitance": capacitance})
            arc[side] = tables
    return arcs


def read_derates(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sdc"))):
        with open(path) as handle:
            for side, kind, value in re.findall(r"set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([\d.]+)", handle.read()):
                found.setdefault(side, {})[kind] = float(value)
    derates = {}
    for side in ("early", "late"):
        values = set(found.get(side, {}).values())
        if len(values) > 1:
            raise SystemExit(f"{folder}: the {side} cell and net derates differ, so an arc has no single factor")
        derates[side] = values.pop() if values else 1.0
    return derates


def read_reports(path):
    sections = {}
    title = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("== "):
                title = tuple(line[3:].split())
                sections[title] = []
            elif title is not None:
                sections[title].append(line.rstrip("\n"))
    return sections


ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+){1,3})(.*)$")


def path_rows(lines):
    rows = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        values = [float(value) for value in match.group(1).split()]
        cap = values[0] if len(values) == 3 else None
        delay = values[-2] if len(values) >= 2 else None
        rows.append({"cap": cap, "delay": delay, "time": values[-1], "text": match.group(2).strip()})
    return rows


def flat_figure(kind, port, related, lines):
    # the figure that the model's arc stands for, from one report_checks path
    text = "\n".join(lines)
    if "No paths found" in text:
        return None, "no path"
    if re.search(r"\b(max|min)_delay\b", text):
        return None, "exception"
    rows = path_rows(lines)
    arrival = next((row["time"] for row in rows if row["text"] == "data arrival time"), None)
    if arrival is None:
        raise SystemExit(f"no data arrival time in the path of {port} ({kind})")
    after = rows[[row["text"] for row in rows].index("data arrival time") + 1:]
    if kind.startswith(("setup", "hold")):
        start = next(row["time"] for row in rows if re.fullmatch(rf"[\^v] {re.escape(port)} \(in\)", row["text"]))
        edge = next(row["time"] for row in after if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"]))
        required = next(row["time"] for row in after if row["text"] == "data required time")
        uncertainty = next((row["delay"] for row in after if row["text"] == "clock uncertainty"), 0.0)
        data = arrival - start
        if kind.startswith("setup"):
            return data - (required - edge) + uncertainty, None
        return (required - edge) - uncertainty - data, None
    end = [k for k, row in enumerate(rows) if re.fullmatch(rf"[\^v] {re.escape(port)} \(out\)", row["text"])]
    if not end:
        raise SystemExit(f"no output {port} in its path ({kind})")
    load = next(row["cap"] for row in reversed(rows[:end[0]]) if row["cap"] is not None)
    if kind == "combinational":
        start = next(row["time"] for row in rows if re.fullmatch(rf"[\^v] {re.escape(related)} \(in\)", row["text"]))
    else:
        start = next(row["time"] for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"]))
    return (rows[end[0]]["time"] - start, load), None


def routed_figure(kind, port, related, delay, variants):
    # the arc's figure over the clocks at its root: the largest check or delay, or the smallest early delay
    figures = []
    reasons = set()
    for lines in variants:
        figure, reason = flat_figure(kind, port, related, lines)
        if reason:
            reasons.add(reason)
        else:
            figures.append(figure)
    if "exception" in reasons:
        return None, "exception"
    if not figures:
        return None, "no path"
    if kind.startswith(("setup", "hold")):
        return max(figures), None
    pick = max if delay == "max" else min
    return pick(figures, key=lambda figure: figure[0]), None


def compare(arguments):
    arcs = model_arcs(arguments.liberty)
    derates = read_derates(arguments.sdc)
    variants = {}
    for title, lines in read_reports(arguments.report).items():
        variants.setdefault(title[:5], []).append(lines)
    results = []
    skipped = {}
    problems = []
    for (port, related, kind), arc in sorted(arcs.items()):
        delays = ("max",) if kind.startswith("setup") else ("min",) if kind.startswith("hold") else ("max", "min")
        found = {}
        for data in ("rise", "fall"):
            for delay in delays:
                title = (port, related, kind, data, delay)
                if title not in variants:
                    problems.append(f"{' '.join(title)}: no report of the routed block")
                    continue
                found[title] = routed_figure(kind, port, related, delay, variants[title])
        # an exception can leave one edge or side of an arc without a path, as a false hold path does
        excepted = any(reason == "exception" for _, reason in found.values())
        for title, (figure, reason) in found.items():
            data, delay = title[3:]
            if reason == "no path" and not excepted:
                problems.append(f"{' '.join(title)}: the model has an arc that the routed block lacks")
                continue
            if reason:
                skipped.setdefault("timing exception", []).append(title)
                continue
            if kind.startswith(("setup", "hold")):
                table = arc["late"][f"{data}_constraint"]
                model = table.at({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                flat = figure
            else:
                flat, load = figure
                side = "late" if delay == "max" else "early"
                if side not in arc:
                    problems.append(f"{' '.join(title)}: the model has no {side} arc")
                    continue
                table = arc[side][f"cell_{data}"]
                model = derates[side] * table.at({"input_net_transition": 0.0, "total_output_net_capacitance": load})
            results.append((title, model, flat))

    if not results:
        problems.append("no arc of the model was compared")
    beyond = []
    groups = {}
    for title, model, flat in results:
        port, related, kind, data, delay = title
        group = "port to register" if kind.startswith(("setup", "hold")) else \
            "port to port" if kind == "combinational" else "register to port"
        key = (group, kind.split("_")[0] if group == "port to register" else delay)
        groups.setdefault(key, []).append((abs(model - flat), model, flat, title))

    print(f"{'arcs':<18} {'check':<6} {'count':>6} {'largest difference (ns)':>24}  worst arc")
    for key in sorted(groups):
        entries = groups[key]
        worst = max(entries)
        print(f"{key[0]:<18} {key[1]:<6} {len(entries):>6} {worst[0]:>24.4f}  "
              f"{' '.join(worst[3][:3])} {worst[3][3]}: model {worst[1]:.4f}, routed {worst[2]:.4f}")
        for difference, model, flat, title in entries:
            if difference > arguments.tolerance:
                beyond.append(f"{' '.join(title)}: model {model:.4f} ns, routed {flat:.4f} ns")
    for reason, titles in sorted(skipped.items()):
        ports = sorted({title[0] for title in titles})
        print(f"not compared ({reason}): {len(titles)} arcs at {', '.join(ports[:6])}{' and more' if len(ports) > 6 else ''}")
    print(f"derates on the model's delay arcs: early {derates['early']}, late {derates['late']}")

    if arguments.figures:
        with open(arguments.figures, "w") as handle:
            handle.write("port related check edge side model_ns routed_ns\n")
            for title, model, flat in results:
                handle.write(f"{' '.join(title)} {model:.5f} {flat:.5f}\n")

    failures = problems + beyond
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more")
    if failures:
        print(f"FAIL {len(beyond)} of {len(results)} arcs differ by more than {arguments.tolerance:.3f} ns, "
              f"{len(problems)} could not be compared")
        return 1
    print(f"PASS {len(results)} arcs within {arguments.tolerance:.3f} ns of the routed block")
    return 0


def write_arcs(arguments):
    arcs = model_arcs(arguments.liberty)
    with open(arguments.output, "w") as handle:
        for port, related, kind in sorted(arcs):
            handle.write(f"arc {{{port}}} {{{related}}} {kind}\n")
    print(f"{len(arcs)} arcs of {arguments.liberty}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare a block's Liberty model with timing of the routed block")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("arcs", help="list the model's arcs as commands for the layout session")
    listing.add_argument("liberty")
    listing.add_argument("--output", required=True)
    check = commands.add_parser("compare", help="compare the model with the reports of the routed block")
    check.add_argument("liberty")
    check.add_argument("report")
    check.add_argument("--sdc", required=True, help="folder of the SDC that both sides were timed with")
    check.add_argument("--tolerance", type=float, default=0.03, help="in ns")
    check.add_argument("--figures", help="write every compared arc to this file")
    arguments = parser.parse_args()
    return write_arcs(arguments) if arguments.command == "arcs" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
