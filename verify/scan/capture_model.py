import argparse
import json
import re
import sys
from pathlib import Path

from held_resets import Holds, cell_logic
from netlist import connect, hierarchical, read_cells, read_models, read_netlist
from trace_chains import CLOCK_PIN, ENABLE_PIN, SCAN_PIN, Design, domain_name

DATA_PIN = "D"

# the kit's sequential primitives and the modules that stand in for them in
# the reference, which keep their state in a variable that the bench can set
STATE_MODULES = {
    "altos_dff": "scan_state_dff",
    "altos_dff_sr_0": "scan_state_dff_sr_0",
    "altos_dff_sr_1": "scan_state_dff_sr_1",
}
PRIMITIVE = re.compile(r"^(\s*)(" + "|".join(STATE_MODULES) + r")\s*\(\s*(\w+)\s*,", re.M)
ALWAYS = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)")
WORD = re.compile(r"\b[A-Za-z_]\w*\b")


def state_cells(paths, target):
    """Copies of the cell models whose flops keep their state in u_state.q."""
    target = Path(target)
    target.mkdir(parents=True, exist_ok=True)
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        parts = re.split(r"(\bmodule\s+\w+.*?\bendmodule)", text, flags=re.S)
        for index, part in enumerate(parts):
            match = re.match(r"module\s+(\w+)", part)
            if not match:
                continue
            states = PRIMITIVE.findall(part)
            if not states:
                continue
            if len(states) != 1:
                raise ValueError(f"{match.group(1)}: {len(states)} state primitives")
            state = states[0][2]
            driven = re.search(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*" + state + r"\s*\)", part, re.M)
            if not driven:
                raise ValueError(f"{match.group(1)}: no output follows {state}")
            outputs[match.group(1)] = (driven.group(2), driven.group(1) == "not")
            parts[index] = PRIMITIVE.sub(lambda m: f"{m.group(1)}{STATE_MODULES[m.group(2)]} u_state ({m.group(3)},", part)
        (target / Path(path).name).write_text("".join(parts))
    return outputs


def macro_blocks(paths):
    """For each macro model, the variables that its clocked blocks write."""
    blocks = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = module.groups()
            found = []
            for always in ALWAYS.finditer(body):
                block = statement(body, always.end())
                targets = re.findall(r"(\w+)\s*(?:\[[^\]]*\])?\s*<=", block)
                found.append((always.group(1), sorted(set(targets)), set(WORD.findall(block))))
            blocks[name] = found
    return blocks


def statement(text, start):
    """The statement that begins at start: a begin-end block or up to a semicolon."""
    rest = text[start:].lstrip()
    if not rest.startswith("begin"):
        return rest.split(";", 1)[0]
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", rest):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return rest[:token.end()]
    raise ValueError("unbalanced begin and end in a macro model")


