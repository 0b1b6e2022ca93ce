#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

PREFIX = "eco_"
HINT_FANOUT = 32
CELL_PREFIX = "sky130_fd_sc_hd__"


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# LIBERTY
class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # comb, tie, reg, gate, macro, sink, physical
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.tables = {}            # output: truth table over the sorted inputs
        self.trees = {}
        self.groups = {}            # output: classes of interchangeable inputs


def brace_pairs(text):
    pairs, stack = {}, []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        else:
            pairs[stack.pop()] = match.start()
    return pairs


def function_tree(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!&|*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"Liberty function {text!r}: unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"Liberty function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = unary()
        while peek() is not None and (peek() in "&*" or peek() in ("!", "(", "0", "1")
                                      or re.match(r"[A-Za-z_]", peek())):
            if peek() in "&*":
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        fail(f"Liberty function {text!r}: trailing tokens")
    return tree


def truth_table(tree, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for index, pin in enumerate(inputs):
        masks[pin] = sum(1 << row for row in range(rows) if row >> index & 1)

    def value(node):
        kind = node[0]
        if kind == "pin":
            if node[1] not in masks:
                fail(f"Liberty function names {node[1]}, which is no input")
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full ^ value(node[1])
        left, right = value(node[1]), value(node[2])
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    return value(tree)


def swapped(table, count, first, second):
    result = 0
    for row in range(1 << count):
        a, b = row >> first & 1, row >> second & 1
        source = row & ~(1 << first) & ~(1 << second) | b << first | a << second
        if table >> source & 1:
            result |= 1 << row
    return result


def symmetry_groups(table, count):
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first in range(count):
        for second in range(first + 1, count):
            if root(first) != root(second) and swapped(table, count, first, second) == table:
                parent[root(second)] = root(first)
    groups = defaultdict(list)
    for index in range(count):
        groups[root(index)].append(index)
    return [members for _, members in sorted(groups.items())]


def read_library(cell_libs, macro_libs):
    cells = {}
    for path, macro in [(p, False) for p in cell_libs] + [(p, True) for p in macro_libs]:
        text = liberty.read_text(path)
        pairs = brace_pairs(text)
        for found in liberty.CELL.finditer(text):
            start = found.end() - 1
            body = text[start + 1:pairs[start]]
            cells[found.group(1)] = library_cell(found.group(1), body, macro)
    return cells


def library_cell(name, body, macro):
    pairs = brace_pairs(body)
    pins = {}
    functions = {}
    clocks = set()
    three_state = False
    for found in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
        start = found.end() - 1
        text = body[start + 1:pairs[start]]
        pin = found.group(2).split("[")[0]
        if found.group(1) == "pin" and pin in pins:
            continue
        direction = liberty.DIRECTION.search(text)
        if direction:
            pins[pin] = direction.group(1)
        if re.search(r'\bclock\s*:\s*"?true"?', text):
            clocks.add(pin)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', text)
        if function:
            functions[pin] = function.group(1)
        if re.search(r"\bthree_state\s*:", text):
            three_state = True
    inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
    if macro:
        kind = "macro"
    elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
        kind = "reg"
    elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
        kind = "gate"
    elif not pins:
        kind = "physical"
    elif not outputs:
        kind = "sink"
    elif three_state or any(pin not in functions for pin in outputs):
        kind = "unknown"
    elif not inputs:
        kind = "tie"
    else:
        kind = "comb"
    cell = Cell(name, kind)
    cell.inputs, cell.outputs, cell.clocks = inputs, outputs, clocks
    if kind in ("comb", "tie"):
        for pin in outputs:
            cell.trees[pin] = function_tree(functions[pin])
            table = truth_table(cell.trees[pin], inputs)
            cell.tables[pin] = table
            cell.groups[pin] = symmetry_groups(table, len(inputs))
    return cell


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([\w?]+)")


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    width = int(width)
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join("xxxx" if d == "x" else format(int(d, 16), "04b") for d in digits)
    elif base.lower() == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        fail(f"constant {token} is not understood")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


class Netlist:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.text = text
        self.tokens = TOKEN.findall(text)
        self.index = 0
        self.ports = {}          # bit: direction
        self.declarations = []   # (kind, name, msb, lsb)
        self.vectors = {}
        self.cells = {}          # instance: [type, {pin: net}]
        self.order = []
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token != expected:
            fail(f"{self.path}: expected {expected!r}, found {token!r}")
        return token

    def peek(self):
        return self.tokens[self.index]

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.take() != "module":
            pass
        self.module = self.take()
        header_start = self.text.index("module")
        self.header = self.text[header_start:self.text.index(");", header_start) + 2]
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                fail(f"{self.path}: assign statements are not handled")
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.name(self.take())
            self.declarations.append((kind, name, msb, lsb))
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token):
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def instance(self, cell_type):
        name = self.name(self.take())
        pins = {}
        self.take("(")
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if self.take() != ",":
                    break
        else:
            self.take(")")
        self.take(";")
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        self.cells[name] = [cell_type, pins]
        self.order.append(name)


def pin_base(pin):
    return pin.split("[")[0]


def base_type(cell_type):
    return re.sub(r"_\d+$", "", cell_type.replace(CELL_PREFIX, ""))


def register_stem(cell_type):
    stem = base_type(cell_type)
    return stem[1:] if stem.startswith("sdf") else stem


class Design:
    """A netlist with its library: drivers, loads and kinds."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.cells = netlist.cells
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            elif direction == "output":
                self.loads[bit].append(("<port>", bit))
        for name in netlist.order:
            cell_type, pins = self.cells[name]
            cell = library.get(cell_type)
            if cell is None:
                if pins:
                    fail(f"{netlist.path}: cell {cell_type} of {name} is in no library")
                self.kind[name] = "physical"
                continue
            if cell.kind == "unknown":
                fail(f"{netlist.path}: cell {cell_type} of {name} has outputs of no plain function")
            self.kind[name] = cell.kind
            for pin, net in pins.items():
                direction = self.direction(cell, pin, name)
                if is_constant(net):
                    if direction == "output":
                        fail(f"{netlist.path}: output {name}/{pin} tied to a constant")
                    continue
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, cell, pin, name):
        base = pin_base(pin)
        if base in cell.inputs:
            return "input"
        if base in cell.outputs:
            return "output"
        fail(f"{self.netlist.path}: {name} ({cell.name}) has no pin {pin}")

    def cell(self, name):
        return self.library[self.cells[name][0]]

    def pins(self, name):
        return self.cells[name][1]

    def by_kind(self, kind):
        return sorted(name for name, value in self.kind.items() if value == kind)

    def is_buffer(self, name):
        if self.kind.get(name) != "comb":
            return False
        cell = self.cell(name)
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.tables[cell.outputs[0]] == 0b10

    def is_inverter(self, name):
        if self.kind.get(name) != "comb":
            return False
        cell = self.cell(name)
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.tables[cell.outputs[0]] == 0b01

    def clock_source(self, net, inverted=False):
        """The port or clock gate behind a clock net, through buffers and inverters."""
        trail = []
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return ("open", net, inverted, trail)
            name, pin = source
            if name == "<port>":
                return ("port", pin, inverted, trail)
            if self.kind[name] == "gate":
                return ("gate", name, inverted, trail)
            if self.is_buffer(name) or self.is_inverter(name):
                trail.append(name)
                inverted ^= self.is_inverter(name)
                net = self.pins(name)[self.cell(name).inputs[0]]
                continue
            return ("logic", name, inverted, trail)
        fail(f"{self.netlist.path}: clock net {net} does not end")

    def clock_of(self, name):
        cell = self.cell(name)
        pins = [pin for pin in self.pins(name) if pin_base(pin) in cell.clocks]
        if len(pins) != 1:
            return None
        kind, source, inverted, _ = self.clock_source(self.pins(name)[pins[0]])
        if kind not in ("port", "gate"):
            fail(f"{self.netlist.path}: the clock of {name} comes from {kind} {source}")
        return {"port" if kind == "port" else "gate": source, "inverted": inverted}


# STRUCTURAL HASH
def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()


class Hasher:
    """Canonical hash of each net's combinational fan-in, down to registers,
    ports, macro outputs, clock gates and constants."""

    def __init__(self, design):
        self.design = design
        self.hashes = {}
        self.inverse = {}

    def leaf(self, net):
        source = self.design.driver.get(net)
        if source is None:
            return digest("open", net), None
        name, pin = source
        if name == "<port>":
            return digest("port", pin), None
        kind = self.design.kind[name]
        if kind in ("reg", "macro", "gate"):
            return digest(kind, name, pin), None
        if kind in ("comb", "tie"):
            return None, source
        fail(f"{self.design.netlist.path}: net {net} is driven by {kind} cell {name}")

    def of(self, net):
        if is_constant(net):
            return digest("const", net)
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            value, source = self.leaf(current)
            if value is not None:
                self.hashes[current] = value
                stack.pop()
                continue
            name, pin = source
            cell = self.design.cell(name)
            pins = self.design.pins(name)
            inputs = [pins.get(port, "1'bx") for port in cell.inputs]
            waiting = [net for net in inputs if not is_constant(net) and net not in self.hashes]
            if waiting:
                if current in active:
                    fail(f"{self.design.netlist.path}: combinational loop through {name}")
                active.add(current)
                stack.extend(waiting)
                continue
            active.discard(current)
            stack.pop()
            values = [self.of(net) for net in inputs]
            self.hashes[current] = self.combine(cell, pin, values)
        return self.hashes[net]

    def combine(self, cell, pin, values):
        table = cell.tables[pin]
        if len(values) == 1 and table == 0b10:
            return values[0]
        ordered = list(values)
        for group in cell.groups[pin]:
            for index, value in zip(group, sorted(values[i] for i in group)):
                ordered[index] = value
        if len(values) == 1 and table == 0b01 and values[0] in self.inverse:
            return self.inverse[values[0]]
        value = digest("cell", len(values), table, tuple(ordered))
        if len(values) == 1 and table == 0b01:
            self.inverse[value] = values[0]
        return value


def endpoints(design):
    """Every data input of a register, clock gate or macro, and every output
    port bit, with the net that reaches it."""
    points = {}
    for name, kind in design.kind.items():
        if kind not in ("reg", "gate", "macro"):
            continue
        cell = design.cell(name)
        for pin, net in design.pins(name).items():
            if pin_base(pin) in cell.inputs and pin_base(pin) not in cell.clocks and pin_base(pin) not in ("SCD", "SCE") \
                    or kind == "gate" and pin == "SCE":
                points[(kind, name, pin)] = net
    for bit, direction in design.netlist.ports.items():
        if direction == "output":
            points[("port", bit, "")] = bit
    return points


def point_name(point):
    kind, name, pin = point
    return name if kind == "port" else f"{name}/{pin}"



# SIMULATION
WORD = 1024


def leaf_pattern(key):
    """Random bits for a leaf, the same in every netlist: a third at even
    odds, a third mostly 0 and a third mostly 1, so that wide comparisons
    are met now and then."""
    streams = [int.from_bytes(hashlib.shake_256(repr((key, index)).encode()).digest(WORD // 8), "little")
               for index in range(9)]
    sparse = streams[1] & streams[2] & streams[3] & streams[4]
    dense = streams[5] | streams[6] | streams[7] | streams[8]
    return streams[0] | sparse << WORD | dense << 2 * WORD


FULL = (1 << 3 * WORD) - 1


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return FULL if tree[1] else 0
    if kind == "not":
        return FULL ^ evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


LEAF_INDEX = {}


def leaf_bit(key):
    return 1 << LEAF_INDEX.setdefault(key, len(LEAF_INDEX))


class Simulator:
    """Values of nets under random leaves named as in every netlist, with
    registers, ports, macro outputs and clock gates as the leaves, and the
    set of leaves that each net reads."""

    def __init__(self, design, substitutions=None):
        self.design = design
        self.values = {}
        self.supports = {}
        self.substitutions = substitutions or {}    # leaf: (function, {pin: leaf})

    def leaf(self, net):
        source = self.design.driver.get(net)
        if source is None:
            return ("open", net), None
        name, pin = source
        if name == "<port>":
            return ("port", pin), None
        kind = self.design.kind[name]
        if kind in ("reg", "macro", "gate"):
            return (kind, name, pin), None
        return None, source

    def leaf_value(self, key):
        if key not in self.substitutions:
            return leaf_pattern(key), leaf_bit(key)
        tree, inputs = self.substitutions[key]
        value = evaluate(tree, {pin: leaf_pattern(other) for pin, other in inputs.items()})
        support = 0
        for other in inputs.values():
            support |= leaf_bit(other)
        return value, support

    def of(self, net):
        if is_constant(net):
            return FULL if net == "1'b1" else 0 if net == "1'b0" else leaf_pattern(("x",))
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key, source = self.leaf(current)
            if key is not None:
                self.values[current], self.supports[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = source
            cell = self.design.cell(name)
            pins = self.design.pins(name)
            waiting = [pins[p] for p in cell.inputs if p in pins and not is_constant(pins[p])
                       and pins[p] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            values = {p: self.of(pins[p]) if p in pins else leaf_pattern(("x",)) for p in cell.inputs}
            self.values[current] = evaluate(cell.trees[pin], values)
            support = 0
            for p in cell.inputs:
                if p in pins and not is_constant(pins[p]):
                    support |= self.supports[pins[p]]
            self.supports[current] = support
        return self.values[net]

    def support(self, net):
        if is_constant(net):
            return 0
        self.of(net)
        return self.supports[net]

    def alike(self, net, other, other_net):
        """Same simulated values over the same leaves."""
        return self.of(net) == other.of(other_net) and self.support(net) == other.support(other_net)


# LEAF SUBSTITUTIONS
def glob_pattern(text):
    return re.compile(re.escape(text).replace(r"\*", ".*"))


def instance_pin(text, where):
    if "/" not in text:
        fail(f"{where}: {text!r} is not INSTANCE/PIN")
    return tuple(text.rsplit("/", 1))


def read_substitutions(path, library):
    """Expand each rule of a substitution file over its ranges: a leaf
    register output replaced by a new cell within the cones of the rule's
    endpoints."""
    rules = json.loads(Path(path).read_text()).get("substitutions")
    if not rules:
        fail(f"{path}: no substitutions")
    records = []
    for number, rule in enumerate(rules, 1):
        where = f"{path} rule {number}"
        missing = {"name", "endpoints", "leaf", "cell", "output", "inputs"} - set(rule)
        if missing:
            fail(f"{where}: no {', '.join(sorted(missing))}")
        cell = library.get(rule["cell"])
        if cell is None or cell.kind != "comb":
            fail(f"{where}: {rule['cell']} is no combinational cell of the library")
        if rule["output"] not in cell.outputs or sorted(rule["inputs"]) != cell.inputs:
            fail(f"{where}: pins {sorted(rule['inputs'])} -> {rule['output']} do not match {rule['cell']}")
        ranges = rule.get("over", {})
        names = sorted(ranges)
        values = [range(ranges[name][0], ranges[name][1] + 1) for name in names]
        for combination in itertools.product(*values):
            fields = dict(zip(names, combination))
            try:
                records.append({
                    "rule": number,
                    "name": rule["name"].format(**fields),
                    "endpoints": [glob_pattern(text) for text in rule["endpoints"]],
                    "leaf": instance_pin(rule["leaf"].format(**fields), where),
                    "cell": rule["cell"],
                    "output": rule["output"],
                    "inputs": {pin: instance_pin(text.format(**fields), where)
                               for pin, text in sorted(rule["inputs"].items())},
                })
            except (KeyError, IndexError) as error:
                fail(f"{where}: placeholder {error} has no range")
    return records


# EDITS
STATUSES = ("unchanged", "restructured", "substituted", "changed", "new", "removed")


class Eco:
    def __init__(self, base, patched, routed, match="structural", scan_ports=(), substitutions=()):
        self.base, self.patched, self.routed = base, patched, routed
        self.match = match
        self.scan_ports = set(scan_ports)
        self.substitutions = list(substitutions)
        self.base_hash = Hasher(base)
        self.patched_hash = Hasher(patched)
        self.patched_sim = Simulator(patched)
        self.routed_sim = Simulator(routed)

    def run(self):
        self.compare_endpoints()
        self.match_storage()
        self.check_substitutions()
        self.build_reuse_index()
        self.cut_and_add()
        self.add_substitutions()
        self.sweep()
        self.bypass_scan()
        self.sweep_diodes()
        self.check_drivers()
        self.place_hints()
        return self.result()

    # ENDPOINTS
    def compare_endpoints(self):
        base_points = endpoints(self.base)
        patched_points = endpoints(self.patched)
        for points in (base_points, patched_points):
            for point in list(points):
                if point[0] == "port" and re.sub(r"\[\d+\]$", "", point[1]) in self.scan_ports:
                    del points[point]
        self.status = {}
        for point in sorted(set(base_points) | set(patched_points)):
            if point not in patched_points:
                self.status[point] = "removed"
            elif point not in base_points:
                self.status[point] = "new"
            elif self.base_hash.of(base_points[point]) == self.patched_hash.of(patched_points[point]):
                self.status[point] = "unchanged"
            else:
                self.status[point] = "changed"
        self.patched_points = patched_points
        self.structural = dict(self.status)

        # The routed cone must agree with the patched one wherever the form
        # agrees, or the hash or the routed netlist is wrong.
        for point, status in sorted(self.status.items()):
            if status not in ("unchanged", "changed"):
                continue
            routed_net = self.routed_point(point)
            same = routed_net is not None and self.patched_sim.alike(patched_points[point], self.routed_sim, routed_net)
            if status == "unchanged" and not same:
                fail(f"{point_name(point)} has the same form in both syntheses but simulates otherwise when routed")
            if status == "changed" and same and self.match == "simulated":
                self.status[point] = "restructured"

    def routed_point(self, point):
        kind, name, pin = point
        if kind == "port":
            return name
        if name not in self.routed.cells:
            return None
        return self.routed.pins(name).get(pin)

    def match_storage(self):
        base, patched, routed = self.base, self.patched, self.routed
        for kind in ("macro",):
            if base.by_kind(kind) != patched.by_kind(kind):
                fail("the patch adds or removes a macro, which the ECO does not handle")
        base_ports = {bit: d for bit, d in base.netlist.ports.items()}
        if base_ports != patched.netlist.ports:
            fail("the patch changes the ports of the block")
        self.removed_storage = {}
        self.new_storage = {}
        self.clock_moves = []
        for kind in ("reg", "gate"):
            before, after = set(base.by_kind(kind)), set(patched.by_kind(kind))
            for name in sorted(before - after):
                self.removed_storage[name] = kind
            for name in sorted(after - before):
                if name in routed.cells:
                    fail(f"new {kind} {name} clashes with an instance of the routed netlist")
                self.new_storage[name] = kind
            for name in sorted(before & after):
                if register_stem(base.cells[name][0]) != register_stem(patched.cells[name][0]):
                    fail(f"{name} changes from {base.cells[name][0]} to {patched.cells[name][0]} under one name")
                if base.clock_of(name) != patched.clock_of(name):
                    self.clock_moves.append({"instance": name, "from": base.clock_of(name),
                                             "to": patched.clock_of(name)})
        for kind in ("reg", "gate", "macro"):
            for name in base.by_kind(kind):
                if name not in routed.cells:
                    fail(f"{kind} {name} of the base synthesis matches nothing in the routed netlist")
                if routed.kind[name] != kind or register_stem(routed.cells[name][0]) != register_stem(base.cells[name][0]):
                    fail(f"{name} is {base.cells[name][0]} in synthesis and {routed.cells[name][0]} when routed")
        for name in routed.by_kind("reg") + routed.by_kind("gate"):
            if name not in base.cells:
                fail(f"routed {routed.kind[name]} {name} is not in the base synthesis")

    # LEAF SUBSTITUTIONS
    def check_substitutions(self):
        """Endpoints that a substitution covers keep their routed cone, which
        must give the patched cone once each substituted leaf is replaced by
        the function of its new cell."""
        self.covered = set()
        self.cone = set()
        self.tainted = set()
        if not self.substitutions:
            return
        routed, patched = self.routed, self.patched
        functions = {}
        patterns = {}
        for record in self.substitutions:
            for name, pin in [record["leaf"]] + list(record["inputs"].values()):
                if patched.kind.get(name) not in ("reg", "gate", "macro") or pin not in patched.pins(name):
                    fail(f"substitution {record['name']}: {name}/{pin} is no storage output of the patched synthesis")
            name, pin = record["leaf"]
            if name not in routed.cells or routed.kind[name] != patched.kind[name] or pin not in routed.pins(name):
                fail(f"substitution {record['name']}: leaf {name}/{pin} is not kept in the routed netlist")
            key = (routed.kind[name], name, pin)
            if key in functions:
                fail(f"leaf {name}/{pin} is substituted twice")
            cell = self.library_cell(record["cell"])
            functions[key] = (cell.trees[record["output"]],
                              {port: (patched.kind[n], n, p) for port, (n, p) in record["inputs"].items()})
            patterns[record["rule"]] = record["endpoints"]
        for point in self.status:
            if any(pattern.fullmatch(point_name(point)) for found in patterns.values() for pattern in found):
                self.covered.add(point)
        if not self.covered:
            fail("the substitutions cover no endpoint")
        for point in sorted(self.covered):
            if self.status[point] != "changed":
                fail(f"{point_name(point)} is covered by a substitution but is {self.status[point]}, not changed")

        substituted = Simulator(routed, functions)
        differ = [point for point in sorted(self.covered)
                  if not self.patched_sim.alike(self.patched_points[point], substituted, self.routed_point(point))]
        if differ:
            fail(f"with its leaves substituted, the routed cone simulates otherwise than the patched cone at "
                 f"{len(differ)} of {len(self.covered)} covered endpoints: "
                 + ", ".join(point_name(point) for point in differ[:10]))
        for point in self.covered:
            self.status[point] = "substituted"

        # Routed nets behind a substituted leaf change their function, so no
        # new cone may reuse them.
        self.cone = self.routed_cone(self.routed_point(point) for point in self.covered)
        leaves = [routed.pins(record["leaf"][0])[record["leaf"][1]] for record in self.substitutions]
        self.tainted, _ = self.fanout(leaves, lambda net: routed.loads.get(net, []))

    def routed_cone(self, nets):
        routed = self.routed
        cells, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            source = routed.driver.get(net)
            if source is None or source[0] == "<port>" or routed.kind[source[0]] != "comb":
                continue
            cells.add(source[0])
            cell = routed.cell(source[0])
            stack.extend(n for p, n in routed.pins(source[0]).items() if pin_base(p) in cell.inputs)
        return cells

    def fanout(self, nets, loads_of):
        """Nets reached through logic from the given nets, and the storage,
        macro and port pins where they end."""
        routed = self.routed
        seen, ends, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads_of(net):
                if name == "<port>":
                    ends.add(("port", pin, ""))
                    continue
                kind = routed.kind[name]
                if kind == "comb":
                    cell = routed.cell(name)
                    stack.extend(n for p, n in routed.pins(name).items() if pin_base(p) in cell.outputs)
                elif kind != "sink":
                    ends.add((kind, name, pin))
        return seen, ends

    def add_substitutions(self):
        """Put the new cell of each substitution on its leaf's net and move
        the loads of the covered cones onto its output, buffers included. A
        load outside those cones behind a moved buffer (a scan successor's
        SCD) goes back to the leaf's own net."""
        self.substituted = []
        if not self.substitutions:
            return
        routed = self.routed
        moves = {}
        users = defaultdict(int)
        for record in self.substitutions:
            for name, _ in record["inputs"].values():
                users[name] += 1
        for record in self.substitutions:
            leaf, leaf_pin = record["leaf"]
            origin = routed.pins(leaf)[leaf_pin]
            name = self.new_instance_name(record["name"])
            if name in self.added:
                fail(f"substitution instance {name} appears twice")
            output = f"{name}_{record['output']}"
            if output in routed.driver or output in routed.loads or output in self.created_nets:
                fail(f"net {output} of substitution {record['name']} clashes with another net")
            self.created_nets.add(output)
            patched_pins = {pin: self.patched.pins(n)[p] for pin, (n, p) in record["inputs"].items()}
            pins = {pin: self.routed_leaf(net) for pin, net in patched_pins.items()}
            pins[record["output"]] = output
            self.added[name] = {"cell": record["cell"], "source": None, "kind": "logic", "pins": pins,
                                "patched": patched_pins, "leaf": f"{leaf}/{leaf_pin}",
                                "near": sorted(n for n, _ in record["inputs"].values() if users[n] == 1)}
            count = len(moves)
            inside = self.relocate(origin, origin, output, False, moves)
            if not inside:
                fail(f"leaf {leaf}/{leaf_pin} feeds no cone that its substitution covers")
            self.substituted.append({"leaf": f"{leaf}/{leaf_pin}", "instance": name, "net": output,
                                     "loads_moved": len(moves) - count})

        arriving = defaultdict(list)
        for (name, pin), (_, new) in moves.items():
            arriving[new].append((name, pin))

        def loads_of(net):
            return [load for load in routed.loads.get(net, []) if load not in moves] + arriving.get(net, [])

        for entry in self.substituted:
            _, ends = self.fanout([entry["net"]], loads_of)
            stray = sorted(ends - self.covered)
            if stray:
                fail(f"{entry['instance']} would reach {point_name(stray[0])}, which its substitution does not cover")
            leaf, leaf_pin = entry["leaf"].rsplit("/", 1)
            _, ends = self.fanout([routed.pins(leaf)[leaf_pin]], loads_of)
            if ends & self.covered:
                fail(f"{entry['leaf']} still reaches {point_name(sorted(ends & self.covered)[0])} past its substitution")
        for (name, pin), (old, new) in sorted(moves.items()):
            self.moved.append({"instance": name, "pin": pin, "from": old, "to": new})

    def relocate(self, net, origin, output, on_output, moves):
        """Move the loads in a buffer tree of a leaf's net so that every load
        in the covered cones sees the new cell and every other load the leaf,
        and count the loads in the cones."""
        routed = self.routed
        inside_count = 0
        for name, pin in sorted(routed.loads.get(net, [])):
            if name == "<port>":
                fail(f"output port {pin} hangs on the substituted leaf net {origin}")
            if routed.kind[name] == "sink":
                continue
            inside = name in self.cone
            if inside and routed.is_buffer(name):
                if not on_output:
                    moves[(name, pin)] = (net, output)
                buffered = routed.pins(name)[routed.cell(name).outputs[0]]
                inside_count += self.relocate(buffered, origin, output, True, moves)
                continue
            if inside and not on_output:
                moves[(name, pin)] = (net, output)
            elif not inside and on_output:
                moves[(name, pin)] = (net, origin)
            inside_count += inside
        return inside_count

    # REUSE
    def build_reuse_index(self):
        """Nets of the routed netlist that may carry a cone of the base
        synthesis: the net on the same pin of the cell of the same name. The
        router's repair can turn such a net over (an inverter pair split
        round it), so each is taken only if it also simulates alike."""
        self.reuse = defaultdict(list)
        for net in sorted(self.base.driver):
            name, pin = self.base.driver[net]
            if name == "<port>" or self.base.kind[name] not in ("comb", "tie"):
                continue
            if name not in self.routed.cells or self.routed.kind[name] not in ("comb", "tie"):
                continue
            routed_net = self.routed.pins(name).get(pin)
            if routed_net is not None and routed_net not in self.tainted:
                self.reuse[self.base_hash.of(net)].append(routed_net)

    def reusable(self, net):
        value = self.patched_hash.of(net)
        for routed_net in self.reuse.get(value, []):
            if self.patched_sim.alike(net, self.routed_sim, routed_net):
                return routed_net
        return None

    def routed_leaf(self, net):
        """The routed net of a leaf of the patched netlist, or None for logic."""
        source = self.patched.driver.get(net)
        if source is None:
            fail(f"patched net {net} has no driver")
        name, pin = source
        if name == "<port>":
            if pin not in self.routed.netlist.ports:
                fail(f"port {pin} is not in the routed netlist")
            return pin
        kind = self.patched.kind[name]
        if kind in ("comb", "tie"):
            return None
        if name in self.new_storage:
            return self.new_net(net)
        if name not in self.routed.cells:
            fail(f"{kind} {name} of the patched synthesis matches nothing in the routed netlist")
        routed_net = self.routed.pins(name).get(pin)
        if routed_net is None:
            routed_net = PREFIX + re.sub(r"\W", "_", name).strip("_") + "_" + pin_base(pin)
            self.moved.append({"instance": name, "pin": pin, "from": None, "to": routed_net})
            self.routed.pins(name)[pin] = routed_net
            self.routed.driver[routed_net] = (name, pin)
            self.created_nets.add(routed_net)
        return routed_net

    def new_net(self, patched_net):
        name = PREFIX + patched_net.strip("_")
        if name in self.routed.driver or name in self.routed.loads:
            fail(f"new net {name} clashes with a routed net")
        owner = self.net_owner.setdefault(name, patched_net)
        if owner != patched_net:
            fail(f"patched nets {owner} and {patched_net} both map to {name}")
        self.created_nets.add(name)
        return name

    def new_instance_name(self, patched_name):
        if patched_name in self.new_storage:
            return patched_name
        name = PREFIX + patched_name.strip("_")
        if name in self.routed.cells:
            fail(f"new instance {name} clashes with a routed instance")
        return name

    # CUT AND ADD
    def cut_and_add(self):
        self.moved = []
        self.port_moves = []
        self.created_nets = set()
        self.net_owner = {}
        self.added = {}            # new instance: {cell, source, pins}
        self.mapped = {}           # patched net: routed net
        self.reused = set()
        self.cut = set()
        self.removed = set()
        for name, kind in self.removed_storage.items():
            self.removed.add(name)
        for name in self.new_storage:
            self.copy_cell(name)
        for point in sorted(self.status):
            if self.status[point] not in ("changed", "new"):
                continue
            kind, name, pin = point
            if name in self.new_storage:
                continue
            target = self.resolve(self.patched_points[point])
            if kind == "port":
                self.port_moves.append({"port": name, "from": name, "to": target})
                self.cut.add(("<port>", name))
                continue
            old = self.routed.pins(name).get(pin)
            if old == target:
                continue
            self.moved.append({"instance": name, "pin": pin, "from": old, "to": target})
            self.cut.add((name, pin))

    def resolve(self, net):
        """The routed net that carries a patched net, copying its cone where
        neither a leaf nor a routed cone of the same hash carries it."""
        if is_constant(net):
            fail(f"patched net {net} is a constant literal, which the ECO does not map")
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            leaf = self.routed_leaf(current)
            if leaf is not None:
                self.mapped[current] = leaf
                stack.pop()
                continue
            reused = self.reusable(current)
            if reused is not None:
                self.mapped[current] = reused
                self.reused.add(reused)
                stack.pop()
                continue
            name, _ = self.patched.driver[current]
            waiting = [n for n in self.patched.pins(name).values()
                       if not is_constant(n) and n not in self.mapped and n != current
                       and self.patched.driver.get(n, (None,))[0] != name]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.copy_cell(name)
        return self.mapped[net]

    def copy_cell(self, name):
        new_name = self.new_instance_name(name)
        if new_name in self.added:
            return
        cell = self.patched.cell(name)
        entry = {"cell": self.patched.cells[name][0], "source": name, "pins": {}, "patched": self.patched.pins(name)}
        self.added[new_name] = entry
        for pin, net in sorted(self.patched.pins(name).items()):
            if pin_base(pin) in cell.outputs:
                routed_net = self.new_net(net)
                self.mapped[net] = routed_net
                entry["pins"][pin] = routed_net
        for pin, net in sorted(self.patched.pins(name).items()):
            if pin_base(pin) in cell.outputs or pin_base(pin) in cell.clocks and self.patched.kind[name] in ("reg", "gate"):
                continue
            if is_constant(net):
                fail(f"{name}/{pin} is tied to a constant literal in the patched netlist")
            entry["pins"][pin] = self.resolve(net)

    # SWEEP
    def sweep(self):
        routed = self.routed
        self.clock_tree = set()
        for name, kind in routed.kind.items():
            if kind in ("reg", "gate", "macro"):
                cell = routed.cell(name)
                for pin, net in routed.pins(name).items():
                    if pin_base(pin) in cell.clocks:
                        self.clock_tree.update(routed.clock_source(net)[3])
        for name in routed.cells:
            if re.match(r"h?clk_", name) and routed.kind[name] == "comb":
                self.clock_tree.add(name)

        cut_nets = set()
        for name in self.removed:
            for pin, net in routed.pins(name).items():
                if pin_base(pin) in routed.cell(name).inputs and not is_constant(net):
                    self.cut.add((name, pin))
                    cut_nets.add(net)
        for name, pin in self.cut:
            cut_nets.add(pin if name == "<port>" else routed.pins(name)[pin])

        def live(net):
            if net in self.reused:
                return True
            for name, pin in routed.loads.get(net, []):
                if (name, pin) in self.cut or name in self.removed:
                    continue
                if name != "<port>" and routed.kind[name] == "sink":
                    continue
                return True
            return False

        queue = deque(sorted(cut_nets))
        while queue:
            net = queue.popleft()
            if live(net):
                continue
            source = routed.driver.get(net)
            if source is None or source[0] == "<port>":
                continue
            name = source[0]
            if name in self.removed or routed.kind[name] not in ("comb", "tie") or name in self.clock_tree:
                continue
            cell = routed.cell(name)
            outputs = [n for p, n in routed.pins(name).items() if pin_base(p) in cell.outputs]
            if any(live(n) for n in outputs):
                continue
            self.removed.add(name)
            for pin, input_net in sorted(routed.pins(name).items()):
                if pin_base(pin) in cell.inputs and not is_constant(input_net):
                    self.cut.add((name, pin))
                    queue.append(input_net)

    def sweep_diodes(self):
        moved = {(entry["instance"], entry["pin"]) for entry in self.moved}
        self.cut |= moved
        for name in self.routed.by_kind("sink"):
            nets = [n for n in self.routed.pins(name).values() if not is_constant(n)]
            if nets and all(self.net_is_dead(n) for n in nets):
                self.removed.add(name)

    def net_is_dead(self, net):
        source = self.routed.driver.get(net)
        if source is not None and source[0] != "<port>" and source[0] not in self.removed:
            return False
        if source is not None and source[0] == "<port>":
            return False
        for name, pin in self.routed.loads.get(net, []):
            if name == "<port>" or name in self.removed or (name, pin) in self.cut:
                continue
            if self.routed.kind[name] == "sink":
                continue
            return False
        return True

    # SCAN
    def bypass_scan(self):
        """Kept pins on the output of a removed flop (scan data, the scan
        output buffers) take that flop's own scan input instead."""
        routed = self.routed
        self.bypass = []

        def scan_source(flop):
            for _ in range(len(routed.cells)):
                net = routed.pins(flop).get("SCD")
                if net is None:
                    fail(f"removed flop {flop} has no scan input")
                source = routed.driver.get(net)
                if source is None or source[0] == "<port>" or source[0] not in self.removed:
                    return net
                flop = self.scan_origin(source[0])
            fail("scan chain bypass does not end")

        for name in sorted(self.removed_storage):
            if self.removed_storage[name] != "reg":
                continue
            for pin, net in routed.pins(name).items():
                if pin_base(pin) not in routed.cell(name).outputs:
                    continue
                for load, load_pin in self.kept_loads(net):
                    target = scan_source(name)
                    self.bypass.append({"instance": load, "pin": load_pin, "from": net, "to": target,
                                        "removed_flop": name})

        for entry in self.bypass:
            self.moved.append({key: entry[key] for key in ("instance", "pin", "from", "to")})

    def scan_origin(self, name):
        """The removed flop behind a removed buffer of a scan path."""
        routed = self.routed
        while routed.kind.get(name) == "comb":
            net = routed.pins(name)[routed.cell(name).inputs[0]]
            name = routed.driver[net][0]
        if routed.kind.get(name) != "reg":
            fail(f"scan path through {name} reaches no flop")
        return name

    def kept_loads(self, net):
        """Kept pins fed by a net, through removed buffers."""
        routed = self.routed
        found = []
        for name, pin in routed.loads.get(net, []):
            if name == "<port>":
                if ("<port>", pin) not in self.cut:
                    found.append((name, pin))
                continue
            if name in self.removed:
                if routed.is_buffer(name):
                    for output in routed.cell(name).outputs:
                        found.extend(self.kept_loads(routed.pins(name)[output]))
                continue
            if (name, pin) in self.cut or routed.kind[name] == "sink":
                continue
            found.append((name, pin))
        return found

    def check_drivers(self):
        routed = self.routed
        moved = {(entry["instance"], entry["pin"]) for entry in self.moved}
        for net, loads in routed.loads.items():
            source = routed.driver.get(net)
            if source is None or source[0] == "<port>" or source[0] not in self.removed:
                continue
            for name, pin in loads:
                if name == "<port>" and ("<port>", pin) not in self.cut:
                    fail(f"output port {pin} is left without a driver")
                if name == "<port>" or name in self.removed or (name, pin) in moved or (name, pin) in self.cut:
                    continue
                if routed.kind[name] == "sink":
                    continue
                if name in self.clock_tree or (routed.kind[name] in ("reg", "gate", "macro")
                                              and pin_base(pin) in routed.cell(name).clocks):
                    continue
                fail(f"{name}/{pin} is kept but its driver {source[0]} is removed")

    # PLACEMENT HINTS
    def place_hints(self):
        new_driver = {}
        for name, entry in self.added.items():
            cell = self.library_cell(entry["cell"])
            for pin, net in entry["pins"].items():
                if pin_base(pin) in cell.outputs:
                    new_driver[net] = name
        neighbours = defaultdict(set)
        direct = defaultdict(set)
        spread = defaultdict(set)
        for name, entry in self.added.items():
            cell = self.library_cell(entry["cell"])
            for pin, net in entry["pins"].items():
                if pin_base(pin) in cell.outputs:
                    continue
                if net in new_driver:
                    neighbours[name].add(new_driver[net])
                    neighbours[new_driver[net]].add(name)
                    continue
                source = self.routed.driver.get(net)
                if source is None:
                    continue
                # Resets, test enable and the like reach every corner of the
                # block, so their drivers place nothing.
                if len(self.patched.loads.get(entry["patched"][pin], [])) > HINT_FANOUT:
                    spread[name].add(source[0] if source[0] != "<port>" else f"port {source[1]}")
                    continue
                direct[name].add(f"port {source[1]}" if source[0] == "<port>" else source[0])
        for entry in self.moved:
            if entry["to"] in new_driver:
                direct[new_driver[entry["to"]]].add(entry["instance"])
        for entry in self.port_moves:
            if entry["to"] in new_driver:
                direct[new_driver[entry["to"]]].add(f"port {entry['port']}")

        # A substitution's cell goes between the flops it alone reads, and a
        # new one of them goes near the kept one.
        for name, entry in self.added.items():
            if "near" not in entry:
                continue
            direct[name] = set(entry["near"])
            for other in entry["near"]:
                if other in self.added:
                    direct[other] |= set(entry["near"]) - {other}

        # Cells that touch only new cells take the kept instances nearest
        # to them through new cells.
        self.hints = {}
        for name in sorted(self.added):
            if direct[name]:
                self.hints[name] = {"instances": sorted(direct[name])[:8], "distance": 1}
                continue
            seen, frontier, distance, found = {name}, [name], 1, set()
            while frontier and not found:
                distance += 1
                following = []
                for current in frontier:
                    for other in sorted(neighbours[current] - seen):
                        seen.add(other)
                        following.append(other)
                        found |= direct[other]
                frontier = following
            if not found:
                found, distance = spread[name], 1 if spread[name] else None
            self.hints[name] = {"instances": sorted(found)[:8], "distance": distance}

    def library_cell(self, cell_type):
        return self.patched.library[cell_type]

    # RESULT
    def result(self):
        routed = self.routed
        counts = defaultdict(int)
        for status in self.status.values():
            counts[status] += 1
        by_kind = defaultdict(lambda: defaultdict(int))
        for (kind, _, _), status in self.status.items():
            by_kind[kind][status] += 1

        instances = []
        for name in sorted(self.added):
            entry = self.added[name]
            kind = entry.get("kind") or {"reg": "register", "gate": "clock_gate"}.get(
                self.patched.kind[entry["source"]], "logic")
            instance = {"name": name, "cell": entry["cell"], "kind": kind, "source": entry["source"],
                        "hint": self.hints[name]}
            if "leaf" in entry:
                instance["substitutes"] = entry["leaf"]
            instances.append(instance)

        clocks = {"registers": [], "clock_gates": [], "moved": self.clock_moves}
        for name in sorted(self.new_storage):
            clock = self.patched.clock_of(name)
            pins = self.patched.pins(name)
            cell = self.patched.cell(name)
            pin = [p for p in pins if pin_base(p) in cell.clocks][0]
            record = {"instance": name, "pin": pin, "clock": clock}
            if "gate" in clock and clock["gate"] not in self.new_storage:
                record["routed_net"] = routed.pins(clock["gate"])["GCLK"]
            if self.new_storage[name] == "gate":
                record["gated_net"] = self.added[name]["pins"]["GCLK"]
                clocks["clock_gates"].append(record)
            else:
                clocks["registers"].append(record)

        removed_cells = [{"name": name, "cell": routed.cells[name][0], "kind": routed.kind[name]}
                         for name in sorted(self.removed)]
        connections_new = {name: dict(sorted(self.added[name]["pins"].items())) for name in sorted(self.added)}

        figures = self.figures(removed_cells, instances)
        changed = {status: sorted(point_name(p) for p, s in self.status.items() if s == status)
                   for status in ("restructured", "substituted", "changed", "new", "removed")}
        return {
            "design": routed.netlist.module,
            "net_prefix": PREFIX,
            "endpoints": {"counts": {s: counts[s] for s in STATUSES},
                          "match": self.match,
                          "by_kind": {k: dict(sorted(v.items())) for k, v in sorted(by_kind.items())},
                          **changed},
            "removals": {
                "registers": sorted(n for n, k in self.removed_storage.items() if k == "reg"),
                "clock_gates": sorted(n for n, k in self.removed_storage.items() if k == "gate"),
                "cells": removed_cells,
            },
            "additions": {"instances": instances, "nets": sorted(self.created_nets),
                          "reused_nets": sorted(self.reused)},
            "connections": {"new": connections_new,
                            "moved": sorted(self.moved, key=lambda e: (e["instance"], e["pin"])),
                            "ports": sorted(self.port_moves, key=lambda e: e["port"])},
            "clocks": clocks,
            "substitutions": self.substituted,
            "scan": {"new_flops": sorted(n for n, k in self.new_storage.items() if k == "reg"),
                     "bypass": sorted(self.bypass, key=lambda e: (e["instance"], e["pin"]))},
            "figures": figures,
        }

    def figures(self, removed_cells, instances):
        routed = self.routed
        removed_kinds = defaultdict(int)
        for entry in removed_cells:
            kind = entry["kind"]
            if kind == "comb" and routed.is_buffer(entry["name"]):
                kind = "buffer"
            removed_kinds[kind] += 1
        added_kinds = defaultdict(int)
        for entry in instances:
            added_kinds[entry["kind"]] += 1

        # Pins that an existing net gains or loses.
        gaining, losing = set(), set()
        for name in self.removed:
            for net in routed.pins(name).values():
                if not is_constant(net):
                    losing.add(net)
        for entry in self.moved:
            if entry["from"]:
                losing.add(entry["from"])
            gaining.add(entry["to"])
        for entry in self.port_moves:
            losing.add(entry["from"])
            gaining.add(entry["to"])
        for entry in self.added.values():
            gaining.update(entry["pins"].values())
        gaining -= self.created_nets
        losing -= self.created_nets
        removed_nets = {net for net in losing - gaining if self.net_is_dead(net)}
        existing = (gaining | losing) - removed_nets
        moved_instances = {entry["instance"] for entry in self.moved}
        feeding = set()
        for net in gaining:
            source = routed.driver.get(net)
            if source and source[0] != "<port>" and source[0] not in self.removed:
                feeding.add(source[0])
        return {
            "endpoints": {s: sum(1 for v in self.status.values() if v == s) for s in STATUSES},
            "endpoints_by_form": {s: sum(1 for v in self.structural.values() if v == s)
                                  for s in ("unchanged", "changed", "new", "removed")},
            "cells_removed": len(removed_cells),
            "cells_removed_by_kind": dict(sorted(removed_kinds.items())),
            "cells_added": len(instances),
            "cells_added_by_kind": dict(sorted(added_kinds.items())),
            "kept_pins_moved": len(self.moved),
            "kept_instances_with_moved_pins": sorted(moved_instances),
            "ports_moved": len(self.port_moves),
            "kept_drivers_gaining_loads": sorted(feeding - moved_instances),
            "nets_new": len(self.created_nets),
            "nets_removed": len(removed_nets),
            "nets_existing_gaining_pins": len(gaining - removed_nets),
            "nets_existing_losing_pins": len(losing - removed_nets),
            "nets_existing_changed": len(existing),
            "nets_rerouted_estimate": len(existing) + len(self.created_nets),
            "nets_reused": len(self.reused),
            "leaf_substitutions": len(self.substituted),
            "loads_moved_to_substitutions": sum(entry["loads_moved"] for entry in self.substituted),
        }


def write_figures(path, edits):
    figures = edits["figures"]
    lines = [f"endpoints by form {status} {count}" for status, count in figures["endpoints_by_form"].items()]
    lines += [f"endpoints {status} {count}" for status, count in figures["endpoints"].items()]
    lines.append(f"cells_removed {figures['cells_removed']}")
    lines += [f"cells_removed {kind} {count}" for kind, count in figures["cells_removed_by_kind"].items()]
    lines.append(f"cells_added {figures['cells_added']}")
    lines += [f"cells_added {kind} {count}" for kind, count in figures["cells_added_by_kind"].items()]
    lines += [
        f"registers_removed {len(edits['removals']['registers'])}",
        f"clock_gates_removed {len(edits['removals']['clock_gates'])}",
        f"kept_pins_moved {figures['kept_pins_moved']}",
        f"kept_instances_with_moved_pins {len(figures['kept_instances_with_moved_pins'])}",
        f"ports_moved {figures['ports_moved']}",
        f"kept_drivers_gaining_loads {len(figures['kept_drivers_gaining_loads'])}",
    ]
    for key in ("nets_new", "nets_removed", "nets_existing_gaining_pins", "nets_existing_losing_pins",
                "nets_existing_changed", "nets_rerouted_estimate", "nets_reused", "leaf_substitutions",
                "loads_moved_to_substitutions"):
        lines.append(f"{key} {figures[key]}")
    pins = defaultdict(list)
    for entry in edits["connections"]["moved"]:
        pins[entry["instance"]].append(entry["pin"])
    lines.append("kept instances with moved pins:")
    lines += [f"  {name} {' '.join(sorted(names))}" for name, names in sorted(pins.items())]
    lines.append("kept drivers gaining loads:")
    lines += [f"  {name}" for name in figures["kept_drivers_gaining_loads"]]
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


# APPLY
def verilog_name(name, vectors):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if found and found.group(1) in vectors:
        return f"{verilog_name(found.group(1), {})}[{found.group(2)}]"
    return f"\\{name} "


def apply_edits(routed_path, edits_path, out_path, library):
    netlist = Netlist(routed_path)
    design = Design(netlist, library)
    edits = json.loads(Path(edits_path).read_text())
    cells = netlist.cells

    for entry in edits["removals"]["cells"]:
        if entry["name"] not in cells:
            fail(f"removed instance {entry['name']} is not in the routed netlist")
        del cells[entry["name"]]
    for entry in edits["connections"]["moved"]:
        name, pin = entry["instance"], entry["pin"]
        if name not in cells:
            fail(f"moved pin {name}/{pin} is on no kept instance")
        if cells[name][1].get(pin) != entry["from"]:
            fail(f"{name}/{pin} is on {cells[name][1].get(pin)}, not {entry['from']}")
        cells[name][1][pin] = entry["to"]
    for entry in edits["additions"]["instances"]:
        name = entry["name"]
        if name in cells:
            fail(f"new instance {name} is already in the routed netlist")
        pins = edits["connections"]["new"].get(name)
        if pins is None:
            fail(f"new instance {name} has no connections")
        cells[name] = [entry["cell"], dict(pins)]
        netlist.order.append(name)

    # Each new clock is tied to its source logically: a port's net, or the
    # output net of its gate.
    def clock_net(clock, record):
        if "port" in clock:
            return clock["port"]
        if "routed_net" in record:
            return record["routed_net"]
        gate = clock["gate"]
        if gate not in cells:
            fail(f"clock gate {gate} is neither kept nor new")
        return cells[gate][1]["GCLK"]

    for record in edits["clocks"]["clock_gates"] + edits["clocks"]["registers"]:
        if record["clock"].get("inverted"):
            fail(f"{record['instance']} takes an inverted clock, which the check does not tie")
        cells[record["instance"]][1][record["pin"]] = clock_net(record["clock"], record)
    for record in edits["clocks"]["moved"]:
        name = record["instance"]
        cell = library[cells[name][0]]
        pin = [p for p in cells[name][1] if pin_base(p) in cell.clocks][0]
        cells[name][1][pin] = clock_net(record["to"], record)

    renames = {}
    for entry in edits["connections"]["ports"]:
        port, old, new = entry["port"], entry["from"], entry["to"]
        renames[old] = PREFIX + "old_" + re.sub(r"\W", "_", old)
        renames[new] = port
    if renames:
        for name in cells:
            pins = cells[name][1]
            for pin, net in pins.items():
                if net in renames:
                    pins[pin] = renames[net]

    used = set()
    for name in netlist.order:
        if name in cells:
            used.update(net for net in cells[name][1].values() if not is_constant(net))
    declared_ports = set(netlist.ports)
    lines = [netlist.header]
    vectors = netlist.vectors
    for kind, name, msb, lsb in netlist.declarations:
        if kind == "wire":
            continue
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f" {kind}{width} {verilog_name(name, {})};")
    wires = sorted(used - declared_ports)
    lines += [f" wire {verilog_name(net, vectors)};" for net in wires]
    for name in netlist.order:
        if name not in cells:
            continue
        cell_type, pins = cells[name]
        grouped = {}
        for pin, net in pins.items():
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if found:
                grouped.setdefault(found.group(1), {})[int(found.group(2))] = net
            else:
                grouped[pin] = net
        parts = []
        for pin in grouped:
            value = grouped[pin]
            if isinstance(value, dict):
                bits = [value[index] for index in sorted(value, reverse=True)]
                text = "{" + ", ".join(net if is_constant(net) else verilog_name(net, vectors) for net in bits) + "}"
            else:
                text = value if is_constant(value) else verilog_name(value, vectors)
            parts.append(f".{pin}({text})")
        lines.append(f" {cell_type} {verilog_name(name, {})} ({', '.join(parts)});")
    lines.append("endmodule")
    Path(out_path).write_text("\n".join(lines) + "\n")
    return len([n for n in netlist.order if n in cells])


