#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict

# group contents: kind, master, cells per group
KINDS = (("flop", "SDFHx1_ASAP7_75t_L", 2), ("tielo", "TIELOx1_ASAP7_75t_L", 1), ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
         ("nand2", "NAND2x1_ASAP7_75t_L", 2), ("nor2", "NOR2x1_ASAP7_75t_L", 2), ("inv", "INVx1_ASAP7_75t_L", 2),
         ("aoi22", "AOI22x1_ASAP7_75t_L", 1), ("oai21", "OAI21x1_ASAP7_75t_L", 1), ("xor2", "XOR2x1_ASAP7_75t_L", 1),
         ("buf", "BUFx4f_ASAP7_75t_L", 1))
MASTERS = {kind: master for kind, master, _ in KINDS}
PER_GROUP = {kind: count for kind, _, count in KINDS}
TIES = ("tielo", "tiehi")
CLOCKS = ("core_clk", "fab_clk")
REPEATERS = ("BUF", "HB", "DLY", "INV", "CKINV", "CKBUF")
INVERTERS = ("INV", "CKINV")
GATES = ("ICG",)
REGISTERS = ("DFF", "SDF")
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*(\+|$)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Check:
    def __init__(self):
        self.faults = []

    def require(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def plain(name):
    return name.replace("\\", "")


def read_lefs(check, paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            check.require(False, f"cannot read LEF {path}: {error.strerror}")
            continue
        with handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    macros[name] = {"size": None, "pins": {}, "block": False}
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "CLASS" and len(fields) > 1 and fields[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                elif name and pin and fields[0] == "DIRECTION" and len(fields) > 1:
                    macros[name]["pins"][pin] = fields[1]
                elif name and fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == name:
                        name = None
    check.require(macros, "no cells found in the LEF files")
    return macros


def read_record(check, path):
    record = {}
    try:
        handle = open(path)
    except OSError as error:
        check.require(False, f"cannot read the spare record {path}: {error.strerror}")
        return record
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            valid = len(fields) == 9 and all(re.fullmatch(r"-?\d+", field) for field in fields[2:4])
            if not check.require(valid, f"record line {number} is not "
                                        f"'instance master x y orientation group kind region clock'"):
                continue
            name, master, x, y, orient, group, kind, region, clock = fields
            if not check.require(name not in record, f"record names {name} twice"):
                continue
            record[name] = {"master": master, "location": (int(x), int(y)), "orient": orient,
                            "group": group, "kind": kind, "region": region, "clock": clock}
    check.require(record, f"no spare cells in the record {path}")
    return record


def read_taken(check, path, record):
    taken = {}
    try:
        handle = open(path)
    except OSError as error:
        check.require(False, f"cannot read the record of taken spares {path}: {error.strerror}")
        return taken
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if not check.require(len(fields) == 4, f"taken record line {number} is not 'instance master function clock'"):
                continue
            name, master, function, clock = fields
            if not check.require(name in record, f"taken spare {name} is not in the spare record"):
                continue
            check.require(name not in taken, f"the taken record names {name} twice")
            check.require(master == record[name]["master"],
                          f"taken spare {name} is recorded as {master}, the spare record says {record[name]['master']}")
            if record[name]["kind"] == "flop":
                check.require(clock in CLOCKS, f"taken flop {name} implements {function} on clock {clock}")
            else:
                check.require(clock == "-", f"taken gate {name} implements {function} with clock {clock}")
            taken[name] = {"function": function, "clock": clock}
    check.require(taken, f"no taken spares in {path}")
    return taken


def check_taken(check, netlist, kinds, record, taken):
    print(f"{'taken spare':<22}{'master':<22}{'implements':<24}{'clock':<10}region")
    for name, entry in sorted(taken.items()):
        if not check.require(name in kinds, f"taken spare {name} is not in the DEF"):
            continue
        print(f"{name:<22}{record[name]['master']:<22}{entry['function']:<24}{entry['clock']:<10}"
              f"{record[name]['region']}")
        if record[name]["kind"] == "flop":
            clock = netlist.clock_root(name)
            check.require(clock == entry["clock"], f"taken flop {name} implements {entry['function']} of "
                                                   f"{entry['clock']}, but its CLK reaches {clock}")
            inputs = ["D"]
        else:
            inputs = netlist.pins(name, "INPUT")
        for pin in inputs:
            net = netlist.net_of.get((name, pin))
            source, problem = netlist.driver(net) if net else (None, "no net")
            if not check.require(not problem, f"taken spare {name} {pin}: {problem}"):
                continue
            check.require(kinds.get(source[0], (None, None))[1] not in TIES,
                          f"taken spare {name} {pin} is still on the tie {plain(source[0])}")
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            loads = [item for item in netlist.nets.get(net, []) if item != (name, pin)]
            check.require(loads, f"taken spare {name} {pin} drives nothing")
    print()


def spares_left(record, taken):
    left = defaultdict(Counter)
    for name, entry in record.items():
        if name not in taken and entry["kind"] not in TIES:
            left[entry["region"]][entry["kind"]] += 1
    kinds = [kind for kind, _, _ in KINDS if kind not in TIES]
    print("spares left, by region and kind")
    print(f"{'region':<8}" + "".join(f"{kind:>7}" for kind in kinds))
    for region in sorted(left):
        print(f"{region:<8}" + "".join(f"{left[region][kind]:>7}" for kind in kinds))
    print(f"{'taken':<8}" + "".join(f"{sum(1 for name in taken if record[name]['kind'] == kind):>7}" for kind in kinds))
    print()


def section(check, text, name):
    header = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", header.end()) if header else -1
    if not check.require(header and end >= 0, f"the DEF has no {name} section"):
        return 0, None
    return int(header.group(1)), text[header.end():end]


def read_def(check, path):
    design = {"dbu": 1000, "components": {}, "ports": {}, "nets": {}, "net_of": {}, "complete": False}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        check.require(False, f"cannot read DEF {path}: {error.strerror}")
        return design
    bodies = {name: section(check, text, name) for name in ("COMPONENTS", "PINS", "NETS")}
    if any(body is None for _, body in bodies.values()):
        return design
    design["complete"] = True
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if check.require(units, "the DEF gives no database units"):
        design["dbu"] = int(units.group(1))

    count, body = bodies["COMPONENTS"]
    components = design["components"]
    for statement in body.split(";"):
        if not statement.strip():
            continue
        fields = statement.split()
        if not check.require(len(fields) >= 3 and fields[0] == "-", f"unparsed component '{' '.join(fields[:6])}'"):
            continue
        place = PLACEMENT.search(statement)
        components[fields[1]] = {
            "master": fields[2],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    check.require(len(components) == count, f"the DEF declares {count} components and holds {len(components)}")

    _, body = bodies["PINS"]
    for statement in body.split(";"):
        fields = statement.split()
        if len(fields) >= 2 and fields[0] == "-":
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            design["ports"][fields[1]] = direction.group(1) if direction else None

    count, body = bodies["NETS"]
    nets = design["nets"]
    net_of = design["net_of"]
    for statement in body.split(";"):
        if not statement.strip():
            continue
        # connections only, the routed wiring after the first option is not needed
        head = NET_HEAD.match(statement)
        if not check.require(head, f"unparsed net '{' '.join(statement.split()[:6])}'"):
            continue
        pins = CONNECTION.findall(head.group(2))
        nets[head.group(1)] = pins
        for inst, pin in pins:
            net_of[(inst, pin)] = head.group(1)
    check.require(len(nets) == count, f"the DEF declares {count} nets and holds {len(nets)}")
    return design


class Netlist:
    def __init__(self, design, lefs):
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.net_of = design["net_of"]
        self.lefs = lefs
        self.roots = {}

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else None

    def pins(self, inst, direction):
        lef = self.lefs.get(self.master(inst))
        return sorted(pin for pin, way in lef["pins"].items() if way == direction) if lef else []

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin))
        lef = self.lefs.get(self.master(inst))
        return lef["pins"].get(pin) if lef else None

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]
        if len(drivers) == 1:
            return drivers[0], None
        if not drivers:
            return None, "no driver"
        return None, f"{len(drivers)} drivers"

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def repeater(self, inst):
        master = self.master(inst) or ""
        return (master.startswith(REPEATERS) and len(self.pins(inst, "INPUT")) == 1
                and len(self.pins(inst, "OUTPUT")) == 1)

    def trace_back(self, net, gates=False):
        inverters = 0
        for _ in range(200):
            if net is None:
                return None, inverters, "unconnected"
            source, problem = self.driver(net)
            if problem:
                return None, inverters, f"net {plain(net)} has {problem}"
            inst, pin = source
            if inst == "PIN":
                return pin, inverters, None
            master = self.master(inst)
            if self.repeater(inst):
                inverters += master.startswith(INVERTERS)
                net = self.net_of.get((inst, self.pins(inst, "INPUT")[0]))
            elif gates and master.startswith(GATES):
                net = self.net_of.get((inst, "CLK"))
            else:
                return None, inverters, f"net {plain(net)} is driven by {plain(inst)} ({master})"
        return None, inverters, f"net {plain(net)} lies on a loop"

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        if net not in self.roots:
            port, _, problem = self.trace_back(net, gates=True)
            self.roots[net] = port or f"? {problem}"
        return self.roots[net]

    def chain_loads(self, net, depth=0):
        # repair and hold fixing put buffers into scan links, so look through them
        found = []
        for inst, pin in self.loads(net):
            if inst != "PIN" and self.repeater(inst) and depth < 16:
                onward = self.net_of.get((inst, self.pins(inst, "OUTPUT")[0]))
                if onward:
                    found.extend(self.chain_loads(onward, depth + 1))
                    continue
            found.append((inst, pin))
        return found


def spare_table(check, record, lefs):
    groups = defaultdict(list)
    for name, entry in record.items():
        found = SPARE_NAME.match(name)
        check.require(found and found.group(1) == entry["group"] and found.group(2) == entry["kind"],
                      f"record entry {name} does not match its group {entry['group']} and kind {entry['kind']}")
        check.require(MASTERS.get(entry["kind"]) == entry["master"],
                      f"record entry {name} is a {entry['master']}, not a spare {entry['kind']}")
        if entry["kind"] == "flop":
            check.require(entry["clock"] in CLOCKS, f"record entry {name} has clock {entry['clock']}")
        else:
            check.require(entry["clock"] == "-", f"record entry {name} is no flop but has clock {entry['clock']}")
        groups[entry["group"]].append(name)

    def area(name):
        lef = lefs.get(record[name]["master"])
        return lef["size"][0] * lef["size"][1] if lef and lef["size"] else 0.0

    for master in sorted({entry["master"] for entry in record.values()}):
        check.require(lefs.get(master, {}).get("size"), f"spare master {master} has no size in the LEF files")

    rows = defaultdict(Counter)
    for group, names in sorted(groups.items(), key=lambda item: int(item[0]) if item[0].isdigit() else -1):
        kinds = Counter(record[name]["kind"] for name in names)
        check.require(kinds == Counter(PER_GROUP), f"spare group {group} holds {dict(sorted(kinds.items()))}")
        regions = {record[name]["region"] for name in names}
        clocks = {record[name]["clock"] for name in names if record[name]["kind"] == "flop"}
        check.require(len(regions) == 1, f"spare group {group} spans regions {sorted(regions)}")
        check.require(len(clocks) <= 1, f"spare group {group} has flops on clocks {sorted(clocks)}")
        region = sorted(regions)[0]
        rows[region]["groups"] += 1
        rows[region]["cells"] += len(names)
        rows[region]["area"] += sum(area(name) for name in names)
        for clock in clocks:
            rows[region][clock] += 1

    print(f"{'region':<8}{'groups':>7}{'cells':>7}{'core_clk':>10}{'fab_clk':>9}{'area um2':>10}")
    total = Counter()
    for region in sorted(rows):
        row = rows[region]
        total.update(row)
        print(f"{region:<8}{row['groups']:>7}{row['cells']:>7}{row['core_clk']:>10}{row['fab_clk']:>9}"
              f"{row['area']:>10.2f}")
    print(f"{'all':<8}{total['groups']:>7}{total['cells']:>7}{total['core_clk']:>10}{total['fab_clk']:>9}"
          f"{total['area']:>10.2f}")
    print()
    print(f"{'kind':<8}{'master':<22}{'cells':>7}{'area um2':>10}")
    for kind, master, _ in KINDS:
        names = [name for name, entry in record.items() if entry["kind"] == kind]
        print(f"{kind:<8}{master:<22}{len(names):>7}{sum(area(name) for name in names):>10.2f}")
    print()


def check_places(check, record, netlist, dbu):
    def where(location, orient):
        return f"({location[0] / dbu:.3f}, {location[1] / dbu:.3f}) {orient}"

    spares = {name for name in netlist.components if name.startswith("spare_")}
    check.require(spares, "the DEF holds no spare cells")
    moved = 0
    for name, entry in sorted(record.items()):
        component = netlist.components.get(name)
        if not check.require(component, f"{name} is missing from the DEF"):
            continue
        check.require(component["master"] == entry["master"],
                      f"{name} is a {component['master']} in the DEF, not a {entry['master']}")
        if not check.require(component["location"], f"{name} is not placed"):
            continue
        if (component["location"], component["orient"]) != (entry["location"], entry["orient"]):
            moved += 1
            check.require(False, f"{name} moved from {where(entry['location'], entry['orient'])} "
                                 f"to {where(component['location'], component['orient'])}")
    for name in sorted(spares - set(record)):
        check.require(False, f"{name} ({netlist.master(name)}) is in the DEF but not in the record")
    print(f"placement: {len(record)} spare cells in the record, {len(spares)} in the DEF, {moved} moved")
    return spares


def spare_kinds(record, spares):
    kinds = {}
    for name in spares:
        if name in record:
            kinds[name] = (record[name]["group"], record[name]["kind"])
        else:
            found = SPARE_NAME.match(name)
            kinds[name] = (found.group(1), found.group(2)) if found else (None, None)
    return kinds


def tied_inputs(netlist, name, kind):
    if kind == "flop":
        return ["D"]
    if kind in TIES:
        return []
    return netlist.pins(name, "INPUT")


def check_ties(check, netlist, kinds, taken=()):
    loose = defaultdict(list)
    tied = 0
    for name, (group, kind) in sorted(kinds.items()):
        if name in taken:
            continue
        for pin in tied_inputs(netlist, name, kind):
            net = netlist.net_of.get((name, pin))
            if net is None:
                loose[(None, group, "unconnected")].append(f"{name} {pin}")
                continue
            source, problem = netlist.driver(net)
            if problem:
                loose[(net, group, problem)].append(f"{name} {pin}")
            elif kinds.get(source[0], (None, None)) not in ((group, "tielo"), (group, "tiehi")):
                loose[(net, group, f"driver {plain(source[0])} {source[1]}")].append(f"{name} {pin}")
            else:
                tied += 1
    for (net, group, problem), pins in sorted(loose.items(), key=lambda item: str(item[0])):
        cells = sorted({pin.split()[0] for pin in pins})
        where = f"net {plain(net)}" if net else "no net"
        check.require(False, f"spare inputs of {', '.join(cells)} ({len(pins)} pins) are not on a tie of "
                             f"group {group}: {where}, {problem}")

    ties = [name for name, (_, kind) in kinds.items() if kind in TIES]
    for name in sorted(ties):
        group = kinds[name][0]
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            for inst, load in netlist.nets.get(net, []):
                if (inst, load) == (name, pin):
                    continue
                other = kinds.get(inst, (None, None))
                check.require(other[0] == group and load in tied_inputs(netlist, inst, other[1]) and inst not in taken,
                              f"tie {name} reaches {plain(inst)} {load}, which is no spare input of group {group}")
    print(f"ties: {tied} spare inputs on their own group's {len(ties)} ties")


def check_outputs(check, netlist, kinds, taken=()):
    gates = [name for name, (_, kind) in kinds.items() if kind not in TIES and kind != "flop" and name not in taken]
    for name in sorted(gates):
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            others = [item for item in netlist.nets.get(net, []) if item != (name, pin)]
            if others:
                inst, load = others[0]
                check.require(False, f"{name} {pin} drives net {plain(net)}, which reaches {plain(inst)} {load}"
                                     f"{f' and {len(others) - 1} more pins' if len(others) > 1 else ''}")
    print(f"outputs: {len(gates)} spare gates checked for open outputs")


def trace_chains(check, netlist):
    indices = sorted(int(found.group(1)) for found in
                     (re.fullmatch(r"scan_in\[(\d+)\]", port) for port in netlist.ports) if found)
    check.require(indices, "the DEF has no scan_in ports")
    chain_of = {}
    chains = []
    for index in indices:
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        reached = False
        problem = None
        while net and not problem:
            loads = netlist.chain_loads(net)
            shift = [inst for inst, pin in loads if inst != "PIN" and pin == "SI"]
            if not shift:
                reached = ("PIN", f"scan_out[{index}]") in loads
                break
            if len(shift) > 1:
                problem = f"forks at net {plain(net)} into {len(shift)} SI pins"
            elif shift[0] in chain_of:
                problem = f"meets {plain(shift[0])} a second time"
            else:
                flops.append(shift[0])
                chain_of[shift[0]] = index
                outputs = netlist.pins(shift[0], "OUTPUT")
                net = netlist.net_of.get((shift[0], outputs[0])) if len(outputs) == 1 else None
        check.require(not problem, f"chain {index} {problem}")
        check.require(problem or reached, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        clocks = Counter(netlist.clock_root(flop) for flop in flops)
        check.require(flops, f"chain {index} holds no flops")
        check.require(len(clocks) <= 1, f"chain {index} mixes clocks "
                                        f"{', '.join(f'{clock} ({count})' for clock, count in sorted(clocks.items()))}")
        chains.append((index, flops, clocks.most_common(1)[0][0] if clocks else "-"))
    return chains, chain_of


def check_flops(check, netlist, kinds, record, taken=()):
    chains, chain_of = trace_chains(check, netlist)
    chain_clocks = {index: clock for index, _, clock in chains}
    flops = sorted(name for name, (_, kind) in kinds.items() if kind == "flop")

    for name in flops:
        clock = netlist.clock_root(name)
        wanted = record.get(name, {}).get("clock")
        if check.require(not clock.startswith("?"), f"{name} CLK does not reach a clock port: {clock[2:]}"):
            check.require(clock == wanted, f"{name} CLK reaches {clock}, the record says {wanted}")
        if check.require(name in chain_of, f"{name} is on no scan chain"):
            index = chain_of[name]
            check.require(chain_clocks[index] == wanted, f"{name} is on chain {index} of {chain_clocks[index]}, "
                                                         f"the record says {wanted}")

        port, inverters, problem = netlist.trace_back(netlist.net_of.get((name, "SE")))
        check.require(port == "scan_en" and inverters % 2 == 0,
                      f"{name} SE is not on the scan_en tree: {problem or f'{port}, {inverters} inverters'}")

        outputs = netlist.pins(name, "OUTPUT")
        net = netlist.net_of.get((name, outputs[0])) if outputs else None
        for inst, pin in netlist.chain_loads(net) if net and name not in taken else []:
            scan_out = inst == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin)
            shift = inst != "PIN" and pin == "SI" and (netlist.master(inst) or "").startswith(REGISTERS)
            check.require(scan_out or shift, f"{name} {outputs[0]} reaches {plain(inst)} {pin}, off the scan chain")

    print()
    print(f"{'chain':<7}{'clock':<10}{'flops':>7}{'spares':>8}")
    for index, members, clock in chains:
        spares = sum(1 for flop in members if flop in kinds)
        print(f"{index:<7}{clock:<10}{len(members):>7}{spares:>8}")
    print(f"{'all':<7}{'':<10}{sum(len(members) for _, members, _ in chains):>7}"
          f"{sum(1 for flop in chain_of if flop in kinds):>8}")
    print()


def centre(netlist, name, dbu):
    component = netlist.components[name]
    size = netlist.lefs[component["master"]]["size"]
    width, height = size if component["orient"] not in ("E", "W", "FE", "FW") else size[::-1]
    return component["location"][0] / dbu + width / 2, component["location"][1] / dbu + height / 2


def nearest(points, x, y):
    # points are sorted by x, so stop a sweep once x alone is too far
    best = (math.inf, None)
    start = bisect.bisect_left(points, (x,))
    for order in (range(start, len(points)), range(start - 1, -1, -1)):
        for position in order:
            px, py, name = points[position]
            if abs(px - x) >= best[0]:
                break
            distance = math.hypot(px - x, py - y)
            if distance < best[0]:
                best = (distance, name)
    return best


def check_reach(check, netlist, kinds, dbu, limit, taken=()):
    def usable(name):
        component = netlist.components[name]
        lef = netlist.lefs.get(component["master"])
        return component["location"] and lef and lef["size"]

    points = defaultdict(list)
    for name, (_, kind) in kinds.items():
        if kind == "flop" and name not in taken and usable(name) and not netlist.clock_root(name).startswith("?"):
            points[netlist.clock_root(name)].append((*centre(netlist, name, dbu), name))
    for clock in points:
        points[clock].sort()

    registers = [name for name, component in netlist.components.items()
                 if name not in kinds and component["master"].startswith(REGISTERS)
                 and not netlist.lefs.get(component["master"], {}).get("block")]
    check.require(registers, "the DEF holds no registers")
    worst = {}
    count = Counter()
    lost = []
    for name in registers:
        clock = netlist.clock_root(name)
        if clock.startswith("?") or not usable(name):
            lost.append(name)
            continue
        count[clock] += 1
        if not points.get(clock):
            continue
        distance, spare = nearest(points[clock], *centre(netlist, name, dbu))
        if clock not in worst or distance > worst[clock][0]:
            worst[clock] = (distance, name, spare)
    if lost:
        check.require(False, f"{len(lost)} registers are unplaced or have no clock port, such as {plain(lost[0])} "
                             f"({netlist.clock_root(lost[0]).lstrip('? ')})")

    for clock in sorted(set(count) - set(points)):
        check.require(False, f"{count[clock]} registers are on {clock}, which has no spare flop")

    print(f"{'clock':<10}{'registers':>10}{'spares':>8}{'reach um':>10}  worst register (nearest spare)")
    for clock in sorted(worst):
        distance, name, spare = worst[clock]
        print(f"{clock:<10}{count[clock]:>10}{len(points[clock]):>8}{distance:>10.2f}  {plain(name)} ({spare})")
        check.require(distance <= limit, f"{plain(name)} on {clock} is {distance:.2f} um from the nearest spare flop "
                                         f"{spare}, over {limit:g} um")
    print()


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a DEF against their record.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--record", required=True, help="spare cell record written by the spares stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--taken", help="record of the spares that a metal-only ECO took")
    parser.add_argument("--max-distance", type=float, default=15.0,
                        help="largest distance from a register to a spare flop of its clock, in microns")
    args = parser.parse_args()

    check = Check()
    lefs = read_lefs(check, args.lef)
    record = read_record(check, args.record)
    design = read_def(check, args.def_file)
    missing = Counter(component["master"] for component in design["components"].values()
                      if component["master"] not in lefs)
    check.require(not missing, f"{sum(missing.values())} components have masters in no LEF, such as "
                               f"{', '.join(sorted(missing)[:3])}")
    netlist = Netlist(design, lefs)

    print(f"spare report: {args.def_file} against {args.record}")
    print()
    spare_table(check, record, lefs)
    # without the whole netlist every later check would only repeat the fault
    if design["complete"] and lefs and record and not missing:
        spares = check_places(check, record, netlist, design["dbu"])
        kinds = spare_kinds(record, spares)
        taken = read_taken(check, args.taken, record) if args.taken else {}
        if taken:
            check_taken(check, netlist, kinds, record, taken)
            spares_left(record, taken)
        check_ties(check, netlist, kinds, taken)
        check_outputs(check, netlist, kinds, taken)
        check_flops(check, netlist, kinds, record, taken)
        check_reach(check, netlist, kinds, design["dbu"], args.max_distance, taken)

    for fault in check.faults:
        print(f"FAIL {fault}")
    if check.faults:
        print(f"spare report: FAILED ({len(check.faults)} faults)")
        return 1
    print("spare report: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
