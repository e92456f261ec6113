import argparse
import json
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

from netlist import COMMENT, Cell, connect, hierarchical, read_cells, read_models, read_netlist

SCAN_PIN = "SI"
ENABLE_PIN = "SE"
CLOCK_PIN = "CLK"
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
PRIMITIVE = re.compile(r"^\s*(altos_dff\w*|not|buf)\s*\(([^;]*)\)\s*;", re.M)


@dataclass
class Link:
    context: tuple
    name: str
    inverted: int
    lockups: int
    port: bool = False


# the edge on which each flop cell's state primitive takes D, counted from the
# CLK pin through the model's own inverters
def clock_edges(paths):
    edges = {}
    for path in paths:
        for match in MODULE.finditer(COMMENT.sub("", Path(path).read_text())):
            name, body = match.group(1), match.group(3).split("specify")[0]
            drivers = {}
            clock = None
            for gate, pins in PRIMITIVE.findall(body):
                pins = [pin.strip() for pin in pins.split(",")]
                if gate in ("not", "buf"):
                    drivers[pins[0]] = (pins[-1], gate == "not")
                elif not gate.endswith("_err"):
                    clock = pins[2]
            if clock is None:
                continue
            inverted = False
            seen = set()
            while clock in drivers and clock not in seen:
                seen.add(clock)
                clock, flip = drivers[clock]
                inverted ^= flip
            if clock.removeprefix("delayed_") == CLOCK_PIN:
                edges[name] = "fall" if inverted else "rise"
    return edges


class Design:
    def __init__(self, top, partitions, cells, scan_in, scan_out, edges=None):
        self.top = top
        self.partitions = partitions
        self.cells = dict(cells)
        self.edges = edges or {}
        for module in partitions.values():
            ports = dict(module.ports)
            ranges = {port: module.ranges.get(port) for port in ports}
            self.cells[module.name] = Cell(module.name, ports, ranges, "partition")
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.modules = {(): top}

    def module(self, context):
        if context not in self.modules:
            parent = self.module(context[:-1])
            instance = parent.instances[parent.by_name[context[-1]]]
            self.modules[context] = self.partitions[instance.cell]
        return self.modules[context]

    def instance(self, context, name):
        module = self.module(context)
        return module.instances[module.by_name[name]]

    def outputs(self, cell):
        return [port for port, direction in cell.ports.items() if direction == "output"]

    def inputs(self, cell):
        return [port for port, direction in cell.ports.items() if direction == "input"]

    def contexts(self, context=()):
        yield context
        for instance in self.module(context).instances:
            if instance.cell in self.partitions:
                yield from self.contexts((*context, instance.name))

    def follow(self, context, net):
        found = []
        stack = [(context, net, 0, 0)]
        seen = set()
        while stack:
            context, net, inverted, lockups = stack.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.module(context)
            for index, pin in module.loads.get(net, ()):
                if index is None:
                    if not context:
                        if pin.split("[")[0] == self.scan_out:
                            found.append(Link((), pin, inverted, lockups, True))
                        continue
                    outer = self.instance(context[:-1], context[-1]).pins.get(pin)
                    if outer is not None:
                        stack.append((context[:-1], outer, inverted, lockups))
                    continue
                instance = module.instances[index]
                cell = self.cells[instance.cell]
                if cell.kind == "scan" and pin == SCAN_PIN:
                    found.append(Link(context, instance.name, inverted, lockups))
                elif cell.kind in ("buffer", "inverter"):
                    output = instance.pins.get(self.outputs(cell)[0])
                    if output is not None:
                        stack.append((context, output, inverted ^ (cell.kind == "inverter"), lockups))
                elif cell.kind == "latch" and cell.ports.get(pin) == "input" and pin != CLOCK_PIN:
                    output = instance.pins.get(self.outputs(cell)[0])
                    if output is not None:
                        stack.append((context, output, inverted, lockups + 1))
                elif cell.kind == "partition":
                    inner = self.partitions[instance.cell]
                    stack.append(((*context, instance.name), inner.net(pin), inverted, lockups))
        return found

    def root(self, context, net):
        inverted = 0
        seen = set()
        while net is not None and (context, net) not in seen:
            seen.add((context, net))
            module = self.module(context)
            drivers = module.drivers.get(net, [])
            if len(drivers) != 1:
                state = "undriven" if not drivers else "driven several times"
                return f"{'/'.join((*context, net))} ({state})", inverted, None
            index, pin = drivers[0]
            if index is None:
                if not context:
                    return pin, inverted, f"dut.{pin}"
                net = self.instance(context[:-1], context[-1]).pins.get(pin)
                context = context[:-1]
                continue
            instance = module.instances[index]
            cell = self.cells[instance.cell]
            if cell.kind in ("buffer", "inverter"):
                net = instance.pins.get(self.inputs(cell)[0])
                inverted ^= cell.kind == "inverter"
                continue
            if cell.kind == "partition":
                context = (*context, instance.name)
                net = self.partitions[instance.cell].net(pin)
                continue
            name = "/".join((*context, instance.name))
            return f"{name}/{pin}", inverted, hierarchical(["dut", *context, instance.name, pin])
        return f"{'/'.join(context) or 'top'}: open or looped", inverted, None