def simulate_against(patched_path, edited_path, library, scan_ports):
    """Every endpoint of the patched synthesis against the edited netlist,
    by simulation with registers as cut points: a quick screen before the
    proof."""
    patched = Design(Netlist(patched_path), library)
    edited = Design(Netlist(edited_path), library)
    patched_sim, edited_sim = Simulator(patched), Simulator(edited)
    differ = []
    points = endpoints(patched)
    for point, net in sorted(points.items()):
        kind, name, pin = point
        if kind == "port" and re.sub(r"\[\d+\]$", "", name) in scan_ports:
            continue
        other = name if kind == "port" else edited.pins(name).get(pin) if name in edited.cells else None
        if other is None or not patched_sim.alike(net, edited_sim, other):
            differ.append(point_name(point))
    return len(points), differ


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edits = commands.add_parser("edits")
    edits.add_argument("--base", required=True)
    edits.add_argument("--patched", required=True)
    edits.add_argument("--routed", required=True)
    edits.add_argument("--liberty", action="append", required=True)
    edits.add_argument("--macro-liberty", action="append", default=[])
    edits.add_argument("--match", choices=("structural", "simulated"), default="simulated")
    edits.add_argument("--scan-port", action="append", default=[])
    edits.add_argument("--substitutions")
    edits.add_argument("--out", required=True)
    edits.add_argument("--figures", required=True)
    apply = commands.add_parser("apply")
    apply.add_argument("--routed", required=True)
    apply.add_argument("--edits", required=True)
    apply.add_argument("--liberty", action="append", required=True)
    apply.add_argument("--macro-liberty", action="append", default=[])
    apply.add_argument("--out", required=True)
    apply.add_argument("--patched")
    apply.add_argument("--scan-port", action="append", default=[])
    args = parser.parse_args()

    try:
        library = read_library(args.liberty, args.macro_liberty)
        if args.command == "edits":
            base = Design(Netlist(args.base), library)
            patched = Design(Netlist(args.patched), library)
            routed = Design(Netlist(args.routed), library)
            substitutions = read_substitutions(args.substitutions, library) if args.substitutions else []
            result = Eco(base, patched, routed, args.match, args.scan_port, substitutions).run()
            Path(args.out).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
            for line in write_figures(args.figures, result):
                if not line.startswith("  "):
                    print(f"eco: {line}")
        else:
            count = apply_edits(args.routed, args.edits, args.out, library)
            print(f"eco: {args.out} written with {count} instances")
            if args.patched:
                total, differ = simulate_against(args.patched, args.out, library, set(args.scan_port))
                print(f"eco: {total - len(differ)} of {total} endpoints simulate alike")
                if differ:
                    fail(f"{len(differ)} endpoints simulate otherwise than the patched synthesis: "
                         + ", ".join(differ[:20]))
    except EcoError as error:
        sys.exit(f"eco: {error}")


if __name__ == "__main__":
    main()
