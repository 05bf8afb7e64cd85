#!/usr/bin/env python3
"""Traces the scan chains of a flat gate netlist and writes the inputs of the shift testbench."""
import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
REPORT = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            name = plain(name)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin in self.outputs(cell, pins):
                self.driver[pins[pin]] = (name, pin)

    @staticmethod
    def outputs(cell, pins):
        if "SI" in pins:
            return [pin for pin in ("QN", "Q") if pin in pins]
        if cell.startswith(("BUF", "HB", "INV")):
            return ["Y"] if "Y" in pins else []
        if cell.startswith("ICG"):
            return ["GCLK"] if "GCLK" in pins else []
        return []

    def flops(self):
        return [name for name, pins in self.pins.items() if "SI" in pins]

    def trace_chain(self, index):
        """Walks from scan_out[index] back to scan_in[index]; returns flops in shift order."""
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net == f"scan_in[{index}]":
                break
            if net.startswith("scan_in["):
                return flops[::-1], inversions, f"fed from {net}"
            if not net:
                return flops[::-1], inversions, f"open input after {flops[-1] if flops else 'scan_out'}"
            if net in seen:
                return flops[::-1], inversions, f"loops at net {net}"
            seen.add(net)
            if net not in self.driver:
                return flops[::-1], inversions, f"net {net} is not driven by a flop, buffer or inverter"
            name, pin = self.driver[net]
            cell = self.cells[name]
            if pin in ("QN", "Q"):
                flops.append(name)
                inversions += pin == "QN"
                net = self.pins[name].get("SI", "")
            elif pin == "Y":
                inversions += cell.startswith("INV")
                net = self.pins[name].get("A", "")
            else:
                return flops[::-1], inversions, f"passes through {cell} {name}"
        return flops[::-1], inversions, ""

    def clock_of(self, flop):
        """Port that clocks a flop, and whether a clock gate lies between."""
        net = self.pins[flop].get("CLK", "")
        gated = False
        for _ in range(64):
            if net in self.ports:
                return net, gated
            if net not in self.driver:
                return f"?{net}", gated
            name, pin = self.driver[net]
            if pin == "GCLK":
                gated = True
                net = self.pins[name].get("CLK", "")
            elif pin == "Y":
                net = self.pins[name].get("A", "")
            else:
                return f"?{name}", gated
        return "?loop", gated


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT.match(line)
            if match:
                index, clock, length, first, last = match.groups()
                chains[int(index)] = {"clock": clock, "length": int(length), "first": first, "last": last}
    return chains


def port_width(netlist, name):
    _, msb, lsb = netlist.ports[name]
    return 1 if msb is None else abs(msb - lsb) + 1


