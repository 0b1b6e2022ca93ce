#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "SLOTS",
            "COMPONENTMASKSHIFT"}
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd|tap)_")
BUFFER = re.compile(r"__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf|clkdlyinv)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
REGISTER = re.compile(r"__(s?df|sedf|edf|dl[xr])")
DIODE = re.compile(r"__diode_")


class AuditError(Exception):
    pass


# LEF
class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.width = None


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}        # name -> {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}
        self.obstructions = []


def to_dbu(value, scale):
    return int(round(float(value) * scale))


def read_lef(paths, scale=1000):
    layers, vias, macros, sites = {}, {}, {}, {}
    for path in paths:
        with open(path) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and len(words) >= 2:
                layer = Layer(words[1], None)
                while index < len(lines):
                    words = lines[index]
                    index += 1
                    if words[:2] == ["END", layer.name]:
                        break
                    if words[:1] == ["TYPE"]:
                        layer.kind = words[1]
                    elif words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";" and layer.width is None:
                        layer.width = to_dbu(words[1], scale)
                layers[layer.name] = layer
            elif key == "VIA" and len(words) >= 2:
                name = words[1]
                shapes = []
                current = None
                while index < len(lines):
                    words = lines[index]
                    index += 1
                    if words[:2] == ["END", name]:
                        break
                    if words[:1] == ["LAYER"]:
                        current = words[1]
                    elif words[:1] == ["RECT"]:
                        values = [word for word in words[1:] if word != ";"]
                        if values[0] == "MASK":
                            values = values[2:]
                        x0, y0, x1, y1 = (to_dbu(value, scale) for value in values[:4])
                        shapes.append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                vias[name] = shapes
            elif key == "SITE" and len(words) >= 2:
                name = words[1]
                while index < len(lines) and lines[index][:2] != ["END", name]:
                    if lines[index][:1] == ["SIZE"]:
                        sites[name] = (to_dbu(lines[index][1], scale), to_dbu(lines[index][3], scale))
                    index += 1
                index += 1
            elif key in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                name = words[1]
                while index < len(lines) and lines[index][:2] != ["END", name]:
                    index += 1
                index += 1
            elif key in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
                while index < len(lines) and lines[index][:2] != ["END", key]:
                    index += 1
                index += 1
            elif key == "MACRO" and len(words) >= 2:
                macro = Macro(words[1])
                pin = None
                in_port = in_obs = False
                current = None
                while index < len(lines):
                    words = lines[index]
                    index += 1
                    if not words:
                        continue
                    if words[:2] == ["END", macro.name]:
                        break
                    if words[0] == "CLASS" and pin is None:
                        macro.kind = words[1]
                    elif words[0] == "SIZE":
                        macro.size = (to_dbu(words[1], scale), to_dbu(words[3], scale))
                    elif words[0] == "PIN":
                        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                        macro.pins[words[1]] = pin
                    elif words[0] == "OBS":
                        in_obs = True
                    elif words[0] == "PORT":
                        in_port = True
                    elif words[0] == "END":
                        if in_port:
                            in_port = False
                        elif in_obs:
                            in_obs = False
                        elif pin is not None and words[1:2] == [pin["name"]]:
                            pin = None
                    elif words[0] == "DIRECTION" and pin is not None:
                        pin["direction"] = words[1]
                    elif words[0] == "USE" and pin is not None:
                        pin["use"] = words[1]
                    elif words[0] == "LAYER":
                        current = words[1]
                    elif words[0] in ("RECT", "POLYGON") and (in_port or in_obs):
                        values = [word for word in words[1:] if word != ";"]
                        if values[0] == "MASK":
                            values = values[2:]
                        xs = [to_dbu(value, scale) for value in values[0::2]]
                        ys = [to_dbu(value, scale) for value in values[1::2]]
                        shape = (current, min(xs), min(ys), max(xs), max(ys))
                        if in_port and pin is not None:
                            pin["shapes"].append(shape)
                        elif in_obs:
                            macro.obstructions.append(shape)
                macros[macro.name] = macro
    return layers, vias, macros, sites


def place_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise AuditError(f"orientation {orient}")


