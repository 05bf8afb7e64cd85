#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the engine."""
import argparse
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.54
TARGET_ASPECT = 1.6
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M8", "M9"}
SIDES = (("par_", "north"), ("chd_", "south"), ("dsc_", "west"), ("ahb_", "west"), ("scan_", "west"),
         ("core_clk", "west"), ("fab_clk", "west"), ("core_rst_n", "west"), ("fab_rst_n", "west"))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_settings(paths):
    """Settings of one or more files, each on top of the one before, as the flow reads them."""
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\((\w+)\)\s+(.*?)\s*$")
    for path in paths:
        settings.update(read_settings_file(path, pattern))
    return settings


def read_settings_file(path, pattern):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                value = found.group(3)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[f"{found.group(1)}({found.group(2)})"] = value
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "SITE" and len(fields) == 2:
                    name = "site:" + fields[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif fields[0] == "MACRO":
                    name = fields[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name and fields[0] == "SIZE":
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and fields[0] == "PIN":
                    pin = fields[1]
                elif name and pin and fields[0] == "DIRECTION":
                    macros[name]["pins"][pin] = fields[1]
                elif name and fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == name:
                        name = None
    return macros


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set), "blockages": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in statements(section("COMPONENTS")):
        fields = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        design["components"][fields[1]] = {
            "master": fields[2],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in statements(section("PINS")):
        fields = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        design["pins"][fields[1]] = {
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "layers": layers,
            "special": "+ SPECIAL" in statement or re.search(r"USE (POWER|GROUND)", statement) is not None,
        }
    for statement in statements(section("NETS")):
        fields = statement.split()
        # connections only, not the points of the routed wires that follow them
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", statement)[0])
        design["nets"][fields[1]] = {
            "pins": [(inst, pin) for inst, pin in connections if not inst.lstrip("-").isdigit()],
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement)),
            # layers of the wire segments (two points or more), not of lone vias from a pin
            "wire_layers": {layer for layer, points in
                            re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                       statement)
                            if len(re.findall(r"\(", points)) >= 2},
        }
    for statement in statements(section("SPECIALNETS")):
        fields = statement.split()
        design["special"][fields[1]] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    for statement in statements(section("BLOCKAGES")):
        if statement.startswith("- PLACEMENT"):
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if box:
                design["blockages"].append(tuple(int(value) for value in box.groups()))
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]
    return design


def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else None


