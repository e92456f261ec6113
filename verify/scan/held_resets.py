import itertools
import re
from pathlib import Path

from netlist import COMMENT
from trace_chains import CLOCK_PIN, ENABLE_PIN

GATE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|not|buf)\s*\(([^;]*)\)\s*;", re.M)
STATE = re.compile(r"^\s*(altos_dff(?:_sr_[01])?)\s*\(([^;]*)\)\s*;", re.M)
CONSTANTS = {"1'b0": 0, "1'b1": 1}

# ports that a test holds high from power-up to the end (Salalah-LRM interface, Scan)
HELD_PORT = re.compile(r"rst_\w+\Z")


def port_value(port):
    return 1 if HELD_PORT.match(port.split("[")[0]) else None


def logic(operator, values):
    if operator in ("and", "nand"):
        value = 0 if 0 in values else None if None in values else 1
    elif operator in ("or", "nor"):
        value = 1 if 1 in values else None if None in values else 0
    elif operator in ("xor", "xnor"):
        value = None if None in values else sum(values) % 2
    else:
        value = values[0]
    if value is not None and operator in ("nand", "nor", "xnor", "not"):
        value = 1 - value
    return value


class CellLogic:
    """The function of one kit cell: its gates, and for a flop the state
    primitive with its clock, data, set and clear inputs."""

    def __init__(self, body):
        self.wires = {}
        self.state = None
        for operator, arguments in GATE.findall(body):
            names = [name.strip() for name in arguments.split(",")]
            self.wires[names[0]] = (operator, names[1:])
        found = STATE.findall(body)
        if len(found) == 1:
            primitive, arguments = found[0]
            names = [name.strip() for name in arguments.split(",")]
            self.state = {"output": names[0], "clock": names[2], "data": names[3],
                          "set": names[4] if primitive != "altos_dff" else None,
                          "clear": names[5] if primitive != "altos_dff" else None}

    def value(self, wire, pins, state=None):
        if wire in CONSTANTS:
            return CONSTANTS[wire]
        pin = wire[len("delayed_"):] if wire.startswith("delayed_") else wire
        if pin in pins:
            return pins[pin]
        if self.state and wire == self.state["output"]:
            return state
        if wire not in self.wires:
            return None
        operator, inputs = self.wires[wire]
        return logic(operator, [self.value(name, pins, state) for name in inputs])

    def output(self, pin, pins, state=None):
        return self.value(pin, pins, state)

    def stored(self, pins):
        """The state that a clock edge stores, or None if unknown."""
        return self.value(self.state["data"], pins)

    def cleared(self, pins):
        """1 if a set or clear is active, 0 if neither is, None if unknown."""
        values = [self.value(self.state[kind], pins) for kind in ("set", "clear") if self.state[kind]]
        return logic("or", values) if values else 0

    def inactive(self, pins):
        """The values of the set and clear pins with both inactive."""
        for values in itertools.product((0, 1), repeat=len(pins)):
            if self.cleared(dict(zip(pins, values))) == 0:
                return dict(zip(pins, values))
        return None


def cell_logic(paths):
    cells = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            cells[match.group(1)] = CellLogic(match.group(3).split("specify")[0])
    return cells


