#!/usr/bin/env python3
"""Reads the hand-off views as an integrator would and reports what they hold: the abstract's size and
pins (edge, layer, direction), its supply pins and obstructions on M8 and M9, each timing view's ports,
clocks, insertion delays and port arcs by port group against the port budgets, and the clocks,
uncertainties, case analysis and exceptions of the constraints views against the committed ones.
It exits 1 on a finding that the views contradict (a port missing, a pin off its edge, a mode's
constraints that disagree)."""
import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict

# port groups, their edge, clock and budget outside the block (ns), from the specification
GROUPS = [
    ("parent", re.compile(r"par_"), "north", "core_clk", 0.65),
    ("child", re.compile(r"chd_"), "south", "core_clk", 0.45),
    ("descriptor", re.compile(r"dsc_|core_rst_n$"), "west", "core_clk", 0.50),
    ("AHB-Lite", re.compile(r"ahb_|fab_rst_n$"), "west", "fab_clk", 1.0),
    ("clocks", re.compile(r"(core|fab)_clk$"), "west", None, None),
    ("scan", re.compile(r"scan_"), "west", None, None),
]
PERIOD_NS = {"core_clk": 1.0, "fab_clk": 2.5}
SUPPLY_LAYERS = {"M8", "M9"}
# reference point of the timing tables: 20 ps at the clock pin and at the data input, 10 fF on an output
CLOCK_SLEW_PS = 20.0
DATA_SLEW_PS = 20.0
LOAD_FF = 10.0


def group_of(name):
    for group, pattern, edge, clock, budget in GROUPS:
        if pattern.match(name):
            return group, edge, clock, budget
    return None, None, None, None


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)\n(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "",
                      "shapes": shapes}
    obstruction = defaultdict(int)
    found = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            elif re.match(r"\s*RECT\b", line):
                obstruction[layer] += 1
    return width, height, pins, dict(obstruction)


def edge_of(box, width, height, tolerance=0.001):
    x0, y0, x1, y1 = box
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    if y0 <= tolerance:
        return "south"
    if y1 >= height - tolerance:
        return "north"
    return "inside"


