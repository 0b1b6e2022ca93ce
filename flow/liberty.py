import gzip
import re

CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in Liberty")


def cell_pins(path):
    """Map each cell of a Liberty file to {pin: direction}."""
    text = read_text(path)
    cells = {}
    for cell in CELL.finditer(text):
        body_end = block_end(text, cell.end() - 1)
        body = text[cell.end():body_end]
        pins = {}
        for pin in PIN.finditer(body):
            pin_end = block_end(body, pin.end() - 1)
            found = DIRECTION.search(body, pin.end(), pin_end)
            if not found:
                raise ValueError(f"{cell.group(1)}/{pin.group(1)} has no direction")
            pins[pin.group(1)] = found.group(1)
        cells[cell.group(1)] = pins
    if not cells:
        raise ValueError(f"no cell found in {path}")
    return cells


def top_level(body):
    """The text of a block without its nested blocks."""
    kept, depth = [], 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def cell_areas(path):
    text = read_text(path)
    areas = {}
    for cell in CELL.finditer(text):
        body = text[cell.end():block_end(text, cell.end() - 1)]
        found = re.search(r"\barea\s*:\s*([\d.]+)", top_level(body))
        if found:
            areas[cell.group(1)] = float(found.group(1))
    return areas


# GROUP PARSER
# Groups keep the text offsets of their complex attributes, so that a table
# can be rewritten in place without writing the rest of the file anew.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []
        self.spans = {}

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def tokens(text, start=0, end=None):
    end = len(text) if end is None else end
    position = start
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"Liberty: cannot read the text at offset {position}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word.startswith("\\")):
            yield word, match.start(), match.end()
        position = match.end()


def parse(text, start=0, end=None):
    """Reads the statements between start and end into a root group."""
    stream = list(tokens(text, start, end))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word, _, _ = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise ValueError("Liberty: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if index + 1 >= len(stream):
            raise ValueError(f"Liberty: statement '{word}' is cut short")
        follow = stream[index + 1][0]
        if follow == ":":
            values = []
            index += 2
            while index < len(stream) and stream[index][0] not in (";", "}"):
                values.append(unquote(stream[index][0]))
                index += 1
            # A missing semicolon before a closing brace is tolerated, as the
            # timer does.
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            stack[-1].attributes[word] = " ".join(values)
            continue
        if follow != "(":
            raise ValueError(f"Liberty: unexpected '{follow}' after '{word}'")
        open_at = stream[index + 1][1]
        args = []
        fresh = True
        index += 2
        while index < len(stream) and stream[index][0] != ")":
            part = stream[index][0]
            if part == ",":
                fresh = True
            elif fresh:
                args.append(unquote(part))
                fresh = False
            else:
                args[-1] += unquote(part)
            index += 1
        if index >= len(stream):
            raise ValueError(f"Liberty: '{word}(' is not closed")
        close_at = stream[index][2]
        index += 1
        if index < len(stream) and stream[index][0] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(word, []).append(args)
            stack[-1].spans.setdefault(word, []).append((open_at, close_at))
    if len(stack) != 1:
        raise ValueError("Liberty: a group is not closed")
    return root


def numbers(args):
    """The numbers of an index or values attribute, one list per quoted row."""
    rows = []
    for arg in args:
        try:
            rows.append([float(value) for value in arg.replace("\\", " ").split(",") if value.strip()])
        except ValueError:
            raise ValueError(f"Liberty: '{arg}' is not a list of numbers")
    return rows


def read_library(path, names=None):
    """The library group with its header and the named cells (every cell when
    names is None). Only those cells' text is parsed."""
    text = read_text(path)
    head = re.search(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
    if not head:
        raise ValueError(f"{path}: no library group")
    library = Group("library", [head.group(1)])
    cells = list(CELL.finditer(text))
    header_end = cells[0].start() if cells else block_end(text, head.end() - 1)
    header = parse(text, head.end(), header_end)
    library.attributes, library.complex, library.spans = header.attributes, header.complex, header.spans
    library.groups = header.groups
    for cell in cells:
        if names is not None and cell.group(1) not in names:
            continue
        end = block_end(text, cell.end() - 1)
        library.groups.extend(parse(text, cell.start(), end + 1).groups)
    return library, text


# TABLES
class Table:
    def __init__(self, group, templates):
        self.kind = group.kind
        self.template = group.name()
        self.variables = []
        self.indices = []
        template = templates.get(self.template)
        if self.template != "scalar" and template is None:
            raise ValueError(f"Liberty: {group.kind} uses the unknown template {self.template}")
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            source = group if f"index_{number}" in group.complex else template
            if f"index_{number}" not in source.complex:
                raise ValueError(f"Liberty: {group.kind} ({self.template}) has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(source.complex[f"index_{number}"][0])[0])
        if "values" not in group.complex:
            raise ValueError(f"Liberty: {group.kind} ({self.template}) has no values")
        self.rows = numbers(group.complex["values"][0])
        self.span = group.spans["values"][0]
        if len(self.variables) > 2:
            raise ValueError(f"Liberty: {group.kind} ({self.template}) has three dimensions")
        shape = [len(index) for index in self.indices]
        rows = shape[0] if len(shape) == 2 else 1
        columns = shape[-1] if shape else 1
        if len(self.rows) != rows or any(len(row) != columns for row in self.rows):
            raise ValueError(f"Liberty: {group.kind} ({self.template}) values do not fit its indices {shape}")

    def lookup(self, point, clamp=False):
        """Bilinear interpolation at {variable: value}. Outside the indices the
        table is extended linearly, as the timer does, unless clamp is set."""
        if not self.variables:
            return self.rows[0][0]

        def place(index, value):
            if clamp:
                value = min(max(value, index[0]), index[-1])
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and value > index[upper]:
                upper += 1
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        for variable in self.variables:
            if variable not in point:
                raise ValueError(f"Liberty: no value given for {variable}")
        if len(self.variables) == 1:
            low, high, weight = place(self.indices[0], point[self.variables[0]])
            row = self.rows[0]
            return row[low] + weight * (row[high] - row[low])
        low, high, weight = place(self.indices[0], point[self.variables[0]])
        left, right, across = place(self.indices[1], point[self.variables[1]])
        first = self.rows[low][left] + across * (self.rows[low][right] - self.rows[low][left])
        second = self.rows[high][left] + across * (self.rows[high][right] - self.rows[high][left])
        return first + weight * (second - first)


def templates(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.find(kind):
            found[group.name()] = group
    return found
