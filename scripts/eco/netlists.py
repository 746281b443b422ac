# ============================================================================
# netlists.py: cell functions, netlists and bit-parallel simulation
# ============================================================================

import gzip
import hashlib
import os
import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_GROUP = re.compile(r'^\s*([A-Za-z_]+)\s*\((.*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*(.*?)\s*;?\s*$')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        self.state = None
        self.next_state = None
        self.buses = {}
        self.compiled = {}

    def __repr__(self):
        return f"Cell({self.name}, {self.kind})"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        bus_types = {}
        stack = []
        cell = None
        pin = None
        bus = None
        pending = ""
        with open_text(path) as stream:
            for line in stream:
                if line.rstrip().endswith("\\"):
                    pending += line.rstrip()[:-1]
                    continue
                line = pending + line
                pending = ""
                stripped = line.strip()
                if not stripped or stripped.startswith("/*") or stripped.startswith("*"):
                    continue
                if "{" in line and not stripped.startswith("}"):
                    group = LIBERTY_GROUP.match(line)
                    kind, name = (group.group(1), group.group(2).strip().strip('"')) if group else ("other", "")
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        # Of two cells with one name the first file counts
                        cell = None if name in cells else cells.setdefault(name, Cell(name))
                    elif cell is not None and kind == "pin" and stack[-2][0] == "cell":
                        pin = {"name": name, "direction": None, "function": None}
                    elif cell is not None and kind == "bus" and stack[-2][0] == "cell":
                        bus = {"name": name, "direction": None, "type": None}
                    elif cell is not None and kind in ("ff", "latch") and stack[-2][0] == "cell":
                        names = [part.strip() for part in name.split(",")]
                        cell.state = names
                        cell.kind = "flop" if kind == "ff" else "latch"
                    elif kind == "type" and len(stack) == 2:
                        bus_types[name] = {}
                    if line.count("}") >= line.count("{"):
                        closed = stack.pop()
                        if closed[0] == "pin":
                            pin = None
                    continue
                if stripped.startswith("}"):
                    closed = stack.pop() if stack else None
                    if closed is None:
                        continue
                    if cell is not None and closed[0] == "pin" and pin is not None and stack[-1][0] == "cell":
                        add_pin(cell, pin["name"], pin["direction"], pin["function"])
                        pin = None
                    elif cell is not None and closed[0] == "bus" and bus is not None:
                        add_bus(cell, bus, bus_types)
                        bus = None
                    elif closed[0] == "cell" and len(stack) == 1:
                        cell = None
                    continue
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if not attribute or not stack:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip().strip('"').strip()
                where = stack[-1][0]
                if where == "type" and len(stack) == 2:
                    bus_types[stack[-1][1]][key] = value
                elif cell is None:
                    continue
                elif where == "pin" and pin is not None:
                    if key == "direction":
                        pin["direction"] = value
                    elif key in ("function", "state_function"):
                        pin["function"] = value
                elif where == "bus" and bus is not None:
                    if key == "direction":
                        bus["direction"] = value
                    elif key == "bus_type":
                        bus["type"] = value
                elif where in ("ff", "latch") and key == "next_state":
                    cell.next_state = value
                elif where in ("ff", "latch") and key == "data_in":
                    cell.next_state = value
                elif where == "cell" and key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
    for cell in cells.values():
        if cell.kind == "logic" and any(cell.functions.get(pin) is None for pin in cell.outputs):
            cell.kind = "block"
        if cell.kind == "logic" and cell.outputs and all(cell.functions[pin] in ("0", "1") for pin in cell.outputs):
            cell.kind = "tie"
    return cells


def add_pin(cell, name, direction, function):
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs.append(name)
        cell.functions[name] = function


def add_bus(cell, bus, bus_types):
    shape = bus_types.get(bus["type"], {})
    first = int(shape.get("bit_from", 0))
    last = int(shape.get("bit_to", 0))
    step = -1 if first > last else 1
    bits = [f"{bus['name']}[{index}]" for index in range(first, last + step, step)]
    cell.buses[bus["name"]] = bits
    for bit in bits:
        add_pin(cell, bit, bus["direction"], None)


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}: no token at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = product()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, product())
        return node

    tree = either()
    if index != len(tokens):
        raise ValueError(f"function {text!r}: trailing tokens")
    return tree