class Holds:
    """Proves that the asynchronous sets and clears that come from another
    capture domain stay inactive through a capture, once the flops that drive
    them are loaded with fixed values.

    The driving flops are found backwards from each such pin, and every one of
    them must keep its value from its own D pin, with its own set and clear
    inactive, or must get no clock. The proof then evaluates every pin again,
    forwards, with only those flops and the held ports known."""

    def __init__(self, model, functions, roots):
        self.model = model
        self.design = model.design
        self.functions = functions
        self.roots = roots
        self.errors = []

    # forward evaluation, with unknown for every flop not in known
    def net(self, context, net, known, memo):
        key = (context, net)
        if key in memo:
            return memo[key]
        memo[key] = None
        value = self.driver_value(context, net, known, memo)
        memo[key] = value
        return value

    def driver_value(self, context, net, known, memo):
        design = self.design
        if net in CONSTANTS:
            return CONSTANTS[net]
        drivers = design.module(context).drivers.get(net, [])
        if len(drivers) != 1:
            return None
        index, pin = drivers[0]
        if index is None:
            if not context:
                return port_value(pin)
            outer = design.instance(context[:-1], context[-1]).pins.get(pin)
            return None if outer is None else self.net(context[:-1], outer, known, memo)
        instance = design.module(context).instances[index]
        cell = design.cells[instance.cell]
        if cell.kind in ("scan", "flop"):
            return known.get(self.model.index[(context, instance.name, None)])
        if cell.kind == "macro":
            return None
        if cell.kind == "partition":
            return self.net((*context, instance.name), design.partitions[instance.cell].net(pin), known, memo)
        function = self.functions.get(instance.cell)
        if function is None:
            return None
        pins = {name: self.net(context, inner, known, memo) for name, inner in instance.pins.items()
                if name != pin and cell.direction(name) == "input"}
        return function.output(pin, pins)

    def pins(self, element, known, memo):
        context, name, _ = element["key"]
        instance = self.design.instance(context, name)
        cell = self.design.cells[instance.cell]
        values = {pin: self.net(context, net, known, memo) for pin, net in instance.pins.items()
                  if cell.direction(pin) == "input"}
        if cell.kind == "scan":
            values[ENABLE_PIN] = 0
        return values

    def clocked(self, element, known, memo):
        context, name, _ = element["key"]
        net = self.design.instance(context, name).pins.get(CLOCK_PIN)
        return self.net(context, net, known, memo) is None

    def inactive(self, element):
        return self.functions[element["cell"]].inactive(element["async_pins"])

    # backward search for values that make a net take a value
    def justify(self, context, net, value, known, depth=0):
        if depth > 200:
            return None
        if self.net(context, net, known, {}) == value:
            return known
        design = self.design
        if net in CONSTANTS:
            return None
        drivers = design.module(context).drivers.get(net, [])
        if len(drivers) != 1:
            return None
        index, pin = drivers[0]
        if index is None:
            if not context:
                return None
            outer = design.instance(context[:-1], context[-1]).pins.get(pin)
            return None if outer is None else self.justify(context[:-1], outer, value, known, depth + 1)
        instance = design.module(context).instances[index]
        cell = design.cells[instance.cell]
        if cell.kind in ("scan", "flop"):
            element = self.model.index[(context, instance.name, None)]
            if element in known:
                return None
            return self.keep({**known, element: value}, element, depth + 1)
        if cell.kind == "partition":
            inner = (*context, instance.name)
            return self.justify(inner, design.partitions[instance.cell].net(pin), value, known, depth + 1)
        function = self.functions.get(instance.cell)
        if cell.kind == "macro" or function is None:
            return None
        inputs = [name for name in instance.pins if name != pin and cell.direction(name) == "input"]
        for count in range(1, len(inputs) + 1):
            for chosen in itertools.combinations(inputs, count):
                for values in itertools.product((0, 1), repeat=count):
                    trial = dict(zip(chosen, values))
                    if function.output(pin, trial) != value:
                        continue
                    found = known
                    for name, wanted in trial.items():
                        found = self.justify(context, instance.pins[name], wanted, found, depth + 1)
                        if found is None:
                            break
                    if found is not None:
                        return found
        return None

    def keep(self, known, element_number, depth):
        """Values that keep a flop at its known value: its set and clear
        inactive and, if it is clocked, its D pin storing the same value."""
        element = self.model.elements[element_number]
        context, name, _ = element["key"]
        instance = self.design.instance(context, name)
        function = self.functions[element["cell"]]
        wanted = next((state for state in (0, 1)
                       if function.output(element["output"], {}, state) == known[element_number]), None)
        inactive = self.inactive(element)
        if wanted is None or inactive is None:
            return None
        for pin, value in inactive.items():
            if pin not in instance.pins:
                return None
            known = self.justify(context, instance.pins[pin], value, known, depth)
            if known is None:
                return None
        if not self.clocked(element, known, {}):
            return known
        pins = {ENABLE_PIN: 0} if element["kind"] == "scan" else {}
        data = next((value for value in (0, 1) if function.stored({**pins, "D": value}) == wanted), None)
        if data is None:
            return None
        return self.justify(context, instance.pins["D"], data, known, depth)

    def required(self):
        """Each set or clear pin of a capture-domain flop whose cone reaches
        an element of another domain."""
        found = []
        elements = self.model.elements
        for number, element in enumerate(elements):
            if element["clock"] not in self.roots or not element["async_pins"]:
                continue
            context, name, _ = element["key"]
            instance = self.design.instance(context, name)
            for pin in element["async_pins"]:
                sources = self.model.cone(context, instance.pins[pin])[0]
                others = sorted({elements[source]["clock"] for source in sources
                                 if elements[source]["clock"] != element["clock"]})
                if others:
                    found.append((number, pin, others))
        return found

    def solve(self):
        elements = self.model.elements
        pins = self.required()
        known = {}
        failed = set()
        for number, pin, others in pins:
            element = elements[number]
            context, name, _ = element["key"]
            inactive = self.inactive(element)
            found = None
            if inactive is not None:
                found = self.justify(context, self.design.instance(context, name).pins[pin], inactive[pin], known)
            if found is None:
                self.errors.append(f"the {pin} pin of {element['name']} comes from {', '.join(others)} and cannot be "
                                   f"held inactive by loaded flops that keep their values")
                failed.add((number, pin))
            else:
                known = found
        self.prove(known, [entry for entry in pins if entry[:2] not in failed])
        return known, pins

    def prove(self, known, pins):
        memo = {}
        elements = self.model.elements
        for number, pin, _ in pins:
            element = elements[number]
            inactive = self.inactive(element)
            if inactive is None or self.pins(element, known, memo).get(pin) != inactive[pin]:
                self.errors.append(f"the {pin} pin of {element['name']} is not proven inactive")
        for number, value in sorted(known.items()):
            element = elements[number]
            function = self.functions[element["cell"]]
            values = self.pins(element, known, memo)
            if function.cleared(values) != 0:
                self.errors.append(f"held flop {element['name']}: a set or clear is not proven inactive")
            if self.clocked(element, known, memo) and function.output(element["output"], {},
                                                                     function.stored(values)) != value:
                self.errors.append(f"held flop {element['name']}: its D pin does not keep it at {value}")

    def settle(self, known, scan):
        """For a non-scan held flop, the shift pulses before the end of the
        load from which its inputs must already hold; for a scan flop, the
        last pulses of the load through which it must hold."""
        elements = self.model.elements
        inputs = {}
        for number in known:
            element = elements[number]
            inputs[number] = {source for source in element["sources"] + element["async_sources"] if source in known}
        depth = {}

        def pulses(number, active=()):
            if number in depth:
                return depth[number]
            if number in active:
                self.errors.append(f"held flop {elements[number]['name']} is in a loop of non-scan flops")
                return 0
            inner = [pulses(source, (*active, number)) for source in inputs[number] if source not in scan]
            depth[number] = 1 + max(inner, default=0)
            return depth[number]

        shifts = {}
        for number in known:
            if number in scan:
                continue
            for source in inputs[number]:
                if source in scan:
                    shifts[source] = max(shifts.get(source, 1), pulses(number) + 1)
        return {number: shifts.get(number, 1) for number in known if number in scan}