class Model:
    def __init__(self, design, blocks):
        self.design = design
        self.blocks = blocks
        self.elements = []
        self.index = {}
        self.memo = {}
        self.errors = []

    def add(self, element):
        self.index[element["key"]] = len(self.elements)
        self.elements.append(element)

    def collect(self):
        design = self.design
        macros = []
        for context in design.contexts():
            for instance in design.module(context).instances:
                cell = design.cells[instance.cell]
                name = "/".join((*context, instance.name))
                path = hierarchical(["dut", *context, instance.name])
                if cell.kind in ("scan", "flop"):
                    skip = {CLOCK_PIN, DATA_PIN} | ({SCAN_PIN, ENABLE_PIN} if cell.kind == "scan" else set())
                    if DATA_PIN not in cell.ports:
                        self.errors.append(f"{name}: {instance.cell} has no {DATA_PIN} pin")
                    self.add({"key": (context, instance.name, None), "name": name, "path": path,
                              "kind": cell.kind, "cell": instance.cell, "output": design.outputs(cell)[0],
                              "clock": self.clock(context, instance, CLOCK_PIN, name), "pins": [DATA_PIN],
                              "async_pins": [pin for pin in design.inputs(cell) if pin not in skip]})
                elif cell.kind == "latch":
                    self.errors.append(f"latch {name} has no state model")
                elif cell.kind == "macro":
                    macros.append((context, instance, cell, name, path))
        for context, instance, cell, name, path in macros:
            blocks = self.blocks.get(instance.cell)
            if not blocks:
                self.errors.append(f"macro {name}: no clocked block in its model")
                continue
            for clock, targets, words in blocks:
                for target in targets:
                    kind = "memory" if target in cell.memories else "register"
                    pins = sorted(word for word in words if cell.ports.get(word) == "input" and word != clock)
                    reads = sorted(word for word in words if word in cell.memories)
                    width = cell.memories[target][0] if kind == "memory" else width_of(cell, target)
                    self.add({"key": (context, instance.name, target), "name": f"{name}.{target}",
                              "path": f"{path}.{target}", "kind": kind, "cell": instance.cell,
                              "clock": self.clock(context, instance, clock, name), "pins": pins, "async_pins": [],
                              "memories": reads, "width": width,
                              "depth": cell.memories[target][1] if kind == "memory" else 1})

    def clock(self, context, instance, pin, name):
        net = instance.pins.get(pin)
        if net is None:
            self.errors.append(f"{name}: pin {pin} is not connected")
            return None
        root, inverted, path = self.design.root(context, net)
        if path is None:
            self.errors.append(f"{name}: the {pin} pin reaches {root}")
            return None
        return root + (" inverted" if inverted else "")

    def cones(self):
        design = self.design
        for element in self.elements:
            context, instance_name, _ = element["key"]
            instance = design.instance(context, instance_name)
            ports = set()
            for kind in ("pins", "async_pins"):
                sources = set()
                for pin in element[kind]:
                    for bit, net in instance.pins.items():
                        if bit.split("[")[0] == pin:
                            found = self.cone(context, net)
                            sources |= found[0]
                            ports |= found[1]
                element["sources" if kind == "pins" else "async_sources"] = sorted(sources)
            for memory in element.get("memories", ()):
                element["sources"] = sorted({*element["sources"], self.index[(context, instance_name, memory)]})
            element["ports"] = sorted(ports)

    def cone(self, context, net):
        """State elements and top ports that reach a net through logic."""
        top = (context, net)
        stack = [(context, net, False)]
        active = set()
        while stack:
            context, net, expanded = stack.pop()
            key = (context, net)
            if key in self.memo:
                continue
            inputs, sources, ports = self.fanin(context, net)
            if not expanded:
                if key in active:
                    self.errors.append(f"combinational loop through {'/'.join((*context, net))}")
                    self.memo[key] = (frozenset(), frozenset())
                    continue
                active.add(key)
                stack.append((context, net, True))
                stack.extend((inner, name, False) for inner, name in inputs if (inner, name) not in self.memo)
                continue
            active.discard(key)
            for inner, name in inputs:
                found = self.memo.get((inner, name), (frozenset(), frozenset()))
                sources |= found[0]
                ports |= found[1]
            self.memo[key] = (frozenset(sources), frozenset(ports))
        return self.memo[top]

    def fanin(self, context, net):
        """The nets behind a net's driver, or the element or port that drives it."""
        design = self.design
        module = design.module(context)
        drivers = module.drivers.get(net, [])
        if not drivers:
            return [], set(), set()
        index, pin = drivers[0]
        if index is None:
            if not context:
                return [], set(), {pin}
            outer = design.instance(context[:-1], context[-1]).pins.get(pin)
            return ([(context[:-1], outer)] if outer is not None else []), set(), set()
        instance = module.instances[index]
        cell = design.cells[instance.cell]
        if cell.kind in ("scan", "flop"):
            return [], {self.index[(context, instance.name, None)]}, set()
        if cell.kind == "macro":
            key = (context, instance.name, pin.split("[")[0])
            if key not in self.index:
                self.errors.append(f"{'/'.join((*context, instance.name))}: output {pin} has no clocked block")
                return [], set(), set()
            return [], {self.index[key]}, set()
        if cell.kind == "partition":
            inner = (*context, instance.name)
            return [(inner, design.partitions[instance.cell].net(pin))], set(), set()
        nets = [(context, instance.pins[input_pin]) for input_pin in design.inputs(cell) if input_pin in instance.pins]
        return nets, set(), set()