def python_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def function_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                function_pins(child, found)
    return found


def compile_function(text):
    tree = parse_function(text)
    pins = function_pins(tree)
    names = {pin: f"v{index}" for index, pin in enumerate(pins)}
    arguments = ", ".join(names[pin] for pin in pins)
    code = f"lambda M, {arguments}: {python_expression(tree, names)}" if pins else f"lambda M: {python_expression(tree, names)}"
    return pins, eval(code)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(.)",
    re.S,
)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:]))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", int(number)))
        elif symbol is not None:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else max(1, number.bit_length())
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path=None):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = {}
        self.assigns = []
        if path is not None:
            with open(path) as stream:
                self.parse(tokenize(stream.read()))

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name in self.buses:
                msb, lsb = self.buses[name]
            else:
                return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse(self, tokens):
        position = 0

        def expect(symbol):
            nonlocal position
            value = tokens[position][1]
            if value != symbol:
                raise ValueError(f"{self.path}: expected {symbol!r}, found {value!r}")
            position += 1

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if kind == "sym" and value == "{":
                position += 1
                parts = []
                while True:
                    parts.extend(expression())
                    kind, value = tokens[position]
                    position += 1
                    if value == "}":
                        return parts
                    if value != ",":
                        raise ValueError(f"{self.path}: bad concatenation near {value!r}")
            if kind == "const":
                position += 1
                return constant_bits(value)
            if kind == "sym" and value == ")":
                return []
            position += 1
            if position < len(tokens) and tokens[position] == ("sym", "["):
                msb = tokens[position + 1][1]
                if tokens[position + 2] == ("sym", ":"):
                    lsb = tokens[position + 3][1]
                    position += 5
                    return self.bits(value, msb, lsb)
                position += 3
                return [f"{value}[{msb}]"]
            return self.bits(value)

        while position < len(tokens):
            kind, value = tokens[position]
            if value == "module":
                self.module = tokens[position + 1][1]
                while tokens[position] != ("sym", ";"):
                    position += 1
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == ("sym", "["):
                    msb, lsb = tokens[position + 1][1], tokens[position + 3][1]
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    if value != "wire":
                        self.ports[name] = value
                        self.port_order.append(name)
                    kind, symbol = tokens[position]
                    position += 1
                    if symbol == ";":
                        break
            elif value == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                self.assigns.extend(zip(left, right))
            elif value == "endmodule":
                position += 1
            elif kind == "id":
                cell = value
                name = tokens[position + 1][1]
                position += 2
                instance = Instance(cell, name)
                expect("(")
                while tokens[position] != ("sym", ")"):
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    instance.pins[pin] = expression()
                    expect(")")
                    if tokens[position] == ("sym", ","):
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise ValueError(f"{self.path}: instance {name} twice")
                self.instances[name] = instance
            else:
                raise ValueError(f"{self.path}: unparsed {value!r} at token {position}")

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            if self.ports[name] == direction:
                bits.extend(self.bits(name))
        return bits


# ----------------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------------

# Register instances pair by the RTL name, without the tag that synthesis
# appends for the kind of flop.
REGISTER_TAG = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    return REGISTER_TAG.sub("", name)


