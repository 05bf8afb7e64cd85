#!/usr/bin/env python3
import argparse
import collections
import decimal
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]

LANE_UNITS = ["issue", "range", "sqrt", "ring", "phase", "interp", "rotator",
              "pair", "clock gates"]
TOP_UNITS = ["loader", "sequencer", "packer", "regs", "reset", "ports",
             "other"]


class ParseError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.block = False
        self.directions = {}
        self.clocks = set()


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:2] == [macro.name]:
                    if macro.area is None:
                        raise ParseError(f"{path}:{number}: {macro.name} has no SIZE")
                    macro = None
                elif pin is None and words[0] == "SIZE":
                    width = decimal.Decimal(words[1])
                    height = decimal.Decimal(words[3])
                    macro.area = width * height
                elif pin is None and words[0] == "CLASS":
                    macro.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.directions[pin] = "INPUT"
                elif pin is None:
                    continue
                elif words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif words[0] == "USE" and words[1] == "CLOCK":
                    macro.clocks.add(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return macros


# netlist

COMMENT = re.compile(r"\s*(/\*.*\*/|//.*)?\s*$")
MODULE = re.compile(r"\s*module\s+\S+\s*\(")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*;\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\s*\.([A-Za-z_][\w$]*)\s*\((.*)\)\s*,?\s*$")
CLOSE = re.compile(r"\s*\)\s*;\s*$")
ENDMODULE = re.compile(r"\s*endmodule\s*$")
NAME = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"(\d+)'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.inputs = []
        self.outputs = []


class Netlist:
    def __init__(self):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.openings = 0


def split_items(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ParseError(f"unbalanced concatenation {text!r}")
        items = []
        for item in text[1:-1].split(","):
            items.extend(split_items(item))
        return items
    if "{" in text or "}" in text or "," in text:
        raise ParseError(f"bad expression {text!r}")
    return [text]


def expand(netlist, text):
    bits = []
    for item in split_items(text):
        if item == "":
            raise ParseError(f"empty item in {text!r}")
        constant = CONSTANT.match(item)
        if constant:
            bits.extend([None] * int(constant.group(1)))
            continue
        match = NAME.match(item)
        if not match:
            raise ParseError(f"bad net {item!r}")
        name, first, last = match.groups()
        name = name.rstrip()
        if first is None:
            msb, lsb = netlist.widths.get(name, (None, None))
            if msb is None:
                bits.append(name)
                continue
            first, last = msb, lsb
        elif last is None:
            last = first
        first, last = int(first), int(last)
        step = -1 if first >= last else 1
        bits.extend(f"{name}[{index}]" for index in range(first, last + step, step))
    return bits


def declare(netlist, kind, msb, lsb, names):
    for name in names.split(","):
        name = name.strip()
        if not NAME.match(name) or "[" in name:
            raise ParseError(f"bad name {name!r}")
        if msb is None:
            netlist.widths[name] = (None, None)
            bits = [name]
        else:
            netlist.widths[name] = (int(msb), int(lsb))
            bits = expand(netlist, name)
        if kind == "input":
            netlist.inputs.extend(bits)
        elif kind == "output":
            netlist.outputs.extend(bits)
        elif kind == "inout":
            raise ParseError(f"inout port {name} is not handled")


def connect(cell, macro, pin, bits):
    if len(bits) == 1 and pin in macro.directions:
        pins = [pin]
    else:
        pins = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
    for name, net in zip(pins, bits):
        direction = macro.directions.get(name)
        if direction is None:
            raise ParseError(f"{macro.name} has no pin {name}")
        if net is None:
            continue
        if direction == "OUTPUT":
            cell.outputs.append(net)
        elif name not in macro.clocks:
            cell.inputs.append(net)


def read_netlist(path, macros):
    netlist = Netlist()
    in_header = False
    cell = None
    modules = 0
    with open(path) as verilog:
        for number, line in enumerate(verilog, 1):
            try:
                if in_header:
                    in_header = not line.rstrip().endswith(");")
                    continue
                if cell is not None:
                    match = CONNECTION.match(line)
                    if match:
                        pin, expression = match.groups()
                        connect(cell, macros[cell.kind], pin, expand(netlist, expression))
                        continue
                    if CLOSE.match(line):
                        netlist.cells.append(cell)
                        cell = None
                        continue
                    raise ParseError("can't parse the line")
                if COMMENT.fullmatch(line):
                    continue
                match = DECLARATION.match(line)
                if match:
                    declare(netlist, *match.groups())
                    continue
                match = INSTANCE.match(line)
                if match:
                    kind, name = match.groups()
                    netlist.openings += 1
                    if kind not in macros:
                        raise ParseError(f"no LEF macro for {kind}")
                    cell = Cell(kind, name.lstrip("\\"))
                    continue
                match = MODULE.match(line)
                if match:
                    modules += 1
                    if modules > 1:
                        raise ParseError("a second module; the netlist must be flat")
                    in_header = not line.rstrip().endswith(");")
                    continue
                if ENDMODULE.match(line):
                    continue
                raise ParseError("can't parse the line")
            except ParseError as error:
                raise ParseError(f"{path}:{number}: {error}: {line.rstrip()[:100]}")
    if cell is not None or in_header:
        raise ParseError(f"{path}: ends inside a statement")
    return netlist


# units

def unit_of(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", name)
    if match:
        lane = int(match.group(1))
        head = match.group(2).split(".")[0]
        if head.startswith("u_cg_"):
            return lane, "clock gates"
        if head.startswith("u_ring_"):
            return lane, "ring"
        if head.startswith("u_"):
            return lane, head[2:]

        # the lane's own registers: read stages go with the ring, the phase delay with phase
        if head.startswith("rd_"):
            return lane, "ring"
        if head.startswith("phase_late"):
            return lane, "phase"
        return lane, "issue"
    head = name.split(".")[0]
    if head.startswith("u_") and "." in name:
        return None, head[2:]
    return None, "top"


def assign(netlist, macros):
    drivers = {bit: None for bit in netlist.inputs}
    for index, cell in enumerate(netlist.cells):
        for net in cell.outputs:
            if net in drivers:
                raise ParseError(f"net {net} has two drivers")
            drivers[net] = index

    sequential = [bool(macros[cell.kind].clocks) or macros[cell.kind].block
                  for cell in netlist.cells]
    owner = [None] * len(netlist.cells)
    queue = collections.deque()
    for index, cell in enumerate(netlist.cells):
        if sequential[index]:
            owner[index] = unit_of(cell.name)
            queue.extend((net, owner[index]) for net in cell.inputs)
    queue.extend((bit, (None, "ports")) for bit in netlist.outputs)

    # breadth first, so the nearest sink takes shared logic
    while queue:
        net, unit = queue.popleft()
        index = drivers.get(net)
        if index is None or owner[index] is not None:
            continue
        owner[index] = unit
        queue.extend((source, unit) for source in netlist.cells[index].inputs)

    return [unit if unit else (None, "other") for unit in owner], sequential


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeated (default: the ASAP7 R, L and SL cells and the register file)")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef or LEFS)
        netlist = read_netlist(args.netlist, macros)
        owner, sequential = assign(netlist, macros)
    except (OSError, ParseError) as error:
        print(f"unit_area: {error}", file=sys.stderr)
        return 1

    cells = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    for index, cell in enumerate(netlist.cells):
        macro = macros[cell.kind]
        cells[owner[index]] += 1
        area[owner[index]] += macro.area
        if sequential[index] and not macro.block and not cell.kind.startswith("ICG"):
            registers[owner[index]] += 1

    lanes = sorted({lane for lane, _ in cells if lane is not None})
    lane_units = [name for name in LANE_UNITS if any((lane, name) in cells for lane in lanes)]
    lane_units += sorted({name for lane, name in cells if lane is not None} - set(lane_units))
    top_units = [name for name in TOP_UNITS if (None, name) in cells]
    top_units += sorted({name for lane, name in cells if lane is None} - set(top_units))
    rows = [(name, [(lane, name) for lane in lanes]) for name in lane_units]
    rows += [(name, [(None, name)]) for name in top_units]

    print(f"{args.netlist}: cells and LEF area (um^2) by unit; logic that feeds more than one unit "
          "goes to the unit that reaches it at the least depth, back from registers, macros and "
          "output ports (ties to the earlier sink in the netlist)")
    print(f"{'unit':<12}" + "".join(f"{'lane ' + str(lane):>20}" for lane in lanes)
          + f"{'registers':>11}{'cells':>9}{'area':>12}")
    total_registers = total_cells = total_area = 0
    for name, keys in rows:
        line = f"{name:<12}"
        if keys[0][0] is None:
            line += " " * 20 * len(lanes)
        else:
            line += "".join(f"{cells[key]:>9}{area[key]:>11.3f}" for key in keys)
        row_registers = sum(registers[key] for key in keys)
        row_cells = sum(cells[key] for key in keys)
        row_area = sum(area[key] for key in keys)
        print(line + f"{row_registers:>11}{row_cells:>9}{row_area:>12.3f}")
        total_registers += row_registers
        total_cells += row_cells
        total_area += row_area

    line = f"{'total':<12}"
    for lane in lanes:
        keys = [(lane, name) for name in lane_units]
        line += f"{sum(cells[key] for key in keys):>9}{sum(area[key] for key in keys):>11.3f}"
    print(line + f"{total_registers:>11}{total_cells:>9}{total_area:>12.3f}")

    # the netlist's own totals
    netlist_area = sum(macros[cell.kind].area for cell in netlist.cells)
    blocks = [cell for cell in netlist.cells if macros[cell.kind].block]
    block_area = sum(macros[cell.kind].area for cell in blocks)
    print(f"netlist: {netlist.openings} cells, area {netlist_area:.3f}, of which {len(blocks)} macros "
          f"{block_area:.3f} and {netlist.openings - len(blocks)} standard cells {netlist_area - block_area:.3f}")
    if total_cells != netlist.openings or total_area != netlist_area:
        print("unit_area: the units' totals differ from the netlist's", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