def width_of(cell, port):
    span = cell.ranges.get(port)
    return abs(span[0] - span[1]) + 1 if span else 1


def domains(model, chains, scan_clock):
    """The capture domains in the testbench's order, with the nets the reference
    drives and the functional clock ports of each mux."""
    design = model.design
    found = []
    for chain in chains:
        flop = chain["flops"][0]
        name = domain_name(flop["clock"])
        if name in [domain["name"] for domain in found]:
            continue
        context, instance_name = split_name(design, flop["name"])
        instance = design.instance(context, instance_name)
        root, inverted, path = design.root(context, instance.pins[CLOCK_PIN])
        inputs = sorted(port for port in model.cone(context, instance.pins[CLOCK_PIN])[1] if port != scan_clock)
        found.append({"name": name, "root": root + (" inverted" if inverted else ""), "clock": path,
                      "enable": chain["enable_path"], "inputs": inputs})
    return found


def hold_table(model, holds, known, pins, chains):
    """The held flops with their chain positions and the last shift pulses of
    a load through which each scan flop must hold its value."""
    places = {}
    longest = max(chain["length"] for chain in chains)
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            places[flop["name"]] = (chain["chain"], position, flop["out_parity"])
    scan = {number for number in known if model.elements[number]["kind"] == "scan"}
    shifts = holds.settle(known, scan)
    table = []
    slots = {}
    for number, value in sorted(known.items()):
        element = model.elements[number]
        entry = {"element": number, "name": element["name"], "value": value, "chain": None, "position": None,
                 "shifts": 0, "bit": None}
        if number in scan:
            if element["name"] not in places:
                holds.errors.append(f"held flop {element['name']} is in no chain")
                continue
            chain, position, parity = places[element["name"]]
            entry.update(chain=chain, position=position, shifts=shifts[number], bit=value ^ parity)
            if position + shifts[number] > longest:
                holds.errors.append(f"held flop {element['name']} must hold for {shifts[number]} pulses, but a load "
                                    f"gives it only {longest - position}")
            for slot in range(position, position + shifts[number]):
                other = slots.setdefault((chain, slot), (entry["bit"], element["name"]))
                if other[0] != entry["bit"]:
                    holds.errors.append(f"held flops {other[1]} and {element['name']} need opposite bits in chain "
                                        f"{chain}")
        table.append(entry)
    cleared = sorted({number for number, _, _ in pins})
    return {"flops": table, "pins": [[number, pin] for number, pin, _ in pins], "cleared": cleared}


def split_name(design, name):
    parts = name.split("/")
    context = ()
    while len(parts) > 1 and parts[0] in design.module(context).by_name:
        context = (*context, parts.pop(0))
    return context, "/".join(parts)


