#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\{)|(\})|("(?:[^"\\]|\\.)*")|(;)|(:)|(\()|(\))|(,)|([^\s{}();:,"]+))')
    position = 0
    stack = [{"kind": "root", "name": "", "attributes": {}, "children": []}]
    pending = []
    while position < len(text):
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        opening, closing, string, semicolon, colon, left, right, comma, word = match.groups()
        if opening:
            kind = pending[0] if pending else ""
            arguments = [item for item in pending[1:] if item not in ("(", ")", ",")]
            group = {"kind": kind, "name": arguments[0].strip('"') if arguments else "", "attributes": {},
                     "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            pending = []
        elif closing:
            stack.pop()
            pending = []
        elif semicolon:
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1]["attributes"][pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
        elif colon:
            pending.append(":")
        elif string:
            pending.append(string)
        elif left or right or comma:
            pending.append(left or right or comma)
        elif word:
            pending.append(word)
    return stack[0]


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(open(path).read())
        for library in root["children"]:
            for cell in library["children"]:
                if cell["kind"] != "cell" or cell["name"] in cells:
                    continue
                entry = {"inputs": set(), "outputs": set(), "clocks": set(), "functions": {},
                         "sequential": False}
                for group in cell["children"]:
                    if group["kind"] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        entry["sequential"] = True
                    if group["kind"] not in ("pin", "bus"):
                        continue
                    direction = group["attributes"].get("direction", "")
                    if direction == "input":
                        entry["inputs"].add(group["name"])
                    elif direction == "output":
                        entry["outputs"].add(group["name"])
                    if group["attributes"].get("clock") == "true":
                        entry["clocks"].add(group["name"])
                    if "function" in group["attributes"]:
                        entry["functions"][group["name"]] = group["attributes"]["function"]
                if "clock_gating_integrated_cell" in cell["attributes"]:
                    entry["sequential"] = True
                cells[cell["name"]] = entry
    return cells


def compile_function(expression, inputs):
    # Two operands side by side are ANDed, as Liberty writes a product with a blank.
    raw = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]", expression)
    tokens = []
    for item in raw:
        if tokens and (tokens[-1] not in "!(*+^&|") and (item not in ")*+^&|'"):
            tokens.append("*")
        tokens.append(item)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(MASK ^ {primary()})"
        if item == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif item == "0":
            result = "0"
        elif item == "1":
            result = "MASK"
        else:
            if item not in inputs:
                raise ValueError(f"{item} in {expression}")
            result = f"v[{item!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        left = primary()
        while peek() in ("*", "&"):
            take()
            left = f"({left} & {primary()})"
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            left = f"({left} ^ {conjunction()})"
        return left

    def disjunction():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {exclusive()})"
        return left

    body = disjunction()
    return eval(f"lambda v: {body}", {"MASK": MASK})


# NETLIST
def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for item in split_concatenation(expression[1:-1]):
            bits += expand(item, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"const:{(value >> i) & 1}" for i in reversed(range(size))]
    identifier = re.fullmatch(r"(\\\S+|[\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not identifier:
        raise SystemExit(f"cannot read the connection {expression}")
    name = identifier.group(1).lstrip("\\")
    if identifier.group(3) is not None:
        high, low = int(identifier.group(2)), int(identifier.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if identifier.group(2) is not None:
        return [f"{name}[{identifier.group(2)}]"]
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    items, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    for kind, size, name in re.findall(r"^\s*(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", text,
                                       re.M):
        name = name.lstrip("\\")
        span = tuple(int(x) for x in size[1:-1].split(":")) if size else None
        widths.setdefault(name, span)
        if kind != "wire":
            ports[name] = (kind, span)
    port_bits = {}
    for name, (kind, span) in ports.items():
        for bit in expand(name, widths):
            port_bits[bit] = kind
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
        for a, b in zip(expand(left, widths), expand(right, widths)):
            aliases[a] = b
    cells = {}
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^()]*?)\s*\)")
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master not in library:
            raise SystemExit(f"{path}: cell {master} is in no Liberty file")
        connections = {}
        for pin_name, expression in pin.findall(body):
            bits = expand(expression, widths)
            if len(bits) == 1 and pin_name in library[master]["inputs"] | library[master]["outputs"]:
                connections[pin_name] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin_name}[{index}]"] = bit
        cells[name.lstrip("\\")] = (master, connections)
    return {"cells": cells, "ports": port_bits, "aliases": aliases}