def domain_name(root):
    match = re.match(r"(.*?)\.g_\w+\.u_combine/\w+$", root)
    return match.group(1) if match else root


def trace(design, chains):
    owner = {}
    results = []
    errors = []
    for chain in range(chains):
        members = []
        tail = None
        context, net = (), design.top.net(f"{design.scan_in}[{chain}]")
        where = f"{design.scan_in}[{chain}]"
        while True:
            found = design.follow(context, net)
            if not found:
                errors.append(f"chain {chain}: broken after {where}, no scan input or {design.scan_out} follows")
                break
            if len(found) > 1:
                names = ", ".join("/".join((*link.context, link.name)) for link in found[:4])
                errors.append(f"chain {chain}: forks after {where} to {names}")
                break
            link = found[0]
            if link.port:
                if link.name != f"{design.scan_out}[{chain}]":
                    errors.append(f"chain {chain}: ends at {link.name}")
                else:
                    tail = link
                break
            key = (link.context, link.name)
            if key in owner:
                errors.append(f"chain {chain}: {'/'.join(key[0] + (key[1],))} is already in chain {owner[key]}")
                break
            owner[key] = chain
            members.append(link)
            where = "/".join((*link.context, link.name))
            instance = design.instance(link.context, link.name)
            output = design.outputs(design.cells[instance.cell])[0]
            context, net = link.context, instance.pins.get(output)
            if net is None:
                errors.append(f"chain {chain}: {where} has no {output} net")
                break
        results.append(describe(design, chain, members, tail, errors))

    for context in design.contexts():
        loose = [instance.name for instance in design.module(context).instances
                 if design.cells[instance.cell].kind == "scan" and (context, instance.name) not in owner]
        for name in loose[:5]:
            errors.append(f"scan flop {'/'.join((*context, name))} is in no chain")
        if len(loose) > 5:
            errors.append(f"{len(loose) - 5} more scan flops in {'/'.join(context) or 'the top'} are in no chain")
    return results, errors


def describe(design, chain, members, tail, errors):
    inverters = sum(link.inverted for link in members) + (tail.inverted if tail else 0)
    lockups = sum(link.lockups for link in members) + (tail.lockups if tail else 0)
    flops = []
    after = tail.inverted if tail else 0
    previous = None
    enables = {}
    unknown = {}
    for position in range(len(members) - 1, -1, -1):
        link = members[position]
        instance = design.instance(link.context, link.name)
        clock = design.root(link.context, instance.pins.get(CLOCK_PIN))
        enable = design.root(link.context, instance.pins.get(ENABLE_PIN))
        output = design.outputs(design.cells[instance.cell])[0]
        name = "/".join((*link.context, link.name))
        for pin, root in ((CLOCK_PIN, clock), (ENABLE_PIN, enable)):
            if root[2] is None:
                errors.append(f"chain {chain}: the {pin} pin of {name} reaches {root[0]}")
        if enable[1]:
            errors.append(f"chain {chain}: the scan enable of {name} is inverted")
        enables.setdefault((enable[0], enable[2]), name)
        edge = design.edges.get(instance.cell)
        if edge is None:
            unknown.setdefault(instance.cell, name)
        elif clock[1]:
            edge = "rise" if edge == "fall" else "fall"
        flops.append({
            "name": name,
            "path": hierarchical(["dut", *link.context, link.name]),
            "output": output,
            "clock": clock[0] + (" inverted" if clock[1] else ""),
            "edge": edge,
            "out_parity": after % 2,
        })
        if previous and (clock[0], clock[1]) != previous[0] and members[position + 1].lockups == 0:
            errors.append(f"chain {chain}: {name} and {previous[1]} are on different clocks with no lockup latch")
        previous = ((clock[0], clock[1]), name)
        after += (output == "QN") + link.inverted
    flops.reverse()
    for cell, name in unknown.items():
        errors.append(f"chain {chain}: the model of {cell} gives no clock edge, such as at {name}")

    # a falling-edge flop behind a rising-edge one takes that flop's new bit in
    # the same shift pulse; the stitch puts no latch there, so none is credited
    behind = [(flop, previous) for previous, flop in zip(flops, flops[1:])
              if previous["edge"] == "rise" and flop["edge"] == "fall"]
    if behind:
        flop, previous = behind[0]
        errors.append(f"chain {chain}: {len(behind)} falling-edge flops follow a rising-edge flop, "
                      f"first {flop['name']} behind {previous['name']}")
    if tail and not members:
        errors.append(f"chain {chain}: no flop between {design.scan_in}[{chain}] and {design.scan_out}[{chain}]")
    if len(enables) > 1:
        errors.append(f"chain {chain}: {len(enables)} scan enables, {', '.join(root for root, _ in enables)}")
    domains = []
    for flop in flops:
        name = domain_name(flop["clock"])
        if name not in domains:
            domains.append(name)
    enable = next(iter(enables), (None, None))
    return {
        "chain": chain,
        "complete": tail is not None,
        "length": len(members),
        "inverters": inverters,
        "lockups": lockups,
        "falling": sum(flop["edge"] == "fall" for flop in flops),
        "parity": after % 2,
        "domains": domains,
        "enable": enable[0],
        "enable_path": enable[1],
        "first": flops[0]["name"] if flops else None,
        "last": flops[-1]["name"] if flops else None,
        "flops": flops,
    }


