import json
import re
import sys
from collections import defaultdict

netlist_file, design_file, models_file, source, port = sys.argv[1:]


def stop(message):
    sys.exit(f"rewire_scan_enable: {message}")


def kind(model):
    ports = model["ports"]
    inputs = [name for name in ports if ports[name]["direction"] == "input"]
    outputs = [name for name in ports if ports[name]["direction"] == "output"]
    cells = list(model["cells"].values())
    if len(inputs) == 1 and len(outputs) == 1:
        input_bits = ports[inputs[0]]["bits"]
        output_bits = ports[outputs[0]]["bits"]
        if not cells and input_bits == output_bits:
            return "buffer"
        if len(cells) == 1 and cells[0]["type"] == "$_NOT_" and cells[0]["connections"] == {"A": input_bits, "Y": output_bits}:
            return "inverter"
    if {"SE", "SI"} <= set(inputs) and any(cell["type"].startswith("$_DFF") for cell in cells):
        return "scan flop"
    return "other"


modules = json.load(open(design_file))["modules"]
tops = [module for module in modules.values() if "blackbox" not in module["attributes"]]
if len(tops) != 1:
    stop(f"{design_file} holds {len(tops)} modules besides the cells")
top = tops[0]
models = json.load(open(models_file))["modules"]

# drivers and loads of each net
drivers = defaultdict(list)
loads = defaultdict(list)
for name, info in top["ports"].items():
    for bit in info["bits"]:
        (loads if info["direction"] == "output" else drivers)[bit].append(("port", name))
for name, cell in top["cells"].items():
    if cell["connections"] and "port_directions" not in cell:
        stop(f"the pins of {name} ({cell['type']}) have no directions")
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"][pin]
        for bit in bits:
            if direction != "input":
                drivers[bit].append((name, pin))
            if direction != "output":
                loads[bit].append((name, pin))

instance, pin = source.rsplit("/", 1)
if instance not in top["cells"]:
    stop(f"{instance} is not in the netlist")
if top["ports"].get(port, {}).get("direction") != "input":
    stop(f"{port} is not an input")

# the enable tree, through buffers and inverters
rewired = []
kept = []
seen = set()
pending = [(bit, (instance, pin), False) for bit in top["cells"][instance]["connections"][pin]]
while pending:
    bit, driver, inverted = pending.pop()
    if bit in seen:
        stop(f"the tree of {source} runs in a loop at {driver[0]}")
    seen.add(bit)
    if drivers[bit] != [driver]:
        stop(f"the net of {driver[0]}/{driver[1]} is driven by {drivers[bit]}")

    enables = []
    others = []
    for name, load in loads[bit]:
        cell = top["cells"].get(name)
        if cell is None:
            others.append(f"port {load}")
            continue
        if cell["type"] not in models:
            stop(f"{name}: {cell['type']} has no model")
        what = kind(models[cell["type"]])
        if what in ("buffer", "inverter"):
            (output,) = [pin_name for pin_name, direction in cell["port_directions"].items() if direction == "output"]
            next_inverted = inverted != (what == "inverter")
            pending += [(next_bit, (name, output), next_inverted) for next_bit in cell["connections"][output]]
        elif what == "scan flop" and load == "SE":
            if inverted:
                stop(f"{name}/SE takes the complement of {source}")
            enables.append(name)
        else:
            others.append(f"{name}/{load}")
    # the mux's own gates may share a net with scan enables; they keep the flop's output
    rewired += enables
    kept += others

if not rewired:
    stop(f"{source} drives no scan enable")

# the edit, pin by pin
waiting = set(rewired)


def rewire(match):
    head, name, pins, tail = match.groups()
    if name.lstrip("\\") not in waiting:
        return match.group(0)
    waiting.remove(name.lstrip("\\"))
    pins, count = re.subn(r"\.SE\([^()]*\)", f".SE({port})", pins)
    if count != 1:
        stop(f"{name} has {count} SE pins in the text")
    return head + pins + tail


instance_statement = re.compile(r"^( *\S+ +(\\\S+|\S+) *\()(.*?)(\);)$", re.M | re.S)
text = instance_statement.sub(rewire, open(netlist_file).read())
if waiting:
    stop(f"{len(waiting)} flops were not found in the text, such as {sorted(waiting)[0]}")
open(netlist_file, "w").write(text)
print(f"rewire_scan_enable: {len(rewired)} SE pins from {source} to {port}; left on the tree: {', '.join(kept)}")