class Liberty:
    """Just enough of Liberty for a timing model: templates, pins and their timing groups."""

    def __init__(self, path):
        self.text = open(path).read()
        self.templates = {}
        for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", self.text, re.S):
            self.templates[name] = {
                "variables": re.findall(r"variable_\d\s*:\s*(\w+)", body),
                "indexes": [self.numbers(values) for values in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)],
            }
        self.time_unit = re.search(r"time_unit\s*:\s*\"1(\w+)\"", self.text).group(1)
        self.pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", self.text):
            body = self.block(match.end() - 1)
            self.pins[match.group(1)] = self.read_pin(body)

    @staticmethod
    def numbers(text):
        return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]

    def block(self, start):
        depth = 0
        for index in range(start, len(self.text)):
            if self.text[index] == "{":
                depth += 1
            elif self.text[index] == "}":
                depth -= 1
                if depth == 0:
                    return self.text[start + 1:index]
        raise SystemExit("view_report: unbalanced braces in Liberty")

    def read_pin(self, body):
        pin = {"direction": re.search(r"direction\s*:\s*(\w+)", body).group(1),
               "clock": re.search(r"\bclock\s*:\s*true", body) is not None, "arcs": []}
        for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            depth, end = 0, None
            for index in range(match.end() - 1, len(body)):
                depth += {"{": 1, "}": -1}.get(body[index], 0)
                if depth == 0:
                    end = index
                    break
            group = body[match.end():end]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", group)
            arc = {"related": related.group(1) if related else None,
                   "type": re.search(r"timing_type\s*:\s*(\w+)", group).group(1),
                   "early": "sdf_cond" in group, "tables": {}}
            for kind, template, table in re.findall(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", group, re.S):
                values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                if not values:
                    continue
                rows = [self.numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                indexes = [self.numbers(values) for values in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", table)]
                arc["tables"][kind] = (template, indexes, rows)
            pin["arcs"].append(arc)
        return pin

    def lookup(self, table, point):
        """Table value at point, a dict from template variable to value, interpolated linearly."""
        template, indexes, rows = table
        info = self.templates.get(template, {"variables": [], "indexes": []})
        indexes = indexes or info["indexes"]
        variables = info["variables"]
        if template == "scalar" or not variables:
            return rows[0][0]

        def locate(axis, value):
            axis_values = indexes[axis]
            if len(axis_values) == 1:
                return 0, 0, 0.0
            position = min(max(bisect.bisect_right(axis_values, value) - 1, 0), len(axis_values) - 2)
            low, high = axis_values[position], axis_values[position + 1]
            return position, position + 1, (value - low) / (high - low)

        if len(variables) == 1:
            low, high, share = locate(0, point[variables[0]])
            row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = locate(0, point[variables[0]])
        low2, high2, share2 = locate(1, point[variables[1]])
        top = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
        bottom = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
        return top + share1 * (bottom - top)


def to_ns(value, unit):
    return value / 1000.0 if unit == "ps" else value


def liberty_report(path, ports, check, lines):
    library = Liberty(path)
    unit = library.time_unit
    point = {"related_pin_transition": CLOCK_SLEW_PS, "constrained_pin_transition": DATA_SLEW_PS,
             "input_net_transition": CLOCK_SLEW_PS, "total_output_net_capacitance": LOAD_FF}
    if unit == "ns":
        point = {key: value / 1000.0 if "transition" in key else value for key, value in point.items()}
    missing = sorted(set(ports) - set(library.pins))
    extra = sorted(set(library.pins) - set(ports))
    check(not missing, f"{path}: {len(missing)} ports have no pin, such as {missing[:3]}")
    check(not extra, f"{path}: {len(extra)} pins are no port, such as {extra[:3]}")
    clocks = sorted(name for name, pin in library.pins.items() if pin["clock"])
    check(clocks == ["core_clk", "fab_clk"], f"{path}: the clock pins are {clocks}, not core_clk and fab_clk")
    lines.append(f"  pins {len(library.pins)} of {len(ports)} ports; clock pins: {' '.join(clocks)}")

    insertion = {}
    for clock in ("core_clk", "fab_clk"):
        for arc in library.pins.get(clock, {"arcs": []})["arcs"]:
            if arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
                values = [to_ns(library.lookup(table, point), unit) for table in arc["tables"].values()]
                insertion[(clock, arc["type"][:3])] = (min(values), max(values))
            elif arc["type"] == "minimum_period":
                values = [to_ns(table[2][0][0], unit) for table in arc["tables"].values()]
                lines.append(f"  {clock} minimum period in the model: {max(values):.3f} ns (period {PERIOD_NS[clock]} ns)")
        if (clock, "max") in insertion:
            lines.append(f"  {clock} insertion: {insertion[(clock, 'min')][0] * 1000:.1f} ps (min path, early) to "
                         f"{insertion[(clock, 'max')][1] * 1000:.1f} ps (max path, late)")
        check((clock, "max") in insertion, f"{path}: {clock} has no clock tree path")

    figures = defaultdict(lambda: defaultdict(list))
    arcless = []
    for name, pin in library.pins.items():
        group, _, clock, budget = group_of(re.sub(r"\[\d+\]$", "", name))
        if group in (None, "clocks"):
            continue
        found = False
        for arc in pin["arcs"]:
            if arc["related"] not in PERIOD_NS:
                continue
            values = [to_ns(library.lookup(table, point), unit) for kind, table in arc["tables"].items()
                      if kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not values:
                continue
            found = True
            if arc["type"] == "setup_rising":
                figures[group]["setup"].append((max(values), name, arc["related"]))
            elif arc["type"] == "hold_rising":
                figures[group]["hold"].append((max(values), name, arc["related"]))
            elif arc["type"] == "rising_edge":
                key = "output_min" if arc["early"] else "output_max"
                figures[group][key].append((min(values) if arc["early"] else max(values), name, arc["related"]))
        if not found:
            arcless.append(name)
    return library, figures, insertion, arcless


def budget_table(figures, insertion, lines, corner):
    lines.append(f"  port arcs at {corner} (clock and data slew {CLOCK_SLEW_PS:.0f} ps, load {LOAD_FF:.0f} fF), "
                 "in ns from the clock pin; margin against the budget from the mean register clock:")
    for group, _, _, clock, budget in GROUPS:
        if group not in figures or budget is None:
            continue
        period = PERIOD_NS[clock]
        late = insertion.get((clock, "max"), (0.0, 0.0))[1]
        early = insertion.get((clock, "min"), (0.0, 0.0))[0]
        mean = (late + early) / 2
        entry = figures[group]
        if entry["setup"]:
            setup, name, _ = max(entry["setup"])
            outside = period - setup - mean
            lines.append(f"    {group:<10} inputs {len(entry['setup']):>3}: setup {setup:+.3f} ({name}), "
                         f"outside may take {outside:.3f} against a budget of {budget:.3f}")
        if entry["hold"]:
            hold, name, _ = max(entry["hold"])
            lines.append(f"    {group:<10} inputs {len(entry['hold']):>3}: hold {hold:+.3f} ({name}), "
                         f"needs {max(0.0, hold - mean):.3f} outside")
        if entry["output_max"]:
            late_out, name, _ = max(entry["output_max"])
            early_out = min(entry["output_min"])[0] if entry["output_min"] else float("nan")
            lines.append(f"    {group:<10} outputs {len(entry['output_max']):>2}: clock to output {early_out:.3f} "
                         f"to {late_out:.3f} ({name}), leaves {period - (late_out - mean):.3f} outside against "
                         f"a budget of {budget:.3f}")


def sdc_commands(path):
    """Commands of an SDC file, continuation lines and multi-line brackets joined."""
    commands, current, depth = [], "", 0
    for line in open(path).read().splitlines():
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            current += stripped[:-1] + " "
            continue
        current += stripped
        depth = current.count("[") - current.count("]")
        if depth > 0:
            current += " "
            continue
        commands.append(current)
        current = ""
    return commands


def names_in(text, ports):
    """Clock and port names in an object argument, with port wildcards expanded."""
    found = set()
    for kind, body in re.findall(r"\[\s*(get_clocks|get_ports|get_lib_cells)\s+(\{[^}]*\}|\S+?)\s*\]", text):
        for name in body.strip("{}").split():
            if kind == "get_ports" and "*" in name:
                pattern = re.compile(re.escape(name).replace("\\*", ".*") + "$")
                found |= {port for port in ports if pattern.match(port)}
            elif kind == "get_lib_cells":
                found.add(name.split("/")[-1])
            else:
                found.add(name)
    return found


def read_sdc(path, ports):
    """The clocks, uncertainties, case analysis, derates and exceptions of an SDC, in one form whatever wrote it."""
    facts = defaultdict(set)
    for command in sdc_commands(path):
        words = command.split()
        name = words[0]
        if name == "create_clock":
            facts["clocks"].add((re.search(r"-name\s+(\S+)", command).group(1),
                                 float(re.search(r"-period\s+([\d.]+)", command).group(1))))
        elif name == "set_clock_uncertainty":
            kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in words] or ["setup", "hold"]
            rest = [word for word in words[1:] if not word.startswith("-")]
            value = float(rest[0])
            clocks = names_in(command, ports) or set(rest[1:])
            for clock in clocks:
                for kind in kinds:
                    facts["uncertainty"].add((clock, kind, value))
        elif name == "set_case_analysis":
            for port in names_in(command, ports):
                facts["case"].add((port, words[1]))
        elif name == "set_timing_derate":
            edge = "early" if "-early" in words else "late"
            kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
            value = float(next(word for word in words[1:] if re.match(r"[\d.]+$", word)))
            targets = names_in(command, ports) or {"design"}
            for kind in kinds:
                for target in targets:
                    facts["derates"].add((edge, kind, value, target))
        elif name in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            flags = tuple(sorted(word for word in words if word in ("-setup", "-hold", "-ignore_clock_latency",
                                                                     "-start", "-end")))
            parts = {}
            for key in ("from", "to", "through"):
                found = re.search(rf"-{key}\s+(\[.*?\](?=\s+-|\s+[\d.]+$|$))", command)
                parts[key] = tuple(sorted(names_in(found.group(1), ports))) if found else ()
            bare = command
            while re.search(r"\[[^\[\]]*\]", bare):
                bare = re.sub(r"\[[^\[\]]*\]", " ", bare)
            values = [float(word) for word in bare.split()[1:] if re.match(r"-?[\d.]+$", word)]
            facts["exceptions"].add((name, flags, parts["from"], parts["through"], parts["to"],
                                     values[0] if values else None))
    return facts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", required=True, help="the routed DEF, for its DIEAREA")
    parser.add_argument("--netlist", required=True, help="the routed netlist, for the port list")
    parser.add_argument("--lib", nargs="+", required=True, help="corner=path of each timing view")
    parser.add_argument("--sdc", nargs="+", required=True, help="mode=view=committed for each mode")
    parser.add_argument("--config", required=True,
                        help="the sign-off configuration, whose [[allow]] entries name the unread inputs and constant outputs")
    args = parser.parse_args()
    faults = []
    lines = []

    def check(condition, message):
        if not condition:
            faults.append(message)
        return condition

    # ports of the netlist
    netlist = open(args.netlist).read()
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    allowed = [name for entry in config.get("allow", []) if entry.get("what") in ("unread_input", "constant_output")
               for name in entry.get("names", [])]

    # abstract
    width, height, pins, obstruction = read_lef(args.lef)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", open(args.die).read())
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.die).read()).group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / dbu
    die_height = (int(die.group(4)) - int(die.group(2))) / dbu
    lines.append("abstract")
    lines.append(f"  SIZE {width:.3f} x {height:.3f} um, {width / height:.4f}:1; die of the routed DEF "
                 f"{die_width:.3f} x {die_height:.3f} um")
    check(abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001, "the LEF SIZE is not the die")
    check(abs(width - 1.6 * height) <= 0.054, "the LEF SIZE is not 1.6:1 within one site")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(set(signal) == set(ports), f"the abstract's signal pins and the netlist's ports differ: "
          f"{sorted(set(signal) ^ set(ports))[:4]}")
    table = defaultdict(lambda: defaultdict(int))
    for name, pin in signal.items():
        group, edge, _, _ = group_of(re.sub(r"\[\d+\]$", "", name))
        layers = sorted({layer for layer, _ in pin["shapes"]})
        edges = sorted({edge_of(box, width, height) for _, box in pin["shapes"]})
        check(group is not None, f"pin {name} belongs to no port group")
        check(edges == [edge], f"pin {name} lies on {edges}, not the {edge} edge")
        check(not set(layers) & SUPPLY_LAYERS, f"pin {name} is on {layers}")
        table[(group, edge)][(",".join(edges), ",".join(layers), pin["direction"])] += 1
    for (group, edge), kinds in sorted(table.items(), key=lambda item: str(item[0])):
        described = "; ".join(f"{count} {direction.lower()} on {found} edge, {layers}"
                              for (found, layers, direction), count in sorted(kinds.items()))
        lines.append(f"  {group} pins: {described}")
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            check(layers == ["M9"], f"supply pin {name} is on {layers}")
            lines.append(f"  supply pin {name} ({pin['use'].lower()}): {len(pin['shapes'])} shapes on {', '.join(layers)}")
    lines.append("  obstruction shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in
                                                             sorted(obstruction.items(), key=lambda item: item[0] or "")))

    # timing views
    for entry in args.lib:
        corner, path = entry.split("=", 1)
        lines.append(f"timing view {corner} ({path})")
        _, figures, insertion, arcless = liberty_report(path, ports, check, lines)
        budget_table(figures, insertion, lines, corner)
        wanted = [name for name in arcless if not name.startswith("scan_") and name not in ("core_clk", "fab_clk")
                  and name not in allowed and re.sub(r"\[\d+\]$", "", name) not in allowed]
        if arcless:
            lines.append(f"  ports without an arc to a clock: {len(arcless)} ({', '.join(sorted(arcless)[:6])}"
                         f"{' ...' if len(arcless) > 6 else ''})")
        check(not wanted, f"{path}: {len(wanted)} functional ports have no arc, such as {sorted(wanted)[:4]}")

    # constraints
    for entry in args.sdc:
        mode, view, committed = entry.split("=", 2)
        written, source = read_sdc(view, ports), read_sdc(committed, ports)
        lines.append(f"constraints {mode}: {view} against {committed}")
        for key in ("clocks", "uncertainty", "case", "derates", "exceptions"):
            same = written[key] == source[key]
            check(same, f"{mode}: the {key} of {view} and {committed} differ: "
                  f"{sorted(written[key] ^ source[key], key=str)[:4]}")
            lines.append(f"  {key}: {len(source[key])} in the committed file, "
                         f"{'the same' if same else 'different'} in the view")

    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"view_report: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
