#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def scan(text, pattern, path):
    tokens = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() != position:
            break
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), match.start()))
        position = match.end()
    if position != len(text):
        found = text[position:position + 20].split("\n")[0]
        raise CheckError(f"{path}:{line_of(text, position)}: token not understood: {found!r}")
    return tokens


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}")


# LIBERTY

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s"(){}:;,\[\]\\]|\[[^\]\n]*\])+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1].strip()
    return value


def parse_liberty(path):
    text = re.sub(r"\\[ \t]*\r?\n", " ", read_text(path))
    tokens = scan(text, LIBERTY_TOKEN, path)
    count = len(tokens)

    def fail(index, message):
        position = tokens[min(index, count - 1)][2] if count else 0
        raise CheckError(f"{path}:{line_of(text, position)}: {message}")

    def is_punct(index, value):
        return index < count and tokens[index][0] == "punct" and tokens[index][1] == value

    root = Group("file", [])
    stack = [root]
    i = 0
    while i < count:
        kind, value, _ = tokens[i]
        if kind == "punct" and value == ";":
            i += 1
            continue
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                fail(i, "unbalanced '}'")
            stack.pop()
            i += 1
            continue
        if kind != "word":
            fail(i, f"expected an attribute or group name, found {value!r}")

        # A simple attribute also ends at the end of its line, because the SRAM views leave out some semicolons.
        if is_punct(i + 1, ":"):
            j = i + 2
            words = []
            while j < count and not is_punct(j, ";") and not is_punct(j, "}"):
                words.append(tokens[j][1])
                j += 1
                if j < count and "\n" in text[tokens[j - 1][2] + len(tokens[j - 1][1]):tokens[j][2]]:
                    break
            stack[-1].attributes[value] = unquote(" ".join(words))
            i = j
            continue

        if not is_punct(i + 1, "("):
            fail(i, f"expected ':' or '(' after {value!r}")

        # Group or complex attribute
        j = i + 2
        names = []
        current = []
        while j < count and not is_punct(j, ")"):
            if is_punct(j, ","):
                names.append(unquote(" ".join(current)))
                current = []
            else:
                current.append(tokens[j][1])
            j += 1
        if j >= count:
            fail(i, f"unterminated argument list of {value!r}")
        if current or names:
            names.append(unquote(" ".join(current)))
        j += 1
        if is_punct(j, "{"):
            group = Group(value, names)
            stack[-1].groups.append(group)
            stack.append(group)
            j += 1
        i = j

    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced '{{' at end of file")
    return root


class Pin:
    def __init__(self, name, direction, bits, function, clock, three_state):
        self.name = name
        self.direction = direction
        self.bits = bits  # None for a scalar pin
        self.function = function
        self.clock = clock
        self.three_state = three_state

    def bit_names(self):
        if self.bits is None:
            return [self.name]
        return [f"{self.name}[{index}]" for index in self.bits]


def normal_function(function):
    if function is None:
        return None
    function = function.replace(" ", "")
    while function.startswith("(") and function.endswith(")") and balanced(function[1:-1]):
        function = function[1:-1]
    return function


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def direction_of(group):
    value = group.attributes.get("direction")
    return unquote(value).lower() if value is not None else None