def macros(design):
    found = []
    for context in design.contexts():
        for instance in design.module(context).instances:
            cell = design.cells[instance.cell]
            if cell.kind == "macro":
                found.append((hierarchical(["dut", *context, instance.name]), cell))
    return found


def write_include(path, results, design):
    domains = []
    for result in results:
        if result["domains"][0] not in domains:
            domains.append(result["domains"][0])
    longest = max(result["length"] for result in results)
    chains = len(results)
    lines = [
        "// generated by verify/scan/trace_chains.py from the netlists",
        f"localparam int CHAINS = {chains};",
        f"localparam int DOMAINS = {len(domains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(result['length']) for result in results)}}};",
        f"localparam bit PARITY [CHAINS] = '{{{', '.join(str(result['parity']) for result in results)}}};",
        f"localparam int CHAIN_DOMAIN [CHAINS] = '{{{', '.join(str(domains.index(result['domains'][0])) for result in results)}}};",
        f"localparam string DOMAIN_NAME [DOMAINS] = '{{{', '.join(json.dumps(name) for name in domains)}}};",
        "",
        "// each bit as it will leave scan_out, bit 0 first",
        "function automatic logic [LONGEST-1:0] chain_state(input int chain);",
        "  logic [LONGEST-1:0] state;",
        "  state = 'z;",
        "  case (chain)",
    ]
    for result in results:
        length = result["length"]
        lines.append(f"    {result['chain']}: begin")
        for position, flop in enumerate(result["flops"]):
            invert = "~" if flop["out_parity"] else ""
            lines.append(f"      state[{length - 1 - position}] = {invert}{flop['path']}.{flop['output']};")
        lines.append("    end")
    lines += ["  endcase", "  return state;", "endfunction"]
    lines += ["", "wire [DOMAINS-1:0] domain_enable;", "wire [DOMAINS-1:0] domain_clock;"]
    for index, name in enumerate(domains):
        result = next(result for result in results if result["domains"][0] == name)
        lines.append(f"assign domain_enable[{index}] = {result['enable_path']};")
        lines.append(f"assign domain_clock[{index}] = {result['flops'][0]['path']}.{CLOCK_PIN};")
    lines += ["", "task automatic fill_macros();"]
    for macro, cell in macros(design):
        for memory, (width, depth) in cell.memories.items():
            words = ", ".join(["$urandom"] * math.ceil(width / 32))
            lines.append(f"  for (int i = 0; i < {depth}; i++) {macro}.{memory}[i] = {width}'({{{words}}});")
        for port in design.outputs(cell):
            span = cell.ranges.get(port)
            width = abs(span[0] - span[1]) + 1 if span else 1
            words = ", ".join(["$urandom"] * math.ceil(width / 32))
            lines.append(f"  force {macro}.{port} = {width}'({{{words}}});")
            lines.append(f"  release {macro}.{port};")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def report(results, errors):
    lines = [f"{'chain':>5}  {'length':>6}  {'falling':>7}  {'inverters':>9}  {'parity':>6}  {'lockups':>7}  "
             "domain, scan enable"]
    for result in results:
        lines.append(f"{result['chain']:>5}  {result['length']:>6}  {result['falling']:>7}  {result['inverters']:>9}  "
                     f"{result['parity']:>6}  {result['lockups']:>7}  {' + '.join(result['domains']) or '-'}, "
                     f"{result['enable'] or '-'}")
    lines += [f"error: {error}" for error in errors]
    lines.append("scan chains: " + ("FAIL" if errors else "PASS"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="follow every scan chain of the top and partition netlists")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", action="append", default=[], help="partition netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True, help="folder of the report and the testbench include")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)
    cells.update(read_models(arguments.models))
    partitions = {}
    for path in arguments.partition:
        partitions.update(read_netlist(path))
    tops = read_netlist(arguments.top)
    top = next(module for module in tops.values() if module.name not in partitions)
    partitions.update({name: module for name, module in tops.items() if module is not top})

    design = Design(top, partitions, cells, arguments.scan_in, arguments.scan_out, clock_edges(arguments.cells))
    missing = sorted({instance.cell for module in (top, *partitions.values()) for instance in module.instances
                      if instance.cell not in design.cells})
    if missing:
        print(f"error: no model of {', '.join(missing[:10])}")
        print("scan chains: FAIL")
        return 1
    for module in (top, *partitions.values()):
        connect(module, design.cells)

    span = top.ranges.get(arguments.scan_in)
    chains = abs(span[0] - span[1]) + 1 if span else 1
    results, errors = trace(design, chains)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps({"chains": results, "errors": errors}, indent=1))
    text = report(results, errors)
    (out / "chains.txt").write_text(text + "\n")
    print(text)
    if errors:
        return 1
    write_include(out / "chains.svh", results, design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