def write_state_include(path, elements, flops, macro_elements, muxes, held):
    scan = [entry for entry in held["flops"] if entry["chain"] is not None] or [
        {"chain": 0, "position": 0, "shifts": 0, "bit": 0}]
    lines = [
        "// generated by verify/scan/capture_model.py from the netlists",
        f"localparam int STATES = {len(flops)};",
        f"localparam int ELEMENTS = {len(elements)};",
        f"localparam string DOMAIN_INPUTS [DOMAINS] = '{{{', '.join(json.dumps(' '.join(mux['inputs'])) for mux in muxes)}}};",
        "",
        "// held scan flops: the bit as it will leave scan_out, kept from the last shifts pulses of every load",
        f"localparam int HOLDS = {sum(1 for entry in held['flops'] if entry['chain'] is not None)};",
        f"localparam int HOLD_CHAIN [{len(scan)}] = '{{{', '.join(str(entry['chain']) for entry in scan)}}};",
        f"localparam int HOLD_POSITION [{len(scan)}] = '{{{', '.join(str(entry['position']) for entry in scan)}}};",
        f"localparam int HOLD_SHIFTS [{len(scan)}] = '{{{', '.join(str(entry['shifts']) for entry in scan)}}};",
        f"localparam bit HOLD_BIT [{len(scan)}] = '{{{', '.join(str(entry['bit']) for entry in scan)}}};",
        "",
        "wire [DOMAINS-1:0] mux_clock;",
    ]
    lines += [f"assign mux_clock[{number}] = {mux['clock']};" for number, mux in enumerate(muxes)]
    lines += ["", "function automatic void sample_states(ref logic states [STATES]);"]
    lines += [f"  states[{index}] = {element['path']}.{element['output']};" for index, element in enumerate(flops)]
    lines += ["endfunction", "", "task automatic write_macros(string prefix);", "  int file;",
              "  file = $fopen({prefix, \".registers\"}, \"w\");"]
    for number, element in macro_elements:
        if element["kind"] == "memory":
            lines.append(f"  $writememh($sformatf(\"%s.%0d.memory\", prefix, {number}), {element['path']});")
        else:
            lines.append(f"  $fdisplay(file, \"%h\", {element['path']});")
    lines += ["  $fclose(file);", "endtask"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_reference_include(path, flops, macro_elements, muxes, outputs):
    lines = [
        "// generated by verify/scan/capture_model.py from the netlists",
        "task automatic load_states(ref logic states [STATES]);",
    ]
    for index, element in enumerate(flops):
        pin, inverted = outputs[element["cell"]]
        if pin != element["output"]:
            raise ValueError(f"{element['name']}: the state of {element['cell']} drives {pin}, not {element['output']}")
        lines.append(f"  {element['path']}.u_state.q = {'~' if inverted else ''}states[{index}];")
    lines += ["endtask", "", "logic [1023:0] register_word;", "", "task automatic read_macros(string prefix);",
              "  int file;", "  file = $fopen({prefix, \".registers\"}, \"r\");",
              "  if (file == 0) $fatal(1, \"no file %s.registers\", prefix);"]
    for number, element in macro_elements:
        if element["kind"] == "memory":
            lines.append(f"  $readmemh($sformatf(\"%s.%0d.memory\", prefix, {number}), {element['path']});")
        else:
            lines += [f"  if ($fscanf(file, \"%h\", register_word) != 1) $fatal(1, \"%s.registers ends early\", prefix);",
                      f"  force {element['path']} = register_word[{element['width'] - 1}:0];",
                      f"  release {element['path']};"]
    lines += ["  $fclose(file);", "endtask", ""]

    # copies of the macro state at the load, to see what the capture changes
    for number, element in macro_elements:
        lines.append(f"logic [{element['width'] - 1}:0] loaded_{number} [{element['depth']}];")
    lines += ["", "task automatic keep_macros();"]
    for number, element in macro_elements:
        if element["kind"] == "memory":
            lines.append(f"  for (int i = 0; i < {element['depth']}; i++) loaded_{number}[i] = {element['path']}[i];")
        else:
            lines.append(f"  loaded_{number}[0] = {element['path']};")
    lines += ["endtask", "", "task automatic compare_macros(ref bit changed [ELEMENTS]);"]
    for number, element in macro_elements:
        if element["kind"] == "memory":
            lines.append(f"  for (int i = 0; i < {element['depth']}; i++) "
                         f"if ({element['path']}[i] !== loaded_{number}[i]) changed[{number}] = 1;")
        else:
            lines.append(f"  if ({element['path']} !== loaded_{number}[0]) changed[{number}] = 1;")
    lines += ["endtask", "", "task automatic drive_clock(int domain, logic value);", "  case (domain)"]
    for number, mux in enumerate(muxes):
        lines.append(f"    {number}: force {mux['clock']} = value;")
    lines += ["  endcase", "endtask", "", "task automatic hold_enables();"]
    lines += [f"  force {mux['enable']} = 1'b0;" for mux in muxes]
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="state elements, clock domains and data cones for the capture check")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", action="append", default=[], help="partition netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--chains", required=True, help="chains.json of the trace")
    parser.add_argument("--reference-cells", required=True, help="folder of the reference's cell models")
    parser.add_argument("--out", required=True, help="folder of state.json and the testbench includes")
    parser.add_argument("--scan-clock", default="scan_clk", help="the shift clock port")
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)
    cells.update(read_models(arguments.models))
    partitions = {}
    for path in arguments.partition:
        partitions.update(read_netlist(path))
    tops = read_netlist(arguments.top)
    top = next(module for module in tops.values() if module.name not in partitions)
    partitions.update({name: module for name, module in tops.items() if module is not top})
    design = Design(top, partitions, cells, "scan_in", "scan_out")
    for module in (top, *partitions.values()):
        connect(module, design.cells)

    chains = json.loads(Path(arguments.chains).read_text())
    if chains["errors"]:
        print("capture model: the chain trace failed")
        return 1
    model = Model(design, macro_blocks(arguments.models))
    model.collect()
    model.cones()
    outputs = state_cells(arguments.cells, arguments.reference_cells)
    for cell in sorted({element["cell"] for element in model.elements if element["kind"] in ("scan", "flop")}):
        if cell not in outputs:
            model.errors.append(f"no state primitive in the model of {cell}")
    muxes = domains(model, chains["chains"], arguments.scan_clock)
    roots = {mux["root"] for mux in muxes}

    # sets and clears from another domain, held by loaded flops
    holds = Holds(model, cell_logic(arguments.cells), roots)
    known, pins = holds.solve()
    held = hold_table(model, holds, known, pins, chains["chains"])
    model.errors += holds.errors

    # every input but the clocks is held through a capture
    clock_ports = {element["clock"].split()[0] for element in model.elements
                   if element["clock"] and element["clock"] not in roots}
    for element in model.elements:
        if element["clock"] in roots and clock_ports & set(element["ports"]):
            model.errors.append(f"{element['name']}: the data cone reaches the clock port "
                                f"{sorted(clock_ports & set(element['ports']))[0]}")

    flops = [element for element in model.elements if element["kind"] in ("scan", "flop")]
    macro_elements = [(number, element) for number, element in enumerate(model.elements)
                      if element["kind"] in ("memory", "register")]
    if flops != model.elements[:len(flops)]:
        raise ValueError("flops must come before the macro state")

    # summary of the cones by domain
    counts = {}
    for element in model.elements:
        domain = element["clock"] if element["clock"] in roots else "other"
        crossing = sum(1 for source in element["sources"] + element["async_sources"]
                       if model.elements[source]["clock"] != element["clock"])
        entry = counts.setdefault(domain, [0, 0, 0])
        entry[0] += 1
        entry[1] += crossing > 0
        entry[2] += bool(element["ports"])
    lines = [f"{'clock root':<48} {'elements':>8} {'crossing':>8} {'ports':>5}"]
    for domain, (total, crossing, ports) in sorted(counts.items()):
        lines.append(f"{domain:<48} {total:>8} {crossing:>8} {ports:>5}")
    lines.append(f"{len(held['pins'])} set and clear pins of {len(held['cleared'])} flops come from another domain "
                 f"and are held by {len(held['flops'])} flops:")
    lines.append(f"{'held flop':<56} {'value':>5} {'chain':>5} {'position':>8} {'shifts':>6}")
    for entry in held["flops"]:
        place = ("-", "-", "-") if entry["chain"] is None else (entry["chain"], entry["position"], entry["shifts"])
        lines.append(f"{entry['name']:<56} {entry['value']:>5} {place[0]:>5} {place[1]:>8} {place[2]:>6}")
    lines += [f"error: {error}" for error in model.errors]
    lines.append("capture model: " + ("FAIL" if model.errors else "PASS"))
    print("\n".join(lines))

    out = Path(arguments.out)
    (out / "state.txt").write_text("\n".join(lines) + "\n")
    if model.errors:
        return 1
    records = [{key: value for key, value in element.items() if key not in ("key", "pins", "async_pins", "memories")}
               for element in model.elements]
    (out / "state.json").write_text(json.dumps({"domains": muxes, "elements": records, "held": held}, indent=0))
    write_state_include(out / "state.svh", model.elements, flops, macro_elements, muxes, held)
    write_reference_include(out / "reference.svh", flops, macro_elements, muxes, outputs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
