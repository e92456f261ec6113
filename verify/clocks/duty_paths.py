#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([^()]*)\) \(([^()]*)\)\)")
WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([^()]*)\) \(([^()]*)\)\)")
MUXES = [("u_quad0", "u_link_mux", 3), ("u_quad1", "u_link_mux", 3), ("u_quad2", "u_link_mux", 3),
         ("u_quad3", "u_link_mux", 3), ("", "u_core_mux", 2), ("", "u_reg_mux", 2)]
INPUT_NAMES = {3: ["lnk_full_clk", "lnk_red_clk", "scan_clk"], 2: [None, "scan_clk"]}
COMBINE_PINS = "ABC"


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, module):
        text = Path(path).read_text()
        start = re.search(rf"^module {module}\b", text, re.M)
        if not start:
            sys.exit(f"{path}: no module {module}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.cells = {}
        self.driver = {}
        self.pins = {}
        for match in INSTANCE.finditer(body):
            kind, name, connections = match.groups()
            if kind in KEYWORDS:
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            self.cells[name] = kind
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)


def read_sdf(path, field):
    cells = {}
    wires = {}
    for block in Path(path).read_text().split("\n (CELL")[1:]:
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        name = plain(instance.group(1).strip()) if instance else ""
        for source, target, rise, fall in IOPATH.findall(block):
            cells[(name, source, target)] = (pick(rise, field), pick(fall, field))
        for source, target, rise, fall in WIRE.findall(block):
            wires[plain(target)] = (plain(source), pick(rise, field), pick(fall, field))
    return cells, wires


def pick(triple, field):
    values = triple.split(":")
    value = values[0] if field == "min" else values[-1]
    return float(value) if value else None


def inverting(kind):
    return kind.startswith(("INV", "NAND", "NOR"))


def stages_back(netlist, net, scope):
    stages = []
    while True:
        if net not in netlist.driver:
            return stages, net
        name, pin = netlist.driver[net]
        kind = netlist.cells[name]
        if not kind.startswith(("BUF", "INV", "HB")):
            sys.exit(f"{scope}: {net} is driven by {kind} {name}, not a buffer or inverter")
        stages.insert(0, (scope, name, kind, "A", pin))
        net = netlist.pins[name]["A"]


def mux_path(top, quad, partition, mux, inputs, index):
    netlist = quad if partition else top
    group = "g_three" if inputs == 3 else "g_two"
    gate = f"{mux}.{group}.g_gate[{index}].u_gate"
    combine = f"{mux}.{group}.u_combine"
    if gate not in netlist.cells:
        sys.exit(f"no gate cell {gate} in {'lrm_quad' if partition else 'the top'}")
    # each gate takes its clock on the pin by which the combine takes its output
    clock_pin = COMBINE_PINS[index]
    stages, source = stages_back(netlist, netlist.pins[gate][clock_pin], partition)
    if partition:
        # the partition pin, then the top's buffers up to the port
        net = plain(top.pins[partition][source]) if source in top.pins[partition] else None
        if net is None:
            sys.exit(f"{partition}: pin {source} is not connected in the top")
        upper, source = stages_back(top, net, "")
        stages = upper + [("", partition, "partition", source, source)] + stages
    stages.append((partition, gate, netlist.cells[gate], clock_pin, "Y"))
    stages.append((partition, combine, netlist.cells[combine], COMBINE_PINS[index], "Y"))
    return source, stages


def timing(stages, top_sdf, quad_sdfs):
    rows = []
    high_error = 0.0
    rising = True
    for scope, name, kind, input_pin, output_pin in stages:
        if kind == "partition":
            continue
        cells, wires = quad_sdfs[scope] if scope else top_sdf
        arc = cells.get((name, input_pin, output_pin))
        if arc is None or None in arc:
            sys.exit(f"no SDF arc {input_pin} to {output_pin} of {scope + '/' if scope else ''}{name}")
        wire = wires.get(f"{name}.{input_pin}")
        if wire is None or None in wire[1:]:
            sys.exit(f"no SDF wire into {scope + '/' if scope else ''}{name}.{input_pin}")
        wire_rise, wire_fall = wire[1], wire[2]

        # the port's rising edge reaches this input rising or falling, and
        # leaves the cell rising or falling
        output_rises = rising != inverting(kind)
        rise_path = (wire_rise if rising else wire_fall) + (arc[0] if output_rises else arc[1])
        fall_path = (wire_fall if rising else wire_rise) + (arc[1] if output_rises else arc[0])
        high_error += fall_path - rise_path
        rows.append((f"{scope + '/' if scope else ''}{name}", kind, f"{input_pin}-{output_pin}", rise_path, fall_path,
                     fall_path - rise_path))
        if inverting(kind):
            rising = not rising
    return rows, high_error, rising


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--sdf-dir", required=True, help="folder with top.sdf and u_quad<q>.sdf of one corner")
    parser.add_argument("--delays", choices=["min", "max"], required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    top = Netlist(arguments.top_netlist, "salalah_lrm")
    quad = Netlist(arguments.quad_netlist, "lrm_quad")
    folder = Path(arguments.sdf_dir)
    top_sdf = read_sdf(folder / "top.sdf", arguments.delays)
    quad_sdfs = {partition: read_sdf(folder / f"{partition}.sdf", arguments.delays)
                 for partition, _, _ in MUXES if partition}

    print(f"duty-cycle error from each clock port to its mux output, {arguments.label}, {arguments.delays} delays")
    print("each row: the port's rising and falling edge through the wire into a cell and the cell, in ps, and what")
    print("the stage adds to the high phase at the mux output")
    worst = None
    for partition, mux, inputs in MUXES:
        for index in range(inputs):
            source, stages = mux_path(top, quad, partition, mux, inputs, index)
            rows, error, rising = timing(stages, top_sdf, quad_sdfs)
            if not rising:
                sys.exit(f"{partition}.{mux} input {index}: the path from {source} inverts")
            where = f"{partition}.{mux}" if partition else mux
            print()
            print(f"{where} from {source}: high phase {error:+.2f} ps")
            for row in rows:
                print(f"  {row[0]:60s} {row[1]:24s} {row[2]:5s} {row[3]:8.2f} {row[4]:8.2f} {row[5]:+7.2f}")
            if worst is None or abs(error) > abs(worst[0]):
                worst = (error, where, source)
    print()
    print(f"largest error {worst[0]:+.2f} ps, {worst[1]} from {worst[2]}")


if __name__ == "__main__":
    main()