class Stimulus:
    """Values of the free variables, drawn from their names."""

    def __init__(self, seed, words):
        self.seed = seed
        self.words = words
        self.width = 64 * words
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def value(self, name):
        value = self.cache.get(name)
        if value is None:
            value = self.draw(name)
            self.cache[name] = value
        return value

    # A quarter of the words are uniform, and the rest lean to 0 or to 1
    # by 3, 7 and 15 to 1, so that wide products and sums also toggle.
    def draw(self, name):
        digest = hashlib.blake2b(f"{self.seed}:{name}".encode(), digest_size=8).digest()
        state = int.from_bytes(digest, "little") | 1
        value = 0
        for word in range(self.words):
            lean = word % 8
            bits = self.random_word(state, word, 0)
            for depth in range(1, (lean // 2) + 1 if lean else 1):
                other = self.random_word(state, word, depth)
                bits = bits & other if lean % 2 else bits | other
            value |= bits << (64 * word)
        return value

    @staticmethod
    def random_word(state, word, depth):
        data = f"{state}:{word}:{depth}".encode()
        return int.from_bytes(hashlib.blake2b(data, digest_size=8).digest(), "little")


class Model:
    """A netlist bound to its cell functions, simulated on a stimulus."""

    def __init__(self, netlist, cells, constants=None, named_ties=()):
        self.netlist = netlist
        self.cells = cells
        self.constants = dict(constants or {})
        self.named_ties = set(named_ties)
        self.driver = {}
        self.loads = {}
        self.order = []
        self.sources = {}
        self.alias = {}
        self.register_names = {}

        for left, right in netlist.assigns:
            self.alias[left] = right

        for name in netlist.port_bits("input"):
            self.driver[name] = ("port", name)
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise KeyError(f"{netlist.path}: cell {instance.cell} of {instance.name} has no Liberty view")
            for pin, nets in self.pin_bits(instance, cell):
                if pin in cell.outputs:
                    for net in nets:
                        if net.startswith("1'b"):
                            continue
                        if net in self.driver:
                            raise ValueError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)
                elif pin in cell.inputs:
                    for net in nets:
                        self.loads.setdefault(self.resolve(net), []).append((instance.name, pin))
        for name in netlist.port_bits("output"):
            self.loads.setdefault(self.resolve(name), []).append(("port", name))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {net}")
        return net

    @staticmethod
    def pin_bits(instance, cell):
        buses = cell.buses
        for pin, nets in instance.pins.items():
            if pin in buses:
                bits = buses[pin]
                if len(bits) != len(nets):
                    raise ValueError(f"{instance.name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    yield bit, [net]
            else:
                if len(nets) > 1:
                    raise ValueError(f"{instance.name}.{pin}: {len(nets)} nets on a one-bit pin")
                yield pin, nets

    def pin_net(self, instance_name, pin):
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.cell]
        for bit, nets in self.pin_bits(instance, cell):
            if bit == pin:
                return self.resolve(nets[0]) if nets else None
        return None

    def instance_kind(self, instance_name):
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.cell]
        if instance_name in self.named_ties:
            return "named_tie"
        return cell.kind

    # ------------------------------------------------------------------
    # Values
    # ------------------------------------------------------------------

    def simulate(self, stimulus, port_values=None):
        port_values = port_values or {}
        mask = stimulus.mask
        values = {}
        netlist = self.netlist

        def constant(net):
            return mask if net == "1'b1" else 0

        for name in netlist.port_bits("input"):
            if name in port_values:
                values[name] = mask if port_values[name] else 0
            else:
                values[name] = stimulus.value(f"port:{name}")

        pending = []
        for instance in netlist.instances.values():
            if instance.name not in self.driver_instances():
                continue
            cell = self.cells[instance.cell]
            kind = self.instance_kind(instance.name)
            if kind == "named_tie":
                for pin in cell.outputs:
                    net = self.pin_net(instance.name, pin)
                    if net is not None:
                        values[net] = stimulus.value(f"tie:{instance.name}")
            elif kind == "tie":
                for pin in cell.outputs:
                    net = self.pin_net(instance.name, pin)
                    if net is not None:
                        values[net] = mask if cell.functions[pin] == "1" else 0
            elif kind in ("flop", "latch"):
                key = self.register_names.get(instance.name) or register_key(instance.name)
                state = stimulus.value(f"reg:{key}")
                for pin in cell.outputs:
                    net = self.pin_net(instance.name, pin)
                    if net is None:
                        continue
                    function = cell.functions[pin].strip()
                    if function == cell.state[0]:
                        values[net] = state
                    elif len(cell.state) > 1 and function == cell.state[1]:
                        values[net] = mask ^ state
                    else:
                        raise ValueError(f"{cell.name}.{pin}: output {function!r} is not a state")
            elif kind == "gate":
                for pin in cell.outputs:
                    net = self.pin_net(instance.name, pin)
                    if net is not None:
                        values[net] = stimulus.value(f"gate:{instance.name}")
            elif kind == "block":
                for pin in cell.outputs:
                    net = self.pin_net(instance.name, pin)
                    if net is not None:
                        values[net] = stimulus.value(f"block:{instance.name}/{pin}")
            else:
                pending.append(instance)

        for net, value in self.constants.items():
            values[net] = mask if value else 0

        for instance, cell, pin, net, function, inputs in self.logic_order(pending):
            arguments = []
            for input_net in inputs:
                if input_net is None:
                    raise ValueError(f"{instance.name}: input of {pin} unconnected")
                if input_net.startswith("1'b"):
                    arguments.append(constant(input_net))
                else:
                    arguments.append(values[input_net])
            if net not in self.constants:
                values[net] = function(mask, *arguments)
        for left, right in netlist.assigns:
            values[left] = constant(right) if right.startswith("1'b") else values.get(self.resolve(right), 0)
        self.values = values
        self.mask = mask
        return values

    def driver_instances(self):
        found = getattr(self, "_driver_instances", None)
        if found is None:
            found = {source[0] for source in self.driver.values()}
            self._driver_instances = found
        return found

    def logic_order(self, pending):
        order = getattr(self, "_logic_order", None)
        if order is not None:
            return order
        items = []
        produced = {}
        for instance in pending:
            cell = self.cells[instance.cell]
            for pin in cell.outputs:
                net = self.pin_net(instance.name, pin)
                if net is None:
                    continue
                if pin not in cell.compiled:
                    cell.compiled[pin] = compile_function(cell.functions[pin])
                pins, function = cell.compiled[pin]
                inputs = [self.pin_net(instance.name, input_pin) for input_pin in pins]
                item = (instance, cell, pin, net, function, inputs)
                items.append(item)
                produced[net] = item
        order = []
        state = {}
        for item in items:
            stack = [(item, 0)]
            while stack:
                current, step = stack.pop()
                net = current[3]
                if state.get(net) == 2:
                    continue
                inputs = current[5]
                if step == 0:
                    if state.get(net) == 1:
                        raise ValueError(f"{self.netlist.path}: combinational loop through {net}")
                    state[net] = 1
                if step < len(inputs):
                    stack.append((current, step + 1))
                    child = produced.get(inputs[step])
                    if child is not None and state.get(child[3]) != 2:
                        if state.get(child[3]) == 1:
                            raise ValueError(f"{self.netlist.path}: combinational loop through {child[3]}")
                        stack.append((child, 0))
                else:
                    state[net] = 2
                    order.append(current)
        self._logic_order = order
        return order

    def next_state(self, instance_name, values=None):
        values = self.values if values is None else values
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.cell]
        if "next_state" not in cell.compiled:
            cell.compiled["next_state"] = compile_function(cell.next_state)
        pins, function = cell.compiled["next_state"]
        arguments = []
        for pin in pins:
            net = self.pin_net(instance_name, pin)
            if net is None:
                raise ValueError(f"{instance_name}: {pin} unconnected")
            arguments.append(self.mask if net == "1'b1" else 0 if net == "1'b0" else values[net])
        return function(self.mask, *arguments)

    def net_value(self, net, values=None):
        values = self.values if values is None else values
        if net == "1'b1":
            return self.mask
        if net == "1'b0":
            return 0
        return values[self.resolve(net)]


def kit_liberty_files(flow_home, corner="SS", flavors=("R", "L", "SL")):
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in flavors:
        for group, release in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                               ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")):
            files.append(os.path.join(directory, f"asap7sc7p5t_{group}_{flavor}VT_{corner}_nldm_{release}"))
    for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
        files.append(os.path.join(directory, f"{macro}.lib"))
    return files