def is_true(group, name):
    return unquote(group.attributes.get(name, "false")).lower() == "true"


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.power_pins = set()
        self.state_names = set()
        self.reset_levels = {}
        self.memory = False

    def signal_pins(self, direction):
        return [pin for pin in self.pins.values() if pin.direction == direction]

    def is_register_output(self, pin_name):
        pin = self.pins[pin_name]
        function = normal_function(pin.function)
        if not self.state_names or pin.direction != "output" or function is None:
            return False
        return function.lstrip("!") in self.state_names

    def rises_on_reset(self, pin_name):
        # A state variable without clear or preset holds, and one with both is taken as unknown.
        function = normal_function(self.pins[pin_name].function)
        level = self.reset_levels.get(function.lstrip("!"), "unknown")
        if level in ("hold", "unknown"):
            return level == "unknown"
        return (level ^ function.startswith("!")) == 1

    def tie_value(self, pin_name):
        pin = self.pins[pin_name]
        function = normal_function(pin.function)
        if pin.direction == "output" and function in ("0", "1"):
            return function
        return None

    def buffer_input(self):
        inputs = self.signal_pins("input")
        outputs = self.signal_pins("output")
        if self.state_names or len(inputs) != 1 or len(outputs) != 1:
            return None
        output = outputs[0]
        if inputs[0].bits is not None or output.bits is not None or output.three_state:
            return None
        if normal_function(output.function) != inputs[0].name:
            return None
        return inputs[0].name


def bus_bits(bus, types, path, cell_name):
    type_name = bus.attributes.get("bus_type")
    if type_name is None or unquote(type_name) not in types:
        raise CheckError(f"{path}: bus {bus.names} of cell {cell_name} has no known bus_type")
    bus_type = types[unquote(type_name)]
    try:
        start = int(unquote(bus_type.attributes["bit_from"]))
        stop = int(unquote(bus_type.attributes["bit_to"]))
    except (KeyError, ValueError):
        raise CheckError(f"{path}: bus type {bus_type.names} has no usable bit_from and bit_to")
    step = -1 if stop < start else 1
    return list(range(start, stop + step, step))


def read_cells(path):
    root = parse_liberty(path)
    cells = {}
    for library in root.groups:
        if library.kind != "library":
            continue
        types = {group.names[0]: group for group in library.groups if group.kind == "type" and group.names}
        for group in library.groups:
            if group.kind != "cell" or not group.names:
                continue
            cell = Cell(group.names[0], path)
            cell_types = dict(types)
            cell_types.update({child.names[0]: child for child in group.groups if child.kind == "type" and child.names})
            for child in group.groups:
                if child.kind == "pin":
                    for name in child.names:
                        cell.pins[name] = Pin(name, direction_of(child), None, child.attributes.get("function"),
                                              is_true(child, "clock"), "three_state" in child.attributes)
                elif child.kind == "bus":
                    direction = direction_of(child)
                    if direction is None:
                        inner = {direction_of(pin) for pin in child.groups if pin.kind == "pin"} - {None}
                        direction = inner.pop() if len(inner) == 1 else None
                    clock = is_true(child, "clock") or any(is_true(pin, "clock") for pin in child.groups if pin.kind == "pin")
                    for name in child.names:
                        cell.pins[name] = Pin(name, direction, bus_bits(child, cell_types, path, cell.name),
                                              child.attributes.get("function"), clock, "three_state" in child.attributes)
                elif child.kind == "pg_pin":
                    cell.power_pins.update(child.names)
                elif child.kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    names = [name for name in child.names[:2] if name]
                    cell.state_names.update(names)
                    clear, preset = "clear" in child.attributes, "preset" in child.attributes
                    levels = ["unknown", "unknown"]
                    if not clear and not preset:
                        levels = ["hold", "hold"]
                    elif clear != preset:
                        levels = [0, 1] if clear else [1, 0]
                    for name, level in zip(child.names[:2], levels):
                        if name:
                            cell.reset_levels[name] = level
                elif child.kind == "memory":
                    cell.memory = True
            cells[cell.name] = cell
    if not cells:
        raise CheckError(f"{path}: no cell found")
    return cells