def register_name(instance):
    """A register keeps its RTL name, and Yosys appends the kind of flop that it inferred."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def pin_base(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.cells = netlist["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            cell = library[master]
            for pin, net in connections.items():
                net = self.resolve(net)
                if pin_base(pin) in cell["outputs"]:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        boundary = [name for name, (master, _) in self.cells.items() if self.boundary(master)]
        self.registers = {register_name(name): name for name in boundary}
        if len(self.registers) != len(boundary):
            raise SystemExit("two registers or macros share one name")
        self.words = {}
        self.aliases = {}

    def boundary(self, master):
        """Flops, latches, clock gates and macros end a cone."""
        return self.library[master]["sequential"] or not self.library[master]["functions"]

    def resolve(self, net):
        seen = 0
        while net in self.netlist["aliases"]:
            net = self.netlist["aliases"][net]
            seen += 1
            if seen > 1000:
                raise SystemExit(f"assignments loop at {net}")
        return net

    def leaf(self, net):
        """The name by which a net is matched between the netlists, or None for a gate output."""
        net = self.resolve(net)
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            if self.netlist["ports"].get(net) in ("input", "inout"):
                return f"port:{net}"
            return f"undriven:{net}"
        name, pin = self.driver[net]
        master = self.cells[name][0]
        cell = self.library[master]
        if self.boundary(master):
            return f"register:{register_name(name)}/{pin}"
        function = cell["functions"].get(pin_base(pin), "")
        if function.strip() in ("0", "1"):
            return f"const:{function.strip()}"
        return None

    def leaf_word(self, key):
        name, _, pin = key.partition("/")
        return random_word(f"{self.aliases.get(name, name)}/{pin}" if pin else key)

    def word(self, net):
        return self.evaluate(net, self.words, self.leaf_word, MASK)

    def merged_into(self, register, candidates):
        """The register among candidates whose next state equals this one's once both hold the same value.

        Synthesis merges such registers (the low bits of a point sum and difference) in one netlist and not always
        in the other. The two registers are given one word, and their data inputs must then compute the same word."""
        master, connections = self.cells[self.registers[register]]
        key = f"register:{register}"
        for candidate in candidates:
            candidate_master, candidate_connections = self.cells[self.registers[candidate]]
            if candidate_master != master or self.clock_source(candidate) != self.clock_source(register):
                continue
            alias = f"register:{candidate}"
            same = lambda leaf: self.leaf_word(alias + leaf[len(key):] if leaf.split("/")[0] == key else leaf)
            if all(self.evaluate(connections[pin], {}, same, MASK) == self.word(candidate_connections[pin])
                   for pin in connections
                   if pin_base(pin) in self.library[master]["inputs"] - self.library[master]["clocks"]):
                return candidate
        return None

    def evaluate(self, net, words, leaf_word, mask):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in words:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                words[current] = {"const:0": 0, "const:1": mask}.get(key) if key.startswith("const:") \
                    else leaf_word(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            inputs = {p: self.resolve(n) for p, n in connections.items()
                      if pin_base(p) in self.library[master]["inputs"]}
            missing = [n for n in inputs.values() if n not in words]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"combinational loop through {name}")
                stack += missing
                continue
            function = compiled(master, pin_base(pin), self.library[master]["functions"][pin_base(pin)],
                                self.library[master]["inputs"])
            words[current] = function({p: words[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return words[net]

    def support(self, net, limit):
        found = set()
        stack = [self.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf(current)
            if key is not None:
                if not key.startswith("const:"):
                    found.add(key)
                    if len(found) > limit:
                        return None
                continue
            master, connections = self.cells[self.driver[current][0]]
            stack += [self.resolve(n) for p, n in connections.items() if pin_base(p) in self.library[master]["inputs"]]
        return found

    def sinks(self):
        found = {}
        for name, (master, connections) in self.cells.items():
            cell = self.library[master]
            if not self.boundary(master):
                continue
            for pin, net in connections.items():
                if pin_base(pin) in cell["inputs"] and pin_base(pin) not in cell["clocks"]:
                    found[f"{register_name(name)}/{pin}"] = self.resolve(net)
        for net, kind in self.netlist["ports"].items():
            if kind == "output":
                found[f"port:{net}"] = self.resolve(net)
        return found

    def clock_source(self, register):
        """The port, constant or clock gate behind each clock pin, through buffers and inverters."""
        master, connections = self.cells[self.registers[register]]
        sources = []
        for clock in sorted(self.library[master]["clocks"]):
            net = self.resolve(connections.get(clock, "const:0"))
            inverted = False
            while True:
                key = self.leaf(net)
                if key is not None:
                    break
                driver, pin = self.driver[net]
                driver_master, driver_connections = self.cells[driver]
                function = self.library[driver_master]["functions"].get(pin_base(pin), "")
                if function not in ("A", "!A", "!(A)"):
                    raise SystemExit(f"clock of {register} passes through {driver} ({driver_master})")
                inverted ^= function != "A"
                net = self.resolve(driver_connections["A"])
            sources.append(f"{clock}={key}" + (" inverted" if inverted else ""))
        return " ".join(sources)

    def cone(self, net, cells, leaves, reuse=None):
        """Gates behind a net up to register outputs, ports, macro outputs, constants and reused nets."""
        stack = [self.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf(current)
            if key is not None:
                leaves[current] = key
                continue
            match = reuse(current) if reuse else None
            if match:
                leaves[current] = f"net:{match}"
                continue
            name, pin = self.driver[current]
            cells.add(name)
            master, connections = self.cells[name]
            for input_pin, input_net in connections.items():
                if pin_base(input_pin) in self.library[master]["inputs"]:
                    stack.append(self.resolve(input_net))


compiled_functions = {}


def random_word(key):
    return random.Random(key).getrandbits(WIDTH)


class Reuse:
    """Nets of the base that compute what a cone net computes, proved over every value of their common leaves.

    A cone that reaches such a net stops there and loads the net in the database, because copying the decode
    logic of the control unit again would cost more cells than the ECO may add. Where several nets qualify and the
    database's places are known, the one driven nearest the register that the cone feeds (target) is taken, and
    none farther than reach (um, Manhattan), so that the cone is copied from nearer nets instead. The first in
    netlist order was an inverted copy of the CONTROL decode 1,350 um from a DAMPING spare on r53's base, which
    left that spare's data input 1.8 ns short."""

    LIMIT = 16

    def __init__(self, base, eco, database_nets, places=None, reach=None):
        self.base = base
        self.eco = eco
        self.places = places or {}
        self.reach = reach
        self.target = None
        self.index = defaultdict(list)
        for net in base.driver:
            if base.leaf(net) is None and net in database_nets:
                word = base.word(net)
                if word not in (0, MASK):
                    self.index[word].append(net)
        self.proofs = 0

    def distance(self, candidate):
        place = self.places.get(self.base.driver[candidate][0])
        if self.target is None or place is None:
            return float("inf")
        return abs(place[0] - self.target[0]) + abs(place[1] - self.target[1])

    def __call__(self, net):
        candidates = self.index.get(self.eco.word(net), [])
        if self.target is not None:
            candidates = sorted(candidates, key=self.distance)
            if self.reach is not None:
                candidates = [candidate for candidate in candidates if self.distance(candidate) <= self.reach]
        for candidate in candidates:
            eco_support = self.eco.support(net, self.LIMIT)
            base_support = self.base.support(candidate, self.LIMIT)
            if eco_support is None or base_support is None:
                continue
            leaves = sorted(eco_support | base_support)
            if len(leaves) > self.LIMIT:
                continue
            size = 1 << len(leaves)
            mask = (1 << size) - 1
            patterns = {}
            for index, key in enumerate(leaves):
                word = ((1 << (1 << index)) - 1) << (1 << index)
                length = 2 << index
                while length < size:
                    word |= word << length
                    length *= 2
                patterns[key] = word & mask
            if self.eco.evaluate(net, {}, patterns.get, mask) == self.base.evaluate(candidate, {}, patterns.get, mask):
                self.proofs += 1
                return candidate
        return None