def place_box(box, size, origin, orient):
    ax, ay = place_point(box[0], box[1], size[0], size[1], orient)
    bx, by = place_point(box[2], box[3], size[0], size[1], orient)
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def turn_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_box(box, orient, origin):
    ax, ay = turn_point(box[0], box[1], orient)
    bx, by = turn_point(box[2], box[3], orient)
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


# DEF
class Net:
    __slots__ = ("name", "use", "rule", "connections", "shapes", "special")

    def __init__(self, name, special=False):
        self.name = name
        self.use = None
        self.rule = None
        self.connections = []
        self.shapes = []      # (layer, x0, y0, x1, y1, kind)
        self.special = special


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}  # name -> (master, status, x, y, orient)
        self.pins = {}        # name -> {"net", "direction", "use", "shapes"}
        self.nets = {}
        self.special_nets = {}
        self.sections = set()


def statements(path):
    section = None
    tokens = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and len(words) == 2 and not tokens:
                if words[1] == "DESIGN":
                    ended = True
                    break
                if words[1] == section:
                    section = None
                    continue
                raise AuditError(f"{path}:{number}: END {words[1]} outside its section")
            for word in words:
                if word == ";" or word.endswith(";"):
                    if word != ";":
                        tokens.append(word[:-1])
                    if section is None and tokens and tokens[0] in SECTIONS:
                        section = tokens[0]
                        yield "HEADER", tokens, number
                    else:
                        yield section, tokens, number
                    tokens = []
                else:
                    tokens.append(word)
    if not ended:
        raise AuditError(f"{path}: no END DESIGN, the file is cut short")


def points(tokens, start):
    """Coordinates of '( x y )' at tokens[start], with '*' kept as None."""
    if tokens[start] != "(":
        raise AuditError(f"expected '(' at '{' '.join(tokens[start:start + 4])}'")
    end = tokens.index(")", start)
    values = [None if value == "*" else int(round(float(value))) for value in tokens[start + 1:end]]
    return values, end + 1


def def_via_shapes(tokens):
    fields = {}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            xs, ys = [], []
            while index < len(tokens) and tokens[index] == "(":
                values, index = points(tokens, index)
                xs.append(values[0])
                ys.append(values[1])
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        fields[key] = tokens[index + 2:end]
        index = end
    if "VIARULE" in fields:
        cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        offset_x, offset_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        half_w, half_h = array_width // 2, array_height // 2
        shapes.append((cut, offset_x - half_w, offset_y - half_h, offset_x + half_w, offset_y + half_h))
        shapes.append((bottom, offset_x - half_w - bottom_x, offset_y - half_h - bottom_y,
                       offset_x + half_w + bottom_x, offset_y + half_h + bottom_y))
        shapes.append((top, offset_x - half_w - top_x, offset_y - half_h - top_y,
                       offset_x + half_w + top_x, offset_y + half_h + top_y))
    return shapes