def read_liberties(paths):
    cells = {}
    for path in paths:
        for name, cell in read_cells(path).items():
            known = cells.get(name)
            if known is None:
                cells[name] = cell
                continue
            if {pin.name: pin.direction for pin in known.pins.values()} != {pin.name: pin.direction for pin in cell.pins.values()}:
                raise CheckError(f"cell {name} has different pins in {known.source} and {path}")
    return cells


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
""", re.S | re.X)

NET_KEYWORDS = {"wire", "tri", "supply0", "supply1"}
PORT_KEYWORDS = {"input", "output", "inout"}
OTHER_KEYWORDS = {
    "always", "assign", "begin", "case", "defparam", "end", "endmodule", "function", "generate", "genvar",
    "initial", "integer", "localparam", "macromodule", "module", "parameter", "real", "reg", "signed",
    "specify", "task", "time", "tri0", "tri1", "triand", "trior", "wand", "wor", "logic",
}


def constant_bits(text):
    text = text.replace("_", "").replace(" ", "").replace("\t", "").lower()
    if "'" not in text:
        return format(int(text), "032b")[-32:]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:].replace("?", "z")
    if base == "d":
        if digits and set(digits) <= {"x", "z"}:
            bits = digits[0]
        else:
            bits = format(int(digits), "b")
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * width
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b")
    width = int(size) if size else max(len(bits), 32)
    if len(bits) < width:
        bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name, position):
        self.name = name
        self.position = position
        self.ports = []
        self.declarations = {}  # name -> (direction, kind, bits)
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name, position):
        self.cell = cell
        self.name = name
        self.position = position
        self.connections = {}


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = scan(self.text, VERILOG_TOKEN, path)
        self.index = 0

    def fail(self, message, index=None):
        index = self.index if index is None else index
        if index < len(self.tokens):
            where = line_of(self.text, self.tokens[index][2])
        else:
            where = line_of(self.text, len(self.text))
        raise CheckError(f"{self.path}:{where}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("end", "", len(self.text))

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value or token[0] not in ("punct", "name"):
            self.index -= 1
            self.fail(f"expected {value!r}, found {token[1]!r}")

    def accept(self, value):
        token = self.peek()
        if token[1] == value and token[0] in ("punct", "name"):
            self.index += 1
            return True
        return False

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name" and value not in OTHER_KEYWORDS | NET_KEYWORDS | PORT_KEYWORDS:
            return value
        self.index -= 1
        self.fail(f"expected an identifier, found {value!r}")

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.index -= 1
            self.fail(f"expected an integer, found {value!r}")
        return int(value)

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"token not understood outside a module: {self.peek()[1]!r}")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} is defined twice")
            modules[module.name] = module
        return modules

    # Module header and body

    def module(self):
        self.expect("module")
        module = Module(self.identifier(), self.index)
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    if self.peek()[1] in PORT_KEYWORDS:
                        self.fail("ANSI port declarations are not supported")
                    module.ports.append(self.identifier())
                    if self.accept(")"):
                        break
                    self.expect(",")
        self.expect(";")

        while not self.accept("endmodule"):
            kind, value, _ = self.peek()
            if kind == "name" and value in PORT_KEYWORDS:
                self.declaration(module)
            elif kind == "name" and value in NET_KEYWORDS:
                self.declaration(module)
            elif kind == "name" and value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped") and value not in OTHER_KEYWORDS:
                self.instances(module)
            else:
                self.fail(f"token not understood in module {module.name}: {value!r}")

        for port in module.ports:
            if module.declarations.get(port, (None,))[0] is None:
                self.fail(f"port {port} of module {module.name} has no direction", module.position)
        return module

    def declaration(self, module):
        start = self.index
        keyword = self.take()[1]
        direction = keyword if keyword in PORT_KEYWORDS else None
        kind = keyword if keyword in NET_KEYWORDS else "wire"
        if direction and self.peek()[1] in NET_KEYWORDS:
            kind = self.take()[1]
        self.accept("signed")
        bits = None
        if self.accept("["):
            msb = self.integer()
            self.expect(":")
            lsb = self.integer()
            self.expect("]")
            step = -1 if lsb < msb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.identifier()
            if self.peek()[1] in ("=", "["):
                self.fail(f"declaration of {name} not understood")
            old_direction, old_kind, old_bits = module.declarations.get(name, (None, None, bits))
            if old_bits != bits:
                self.fail(f"{name} is declared with two different ranges", start)
            module.declarations[name] = (direction or old_direction, kind if old_kind in (None, "wire") else old_kind, bits)
            if direction and name not in module.ports:
                self.fail(f"{name} is declared {direction} but is not a port of {module.name}", start)
            if self.accept(";"):
                return
            self.expect(",")

    def assign(self, module):
        self.expect("assign")
        while True:
            position = self.index
            left = self.expression()
            self.expect("=")
            right = self.expression()
            module.assigns.append((left, right, position))
            if self.accept(";"):
                return
            self.expect(",")

    def instances(self, module):
        cell_position = self.index
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(f"parameter override on {cell} not supported")
        while True:
            instance = Instance(cell, self.identifier(), cell_position)
            if self.peek()[1] == "[":
                self.fail(f"instance array {instance.name} not supported")
            self.expect("(")
            if not self.accept(")"):
                while True:
                    if not self.accept("."):
                        self.fail(f"positional connection on {instance.name} not supported")
                    pin = self.identifier()
                    if pin in instance.connections:
                        self.fail(f"pin {pin} of {instance.name} is connected twice")
                    self.expect("(")
                    instance.connections[pin] = None if self.peek()[1] == ")" else self.expression()
                    self.expect(")")
                    if self.accept(")"):
                        break
                    self.expect(",")
            module.instances.append(instance)
            if self.accept(";"):
                return
            self.expect(",")

    # Expressions

    def expression(self):
        kind, value, _ = self.peek()
        position = self.index
        if kind == "number":
            self.take()
            try:
                return ("const", constant_bits(value), position)
            except (ValueError, KeyError):
                self.fail(f"constant not understood: {value!r}", position)
        if kind == "punct" and value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.expect("{")
                parts = self.expression_list()
                self.expect("}")
                self.expect("}")
                return ("repeat", count, parts, position)
            parts = self.expression_list()
            self.expect("}")
            return ("concat", parts, position)
        name = self.identifier()
        if self.accept("["):
            msb = self.integer()
            if self.accept(":"):
                lsb = self.integer()
                self.expect("]")
                return ("part", name, msb, lsb, position)
            self.expect("]")
            return ("bit", name, msb, position)
        return ("ref", name, position)

    def expression_list(self):
        parts = [self.expression()]
        while self.accept(","):
            parts.append(self.expression())
        return parts


# FLATTENED CONNECTIVITY

class Leaf:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}  # pin name -> list of items in Liberty bit order, None where open


class Design:
    def __init__(self, parser, modules, cells):
        self.parser = parser
        self.modules = modules
        self.cells = cells
        self.keys = []
        self.ids = {}
        self.parent = []
        self.drivers = []  # (node, driver)
        self.leaves = []

    def node(self, name, index):
        key = (name, index)
        number = self.ids.get(key)
        if number is None:
            number = len(self.keys)
            self.ids[key] = number
            self.keys.append(key)
            self.parent.append(number)
        return number

    def find(self, number):
        parent = self.parent
        root = number
        while parent[root] != root:
            root = parent[root]
        while parent[number] != root:
            parent[number], number = root, parent[number]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def net_name(self, number):
        name, index = self.keys[number]
        return name if index is None else f"{name}[{index}]"

    # Expression bits, MSB first

    def bits(self, module, prefix, expression):
        kind = expression[0]
        position = expression[-1]
        if kind == "const":
            return [("const", bit) for bit in expression[1]]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(module, prefix, part)]
        if kind == "repeat":
            return [bit for part in expression[2] for bit in self.bits(module, prefix, part)] * expression[1]

        name = expression[1]
        declared = module.declarations.get(name)
        range_bits = declared[2] if declared else None
        if kind == "ref":
            if range_bits is None:
                return [self.node(prefix + name, None)]
            return [self.node(prefix + name, index) for index in range_bits]
        if range_bits is None:
            self.parser.fail(f"select on {name}, which is not a declared vector", position)
        if kind == "bit":
            selected = [expression[2]]
        else:
            msb, lsb = expression[2], expression[3]
            step = -1 if lsb < msb else 1
            selected = list(range(msb, lsb + step, step))
        for index in selected:
            if index not in range_bits:
                self.parser.fail(f"index {index} is outside {name}", position)
        if len(selected) > 1 and (range_bits[1] - range_bits[0]) * step < 0:
            self.parser.fail(f"part select on {name} runs against its declared range", position)
        return [self.node(prefix + name, index) for index in selected]

    def connect_width(self, bits, width, what, position):
        if len(bits) != width:
            self.parser.fail(f"{what} has width {width}, its connection has width {len(bits)}", position)

    # Hierarchy

    def elaborate(self, top):
        module = self.modules[top]
        for name, (direction, _, range_bits) in module.declarations.items():
            if direction in ("input", "inout"):
                for index in range_bits if range_bits is not None else [None]:
                    self.drivers.append((self.node(name, index), ("port", direction, name if index is None else f"{name}[{index}]")))
        self.module_body(module, "", [top])

    def module_body(self, module, prefix, stack):
        for name, (_, kind, range_bits) in module.declarations.items():
            if kind in ("supply0", "supply1"):
                for index in range_bits if range_bits is not None else [None]:
                    self.drivers.append((self.node(prefix + name, index), ("const", kind[-1])))

        for left, right, position in module.assigns:
            left_bits = self.bits(module, prefix, left)
            right_bits = self.bits(module, prefix, right)
            self.connect_width(right_bits, len(left_bits), "assign target", position)
            for target, source in zip(left_bits, right_bits):
                if isinstance(target, tuple):
                    self.parser.fail("constant on the left of an assign", position)
                if isinstance(source, tuple):
                    self.drivers.append((target, source))
                else:
                    self.union(target, source)

        for instance in module.instances:
            full_name = prefix + instance.name
            if instance.cell in self.cells:
                self.leaf(module, prefix, instance, full_name)
            elif instance.cell in self.modules:
                if instance.cell in stack:
                    self.parser.fail(f"module {instance.cell} instantiates itself", instance.position)
                self.submodule(module, prefix, instance, full_name, stack)
            else:
                self.parser.fail(f"instance {full_name}: cell {instance.cell} is in no Liberty file and no module of the netlist",
                                 instance.position)

    def leaf(self, module, prefix, instance, full_name):
        cell = self.cells[instance.cell]
        leaf = Leaf(full_name, cell)
        for pin_name, expression in instance.connections.items():
            if pin_name in cell.power_pins:
                continue
            pin = cell.pins.get(pin_name)
            if pin is None:
                self.parser.fail(f"instance {full_name}: cell {cell.name} has no pin {pin_name}", instance.position)
            if pin.direction not in ("input", "output", "inout"):
                self.parser.fail(f"instance {full_name}: pin {pin_name} of {cell.name} has direction {pin.direction or 'unknown'}",
                                 instance.position)
            width = 1 if pin.bits is None else len(pin.bits)
            if expression is None:
                leaf.pins[pin_name] = [None] * width
                continue
            items = self.bits(module, prefix, expression)
            self.connect_width(items, width, f"pin {pin_name} of {full_name}", instance.position)
            leaf.pins[pin_name] = items
            if pin.direction == "input":
                continue
            for bit_name, item in zip(pin.bit_names(), items):
                if isinstance(item, tuple):
                    self.parser.fail(f"output pin {bit_name} of {full_name} is tied to a constant", instance.position)
                self.drivers.append((item, ("cell", leaf, bit_name, pin_name)))
        self.leaves.append(leaf)

    def submodule(self, module, prefix, instance, full_name, stack):
        child = self.modules[instance.cell]
        child_prefix = full_name + "/"
        for port, expression in instance.connections.items():
            if port not in child.ports:
                self.parser.fail(f"instance {full_name}: module {child.name} has no port {port}", instance.position)
            if expression is None:
                continue
            range_bits = child.declarations[port][2]
            child_bits = [self.node(child_prefix + port, index) for index in (range_bits if range_bits is not None else [None])]
            items = self.bits(module, prefix, expression)
            self.connect_width(items, len(child_bits), f"port {port} of {full_name}", instance.position)
            for item, child_bit in zip(items, child_bits):
                if isinstance(item, tuple):
                    self.drivers.append((child_bit, item))
                else:
                    self.union(item, child_bit)
        self.module_body(child, child_prefix, stack + [child.name])

    # Drivers by net

    def driver_map(self):
        drivers = {}
        for number, driver in self.drivers:
            drivers.setdefault(self.find(number), []).append(driver)
        conflicts = [(root, found) for root, found in drivers.items() if len(found) > 1]
        if conflicts:
            lines = []
            for root, found in conflicts[:10]:
                lines.append(f"net {self.net_name(root)} has {len(found)} drivers: " + ", ".join(describe(driver) for driver in found))
            more = f" and {len(conflicts) - 10} more nets" if len(conflicts) > 10 else ""
            raise CheckError("\n".join(lines) + more)
        return {root: found[0] for root, found in drivers.items()}


def describe(driver):
    if driver[0] == "cell":
        return f"{driver[1].cell.name} {driver[1].name}/{driver[2]}"
    if driver[0] == "port":
        return f"module {driver[1]} {driver[2]}"
    return f"constant 1'b{driver[1]}"


def choose_top(modules, cells, requested):
    if requested:
        if requested not in modules:
            raise CheckError(f"no module {requested} in the netlist")
        return requested
    used = {instance.cell for module in modules.values() for instance in module.instances}
    candidates = sorted(name for name in modules if name not in used and name not in cells)
    if len(candidates) != 1:
        raise CheckError(f"can't pick the top module from {candidates or 'no candidate'}, name it with --top")
    return candidates[0]


# JUDGING
ENABLE_PIN = re.compile(r"(^|_)(MEN|WEN|REN)$")


def judge_bit(item, design, drivers, through_buffers, enable):
    buffers = []
    visited = set()
    while True:
        if item is None:
            return "fail", "unconnected", buffers
        if isinstance(item, tuple):
            if item[1] in "01":
                return "tied", None, buffers
            return "fail", f"constant 1'b{item[1]}", buffers
        driver = drivers.get(design.find(item))
        if driver is None:
            return "fail", "undriven", buffers
        if driver[0] == "const":
            if driver[1] in "01":
                return "tied", None, buffers
            return "fail", describe(driver), buffers
        if driver[0] == "port":
            return "fail", describe(driver), buffers

        leaf, pin_name = driver[1], driver[3]
        if leaf.cell.is_register_output(pin_name):
            if enable and leaf.cell.rises_on_reset(pin_name):
                return "fail", describe(driver) + ", which rises when its reset asserts", buffers
            return "register", None, buffers
        if leaf.cell.tie_value(pin_name) is not None:
            return "tied", None, buffers
        buffer_input = leaf.cell.buffer_input() if through_buffers else None
        if buffer_input is None or leaf.name in visited:
            return "fail", describe(driver), buffers
        visited.add(leaf.name)
        buffers.append(leaf)
        item = leaf.pins.get(buffer_input, [None])[0]


def check(arguments):
    cells = read_liberties(arguments.liberty)
    parser = NetlistParser(arguments.netlist)
    modules = parser.parse()
    top = choose_top(modules, cells, arguments.top)
    design = Design(parser, modules, cells)
    design.elaborate(top)
    drivers = design.driver_map()

    macros = sorted((leaf for leaf in design.leaves if leaf.cell.memory), key=lambda leaf: leaf.name)
    if not macros:
        raise CheckError(f"{arguments.netlist}: no instance of a macro (a Liberty cell with a memory group) in module {top}")

    failures = 0
    summaries = []
    for macro in macros:
        pins_judged = registers = tied = failing = 0
        clocks = []
        for pin in macro.cell.pins.values():
            if pin.direction is None:
                raise CheckError(f"{macro.cell.source}: pin {pin.name} of {macro.cell.name} has no direction")
            if pin.direction != "input":
                continue
            items = macro.pins.get(pin.name) or [None] * (1 if pin.bits is None else len(pin.bits))

            # Clock pins must only be connected
            if pin.clock:
                clocks.append(pin.name)
                for bit_name, item in zip(pin.bit_names(), items):
                    if item is None or (not isinstance(item, tuple) and design.find(item) not in drivers):
                        state = "unconnected" if item is None else "undriven"
                        net = "-" if item is None else design.net_name(item)
                        print(f"FAIL {macro.name} {bit_name} net {net}: clock pin {state}")
                        failing += 1
                continue

            pins_judged += 1
            enable = ENABLE_PIN.search(pin.name) is not None
            for bit_name, item in zip(pin.bit_names(), items):
                verdict, source, buffers = judge_bit(item, design, drivers, arguments.through_buffers, enable)
                if verdict == "register":
                    registers += 1
                elif verdict == "tied":
                    tied += 1
                else:
                    failing += 1
                    net = "-" if item is None else f"1'b{item[1]}" if isinstance(item, tuple) else design.net_name(item)
                    chain = ""
                    if buffers:
                        chain = " through " + ", ".join(f"{leaf.cell.name} {leaf.name}" for leaf in buffers)
                    print(f"FAIL {macro.name} {bit_name} net {net}: {source}{chain}")
        failures += failing
        summaries.append(f"{macro.name} ({macro.cell.name}): {pins_judged} pins judged, {registers} bits from registers, "
                         f"{tied} bits tied, {failing} bits failing, clock pins skipped as clock : true: {' '.join(sorted(clocks)) or 'none'}")

    for line in summaries:
        print(line)
    mode = "through buffers" if arguments.through_buffers else "strict"
    print(f"{len(macros)} macros checked in {mode} mode, {failures} failing bits")
    return failures == 0


HELP = """\
Checks on a gate-level netlist that every input pin of every SRAM macro is
driven straight from a register output or is tied off. A macro enable
formed by gates from flops that a reset clears asynchronously can pulse high
when the reset asserts and start a write.

