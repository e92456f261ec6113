#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
EMPTY_INSTANCE = re.compile(r"^\s*\S+\s+\S+\s*\(\);\s*$")
CELL = re.compile(r'\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ?([^)]*)\)')
PORT_WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\) ?)+)\)\s*$")


def strip_netlist(source, target):
    removed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            # fill, tap and decap cells have no pins and only slow the simulator down
            if EMPTY_INSTANCE.match(line):
                removed += 1
                continue
            writer.write(line)
    print(f"{target}: {removed} cells without pins left out")


def copy_cells(folder, target, thresholds):
    sources = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not sources:
        sys.exit(f"no cell models in {folder}")
    Path(target).mkdir(parents=True, exist_ok=True)
    for tag in thresholds:
        for source in sources:
            text = source.read_text()
            renamed, count = re.subn(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
            (Path(target) / f"{source.stem}_{tag}.v").write_text(renamed)
            print(f"{source.name}: {count} names for {tag}")


def netlist_instances(path):
    text = Path(path).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def split_cells(text):
    head, *cells = text.split("\n (CELL\n")
    if cells:
        last = cells[-1].rstrip()
        if not last.endswith(")"):
            sys.exit("SDF does not end in a closing bracket")
        cells[-1] = last[:-1].rstrip() + "\n"
    return head, cells


def join_cells(head, cells):
    return head + "".join("\n (CELL\n" + cell.rstrip("\n") for cell in cells) + "\n)\n"


def cell_names(cells):
    names = {}
    for cell in cells:
        match = CELL.search(cell)
        if match:
            names[match.group(2).replace("\\", "")] = match.group(1)
    return names


def compare(netlist, sdf_names, label):
    missing = []
    wrong = []
    for name, kind in sorted(netlist.items()):
        # tie cells have no timing arcs, so they are never in the SDF
        if re.match(r"TIE(HI|LO)", kind):
            continue
        if name not in sdf_names:
            missing.append(f"{name} ({kind})")
        elif sdf_names[name] != kind:
            wrong.append(f"{name} ({kind}, SDF {sdf_names[name]})")
    for text in missing[:20]:
        print(f"FAIL {label}: no SDF entry for {text}")
    for text in wrong[:20]:
        print(f"FAIL {label}: cell type differs for {text}")
    print(f"{label}: {len(netlist)} instances, {len(missing)} without SDF entry, {len(wrong)} of another type")
    return not missing and not wrong


def prepare_sdf(arguments):
    top_netlist = netlist_instances(arguments.top_netlist)
    quad_netlist = netlist_instances(arguments.quad_netlist)
    partitions = sorted(name for name, kind in top_netlist.items() if kind == arguments.partition)
    if partitions != sorted(arguments.instances):
        print(f"FAIL partitions in the top netlist: {' '.join(partitions)}, expected {' '.join(arguments.instances)}")
        return False

    # the top's cells, without the partitions' timing views and without the
    # wires into partition pins, which the simulator cannot put on a port
    head, cells = split_cells(Path(arguments.top_sdf).read_text())
    kept = []
    port_wires = {name: [] for name in partitions}
    for cell in cells:
        match = CELL.search(cell)
        if match and match.group(2).replace("\\", "") in partitions:
            continue
        lines = []
        for line in cell.split("\n"):
            wire = PORT_WIRE.match(line)
            load = wire.group(2).split(".", 1) if wire else None
            if load and load[0] in partitions:
                port_wires[load[0]].append((load[1], wire.group(3).strip()))
                continue
            lines.append(line)
        kept.append("\n".join(lines))
    Path(arguments.out_top).write_text(join_cells(head, kept))
    top_names = cell_names(kept)
    passed = compare({name: kind for name, kind in top_netlist.items() if name not in partitions}, top_names, "top")

    # each partition's own SDF, and the top's wire to each of its input pins
    # added to the partition's wire from that pin as an increment
    quad_text = Path(arguments.quad_sdf).read_text()
    quad_head, quad_cells = split_cells(quad_text)
    passed = compare(quad_netlist, cell_names(quad_cells), "partition") and passed
    fanout = {}
    for line in quad_text.split("\n"):
        wire = PORT_WIRE.match(line)
        if wire and "." not in wire.group(1).replace("\\.", ""):
            fanout.setdefault(wire.group(1), []).append(wire.group(2))
    for name in partitions:
        rows = []
        for pin, delays in port_wires[name]:
            if pin not in fanout:
                print(f"FAIL {name}: the top's wire to pin {pin} has no wire inside the partition")
                passed = False
            rows += [f"    (INTERCONNECT {pin} {load} {delays})" for load in fanout.get(pin, [])]
        increment = (f'  (CELLTYPE "{arguments.partition}")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT\n'
                     + "\n".join(rows) + "\n   )\n  )\n )")
        target = Path(arguments.out_dir) / f"{name}.sdf"
        target.write_text(join_cells(quad_head, quad_cells + [increment]))
        print(f"{target}: {len(port_wires[name])} wires from the top added")
    return passed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")

    cells = commands.add_parser("cells")
    cells.add_argument("folder")
    cells.add_argument("target")
    cells.add_argument("--thresholds", nargs="+", default=["L", "SL"])

    sdf = commands.add_parser("sdf")
    sdf.add_argument("--top-netlist", required=True)
    sdf.add_argument("--quad-netlist", required=True)
    sdf.add_argument("--top-sdf", required=True)
    sdf.add_argument("--quad-sdf", required=True)
    sdf.add_argument("--partition", default="lrm_quad")
    sdf.add_argument("--instances", nargs="+", required=True)
    sdf.add_argument("--out-top", required=True)
    sdf.add_argument("--out-dir", required=True)

    arguments = parser.parse_args()
    if arguments.command == "netlist":
        strip_netlist(arguments.source, arguments.target)
    elif arguments.command == "cells":
        copy_cells(arguments.folder, arguments.target, arguments.thresholds)
    elif not prepare_sdf(arguments):
        print("FAIL missing SDF annotation")
        sys.exit(1)


if __name__ == "__main__":
    main()