def read_places(path):
    """Instance origins in um from a DEF's COMPONENTS, by name without escapes."""
    places = {}
    units = 1000.0
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        units = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        statement = statement.strip()
        if statement.startswith("-"):
            name = statement.split()[1].replace("\\", "")
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    if not places:
        raise SystemExit(f"no placed components in {path}")
    return places


def compiled(master, pin, function, inputs):
    key = (master, pin)
    if key not in compiled_functions:
        compiled_functions[key] = compile_function(function, inputs)
    return compiled_functions[key]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("patch")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--database-netlist", help="netlist of the start database, whose nets the cones may reuse")
    parser.add_argument("--neighbour", required=True, help="register whose clock leaf and reset a new flop joins")
    parser.add_argument("--database-def", help="DEF of the start database, whose places choose among reusable nets")
    parser.add_argument("--reuse-reach", type=float,
                        help="with --database-def, reuse no net driven farther than this (um) from its register")
    parser.add_argument("--delta", action="store_true",
                        help="patch a changed register by a multiplexer on its old next state where one serves")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Design(read_netlist(arguments.base, library), library)
    eco = Design(read_netlist(arguments.eco, library), library)

    # REGISTERS ON BOTH SIDES
    # A register that one netlist has merged into an equal one is matched to that one on both sides, and the layout
    # keeps it as it is.
    removed = sorted(set(base.registers) - set(eco.registers))
    added = sorted(set(eco.registers) - set(base.registers))
    shared = sorted(set(base.registers) & set(eco.registers), key=natural)
    for side, names in ((base, removed), (eco, added)):
        for register in list(names):
            target = side.merged_into(register, shared)
            if target:
                side.aliases[f"register:{register}"] = f"register:{target}"
                names.remove(register)
                print(f"register {register} is merged into {target} in the other netlist")
        side.words = {}

    # Two equal registers can also be merged the opposite way in the two netlists, each keeping another of the pair.
    for register in list(removed):
        master, connections = base.cells[base.registers[register]]
        for partner in added:
            partner_master, partner_connections = eco.cells[eco.registers[partner]]
            if partner_master != master or eco.clock_source(partner) != base.clock_source(register):
                continue
            eco.aliases[f"register:{partner}"] = f"register:{register}"
            eco.words = {}
            if all(base.word(connections[pin]) == eco.word(partner_connections.get(pin, "const:0"))
                   for pin in connections
                   if pin_base(pin) in base.library[master]["inputs"] - base.library[master]["clocks"]):
                removed.remove(register)
                added.remove(partner)
                print(f"register {register} of the base is {partner} of the ECO, merged the other way")
                break
            del eco.aliases[f"register:{partner}"]
        eco.words = {}
    if removed:
        raise SystemExit(f"registers removed by the ECO, which this stage cannot do: {' '.join(removed)}")
    for register in sorted(set(base.registers) & set(eco.registers)):
        base_master = base.cells[base.registers[register]][0]
        eco_master = eco.cells[eco.registers[register]][0]
        if base_master != eco_master:
            raise SystemExit(f"{register} is a {base_master} in the base and a {eco_master} in the ECO")
        if base.clock_source(register) != eco.clock_source(register):
            raise SystemExit(f"{register} changed its clock: {base.clock_source(register)} to "
                             f"{eco.clock_source(register)}")

    # NEXT-STATE COMPARISON
    # Every register, port and macro output gets a random word by its name in both netlists, and the words are
    # carried through the gates. A register input whose word differs has a different next-state function.
    base_sinks = base.sinks()
    eco_sinks = eco.sinks()
    changed = defaultdict(list)
    for sink, net in sorted(eco_sinks.items()):
        owner = sink.split("/")[0]
        if owner in added or f"register:{owner}" in eco.aliases:
            continue
        if sink not in base_sinks:
            raise SystemExit(f"{sink} is new in the ECO netlist")
        if base.word(base_sinks[sink]) != eco.word(net):
            changed[owner].append(sink.split("/", 1)[1] if "/" in sink else "")
    for owner, pins in changed.items():
        if owner.startswith("port:"):
            raise SystemExit(f"output {owner[5:]} changed, and this stage patches register inputs only")
        master = eco.cells[eco.registers[owner]][0]
        if not master.startswith("sg13g2_df") or pins != ["D"]:
            raise SystemExit(f"{owner} ({master}) changed on {' '.join(pins)}, and this stage patches flop D pins only")

    if not changed and not added:
        raise SystemExit("no register's next state differs between the two netlists")

    # NEW FLOPS
    neighbour = arguments.neighbour
    if neighbour not in eco.registers:
        raise SystemExit(f"neighbour register {neighbour} is not in the ECO netlist")
    neighbour_master, neighbour_pins = eco.cells[eco.registers[neighbour]]
    new_flops = []
    for register in added:
        master, connections = eco.cells[eco.registers[register]]
        if eco.clock_source(register) != eco.clock_source(neighbour):
            raise SystemExit(f"new flop {register} is clocked from {eco.clock_source(register)}, not from "
                             f"{eco.clock_source(neighbour)} like {neighbour}")
        for pin, net in connections.items():
            if pin in library[master]["inputs"] - library[master]["clocks"] - {"D"}:
                if eco.word(net) != eco.word(neighbour_pins.get(pin, "")):
                    raise SystemExit(f"new flop {register} pin {pin} differs from {neighbour}'s")
        new_flops.append(register)

    # DELTA FORMS
    # A changed register whose new next state is its old one ORed with a net W of the ECO netlist (the old next state
    # implies the new, and W lies between the change and the new next state), or ANDed with one, takes W's cone and
    # one or two gates on its old next state, where that is smaller than its whole new cone. The CONTROL readback is
    # such a register: bit 1 reads DAMPING where it read zero, and its whole cone reaches the estimate readback
    # registers across the die. The form is found on the random words; the proof of the whole revision is sign-off's
    # equivalence check.
    reuse = None
    if arguments.database_netlist:
        text = open(arguments.database_netlist).read()
        names = set(name.replace("\\", "") for name in
                    re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?\\?(\S+)\s*;", text, re.M))
        places = read_places(arguments.database_def) if arguments.database_def else None
        reuse = Reuse(base, eco, names, places, arguments.reuse_reach)

    def aim(register):
        """The cone of a register is reused nearest that register's cell in the start database."""
        if not reuse or not reuse.places:
            return
        for name in (base.registers.get(register), register, register.split("$")[0]):
            if name and name in reuse.places:
                reuse.target = reuse.places[name]
                return
        reuse.target = None
    delta = {}
    if arguments.delta and reuse:
        for register in sorted(changed, key=natural):
            old_net = base.resolve(base.cells[base.registers[register]][1]["D"])
            if old_net not in names:
                continue
            new_net = eco.resolve(eco.cells[eco.registers[register]][1]["D"])
            new_word = eco.word(new_net)
            old_word = base.word(old_net)
            diff = new_word ^ old_word
            aim(register)
            whole_cells, whole_leaves = set(), {}
            eco.cone(new_net, whole_cells, whole_leaves, reuse)
            best = None
            for net in sorted(eco.driver, key=natural):
                if eco.leaf(net) is not None:
                    continue
                word = eco.word(net)
                for inverted, w in ((False, word), (True, MASK ^ word)):
                    if not old_word & ~new_word & MASK and w & diff == diff and not w & ~new_word & MASK:
                        form = "or"
                    elif not new_word & ~old_word & MASK and not w & diff and new_word & ~w & MASK == 0:
                        form = "and"
                    else:
                        continue
                    cone_cells, cone_leaves = set(), {}
                    eco.cone(net, cone_cells, cone_leaves, reuse)
                    size = len(cone_cells) + 1
                    if best is None or size < best[0]:
                        best = (size, form, net, inverted)
            if best and best[0] < len(whole_cells):
                delta[register] = (old_net, best[1], best[2], best[3], len(whole_cells))

    # CONES
    cells, leaves, roots = set(), {}, []
    for register, (old_net, form, net, inverted, whole) in sorted(delta.items()):
        print(f"  delta {register}: old next state {old_net} {form.upper()} {'!' if inverted else ''}{net}, for "
              f"{whole} cells of its whole cone")
        aim(register)
        eco.cone(net, cells, leaves, reuse)
    for register in sorted(set(changed) - set(delta)) + new_flops:
        net = eco.resolve(eco.cells[eco.registers[register]][1]["D"])
        aim(register)
        eco.cone(net, cells, leaves, reuse)
        roots.append((register, net))
    for net, key in leaves.items():
        if key.startswith("undriven:"):
            raise SystemExit(f"the cone reaches the undriven net {key[9:]}")
        if key.startswith("register:") and key[9:].split("/")[0] not in base.registers | dict.fromkeys(new_flops):
            raise SystemExit(f"the cone reaches {key}, which the base does not have")

    # Buffers are left out and their nets merged, because the round's repair buffers what needs it.
    merged = {}
    for name in sorted(cells):
        master, connections = eco.cells[name]
        if library[master]["functions"].get("X") == "A" and set(connections) == {"A", "X"}:
            merged[eco.resolve(connections["X"])] = eco.resolve(connections["A"])

    def final(net):
        while net in merged:
            net = merged[net]
        return net

    kept = [name for name in sorted(cells) if eco.resolve(eco.cells[name][1].get("X", "")) not in merged]
    delta_cells = []
    for register, (old_net, form, net, inverted, whole) in sorted(delta.items()):
        # One multiplexer on the old next state: OR with W is W ? 1 : old, AND with W is W ? old : 0, and where W is the
        # inverse of the net n, the select is n with the inputs swapped.
        old_leaf = f"delta_old_{register}"
        leaves[old_leaf] = f"net:{old_net}"
        select = final(net)
        constant = "const:1" if form == "or" else "const:0"
        leaves[constant] = constant
        when_set, when_clear = (constant, old_leaf) if form == "or" else (old_leaf, constant)
        if inverted:
            when_set, when_clear = when_clear, when_set
        out = f"delta_{register}"
        delta_cells.append((f"delta_mux_{register}", "sg13g2_mux2_1", {"S": select, "A1": when_set, "A0": when_clear,
                            "X": out}))
        roots.append((register, out))

    report = sys.stdout
    print(f"registers: {len(base.registers)} in the base, {len(eco.registers)} in the ECO", file=report)
    print(f"next state changed: {len(changed)} registers", file=report)
    for register in sorted(changed, key=natural):
        print(f"  changed {register} ({base.registers[register]})", file=report)
    for register in new_flops:
        print(f"  new {eco.registers[register]} ({eco.cells[eco.registers[register]][0]}), joins {neighbour}",
              file=report)
    masters = defaultdict(int)
    for name in kept:
        masters[eco.cells[name][0]] += 1
    for name, master, pins in delta_cells:
        masters[master] += 1
    reused = sum(1 for key in leaves.values() if key.startswith("net:"))
    print(f"cone cells: {len(kept) + len(delta_cells)} ({len(cells) - len(kept)} buffers merged), leaves: {len(leaves)}, of which "
          f"{reused} are base nets proved equal", file=report)
    print("  " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())), file=report)

    # PATCH
    with open(arguments.patch, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {arguments.base} and {arguments.eco}\n")
        out.write("set eco_changed {\n")
        for register in sorted(changed):
            out.write(f"    {tcl_word(register)}\n")
        out.write("}\n\nset eco_new_flops {\n")
        for register in new_flops:
            master, connections = eco.cells[eco.registers[register]]
            out.write(f"    {{{tcl_word(eco.registers[register])} {master} {tcl_word(neighbour)} "
                      f"{tcl_word(final(eco.resolve(connections['D'])))} "
                      f"{tcl_word(eco.resolve(connections['Q']))}}}\n")
        out.write("}\n\nset eco_leaves {\n")
        for net, key in sorted(leaves.items()):
            kind, _, reference = key.partition(":")
            out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(reference)}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name in kept:
            master, connections = eco.cells[name]
            pins = " ".join(f"{pin} {tcl_word(final(eco.resolve(net)))}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        for name, master, pins in delta_cells:
            text = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{text}}}}}\n")
        out.write("}\n\nset eco_roots {\n")
        for register, net in roots:
            out.write(f"    {{{tcl_word(register)} {tcl_word(final(net))}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
