import re


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}   # name: (master, status, x, y, orient)
        self.pins = {}         # name: dict(net, direction, layer, box, x, y, status)
        self.blockages = []    # (layer, x0, y0, x1, y1)
        self.special = []      # (net, layer, width, x0, y0, x1, y1)
        self.special_boxes = []  # (net, layer, x0, y0, x1, y1), every wire piece and rectangle
        self.special_vias = []   # (net, via, x, y)
        self.special_pins = {}   # net: [(component or *, pin)]
        self.pin_boxes = []    # (pin, net, layer, x0, y0, x1, y1), every port
        self.vias = {}         # name: dict of the VIAS section's keywords
        self.unread = []       # (net or None, message) for wiring, pins and vias that were not read
        self.nets = {}         # name: dict(pins=[(component, pin)], rule=str or None, wiring=[(layer, ...)])
        self.rules = {}        # non-default rule: {layer: (width, spacing)}


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
PATH_START = ("ROUTED", "FIXED", "COVER", "NEW")


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def point(words, index, previous=None):
    """A DEF point ( x y [ext] ) at words[index]; * repeats the previous
    coordinate. Returns (x, y, ext or None) and the index after it."""
    if words[index] != "(":
        raise ValueError(f"a point was expected at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
        raise ValueError(f"cannot read the point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y, int(values[2]) if len(values) == 3 else None), end + 1


def wire_box(start, end, width):
    """The rectangle of one straight piece of a special wire. A special wire
    ends flush with its points unless a point gives its own extension."""
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    half = width // 2
    ext0, ext1 = ext0 or 0, ext1 or 0
    if y0 == y1:
        (low, low_ext), (high, high_ext) = sorted([(x0, ext0), (x1, ext1)])
        return low - low_ext, y0 - half, high + high_ext, y0 + half
    if x0 == x1:
        (low, low_ext), (high, high_ext) = sorted([(y0, ext0), (y1, ext1)])
        return x0 - half, low - low_ext, x0 + half, high + high_ext
    raise ValueError(f"a diagonal special wire from ({x0} {y0}) to ({x1} {y1})")


def special_wiring(design, net, words):
    """Every wire piece, rectangle and via of one SPECIALNETS statement."""
    index = 0
    while index < len(words):
        word = words[index]
        before = words[index - 1] if index else ""
        if word in PATH_START or word == "SHIELD":
            index += 2 if word == "SHIELD" else 1
            if index < len(words) and words[index] == "+":
                continue
            layer, width = words[index], int(words[index + 1])
            index += 2
            while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            previous = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    current, index = point(words, index, previous)
                    if previous is not None and width > 0 and current[:2] != previous[:2]:
                        design.special_boxes.append((net, layer) + wire_box(previous, current, width))
                    previous = current
                elif word == "MASK":
                    index += 2
                elif word in ("+", ";", "NEW") or word in PATH_START:
                    break
                else:
                    if previous is None:
                        raise ValueError(f"via {word} before any point")
                    if index + 1 < len(words) and words[index + 1] == "DO":
                        raise ValueError(f"via array {word} DO ... is not read")
                    design.special_vias.append((net, word, previous[0], previous[1]))
                    index += 1
        elif word == "RECT" and before == "+":
            layer = words[index + 1]
            index += 2
            if words[index] == "+":
                index += 3
            start, index = point(words, index)
            end, index = point(words, index, start)
            design.special_boxes.append((net, layer, min(start[0], end[0]), min(start[1], end[1]),
                                         max(start[0], end[0]), max(start[1], end[1])))
        elif word == "VIA" and before == "+":
            via = words[index + 1]
            index += 2
            if words[index] in ORIENT:
                if words[index] != "N":
                    raise ValueError(f"via {via} turned {words[index]} is not read")
                index += 1
            while index < len(words) and words[index] == "(":
                place, index = point(words, index)
                design.special_vias.append((net, via, place[0], place[1]))
        elif word == "POLYGON" and before == "+":
            raise ValueError("a polygon is not read")
        else:
            index += 1


def pin_shapes(design, name, net, statement):
    """Every LAYER rectangle of every PORT of one pin, placed on the die."""
    ports = re.split(r"\+\s+PORT\b", statement)
    for port in ports[1:] if len(ports) > 1 else ports:
        if re.search(r"\+\s+POLYGON\b", port):
            design.unread.append((net, f"pin {name}: a polygon is not read"))
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        boxes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+?\s*(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if boxes and not place:
            design.unread.append((net, f"pin {name}: a port without a placement is not read"))
            continue
        if boxes and place.group(3) not in ORIENT:
            design.unread.append((net, f"pin {name}: orientation {place.group(3)} is not read"))
            continue
        for layer, *values in boxes:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            values = [int(value) for value in values]
            corners = [ORIENT[orient](values[0], values[1]), ORIENT[orient](values[2], values[3])]
            design.pin_boxes.append((name, net, layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                     x + max(c[0] for c in corners), y + max(c[1] for c in corners)))


def via_definitions(text):
    """The VIAS section: generated vias keep their parameters, fixed vias
    their rectangles."""
    vias = {}
    for statement in text.split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        via = {"rects": []}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"via {words[1]}: cannot read '{' '.join(words[index:index + 3])}'")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                start, index = point(words, index)
                end, index = point(words, index)
                via["rects"].append((layer, min(start[0], end[0]), min(start[1], end[1]),
                                     max(start[0], end[0]), max(start[1], end[1])))
                continue
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            via[key] = values
        vias[words[1]] = via
    return vias


def read(path):
    text = open(path).read()
    design = Design()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        design.units = int(found.group(1))
    found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        raise ValueError(f"{path}: no DIEAREA")
    design.die = tuple(int(value) for value in found.groups())

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            design.components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            design.components[name] = (master, "UNPLACED", None, None, None)

    try:
        design.vias = via_definitions(section("VIAS"))
    except (ValueError, IndexError) as error:
        design.unread.append((None, str(error)))

    for statement in section("PINS").split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            continue
        pin_shapes(design, found.group(1), found.group(2), statement)
        pin = {"net": found.group(2), "layer": None, "box": None, "x": None, "y": None, "status": None}
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pin["direction"] = direction.group(1) if direction else None
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if layer:
            pin["layer"] = layer.group(1)
            pin["box"] = tuple(int(value) for value in layer.groups()[1:])
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            pin["status"] = place.group(1)
            pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
        design.pins[found.group(1)] = pin

    for statement in section("BLOCKAGES").split(";"):
        found = re.search(r"-\s+LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if found:
            design.blockages.append((found.group(1),) + tuple(int(value) for value in found.groups()[1:]))

    for statement in section("SPECIALNETS").split(";\n"):
        found = re.search(r"-\s+(\S+)", statement)
        if not found:
            continue
        net = found.group(1)
        words = tokens(statement[found.end():])
        head = words[:words.index("+")] if "+" in words else words
        design.special_pins[net] = [(head[index + 1], head[index + 2]) for index in range(len(head) - 3)
                                    if head[index] == "(" and head[index + 3] == ")"]
        try:
            special_wiring(design, net, words)
        except (ValueError, IndexError) as error:
            design.unread.append((net, str(error)))
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            found = re.match(r"(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+(.*)", segment, re.S)
            if not found:
                continue
            layer, width, rest = found.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            if int(width) == 0 or len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design.special.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))

    for statement in section("NONDEFAULTRULES").split(";"):
        found = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        layers = {}
        for layer in re.finditer(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", found.group(2)):
            layers[layer.group(1)] = (int(layer.group(2)), int(layer.group(3) or 0))
        design.rules[found.group(1)] = layers

    for statement in section("NETS").split(";\n"):
        found = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        body = found.group(2)
        head = body.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", body)
        layers = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body)
        design.nets[found.group(1)] = {"pins": pins, "rule": rule.group(1) if rule else None, "layers": layers}
    return design
