import re
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PORTLESS = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.M)
SCALAR_WIRE = re.compile(r"^[ \t]*wire[ \t]+[^\[;\n]*;[ \t]*\n", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")


@dataclass
class Cell:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    kind: str = "logic"
    memories: dict = field(default_factory=dict)

    def direction(self, pin):
        return self.ports.get(pin.split("[")[0])


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    loads: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)
    alias: dict = field(default_factory=dict)
    by_name: dict = field(default_factory=dict)

    def net(self, name):
        return self.alias.get(name, name)


def hierarchical(names):
    parts = []
    for name in names:
        parts.append(name if SIMPLE_NAME.match(name) else "\\" + name + " ")
    return ".".join(parts)


def bit_names(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_cells(paths):
    cells = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, _, body = match.groups()
            cell = Cell(name)
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    cell.ports[port.strip()] = direction
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
            if "SI" in cell.ports and "SE" in cell.ports and any(gate.startswith("altos_dff") for gate in gates):
                cell.kind = "scan"
            elif any(gate.startswith("altos_latch") for gate in gates):
                cell.kind = "latch"
            elif any(gate.startswith("altos_dff") for gate in gates):
                cell.kind = "flop"
            elif gates == ["buf"] and len(cell.ports) == 2:
                cell.kind = "buffer"
            elif gates == ["not"] and len(cell.ports) == 2:
                cell.kind = "inverter"
            cells[name] = cell
    return cells


def read_models(paths):
    cells = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            cell = Cell(name, kind="macro")
            for direction, high, low, port in re.findall(
                    r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
                cell.ports[port] = direction
                cell.ranges[port] = (int(high), int(low)) if high else None
            for high, low, memory, depth in re.findall(r"\blogic\s*\[(\d+):(\d+)\]\s*(\w+)\s*\[(\d+)\]\s*;", body):
                cell.memories[memory] = (int(high) - int(low) + 1, int(depth))
            cells[name] = cell
    return cells


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def skip_statement(self):
        while self.take() != ";":
            pass

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return bit_names(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return bit_names(name, module.ranges.get(name))

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                span = self.span()
                while True:
                    name = self.name()
                    module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = self.name()
                if self.peek() == "#":
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                instance = Instance(self.name(), cell)
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlist(path):
    text = Path(path).read_text()
    text = PORTLESS.sub("", text)
    text = SCALAR_WIRE.sub("", text)
    text = COMMENT.sub("", text)
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def pin_bits(cell, pin, count):
    span = cell.ranges.get(pin) if cell else None
    names = bit_names(pin, span)
    if len(names) < count:
        raise ValueError(f"pin {pin} of {cell.name if cell else '?'} has {len(names)} bits, {count} connected")
    return names[len(names) - count:]


def connect(module, cells):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in module.assigns:
        for a, b in zip(reversed(left), reversed(right)):
            root_a, root_b = find(a), find(b)
            if root_a != root_b:
                # ports name the net, so that the scan ports are found by name
                if root_a.startswith("1'b") or (root_b in module.ports or root_b.split("[")[0] in module.ports):
                    root_a, root_b = root_b, root_a
                parent[root_b] = root_a
    module.alias = {net: find(net) for net in parent}

    loads = defaultdict(list)
    drivers = defaultdict(list)
    for port, direction in module.ports.items():
        for bit in bit_names(port, module.ranges.get(port)):
            (drivers if direction == "input" else loads)[module.net(bit)].append((None, bit))
    for index, instance in enumerate(module.instances):
        module.by_name[instance.name] = index
        cell = cells.get(instance.cell)
        connected = {}
        for pin, bits in instance.pins.items():
            direction = cell.direction(pin) if cell else None
            for name, net in zip(pin_bits(cell, pin, len(bits)), bits):
                net = module.net(net)
                connected[name] = net
                if direction == "output":
                    drivers[net].append((index, name))
                else:
                    loads[net].append((index, name))
        instance.pins = connected
    module.loads = loads
    module.drivers = drivers