A macro is any instance whose Liberty cell has a memory group. A register
output is an output pin of a cell with an ff or latch group whose function
is the state variable or its inverse (Q and Q_N). A pin is tied when it gets
the output of a cell whose function is 0 or 1, or a 0 or 1 literal. Clock
pins (clock : true) are not judged but must be connected and driven. An
enable pin (MEN, WEN, REN) must not be driven by a register output that
rises when its reset asserts (Q_N of a cleared flop, Q of a preset one, or
either of a flop with both).
Modules defined in the netlist are flattened into the top module.

Exit status is 0 on pass, 1 when a pin fails, and 2 when the check can't run.
"""


def main():
    options = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    options.add_argument("netlist", help="Verilog netlist (yosys or OpenROAD output)")
    options.add_argument("--liberty", action="append", required=True, metavar="LIB",
                         help="Liberty file of standard cells or macros, repeated for each file")
    options.add_argument("--through-buffers", action="store_true",
                         help="accept a chain of single-input non-inverting buffers between register and pin, "
                              "for layout netlists that carry hold buffers")
    options.add_argument("--top", help="top module, needed only when the netlist has more than one candidate")
    arguments = options.parse_args()

    try:
        passed = check(arguments)
    except CheckError as error:
        print(f"macro input check can't run: {error}", file=sys.stderr)
        print("MACRO INPUTS FAIL")
        return 2
    print("MACRO INPUTS PASS" if passed else "MACRO INPUTS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
