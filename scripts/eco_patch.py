#!/usr/bin/env python3
"""Derives a functional ECO patch for the frozen layout from a resynthesized netlist."""

import argparse
import math
import re
import sys

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL")


def plain(name):
    return name.replace("\\", "").strip()


def read_lef_pins(paths):
    pins = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def read_netlist(path):
    """Ports, and instances as (master, {pin: net}), with plain names."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(body):
        for name in names.split(","):
            name = plain(name)
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    cell = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for master, name, pins in cell.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in connection.findall(pins)}
        instances[plain(name)] = (master, connections)
    if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
        sys.exit(f"{path}: assign statements are not supported")
    return ports, instances


def read_def_locations(path):
    """Centre of every placed component in microns."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for name, master, x, y in pattern.findall(section):
        locations[plain(name)] = (int(x) / units, int(y) / units, master)
    return locations


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def driver_index(instances, directions):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                sys.exit(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--frozen", required=True, help="frozen final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="frozen final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", action="append", default=[], help="output port whose fan-in changed")
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    new_ports, new = read_netlist(args.new)
    frozen_ports, frozen = read_netlist(args.frozen)
    locations = read_def_locations(args.def_path)
    new_drivers, _ = driver_index(new, directions)
    frozen_drivers, frozen_loads = driver_index(frozen, directions)

    frozen_flops = {name for name, (master, _) in frozen.items() if is_flop(master)}
    added_flops = sorted(name for name, (master, _) in new.items() if is_flop(master) and name not in frozen)
    missing = sorted(name for name, (master, _) in new.items() if is_flop(master) and name not in frozen_flops
                     and name not in added_flops)
    if missing:
        sys.exit(f"registers missing from the frozen netlist: {missing[:5]}")
    for port in args.output:
        if new_ports.get(port) != "output" or frozen_ports.get(port) != "output":
            sys.exit(f"{port} is not an output of both netlists")

    # cone: the combinational cells behind every new register input and every named output
    cone = []
    in_cone = set()
    boundary = {}

    def frozen_net_of_input(port):
        """The net that the frozen logic reads for an input port, behind its input buffer."""
        net = port
        readers = frozen_loads.get(net, [])
        if len(readers) == 1:
            reader, _ = readers[0]
            master, pins = frozen[reader]
            if master.startswith("BUF"):
                return pins["Y"]
        return net

    def trace(net):
        if net in boundary or net in in_cone:
            return
        if net in new_ports and net not in args.output:
            if new_ports[net] != "input":
                sys.exit(f"cone reaches output port {net}")
            boundary[net] = frozen_net_of_input(net)
            return
        if net not in new_drivers:
            sys.exit(f"net {net} has no driver in the resynthesized netlist")
        name, pin = new_drivers[net]
        master, pins = new[name]
        if is_flop(master) or master.startswith("fakeregfile"):
            if name in added_flops:
                return
            if name not in frozen:
                sys.exit(f"{name} is not in the frozen netlist")
            frozen_net = frozen[name][1].get(pin)
            if frozen_net is None:
                sys.exit(f"{name}/{pin} is not connected in the frozen netlist")
            boundary[net] = frozen_net
            return
        in_cone.add(net)
        if name in [cell for cell, _, _ in cone]:
            return
        cone.append((name, master, pins))
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                trace(input_net)

    for flop in added_flops:
        trace(new[flop][1]["D"])
    for port in args.output:
        trace(port)

    # the old fan-in of each named output, swept where nothing else reads it
    removed = []
    rewired = []
    for port in args.output:
        readers = frozen_loads.get(port, [])
        driver = frozen_drivers.get(port)
        if driver is None:
            sys.exit(f"{port} has no driver in the frozen netlist")
        name, pin = driver
        master, pins = frozen[name]
        if master.startswith(("BUF", "HB")) and len(readers) == 0:
            old_net = pins["A"]
            rewired.append((name, "A", port))
        else:
            old_net = port
            rewired.append((None, None, port))
            removed.append(name)
        pending = [old_net] if old_net != port else [pins[p] for p in pins if directions[master][p] == "INPUT"]
        cut = {(name, "A")} if old_net != port else set()
        while pending:
            net = pending.pop()
            if net in frozen_ports or net not in frozen_drivers:
                continue
            readers = [reader for reader in frozen_loads.get(net, []) if reader not in cut
                       and reader[0] not in removed]
            if readers:
                continue
            driver_name, _ = frozen_drivers[net]
            driver_master, driver_pins = frozen[driver_name]
            if is_flop(driver_master) or driver_name in removed:
                continue
            outputs = [p for p in driver_pins if directions[driver_master][p] == "OUTPUT"]
            if any(frozen_loads.get(driver_pins[p]) and
                   any(r not in cut and r[0] not in removed for r in frozen_loads[driver_pins[p]])
                   for p in outputs):
                continue
            removed.append(driver_name)
            pending.extend(driver_pins[p] for p in driver_pins if directions[driver_master][p] == "INPUT")

    # names: copied cells and their nets under the prefix; new registers keep the rtl's names
    def new_name(name):
        return f"{args.prefix}{name.strip('_')}"

    def net_name(net):
        if net in boundary:
            return boundary[net]
        return f"{args.prefix}n{re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_')}"

    new_nets = set()
    edits = []
    for flop in added_flops:
        master, pins = new[flop]
        edits.append(("flop", flop, master))
    for name, master, pins in cone:
        edits.append(("cell", new_name(name), master))
    for net in sorted(in_cone):
        new_nets.add(net_name(net))
    for flop in added_flops:
        output = new[flop][1].get("QN") or new[flop][1].get("Q")
        new_nets.add(net_name(output))
    for net in sorted(new_nets):
        edits.append(("net", net))

    pin_connections = []
    for flop in added_flops:
        master, pins = new[flop]
        for pin in ("D", "QN", "Q"):
            if pin in pins:
                pin_connections.append((flop, pin, net_name(pins[pin])))
    for name, master, pins in cone:
        for pin, net in pins.items():
            pin_connections.append((new_name(name), pin, net_name(net)))
    for inst, pin, net in pin_connections:
        edits.append(("connect", inst, pin, net))
    for buffer, pin, port in rewired:
        if buffer:
            edits.append(("connect", buffer, pin, net_name(port)))
        else:
            edits.append(("output", port, net_name(port)))
    for name in removed:
        edits.append(("remove", name))

    # first placement: every new cell beside its drivers, at the mean of their places, and a new
    # register halfway between its data driver and the nearest frozen register of its clock net
    clock_mates = {}
    for flop in added_flops:
        clock_net = new[flop][1]["CLK"]
        clock_mates[flop] = [name for name, (master, pins) in new.items()
                             if is_flop(master) and pins.get("CLK") == clock_net and name in frozen
                             and name in locations and "SI" in frozen[name][1]]
        if not clock_mates[flop]:
            sys.exit(f"no frozen register shares the clock {clock_net} of {flop}")

    def nearest_mate(flop, point):
        return min(clock_mates[flop], key=lambda name: math.dist(point, locations[name][:2]))

    masters = {inst: master for kind, inst, master in (e for e in edits if e[0] in ("flop", "cell"))}
    driven_by = {}
    inputs = {}
    for inst, pin, net in pin_connections:
        direction = directions[masters[inst]][pin]
        if direction == "OUTPUT":
            driven_by[net] = inst
        elif pin not in ("CLK", "SE", "SI"):
            inputs.setdefault(inst, []).append(net)
    position = {inst: None for inst in masters}
    for _ in range(len(position) + 1):
        for inst in position:
            points = []
            for net in inputs.get(inst, []):
                if net in driven_by:
                    if position.get(driven_by[net]):
                        points.append(position[driven_by[net]])
                elif net in frozen_drivers and frozen_drivers[net][0] in locations:
                    points.append(locations[frozen_drivers[net][0]][:2])
            if points:
                position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if points and inst in clock_mates:
                mate = locations[nearest_mate(inst, position[inst])][:2]
                position[inst] = ((position[inst][0] + mate[0]) / 2, (position[inst][1] + mate[1]) / 2)
    unplaced = [inst for inst, place in position.items() if place is None]
    if unplaced:
        sys.exit(f"no placement for {unplaced[:5]}")
    for inst in sorted(position):
        edits.append(("place", inst, f"{position[inst][0]:.3f}", f"{position[inst][1]:.3f}"))

    # clock leaf and scan neighbour: the nearest frozen register on the same rtl clock net
    hookups = []
    for flop in added_flops:
        clock_net = new[flop][1]["CLK"]
        here = position[flop]
        nearest = nearest_mate(flop, here)
        edits.append(("clock", flop, nearest))
        edits.append(("scan", flop, nearest))
        hookups.append((flop, clock_net, nearest, frozen[nearest][1]["CLK"],
                        math.dist(here, locations[nearest][:2])))

    with open(args.patch, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {args.new} and {args.frozen}; do not edit\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")

    # counts that the change implies, for the goals of the frozen check
    gaining = set()
    for inst, pin, net in pin_connections:
        if net in boundary.values():
            gaining.add(net)
    cells_by_master = {}
    for name, master, pins in cone:
        cells_by_master[master] = cells_by_master.get(master, 0) + 1
    with open(args.summary, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {args.new} and {args.frozen}; do not edit\n")
        handle.write(f"registers added      {len(added_flops)}\n")
        for flop in added_flops:
            handle.write(f"  {flop}\n")
        handle.write(f"cells copied         {len(cone)}\n")
        for master in sorted(cells_by_master):
            handle.write(f"  {master:28s} {cells_by_master[master]}\n")
        handle.write(f"cells removed        {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name} {frozen[name][0]}\n")
        handle.write(f"nets added           {len(new_nets)}\n")
        handle.write(f"frozen nets read     {len(gaining)}\n")
        handle.write(f"outputs rewired      {len(rewired)}\n")
        for flop, clock_net, nearest, leaf, distance in hookups:
            handle.write(f"clock and scan       {flop}: {clock_net} leaf {leaf} and scan place of {nearest}, "
                         f"{distance:.1f} um away\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