def write_dut(netlist, path, top, clocks):
    lines = [f"{top} dut ("]
    connections = []
    for name, (direction, _, _) in netlist.ports.items():
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_en":
            value = "1'b1"
        elif name in clocks:
            value = "shift_clock"
        elif re.search(r"rst_?n$|reset_?n$", name):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"  .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_gates(netlist, path):
    gates = sorted(name for name, pins in netlist.pins.items() if "GCLK" in pins)
    lines = [f"localparam int GATES = {len(gates)};",
             "int gate_edges [GATES > 0 ? GATES : 1];",
             "int gate_forced [GATES > 0 ? GATES : 1];",
             "string gate_name [GATES > 0 ? GATES : 1] = '{%s};" % ", ".join(f'"{gate}"' for gate in gates or [""])]
    for index, gate in enumerate(gates):
        lines.append(f"always @(posedge dut.\\{gate} .GCLK) begin")
        lines.append(f"  gate_edges[{index}]++;")
        lines.append(f"  if (dut.\\{gate} .ENA !== 1'b1) gate_forced[{index}]++;")
        lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_models(netlist, out, cell_dir, macro_dir):
    """Kit models exist for RVT only, so other flavours get renamed copies."""
    used = set(netlist.cells.values())
    flavours = {FLAVOUR.search(cell).group(1) for cell in used if FLAVOUR.search(cell)}
    files = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    files += glob.glob(os.path.join(cell_dir, "empty.v"))
    if not files:
        raise SystemExit(f"scan_trace: no cell models in {cell_dir}")
    listed = list(files)
    for flavour in sorted(flavours - {"R"}):
        for source in files:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = os.path.join(out, f"cells_{flavour}_" + os.path.basename(source))
            with open(target, "w") as handle:
                handle.write(text)
            listed.append(target)

    modeled = set()
    for path in listed:
        with open(path) as handle:
            modeled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = []
    for cell in sorted(used - modeled):
        model = os.path.join(macro_dir, cell + ".sv")
        if os.path.exists(model):
            listed.append(model)
        else:
            missing.append(cell)
    with open(os.path.join(out, "cells.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in listed))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ffbp_engine")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", default="rtl/macros")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlist = Netlist(args.netlist)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            print(f"scan_trace: {args.netlist} has no port {port}")
            return 2
    if not os.path.exists(args.report):
        print(f"scan_trace: no chain report {args.report}")
        return 2
    report = read_report(args.report)
    chains = port_width(netlist, "scan_in")
    if port_width(netlist, "scan_out") != chains:
        print("scan_trace: scan_in and scan_out differ in width")
        return 2

    clocks = {}
    gated = {}
    for flop in netlist.flops():
        clock, behind_gate = netlist.clock_of(flop)
        clocks[flop] = clock
        gated[flop] = behind_gate

    rows = []
    plusargs = []
    chained = set()
    faults = 0
    for index in range(chains):
        flops, inversions, problem = netlist.trace_chain(index)
        chained.update(flops)
        notes = [problem] if problem else []
        expected = report.get(index)
        if expected is None:
            notes.append("missing from the report")
            length = len(flops)
        else:
            length = expected["length"]
            if len(flops) != length:
                notes.append(f"netlist holds {len(flops)} flops, report {length}")
            elif flops and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
                notes.append("first or last flop differs from the report")
        chain_clocks = sorted({clocks[flop] for flop in flops})
        if len(chain_clocks) > 1:
            notes.append("mixes clocks " + " ".join(chain_clocks))
        elif expected and chain_clocks and chain_clocks[0] != expected["clock"]:
            notes.append(f"clocked by {chain_clocks[0]}, report {expected['clock']}")
        # an unbroken trace sets the parity, otherwise every flop inverts
        parity = inversions % 2 if not problem else length % 2
        implied = length % 2
        faults += bool(notes)
        if parity != implied:
            notes.append("parity differs from the report's flop count")
        rows.append((index, " ".join(chain_clocks) or "-", length, len(flops), inversions, parity, implied,
                     sum(gated[flop] for flop in flops), "; ".join(notes) or "ok"))
        plusargs += [f"+length{index}={length}", f"+parity{index}={parity}"]
    for index in sorted(set(report) - set(range(chains))):
        rows.append((index, report[index]["clock"], report[index]["length"], 0, 0, 0, 0, 0, "no such scan port"))
        faults += 1

    outside = [flop for flop in netlist.flops() if flop not in chained]
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("chain  clock      length  traced  inversions  parity  report_parity  gated  trace\n")
        for row in rows:
            handle.write("%-6d %-10s %6d  %6d  %10d  %6d  %13d  %5d  %s\n" % row)
        handle.write(f"scan flops {len(netlist.flops())}, outside every chain {len(outside)}\n")
        handle.write(f"scan flops behind a clock gate {sum(gated.values())}\n")
    faults += bool(outside)
    with open(os.path.join(args.out, "shift.args"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    with open(os.path.join(args.out, "chains.count"), "w") as handle:
        handle.write(f"{chains}\n")

    shift_clocks = {row[1] for row in rows} | {chain["clock"] for chain in report.values()}
    shift_clocks = {clock for clock in shift_clocks if clock in netlist.ports}
    if not shift_clocks:
        print("scan_trace: no clock port found for the chains")
        return 2
    write_dut(netlist, os.path.join(args.out, "dut.svh"), args.top, shift_clocks)
    write_gates(netlist, os.path.join(args.out, "gates.svh"))
    missing = write_models(netlist, args.out, args.cells, args.macros)
    if missing:
        print("scan_trace: no model for " + " ".join(missing))
        return 2

    with open(os.path.join(args.out, "chains.txt")) as handle:
        sys.stdout.write(handle.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
