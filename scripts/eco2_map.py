#!/usr/bin/env python3
"""Takes a free spare cell for every cell of the mapped change and writes the connections of the metal-only ECO."""

import argparse
import os
import re
import sys
import tempfile
from collections import deque

from eco_patch import read_def_locations, read_lef_pins, read_netlist

# the mapping's stand-in for the spare scan flop, whose scan pins stay on their chain
FLOP_STAND_IN = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}
FLOP_PINS = {"CLK", "D", "QN"}
# a net that runs further than this from its driver gets a spare buffer at the driver
BUFFER_REACH_UM = 40
# a frozen driver was sized for its old loads, so a new branch longer than this gets a buffer at the driver
EXISTING_REACH_UM = 20


def read_mapped(path):
    # the mapping writes register names with a plain dollar sign and a suffix of its own, which go
    with open(path) as handle:
        text = re.sub(r"\$_\w+", "", handle.read())
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        handle.write(text)
    try:
        return read_netlist(handle.name)
    finally:
        os.unlink(handle.name)


def read_record(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient, group, kind, region, clock = line.split()
            spares[name] = {"master": master, "kind": kind, "region": region, "clock": clock, "group": group}
    if not spares:
        sys.exit(f"no spare cells in {path}")
    return spares


def read_boundary(path):
    boundary = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, net = line.split()
            boundary[port] = net
    return boundary


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapped", required=True, help="the change, mapped onto the spare cells' masters")
    parser.add_argument("--boundary", help="ports of the change and their existing nets")
    parser.add_argument("--record", required=True, help="the spare cells' record")
    parser.add_argument("--netlist", help="final netlist of the frozen release")
    parser.add_argument("--def", dest="def_path", help="final DEF of the frozen release")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--patch", help="connections, written")
    parser.add_argument("--taken", help="record of the taken spares, written")
    parser.add_argument("--taken-before", help="record of the spares that an earlier ECO took")
    parser.add_argument("--prefix", default="eco2_", help="start of the new nets' names")
    parser.add_argument("--at-register", action="store_true",
                        help="put a cell that drives a register input taken over at that register, and buffer "
                             "an existing net that then runs far to the change")
    parser.add_argument("--kinds-only", action="store_true", help="only check that every cell is of a spare kind")
    args = parser.parse_args()

    ports, cells = read_mapped(args.mapped)
    spares = read_record(args.record)
    kinds = {entry["master"] for entry in spares.values()}
    foreign = sorted({master for master, _ in cells.values() if FLOP_STAND_IN.get(master, master) not in kinds})
    if foreign or not cells:
        sys.exit(f"the mapped change has {len(cells)} cells, and cells of no spare kind: {foreign}")
    print(f"{len(cells)} cells of the change, all of spare kinds")
    if args.kinds_only:
        return
    if not all((args.boundary, args.netlist, args.def_path, args.lef, args.patch, args.taken)):
        parser.error("the choice of spares needs --boundary, --netlist, --def, --lef, --patch and --taken")

    prefix = args.prefix
    directions = read_lef_pins(args.lef)
    frozen_ports, frozen = read_netlist(args.netlist)
    boundary = read_boundary(args.boundary)
    locations = read_def_locations(args.def_path)
    missing = sorted(port for port in ports if port not in boundary and port not in ("core_clk", "fab_clk"))
    if missing:
        sys.exit(f"ports of the change without a net: {missing}")

    # the frozen nets' pins, and the spares' own connections
    net_pins = {}
    for name, (master, pins) in frozen.items():
        for pin, net in pins.items():
            net_pins.setdefault(net, []).append(name)
    spare_pins = {name: frozen[name][1] for name in spares if name in frozen}
    if len(spare_pins) != len(spares):
        sys.exit("spare cells of the record are missing from the frozen netlist")

    # spares of an earlier ECO are in use
    before = set()
    if args.taken_before:
        with open(args.taken_before) as handle:
            before = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if not before <= set(spares):
            sys.exit(f"{args.taken_before} names spares that the record lacks")

    # each net of the change: an existing net, or a new one named after the mapping's
    def net_of(net):
        if net in boundary:
            target = boundary[net]
            if "/" in target:
                return f"{prefix}{net}"
            return target
        if net in ("core_clk", "fab_clk"):
            return net
        return prefix + net.strip("_")

    drivers = {}
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                drivers[net] = name
            else:
                readers.setdefault(net, []).append(name)

    # logic distance from the existing nets, flops included, ties by name
    distance = {}
    queue = deque()
    for name, (master, pins) in sorted(cells.items()):
        inputs = [net for pin, net in pins.items() if directions[master][pin] != "OUTPUT" and pin != "CLK"]
        if any(net in boundary for net in inputs):
            distance[name] = 1
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                for reader in sorted(readers.get(net, [])):
                    if reader not in distance:
                        distance[reader] = distance[name] + 1
                        queue.append(reader)
    unreached = sorted(set(cells) - set(distance))
    if unreached:
        sys.exit(f"cells of the change not reached from its inputs: {unreached}")
    order = sorted(cells, key=lambda name: (distance[name], name))

    # the nearest free spare of the same master (and clock) to the known pins of the nets it connects
    taken = {}
    place = {}

    def known_points(name):
        master, pins = cells[name]
        points = []
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if net in boundary:
                target = boundary[net]
                if "/" in target:
                    points.append(locations[target.split("/")[0]][:2])
                else:
                    points.extend(locations[pin_owner][:2] for pin_owner in net_pins.get(target, [])
                                  if pin_owner in locations)
                continue
            for other in [drivers.get(net)] + readers.get(net, []):
                if other and other != name and other in place:
                    points.append(place[other])
        return points

    lines = []
    for name in order:
        master, pins = cells[name]
        spare_master = FLOP_STAND_IN.get(master, master)
        clock = pins.get("CLK")
        points = known_points(name)
        # the taken-over input ends a path that already holds the register's logic, so its gate stands at the
        # register, and the side inputs, which come from registers with time to spare, run to it
        if args.at_register:
            owners = [boundary[net].split("/")[0] for pin, net in pins.items()
                      if directions[master][pin] == "OUTPUT" and net in boundary and "/" in boundary[net]]
            if owners:
                points = [locations[owner][:2] for owner in owners]
        if not points:
            sys.exit(f"{name}: no pin of its nets has a place")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = [spare for spare, entry in spares.items() if entry["master"] == spare_master
                and spare not in taken.values() and spare not in before and (clock is None or entry["clock"] == clock)]
        if not free:
            sys.exit(f"{name}: no free spare {spare_master}" + (f" on {clock}" if clock else ""))
        choice = min(free, key=lambda spare: (manhattan(locations[spare], (x, y)), spare))
        taken[name] = choice
        place[name] = locations[choice][:2]
        lines.append(f"# {name} {master} -> {choice} ({spares[choice]['region']}), "
                     f"{manhattan(place[name], (x, y)):.1f} um from ({x:.1f}, {y:.1f}), order {distance[name]}")

    # long nets get a spare buffer beside their driver
    buffers = {}
    for net, driver in sorted(drivers.items()):
        sinks = [place[reader] for reader in readers.get(net, [])]
        if net in boundary and "/" not in boundary[net]:
            sinks.extend(locations[owner][:2] for owner in net_pins.get(boundary[net], []) if owner in locations)
        elif net in boundary:
            sinks.append(locations[boundary[net].split("/")[0]][:2])
        reach = max((manhattan(place[driver], sink) for sink in sinks), default=0)
        # a port keeps a buffer between its pin and any logic, as every port of the block has
        port = net in boundary and boundary[net] in frozen_ports
        if reach > BUFFER_REACH_UM or port:
            free = [spare for spare, entry in spares.items() if entry["kind"] == "buf" and spare not in taken.values()
                    and spare not in buffers.values() and spare not in before]
            choice = min(free, key=lambda spare: (manhattan(locations[spare], place[driver]), spare))
            buffers[net] = choice
            reason = f"drives port {boundary[net]}" if port else f"reaches {reach:.1f} um"
            lines.append(f"# net {net} {reason} from {taken[driver]}: buffered by {choice} "
                         f"({manhattan(locations[choice], place[driver]):.1f} um from the driver)")

    # an existing net that runs far to its new loads gets a spare buffer at its driver
    input_buffers = {}
    if args.at_register:
        for net in sorted(readers):
            if net not in boundary or "/" in boundary[net] or net in drivers:
                continue
            target = boundary[net]
            owners = [owner for owner in net_pins.get(target, []) if owner in frozen and any(
                other == target and directions.get(frozen[owner][0], {}).get(pin) == "OUTPUT"
                for pin, other in frozen[owner][1].items())]
            if len(owners) != 1:
                sys.exit(f"{target} has {len(owners)} drivers in the frozen netlist")
            origin = locations[owners[0]][:2]
            reach = max(manhattan(origin, place[reader]) for reader in readers[net])
            if reach > EXISTING_REACH_UM:
                used = set(taken.values()) | set(buffers.values()) | set(input_buffers.values()) | before
                free = [spare for spare, entry in spares.items() if entry["kind"] == "buf" and spare not in used]
                choice = min(free, key=lambda spare: (manhattan(locations[spare], origin), spare))
                input_buffers[net] = choice
                lines.append(f"# net {target} ({net}) reaches {reach:.1f} um from its driver {owners[0]}: "
                             f"buffered by {choice} ({manhattan(locations[choice], origin):.1f} um from the driver)")

    # a taken flop keeps driving its scan link, which also carries its output to the change
    driver_net = {}
    for net, driver in drivers.items():
        master, pins = cells[driver]
        pin = next(pin for pin, other in pins.items() if other == net)
        existing = spare_pins[taken[driver]].get(pin)
        if existing:
            driver_net[net] = existing
        elif net in buffers:
            driver_net[net] = f"{prefix}{net.strip('_')}_driver"
        else:
            driver_net[net] = net_of(net)
    reader_net = {net: (net_of(net) if net in buffers else driver_net[net]) for net in drivers}

    # connections: new nets, spare inputs off their ties, outputs on the change's nets
    patch = list(lines)
    created = set()

    def new_net(net):
        if net.startswith(prefix) and net not in created:
            created.add(net)
            patch.append(f"net {net}")

    # a pin of the frozen netlist that the change takes over moves onto a net of its own
    for port, target in boundary.items():
        if "/" in target:
            instance, pin = target.split("/")
            new_net(f"{prefix}{port}")
            patch.append(f"connect {instance} {pin} {prefix}{port}")
    for name in order:
        master, pins = cells[name]
        spare = taken[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if directions[master][pin] == "OUTPUT":
                target = driver_net[net]
                if target == spare_pins[spare].get(pin):
                    continue
            elif net in input_buffers:
                target = f"{prefix}{net}_buffered"
            else:
                target = reader_net.get(net, net_of(net))
            new_net(target)
            patch.append(f"connect {spare} {pin} {target}")
    for net, buffer in buffers.items():
        new_net(reader_net[net])
        patch.append(f"connect {buffer} A {driver_net[net]}")
        patch.append(f"connect {buffer} Y {reader_net[net]}")
    for net, buffer in input_buffers.items():
        patch.append(f"connect {buffer} A {boundary[net]}")
        patch.append(f"connect {buffer} Y {prefix}{net}_buffered")

    with open(args.patch, "w") as handle:
        handle.write("\n".join(patch) + "\n")
    with open(args.taken, "w") as handle:
        handle.write("# instance master function clock (the change's cell that each taken spare implements)\n")
        for name in order:
            spare = taken[name]
            clock = cells[name][1].get("CLK", "-")
            handle.write(f"{spare} {spares[spare]['master']} {name} {clock}\n")
        for net, buffer in buffers.items():
            handle.write(f"{buffer} {spares[buffer]['master']} buffer_{net.strip('_')} -\n")
        for net, buffer in input_buffers.items():
            handle.write(f"{buffer} {spares[buffer]['master']} buffer_{net} -\n")
    print("\n".join(lines))
    print(f"{len(taken) + len(buffers) + len(input_buffers)} spares taken, {len(created)} new nets")


if __name__ == "__main__":
    main()