class Check:
    def __init__(self):
        self.faults = []

    def require(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def core_box(design, lefs):
    rows = design["rows"]
    if not rows:
        return design["die"]
    heights = [lef["size"][1] for name, lef in lefs.items() if name.startswith("site:") and lef["size"][1] > 0]
    row_height = round(min(heights) * design["dbu"]) if heights else 0
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    return x0, y0, x1, y1


def macro_box(component, size, dbu):
    x, y = component["location"]
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def check_outline(check, design, lefs, settings, start):
    dbu = design["dbu"]
    core = core_box(design, lefs)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    # the die is what the chip places: 1.6 times as wide as high, to within one site and one row
    site_width, row_height = min((lef["size"] for name, lef in lefs.items()
                                  if name.startswith("site:") and lef["size"][1] > 0), key=lambda size: size[1])
    die_width = (design["die"][2] - design["die"][0]) / dbu
    die_height = (design["die"][3] - design["die"][1]) / dbu
    check.require(abs(die_width - TARGET_ASPECT * die_height) <= site_width + 1e-9 or
                  abs(die_height - die_width / TARGET_ASPECT) <= row_height + 1e-9,
                  f"die {die_width:.3f} x {die_height:.3f} um is not {TARGET_ASPECT}:1 within one site or row")
    setting = float(settings.get("floorplan(utilization)", 0))
    check.require(abs(setting - TARGET_UTILIZATION) <= 0.005,
                  f"flow settings start from {setting:.1%} utilization, not {TARGET_UTILIZATION:.0%}")

    def utilization(layout):
        area = 0.0
        for component in layout["components"].values():
            lef = lefs.get(component["master"])
            if lef and not component["master"].startswith(PHYSICAL):
                area += lef["size"][0] * lef["size"][1]
        return area / (width * height)

    if start:
        used = utilization(start)
        check.require(abs(used - TARGET_UTILIZATION) <= 0.015,
                      f"the floorplan starts at {used:.1%} utilization, not about {TARGET_UTILIZATION:.0%}")
    used = utilization(design)
    check.require(used < 0.80, f"the placed design fills {used:.1%} of the core")
    return core, used


def check_macros(check, design, lefs, settings, core):
    dbu = design["dbu"]
    halo = round(float(settings.get("floorplan(macro_halo)", 0)) * dbu)
    check.require(halo > 0, "the flow settings give the macros no halo")
    banks = defaultdict(dict)
    boxes = []
    for name, component in design["components"].items():
        lef = lefs.get(component["master"])
        if not lef or not lef["block"]:
            continue
        found = re.search(r"g_lane\\?\[(\d+)\\?\]\..*u_ring_(even|odd)\.u_macro$", name)
        if not check.require(found and component["location"], f"macro {name} is unplaced or belongs to no lane"):
            continue
        box = macro_box(component, lef["size"], dbu)
        banks[int(found.group(1))][found.group(2)] = (component, box)
        boxes.append((name, box))
        check.require(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                      f"macro {name} lies outside the core")
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(block[0] <= keepout[0] and block[1] <= keepout[1] and
                      block[2] >= keepout[2] and block[3] >= keepout[3] for block in design["blockages"])
        check.require(covered, f"macro {name} has no placement keep-out of its halo")

    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            check.require(box[2] <= other_box[0] or other_box[2] <= box[0] or
                          box[3] <= other_box[1] or other_box[3] <= box[1], f"macros {name} and {other} overlap")

    check.require(len(banks) > 0, "no lane macros found")
    for lane, pair in sorted(banks.items()):
        if not check.require(set(pair) == {"even", "odd"}, f"lane {lane} lacks a bank"):
            continue
        even, even_box = pair["even"]
        odd, odd_box = pair["odd"]
        check.require(even["orient"] == "FN", f"lane {lane} bank E is {even['orient']}, not mirrored (MY)")
        check.require(odd["orient"] == "S", f"lane {lane} bank O is {odd['orient']}, not turned (R180)")
        check.require(even_box[1] >= odd_box[3], f"lane {lane} bank E does not stand above bank O")
        check.require(even_box[0] == odd_box[0], f"lane {lane} banks do not share a column")

    cells_in_halo = 0
    for name, component in design["components"].items():
        lef = lefs.get(component["master"])
        if not lef or lef["block"] or not component["location"] or component["master"].startswith(PHYSICAL):
            continue
        x, y = component["location"]
        right = x + round(lef["size"][0] * dbu)
        top = y + round(lef["size"][1] * dbu)
        for _, box in boxes:
            if x < box[2] + halo and box[0] - halo < right and y < box[3] + halo and box[1] - halo < top:
                cells_in_halo += 1
                break
    check.require(cells_in_halo == 0, f"{cells_in_halo} cells stand in a macro halo")
    return len(banks)


def check_pins(check, design, core, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    lanes_x0 = core[0] + round(float(settings.get("floorplan(west_strip)", 0)) * dbu)
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.require(set(pin["layers"]) <= SUPPLY_LAYERS and settings.get("platform(supply_pin_layer)") in pin["layers"],
                          f"supply pin {name} is not on the M9 straps")
            continue
        for layer in pin["layers"]:
            check.require((layer_number(layer) or 99) <= SIGNAL_TOP, f"pin {name} is on {layer}")
        if not check.require(pin["location"], f"pin {name} is not placed"):
            continue
        x, y = pin["location"]
        side = {min(abs(y - y1), 10**9): "north", abs(y - y0): "south", abs(x - x0): "west", abs(x - x1): "east"}
        edge = side[min(side)]
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((place for prefix, place in SIDES if base.startswith(prefix)), None)
        if check.require(wanted, f"pin {name} belongs to no interface"):
            check.require(edge == wanted, f"pin {name} is on the {edge} edge, not the {wanted}")
            if wanted in ("north", "south"):
                check.require(x >= lanes_x0, f"pin {name} lies west of the lanes")


def check_layers(check, design, settings):
    signal = settings.get("platform(signal_layers)", "")
    found = re.match(r"M(\d+)-M(\d+)$", signal)
    if check.require(found, f"signal layers '{signal}' are not a range"):
        check.require(1 <= int(found.group(1)) <= int(found.group(2)) <= SIGNAL_TOP,
                      f"signal layers {signal} leave M1 to M{SIGNAL_TOP}")
    clock = re.match(r"M(\d+)-M(\d+)$", settings.get("platform(clock_layers)", ""))
    check.require(clock and int(clock.group(2)) <= SIGNAL_TOP, "clock layers leave M1 to M7")
    power = set(settings.get("platform(power_layers)", "").split())
    check.require(power == SUPPLY_LAYERS, f"power-only layers are {sorted(power)}, not M8 and M9")
    for name, layers in design["special"].items():
        if name not in ("VDD", "VSS"):
            check.require(not layers & SUPPLY_LAYERS, f"net {name} has special wires on {sorted(layers & SUPPLY_LAYERS)}")
    low, high = (int(found.group(1)), int(found.group(2))) if found else (1, SIGNAL_TOP)
    for name, net in design["nets"].items():
        check.require(not net["layers"] & SUPPLY_LAYERS, f"signal net {name} is routed on {sorted(net['layers'])}")
        outside = sorted(layer for layer in net["wire_layers"] if not low <= layer_number(layer) <= high)
        check.require(not outside, f"signal net {name} has wires on {outside}, outside {signal}")
    for name in ("VDD", "VSS"):
        check.require(SUPPLY_LAYERS <= design["special"].get(name, set()), f"{name} has no M8 and M9 straps")


def check_scan(check, design, lefs, settings, required):
    nets = design["nets"]
    components = design["components"]
    chains = int(settings.get("scan(chains)", 8))
    net_of = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = net_name

    def direction(inst, pin):
        if inst == "PIN":
            return None
        return lefs.get(components[inst]["master"], {}).get("pins", {}).get(pin)

    def driver(net_name):
        for inst, pin in nets[net_name]["pins"]:
            if inst == "PIN" and pin in design["pins"]:
                return ("PIN", pin)
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        seen = 0
        net_name = net_of.get((inst, "CLK"))
        while net_name and seen < 64:
            source = driver(net_name)
            if not source:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net_name = net_of.get((source[0], "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net_name = net_of.get((source[0], "A"))
            else:
                return None
            seen += 1
        return None

    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    plain_flops = [name for name, component in components.items() if component["master"].startswith("DFF")]
    check.require(not plain_flops, f"{len(plain_flops)} flip-flops have no scan twin, such as {plain_flops[:1]}")
    stitched = any(inst != "PIN" for inst, _ in nets.get("scan_in[0]", {"pins": []})["pins"])
    if not stitched:
        check.require(not required, "the scan chains are not stitched")
        return 0

    def sinks(net_name, depth=0):
        found = []
        for inst, pin in nets.get(net_name, {"pins": []})["pins"]:
            if inst == "PIN":
                found.append((inst, pin))
            elif direction(inst, pin) == "INPUT":
                # repair may put buffers or inverter pairs into a scan link
                if components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")) and depth < 8:
                    found.extend(sinks(net_of.get((inst, "Y")), depth + 1))
                else:
                    found.append((inst, pin))
        return found

    covered = 0
    for index in range(chains):
        net_name = f"scan_in[{index}]"
        clocks = set()
        length = 0
        visited = set()
        reached = False
        while net_name and len(visited) <= len(scan_flops):
            loads = sinks(net_name)
            shift = [inst for inst, pin in loads if pin == "SI"]
            if len(shift) != 1:
                reached = not shift and ("PIN", f"scan_out[{index}]") in loads
                break
            if shift[0] in visited:
                break
            visited.add(shift[0])
            clocks.add(clock_root(shift[0]))
            length += 1
            net_name = net_of.get((shift[0], "QN"))
        check.require(reached, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        check.require(len(clocks) == 1 and None not in clocks, f"chain {index} is clocked by {sorted(map(str, clocks))}")
        if index == 0:
            check.require(clocks == {"fab_clk"}, "chain 0 does not hold the fab_clk flip-flops")
        covered += length
    check.require(covered == len(scan_flops), f"the chains hold {covered} of {len(scan_flops)} scan flip-flops")
    return covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings (Tcl), in the order the flow reads them")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--require-scan", action="store_true", help="fail if the chains are not stitched")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = read_lefs(args.lef)
    design = read_def(args.def_file)
    start = read_def(args.start_def) if args.start_def else None
    check = Check()

    core, used = check_outline(check, design, lefs, settings, start)
    lanes = check_macros(check, design, lefs, settings, core)
    check_pins(check, design, core, settings)
    check_layers(check, design, settings)
    flops = check_scan(check, design, lefs, settings, args.require_scan)

    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan: {args.def_file}: {lanes} lanes, utilization {used:.1%}, {flops} flip-flops on chains, "
          f"{len(check.faults)} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
