#!/usr/bin/env python3
"""Finds the nets of the frozen netlist that already compute ECO 2's input terms, and writes the change."""

import argparse
import gzip
import itertools
import random
import re
import sys

from eco_patch import read_def_locations, read_netlist

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")
# a net whose wires reach no layer above this can be routed again without touching a frozen mask
TOP_LAYER = 4
# a term is taken where its registers are, not from a copy that went to its readers
REACH_UM = 15
PATTERNS = 512


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if "direction : output" in pin.group(2) and function:
                    functions[(match.group(1), pin.group(1))] = function.group(1)
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ")


def net_layers(def_path, names):
    """Highest metal of each named net's routed wires, from the DEF."""
    wanted = set(names)
    layers = {}
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    layers[current] = 0
            if current is None:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", line):
                layers[current] = max(layers[current], int(layer))
            for via in re.findall(r"\bVIA(\d)(\d)", line):
                layers[current] = max(layers[current], int(via[0]), int(via[1]))
    return layers


class Netlist:
    def __init__(self, path, functions):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if master.startswith(FLOP_PREFIXES):
                self.registers[name.split("$")[0]] = name
            for pin, net in pins.items():
                if (master, pin) in functions or pin in ("QN", "Q"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        if name not in self.registers:
            sys.exit(f"register {name} is not in the frozen netlist")
        return self.registers[name]

    def output_net(self, register):
        master, pins = self.instances[self.register(register)]
        return pins.get("QN") or pins["Q"], "QN" in pins

    def simulate(self, values):
        """Every net's value for register states and input ports given as bit vectors."""
        nets = {}
        for register, value in values.items():
            net, inverted = self.output_net(register)
            nets[net] = ~value if inverted else value
        generator = random.Random(2)
        for port, direction in self.ports.items():
            if direction == "input":
                nets[port] = generator.getrandbits(PATTERNS)
        for name, (master, pins) in self.instances.items():
            if master.startswith(FLOP_PREFIXES):
                for pin in ("QN", "Q"):
                    if pin in pins and pins[pin] not in nets:
                        nets[pins[pin]] = generator.getrandbits(PATTERNS)
        mask = (1 << PATTERNS) - 1
        for net in list(self.driver):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in nets:
                    stack.pop()
                    continue
                if top not in self.driver:
                    nets[top] = generator.getrandbits(PATTERNS)
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.instances[name]
                function = self.functions.get((master, pin))
                symbols = set(re.findall(r"[A-Za-z_]\w*", function or "!"))
                if function is None or not symbols <= set(pins):
                    nets[top] = generator.getrandbits(PATTERNS)
                    stack.pop()
                    continue
                missing = [pins[symbol] for symbol in symbols if pins[symbol] not in nets]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {symbol: nets[pins[symbol]] for symbol in symbols}
                nets[top] = eval(python_expression(function), {}, scope) & mask
                stack.pop()
        return {net: value & mask for net, value in nets.items()}

    def support(self, net, limit=64):
        """Registers and ports behind a net, through combinational cells."""
        seen = set()
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in self.ports:
                found.add(top)
                continue
            if top not in self.driver:
                found.add(top)
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            if master.startswith(FLOP_PREFIXES):
                found.add(name.split("$")[0])
                continue
            stack.extend(net for other, net in pins.items() if other != pin and (master, other) not in self.functions)
            if len(found) > limit:
                break
        return found

    def evaluate(self, net, states):
        """One net's value for single-bit register states, exhaustively over its cone."""
        memo = {}
        for register, value in states.items():
            output, inverted = self.output_net(register)
            memo[output] = value ^ inverted
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            function = self.functions[(master, pin)]
            symbols = set(re.findall(r"[A-Za-z_]\w*", function))
            missing = [pins[symbol] for symbol in symbols if pins[symbol] not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {symbol: memo[pins[symbol]] for symbol in symbols}
            memo[top] = eval(python_expression(function), {}, scope) & 1
            stack.pop()
        return memo[net]


def find_terms(netlist, table, def_path, reach=REACH_UM):
    """The net on M4 or below that computes each term of the table, and the lines that record the choice."""
    generator = random.Random(1)
    mask = (1 << PATTERNS) - 1
    registers = sorted({register for _, names, _ in table for register in names})
    states = {register: generator.getrandbits(PATTERNS) for register in registers}
    values = netlist.simulate(states)

    # candidates by signature, then proved over their whole cone
    found = {}
    candidates = {}
    for name, names, function in table:
        signature = function(*(states[register] for register in names)) & mask
        for net, value in values.items():
            if value == signature:
                candidates.setdefault(name, []).append((net, False))
            elif value == ~signature & mask:
                candidates.setdefault(name, []).append((net, True))
    layers = net_layers(def_path, [net for nets in candidates.values() for net, _ in nets])
    locations = read_def_locations(def_path)
    lines = []
    for name, names, function in table:
        points = [locations[netlist.register(register)][:2] for register in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        usable = []
        for net, inverted in candidates.get(name, []):
            support = netlist.support(net)
            if not support <= set(names):
                continue
            driver = locations[netlist.driver[net][0]]
            distance = abs(driver[0] - x) + abs(driver[1] - y)
            if distance > reach:
                lines.append(f"# {name}: {'~' if inverted else ''}{net} driven {distance:.1f} um from its registers")
                continue
            for bits in itertools.product((0, 1), repeat=len(names)):
                expected = function(*bits) & 1
                if netlist.evaluate(net, dict(zip(names, bits))) != expected ^ inverted:
                    break
            else:
                usable.append((layers.get(net, 0) > TOP_LAYER, len(netlist.loads.get(net, [])), net, inverted))
        for high, loads, net, inverted in sorted(usable):
            state = "above M4" if high else "kept"
            lines.append(f"# {name}: {'~' if inverted else ''}{net} loads {loads} top M{layers.get(net, 0)} {state}")
        low = [entry for entry in sorted(usable) if not entry[0]]
        if low:
            found[name] = low[0]
    return found, lines


# terms over register states: name, registers, function, and the terms that stand in where no net has it
def terms():
    table = []
    for lane in range(4):
        count = [f"u_packer.buffer_count[{lane}][{bit}]" for bit in range(2)]
        table.append((f"room_{lane}", count, lambda c0, c1: ~(c1 & ~c0), [f"count_{lane}_0", f"count_{lane}_1"]))
        table.append((f"count_{lane}_0", count[:1], lambda c0: c0, None))
        table.append((f"count_{lane}_1", count[1:], lambda c1: c1, None))
    table.append(("clear", ["u_reset.rst[0]", "u_sequencer.u_enable_sync.stage2_q", "u_sequencer.enable_previous"],
                  lambda reset, enable, previous: reset | (enable & ~previous), None))
    table.append(("read_status", ["u_regs.read_select[1]"], lambda select: select, None))
    table.append(("read_info", ["u_regs.read_select[9]"], lambda select: select, None))
    return table


GENERATED = "generated by make eco2-change: scripts/eco2_terms.py on release 2.1's final netlist and DEF"

CHANGE = """\
// {generated}
module eco2_change (
  input  logic core_clk,
  input  logic fab_clk,
{inputs}
  input  logic hrdata_4_old,
  input  logic hrdata_9_old,
  output logic hrdata_4,
  output logic hrdata_9
);

  logic [3:0] room;
  logic       held;
  logic       child_held;
  logic       stage1_q;
  logic       stage2_q;

{rooms}

  always_ff @(posedge core_clk) begin
    held <= room != 4'hf;
  end

  always_ff @(posedge core_clk) begin
    child_held <= !clear && (child_held || held);
  end

  always_ff @(posedge fab_clk) begin
    stage1_q <= child_held;
    stage2_q <= stage1_q;
  end

  assign hrdata_9 = hrdata_9_old | (read_status & stage2_q);
  assign hrdata_4 = hrdata_4_old | read_info;

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the frozen release")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the frozen release")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--boundary", required=True, help="terms and their nets, written")
    parser.add_argument("--change", required=True, help="the change as a module, written")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_functions(args.lib))
    found, lines = find_terms(netlist, [(name, names, function) for name, names, function, _ in terms()], args.def_path)

    # each room from its own net, else from the two count bits
    inputs = []
    rooms = []
    used = []

    def take(name):
        _, _, net, inverted = found[name]
        port = f"{name}_n" if inverted else name
        inputs.append(f"  input  logic {port},")
        used.append((port, net))
        return f"!{port}" if inverted else port

    for lane in range(4):
        if f"room_{lane}" in found:
            rooms.append(f"  assign room[{lane}] = {take(f'room_{lane}')};")
        else:
            missing = [name for name in (f"count_{lane}_0", f"count_{lane}_1") if name not in found]
            if missing:
                sys.exit(f"no net on M4 or below computes {missing}")
            low = take(f"count_{lane}_0")
            high = take(f"count_{lane}_1")
            rooms.append(f"  assign room[{lane}] = !({high} && !{low});")
    for name in ("clear", "read_status", "read_info"):
        if name not in found:
            sys.exit(f"no net on M4 or below computes {name}")
        expression = take(name)
        if expression.startswith("!"):
            rooms.append(f"  logic {name};\n  assign {name} = {expression};")

    # the read data leaves through the ports' output buffers, whose outputs the change takes over
    for bit in (4, 9):
        port = f"ahb_hrdata[{bit}]"
        name, pin = netlist.driver.get(port, (None, None))
        if name is None or not netlist.instances[name][0].startswith("BUF"):
            sys.exit(f"{port} is not driven by an output buffer")
        lines.append(f"# hrdata_{bit}_old: {name}/{pin}, the output buffer of {port}")
        used.append((f"hrdata_{bit}_old", f"{name}/{pin}"))
        used.append((f"hrdata_{bit}", port))

    with open(args.change, "w") as handle:
        handle.write(CHANGE.format(generated=GENERATED, inputs="\n".join(inputs), rooms="\n".join(rooms)))
    with open(args.boundary, "w") as handle:
        handle.write(f"# {GENERATED}\n")
        handle.write("# port net (a net of the frozen netlist, or instance/pin of an output buffer)\n")
        handle.write("\n".join(lines) + "\n")
        for port, net in used:
            handle.write(f"{port} {net}\n")
    print(f"{len(used)} ports of the change on existing nets, written to {args.boundary}")


if __name__ == "__main__":
    main()
