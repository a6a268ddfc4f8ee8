# Gate-level netlist and Liberty reader

import gzip
import re
import sys


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.ff = None
        self.latch = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def sequential(self):
        return self.ff is not None or self.latch or self.clock_gate

    def is_macro(self):
        # A cell whose outputs have no function and which has no state group is a macro
        return not self.sequential and not any(pin in self.functions for pin in self.outputs)

    def buffer_sense(self):
        # Return +1 for a buffer, -1 for an inverter, None for anything else
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        function = function.strip("()")
        if function == source:
            return 1
        if function in (f"!{source}", f"{source}'", f"!({source})"):
            return -1
        return None


LIBERTY_TABLE = re.compile(r'\b(?:values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;?')

LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\(\s*(?P<args>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;',
    re.S)


def read_liberty(paths, cells=None, log=print):
    cells = {} if cells is None else cells
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        # Drop comments and tables, which are most of the text and carry nothing needed here
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = LIBERTY_TABLE.sub("", text)
        stack = []
        cell = None
        pin = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                group = match.group("group")
                name = match.group("args").strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                    found += 1
                elif cell and group in ("pin", "bus") and len(stack) == 3:
                    pin = name
                elif cell and group == "ff" and len(stack) == 3:
                    variables = [part.strip() for part in name.split(",")]
                    cell.ff = {"variables": variables}
                elif cell and group == "latch" and len(stack) == 3:
                    cell.latch = True
                elif cell and group == "statetable" and len(stack) == 3:
                    cell.latch = True
            elif match.group("close"):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                group, _ = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
                elif group in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif match.group("key") and cell is not None:
                key = match.group("key")
                value = match.group("value").strip().strip('"')
                depth = len(stack)
                if depth == 2:
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                elif depth == 3 and pin is not None and stack[-1][0] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                elif depth == 3 and stack[-1][0] == "ff" and cell.ff is not None:
                    cell.ff[key] = value
        if stack:
            fail(f"{path}: file ends inside group {stack[-1][0]}")
        if not found:
            fail(f"{path}: no cell found")
        log(f"read {found} cells from {path}")
    return cells


# Boolean functions of Liberty

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = parse_xor() | value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value = value ^ parse_and()
        return value

    def parse_and():
        value = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = parse_unary() & value
        return value

    def parse_unary():
        if peek() == "!":
            take()
            value = 1 - parse_unary()
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced function {expression}")
            return value
        if token in ("0", "1"):
            return int(token)
        if token not in values:
            fail(f"function {expression} names {token}, which has no value")
        return values[token]

    result = parse_or()
    if position != len(tokens):
        fail(f"cannot parse function {expression}")
    return result


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{};:,.=#])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction):
        bits = []
        for name, port_direction in self.ports.items():
            if port_direction == direction:
                bits.extend(self.expand(name))
        return bits

    def expand(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            fail(f"unexpected character {match.group()!r} in the netlist")
        tokens.append((kind, match.group(kind)))
    return tokens


def read_verilog(path, log=print):
    with open_text(path) as handle:
        text = handle.read()
    tokens = tokenize_verilog(text)
    modules = []
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: file ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected {expected!r}, found {token[1]!r} near token {position}")
        return token

    def identifier():
        kind, value = take()
        if kind not in ("name", "escaped"):
            fail(f"{path}: expected a name, found {value!r} near token {position}")
        return value

    def constant_bits(text_value):
        match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text_value)
        if not match:
            width = 32
            value = int(text_value)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "number":
            take()
            return constant_bits(value)
        name = identifier()
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.expand(name)

    def declaration(module, direction):
        msb = lsb = None
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
        while True:
            name = identifier()
            if msb is not None:
                module.buses[name] = (msb, lsb)
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            if peek()[1] == ",":
                take(",")
                continue
            take(";")
            return

    while position < len(tokens):
        kind, value = take()
        if value != "module":
            fail(f"{path}: expected module, found {value!r}")
        module = Netlist()
        module.name = identifier()
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                take()
            take(")")
        take(";")
        while True:
            kind, value = peek()
            if value is None:
                fail(f"{path}: file ends inside module {module.name}")
            if value == "endmodule":
                take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                take()
                declaration(module, value)
            elif value == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = identifier()
                if peek()[1] == "#":
                    fail(f"{path}: parameterized instance of {cell} in a netlist")
                instance = Instance(identifier(), cell)
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    bits = [] if peek()[1] == ")" else expression(module)
                    take(")")
                    instance.pins[pin] = bits
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
            else:
                fail(f"{path}: cannot parse {value!r} near token {position}")
        modules.append(module)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, but a flat netlist of one module is expected")
    chosen = modules[0]
    log(f"read {path}: module {chosen.name}, {len(chosen.instances)} instances, "
        f"{len(chosen.ports)} ports")
    return chosen


# Connectivity

class Connectivity:
    # Nets joined by assign statements are merged into one net under the left name's root
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.drivers = {}
        self.loads = {}
        self.pin_bits = {}
        # Skip physical cells (taps, fill, decap), which have no Liberty view and no pins
        self.physical = [instance for instance in netlist.instances
                         if instance.cell not in cells and not instance.pins]
        skipped = {id(instance) for instance in self.physical}
        self.instances = [instance for instance in netlist.instances if id(instance) not in skipped]
        missing = sorted({instance.cell for instance in self.instances} - set(cells))
        if missing:
            fail(f"no Liberty cell for {', '.join(missing[:8])}"
                 + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
        for port in netlist.port_bits("input"):
            self.drivers.setdefault(self.root(port), []).append((None, port))
        for port in netlist.port_bits("output"):
            self.loads.setdefault(self.root(port), []).append((None, port))
        for instance in self.instances:
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                names = self.pin_names(cell, pin, len(bits))
                for name, bit in zip(names, bits):
                    net = self.root(bit)
                    self.pin_bits[(instance.name, name)] = net
                    direction = cell.directions.get(pin)
                    if direction is None:
                        fail(f"{instance.name}: {cell.name} has no pin {pin}")
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, name))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance, name))
                    else:
                        self.drivers.setdefault(net, []).append((instance, name))
                        self.loads.setdefault(net, []).append((instance, name))

    @staticmethod
    def pin_names(cell, pin, width):
        if width <= 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def root(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at {net}")
        return net

    def net_of(self, instance, pin):
        return self.pin_bits.get((instance.name, pin))

    def driver(self, net):
        drivers = [entry for entry in self.drivers.get(net, [])]
        if len(drivers) > 1:
            names = [f"{instance.name}/{pin}" if instance else pin for instance, pin in drivers]
            fail(f"net {net} has {len(drivers)} drivers: {', '.join(names[:4])}")
        return drivers[0] if drivers else None


def main_guard(function):
    # Turn a CheckError into a plain failure line and exit code 1
    try:
        function()
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
    except KeyboardInterrupt:
        print("FAIL: interrupted", flush=True)
        sys.exit(1)