def wire_box(first, second, width, first_ext, second_ext):
    (x0, y0), (x1, y1) = first, second
    half = width // 2
    if y0 == y1:
        if x0 > x1:
            x0, x1, first_ext, second_ext = x1, x0, second_ext, first_ext
        return (x0 - first_ext, y0 - half, x1 + second_ext, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, first_ext, second_ext = y1, y0, second_ext, first_ext
        return (x0 - half, y0 - first_ext, x0 + half, y1 + second_ext)
    raise AuditError(f"diagonal wire from {first} to {second}")


def route_paths(net, tokens, index, design, layers, lef_vias, special):
    """Shapes of the paths from tokens[index] (the layer after ROUTED or NEW)
    to the next '+' that is not part of a path."""
    rule = design.rules.get(net.rule) if net.rule else None
    while index < len(tokens):
        layer = tokens[index]
        if layer not in layers:
            raise AuditError(f"net {net.name}: unknown layer '{layer}'")
        index += 1
        width = layers[layer].width
        taper = False
        if special:
            width = int(tokens[index])
            index += 1
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                else:
                    index += 2
            if rule and not taper and layer in rule:
                width = rule[layer][0]
        default_ext = 0 if special else width // 2
        last = None
        last_ext = default_ext
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                values, index = points(tokens, index)
                x = last[0] if values[0] is None else values[0]
                y = last[1] if values[1] is None else values[1]
                ext = default_ext if len(values) < 3 else values[2]
                if last is not None and (x, y) != last:
                    net.shapes.append((layer,) + wire_box(last, (x, y), width, last_ext, ext) + ("wire",))
                last, last_ext = (x, y), ext
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                values, index = points(tokens, index + 1)
                net.shapes.append((layer, last[0] + values[0], last[1] + values[1],
                                   last[0] + values[2], last[1] + values[3], "patch"))
            elif word == "VIRTUAL":
                values, index = points(tokens, index + 1)
                last = (values[0], values[1])
            else:
                via = design.vias.get(word) or lef_vias.get(word)
                if via is None:
                    raise AuditError(f"net {net.name}: unknown via '{word}'")
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                repeats = [(0, 0)]
                if index < len(tokens) and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    repeats = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for dx, dy in repeats:
                    for shape in via:
                        box = turn_box(shape[1:], orient, (last[0] + dx, last[1] + dy))
                        net.shapes.append((shape[0],) + box + ("via",))
        if index >= len(tokens) or tokens[index] == "+":
            return index
        index += 1


def read_def(path, layers, lef_vias, routing=True):
    design = Design()
    for section, tokens, number in statements(path):
        try:
            if section == "HEADER":
                design.sections.add(tokens[0])
                continue
            if section is None:
                if tokens[0] == "UNITS":
                    design.units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    first, index = points(tokens, 1)
                    second, _ = points(tokens, index)
                    design.die = (first[0], first[1], second[0], second[1])
                elif tokens[0] == "ROW":
                    x, y = int(tokens[3]), int(tokens[4])
                    count_x, count_y = int(tokens[7]), int(tokens[9])
                    step_x = int(tokens[11]) if len(tokens) > 11 else 0
                    design.rows.append((tokens[1], tokens[2], x, y, count_x, count_y, step_x))
                continue
            if tokens[0] != "-":
                raise AuditError(f"statement does not start with '-': {' '.join(tokens[:6])}")
            if section == "VIAS":
                design.vias[tokens[1]] = def_via_shapes(tokens)
            elif section == "NONDEFAULTRULES":
                rule = {}
                for index, word in enumerate(tokens):
                    if word == "LAYER" and tokens[index - 1] == "+":
                        width = int(tokens[index + 3])
                        spacing = None
                        if index + 5 < len(tokens) and tokens[index + 4] == "SPACING":
                            spacing = int(tokens[index + 5])
                        rule[tokens[index + 1]] = (width, spacing)
                design.rules[tokens[1]] = rule
            elif section == "COMPONENTS":
                name, master = tokens[1], tokens[2]
                placed = None
                for index, word in enumerate(tokens):
                    if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                        values, end = points(tokens, index + 1)
                        placed = (word, values[0], values[1], tokens[end])
                if placed:
                    design.components[name] = (master, placed[0], placed[1], placed[2], placed[3])
                else:
                    design.components[name] = (master, "UNPLACED", None, None, "N")
            elif section == "PINS":
                pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
                pending = []
                index = 2
                while index < len(tokens):
                    word = tokens[index]
                    if word == "+" and index + 1 < len(tokens):
                        key = tokens[index + 1]
                        if key == "NET":
                            pin["net"] = tokens[index + 2]
                        elif key == "DIRECTION":
                            pin["direction"] = tokens[index + 2]
                        elif key == "USE":
                            pin["use"] = tokens[index + 2]
                        elif key == "LAYER":
                            layer = tokens[index + 2]
                            start = index + 3
                            while tokens[start] != "(":
                                start += 2
                            first, start = points(tokens, start)
                            second, start = points(tokens, start)
                            pending.append((layer, first[0], first[1], second[0], second[1]))
                            index = start
                            continue
                        elif key in ("PLACED", "FIXED", "COVER"):
                            values, end = points(tokens, index + 2)
                            for shape in pending:
                                pin["shapes"].append((shape[0],) + turn_box(shape[1:], tokens[end], values))
                            pending = []
                            index = end + 1
                            continue
                    index += 1
                design.pins[tokens[1]] = pin
            elif section in ("NETS", "SPECIALNETS"):
                special = section == "SPECIALNETS"
                net = Net(tokens[1], special)
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    end = tokens.index(")", index)
                    net.connections.append(tuple(tokens[index + 1:end]))
                    index = end + 1
                while index < len(tokens):
                    if tokens[index] != "+":
                        raise AuditError(f"net {net.name}: unexpected '{tokens[index]}'")
                    key = tokens[index + 1]
                    if key == "USE":
                        net.use = tokens[index + 2]
                        index += 3
                    elif key == "NONDEFAULTRULE":
                        net.rule = tokens[index + 2]
                        index += 3
                    elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        if routing:
                            index = route_paths(net, tokens, index + 2, design, layers, lef_vias, special)
                        else:
                            index += 2
                            while index < len(tokens) and tokens[index] != "+":
                                index += 1
                    elif key == "RECT" and special:
                        first, end = points(tokens, index + 3)
                        second, end = points(tokens, end)
                        net.shapes.append((tokens[index + 2], min(first[0], second[0]), min(first[1], second[1]),
                                           max(first[0], second[0]), max(first[1], second[1]), "rect"))
                        index = end
                    else:
                        index += 2
                        while index < len(tokens) and tokens[index] != "+":
                            index += 1
                (design.special_nets if special else design.nets)[net.name] = net
        except (IndexError, ValueError, KeyError) as error:
            raise AuditError(f"{path}: statement ending at line {number} cannot be read ({error!r})")
    return design


# GEOMETRY
def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def inside(box, zone):
    return box[0] >= zone[0] and box[1] >= zone[1] and box[2] <= zone[2] and box[3] <= zone[3]


class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)

    def keys(self, box, margin=0):
        step = self.step
        for i in range((box[0] - margin) // step, (box[2] + margin) // step + 1):
            for j in range((box[1] - margin) // step, (box[3] + margin) // step + 1):
                yield i, j

    def add(self, box, item):
        for key in self.keys(box):
            self.cells[key].append(item)

    def near(self, box, margin):
        seen = set()
        for key in self.keys(box, margin):
            for item in self.cells.get(key, ()):
                if id(item) not in seen:
                    seen.add(id(item))
                    yield item


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_padding(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}", line)
            if match:
                masters[match.group(1)] = match.group(2).split()
    if not masters:
        raise AuditError(f"{path}: no list of padded cells")
    return masters


# RESERVED TRACKS
def reserved_tracks(design, macros, settings, layers, sram_boxes, report):
    layer = settings["reserved_layer"]
    scale = design.units
    offset = to_dbu(settings["reserved_offset"], scale)
    pitch = to_dbu(settings["reserved_pitch"], scale)
    half = layers[layer].width // 2
    x_low, _, x_high, _ = design.die
    tracks = (x_high - x_low - offset) // pitch + 1
    report.append(f"reserved tracks: {tracks} on {layer}, x = {offset / scale:.2f} + {pitch / scale:.2f} k um, "
                  f"band {2 * half / scale:.2f} um wide")

    def hits(box):
        first = math.ceil((box[0] - half - offset - x_low) / pitch)
        last = math.floor((box[2] + half - offset - x_low) / pitch)
        for k in range(max(first, 0), min(last, tracks - 1) + 1):
            centre = x_low + offset + k * pitch
            band = (max(box[0], centre - half), box[1], min(box[2], centre + half), box[3])
            if band[0] >= band[2] or box[1] >= box[3]:
                continue
            if any(band[0] >= s[0] and band[2] <= s[2] and band[1] >= s[1] and band[3] <= s[3] for s in sram_boxes):
                continue
            yield centre

    signal, supply, checked = [], [], 0
    for net in design.nets.values():
        for shape in net.shapes:
            if shape[0] == layer:
                checked += 1
                for centre in hits(shape[1:5]):
                    signal.append((net.name, shape[5], centre, shape[1:5]))
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            if shape[0] == layer:
                checked += 1
                for centre in hits(shape[1:5]):
                    signal.append((pin["net"], "port pin", centre, shape[1:5]))
    for name, (master, status, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if macro is None or x is None:
            continue
        for pin_name, pin in macro.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    checked += 1
                    box = place_box(shape[1:], macro.size, (x, y), orient)
                    for centre in hits(box):
                        signal.append((f"{name}/{pin_name}", "cell pin", centre, box))
    for net in design.special_nets.values():
        for shape in net.shapes:
            if shape[0] == layer:
                for centre in hits(shape[1:5]):
                    supply.append((net.name, shape[5], centre, shape[1:5]))

    report.append(f"reserved tracks: {checked} signal and clock shapes on {layer} checked, "
                  f"{len(signal)} on a reserved track, {len(supply)} supply shapes on a reserved track")
    for item in (signal + supply)[:20]:
        box = ", ".join(f"{value / scale:.3f}" for value in item[3])
        report.append(f"  {item[0]}: {item[1]} ({box}) on the track at x {item[2] / scale:.2f}")
    return len(signal) + len(supply)


# CLOCK TRUNKS
def clock_nets(design, macros):
    """Every net reached from the clk and hclk ports through buffers,
    inverters and clock gates, with the kind of its clock sinks."""
    by_instance_pin = {}
    for net in design.nets.values():
        for connection in net.connections:
            if connection[0] != "PIN":
                by_instance_pin[connection] = net

    kinds = {}
    frontier = []
    for port in ("clk", "hclk"):
        pin = design.pins.get(port)
        if pin is None or pin["net"] not in design.nets:
            raise AuditError(f"the port {port} or its net is missing from the DEF")
        frontier.append(design.nets[pin["net"]])
    others = []
    while frontier:
        net = frontier.pop()
        if net.name in kinds:
            continue
        sinks = {"register": 0, "gate": 0, "macro": 0, "buffer": 0}
        for connection in net.connections:
            if connection[0] == "PIN":
                continue
            instance, pin_name = connection
            master_name = design.components[instance][0]
            macro = macros[master_name]
            pin = macro.pins.get(pin_name)
            if pin is None:
                raise AuditError(f"{master_name} has no pin {pin_name}")
            if pin["direction"] == "OUTPUT" or DIODE.search(master_name):
                continue
            if macro.kind == "BLOCK":
                sinks["macro"] += 1
            elif CLOCK_GATE.search(master_name) and pin_name == "CLK":
                sinks["gate"] += 1
                frontier.extend(outputs(instance, macro, by_instance_pin))
            elif REGISTER.search(master_name) and pin_name in ("CLK", "CLK_N", "GATE", "GATE_N"):
                sinks["register"] += 1
            elif BUFFER.search(master_name):
                sinks["buffer"] += 1
                frontier.extend(outputs(instance, macro, by_instance_pin))
            else:
                others.append((net.name, instance, pin_name))
        kinds[net.name] = sinks
    return kinds, others


def outputs(instance, macro, by_instance_pin):
    for pin_name, pin in macro.pins.items():
        if pin["direction"] == "OUTPUT" and (instance, pin_name) in by_instance_pin:
            yield by_instance_pin[(instance, pin_name)]


def net_pin_boxes(design, macros, net):
    boxes = []
    for connection in net.connections:
        if connection[0] == "PIN":
            boxes.extend(shape[1:] for shape in design.pins[connection[1]]["shapes"])
            continue
        master, status, x, y, orient = design.components[connection[0]]
        macro = macros[master]
        for shape in macro.pins[connection[1]]["shapes"]:
            boxes.append(place_box(shape[1:], macro.size, (x, y), orient))
    return boxes


def clock_trunks(design, macros, settings, layers, report):
    scale = design.units
    trunk_layers = settings["trunk_layers"].split()
    spacing = to_dbu(settings["trunk_spacing"], scale)
    reach = to_dbu(1.5, scale)
    routing_layers = {name for name, layer in layers.items() if layer.kind == "ROUTING"}

    kinds, others = clock_nets(design, macros)
    # A leaf net drives a register or SRAM clock pin. A net that drives only
    # clock gates lies above the bank drivers or leaves that follow every
    # gate, so it is a trunk too.
    trunks = [name for name, sinks in kinds.items() if not (sinks["register"] or sinks["macro"])]
    leaves = len(kinds) - len(trunks)
    gate_only = [name for name, sinks in kinds.items() if sinks["gate"] and not (sinks["register"] or sinks["macro"])]
    report.append(f"clock trunks: {len(kinds)} clock nets from clk and hclk, {len(trunks)} trunks "
                  f"({len(gate_only)} of them drive only clock gates), {leaves} leaf nets")
    if others:
        report.append(f"clock trunks: {len(others)} clock sinks that are no buffer, gate, register or SRAM, "
                      f"for example {others[0][1]}/{others[0][2]}")
    if not trunks:
        raise AuditError("no clock trunk found")

    # RULE IN THE DEF
    without_rule = []
    for name in trunks:
        rule = design.rules.get(design.nets[name].rule)
        if rule is None or any(layer not in rule or (rule[layer][1] or 0) < spacing for layer in trunk_layers):
            without_rule.append(name)
    report.append(f"clock trunks: {len(trunks) - len(without_rule)} carry a rule of {spacing / scale:.2f} um spacing "
                  f"on {' and '.join(trunk_layers)}, {len(without_rule)} do not")
    for name in without_rule[:10]:
        report.append(f"  {name}: rule {design.nets[name].rule}")

    # LAYERS
    off_layer = []
    wire_count = 0
    access_zones = {}
    for name in trunks:
        net = design.nets[name]
        zones = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in net_pin_boxes(design, macros, net)]
        access_zones[name] = zones
        for shape in net.shapes:
            if shape[0] not in routing_layers:
                continue
            wire_count += 1
            if shape[0] in trunk_layers:
                continue
            if not any(inside(shape[1:5], zone) for zone in zones):
                off_layer.append((name, shape))
    report.append(f"clock trunks: {wire_count} trunk shapes, {len(off_layer)} off {' and '.join(trunk_layers)} "
                  f"beyond {reach / scale:.1f} um of a pin, in {len({name for name, _ in off_layer})} nets")
    for name, shape in off_layer[:10]:
        box = ", ".join(f"{value / scale:.3f}" for value in shape[1:5])
        report.append(f"  {name}: {shape[5]} on {shape[0]} ({box})")

    # SPACING
    # Shapes within reach of one of the net's own pins are pin access, where
    # the router may taper the rule, so they are counted apart.
    index = Grid(to_dbu(10, scale))
    trunk_names = set(trunks)
    trunk_shapes = []
    access = 0
    for name in trunks:
        zones = access_zones[name]
        for shape in design.nets[name].shapes:
            if shape[0] not in trunk_layers:
                continue
            if any(inside(shape[1:5], zone) for zone in zones):
                access += 1
                continue
            item = (name, shape)
            trunk_shapes.append(item)
            index.add(shape[1:5], item)

    def neighbours(owner, layer, box, kind):
        for name, shape in index.near(box, spacing):
            if shape[0] != layer or name == owner:
                continue
            distance = gap(shape[1:5], box)
            if distance < spacing:
                close.append((name, shape, owner, kind, box, distance))

    close = []
    for net in list(design.nets.values()) + list(design.special_nets.values()):
        for shape in net.shapes:
            if shape[0] in trunk_layers:
                neighbours(net.name, shape[0], shape[1:5], shape[5])
    for name, pin in design.pins.items():
        for shape in pin["shapes"]:
            if shape[0] in trunk_layers:
                neighbours(pin["net"], shape[0], shape[1:5], "port pin")
    for name, (master, status, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if x is None or macro is None:
            continue
        shapes = [(pin_name, shape) for pin_name, pin in macro.pins.items() for shape in pin["shapes"]]
        shapes += [("obstruction", shape) for shape in macro.obstructions]
        for pin_name, shape in shapes:
            if shape[0] in trunk_layers:
                neighbours(f"{name}/{pin_name}", shape[0], place_box(shape[1:], macro.size, (x, y), orient), "cell")
    # A pair of trunks is met twice, once from each side.
    pairs = {}
    for name, shape, owner, kind, box, distance in close:
        key = (name, shape[:5], owner, box) if (owner not in trunk_names or name < owner) else None
        if key is not None:
            pairs[key] = (name, shape, owner, kind, box, distance)
    report.append(f"clock trunks: {len(trunk_shapes)} trunk shapes on {' and '.join(trunk_layers)} outside pin access "
                  f"({access} at pin access), {len(pairs)} closer than {spacing / scale:.2f} um to another net, "
                  f"in {len({item[0] for item in pairs.values()})} nets")
    for name, shape, owner, kind, box, distance in sorted(pairs.values(), key=lambda item: item[5])[:10]:
        where = ", ".join(f"{value / scale:.3f}" for value in shape[1:5])
        report.append(f"  {name} {shape[5]} on {shape[0]} ({where}) is {distance / scale:.3f} um from {owner} ({kind})")
    return len(without_rule) + len(off_layer) + len(pairs)


# PADDING
def padding(design, macros, padded, report):
    scale = design.units
    site = 460
    if design.rows:
        site = design.rows[0][6] or site
    rows = defaultdict(list)
    placed_padded = []
    for name, (master, status, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if macro is None:
            raise AuditError(f"no LEF for {master}")
        if x is None or macro.kind != "CORE" or PHYSICAL_ONLY.search(master):
            continue
        width = macro.size[0] if orient in ("N", "S", "FN", "FS") else macro.size[1]
        rows[y].append((x, x + width, name))
        if master in padded:
            placed_padded.append((name, master, x, y, x + width))
    for cells in rows.values():
        cells.sort()
    starts = {y: [cell[0] for cell in cells] for y, cells in rows.items()}

    touched = []
    for name, master, x0, y, x1 in placed_padded:
        cells = rows[y]
        position = bisect.bisect_left(starts[y], x0)
        for other in cells[max(position - 3, 0):position + 3]:
            if other[2] == name:
                continue
            if other[0] < x1 + site and other[1] > x0 - site:
                side = "left" if other[0] < x0 else "right"
                touched.append((name, master, side, other[2], min(abs(other[1] - x0), abs(other[0] - x1))))
    unplaced = sum(1 for master, status, x, y, orient in design.components.values() if master in padded and x is None)
    counts = defaultdict(int)
    for name, *_ in placed_padded:
        counts[design.components[name][0]] += 1
    report.append(f"padding: {len(placed_padded)} instances of {len(counts)} listed cells, "
                  f"{len({item[0] for item in touched})} with a neighbour closer than {site / scale:.2f} um, {unplaced} unplaced")
    for name, master, side, other, distance in touched[:10]:
        report.append(f"  {name} ({master}): {other} on the {side} at {distance / scale:.2f} um")
    return len(touched) + unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--padding", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    report = []
    failures = []
    try:
        layers, lef_vias, macros, _ = read_lef(args.lef)
        settings = read_settings(args.settings)
        for key in ("reserved_layer", "reserved_offset", "reserved_pitch", "trunk_layers", "trunk_spacing"):
            if key not in settings:
                raise AuditError(f"{args.settings} sets no {key}")
        padded_lists = read_padding(args.padding)
        padded = set(padded_lists.get("padded_wide_masters", [])) | set(padded_lists.get("padded_other_masters", []))
        design = read_def(args.def_file, layers, lef_vias)
        for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if section not in design.sections:
                raise AuditError(f"{args.def_file} has no {section} section")
        if not any(net.shapes for net in design.nets.values()):
            raise AuditError(f"{args.def_file} has no routed net")
        missing = {master for master, *_ in design.components.values() if master not in macros}
        if missing:
            raise AuditError(f"no LEF for {len(missing)} masters, for example {sorted(missing)[0]}")

        sram_boxes = []
        for name, (master, status, x, y, orient) in design.components.items():
            if macros[master].kind == "BLOCK" and x is not None:
                sram_boxes.append(place_box((0, 0) + macros[master].size, macros[master].size, (x, y), orient))
        report.append(f"design: {len(design.components)} instances, {len(sram_boxes)} macros, "
                      f"{len(design.nets)} nets, {len(design.special_nets)} supply nets")

        counts = {
            "reserved tracks": reserved_tracks(design, macros, settings, layers, sram_boxes, report),
            "clock trunks": clock_trunks(design, macros, settings, layers, report),
            "padding": padding(design, macros, padded, report),
        }
        for rule, count in counts.items():
            report.append(f"{rule}: {count} violations")
            if count:
                failures.append(f"{count} {rule} violations")
    except (AuditError, OSError) as error:
        failures.append(str(error))

    verdict = "CHECK PASS audit" if not failures else f"CHECK FAIL audit: {'; '.join(failures)}"
    report.append(verdict)
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
