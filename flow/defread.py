import re


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}   # name: (master, status, x, y, orient)
        self.pins = {}         # name: dict(net, direction, layer, box, x, y, status)
        self.blockages = []    # (layer, x0, y0, x1, y1)
        self.special = []      # (net, layer, width, x0, y0, x1, y1)
        self.nets = {}         # name: dict(pins=[(component, pin)], rule=str or None, wiring=[(layer, ...)])
        self.rules = {}        # non-default rule: {layer: (width, spacing)}


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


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

    for statement in section("PINS").split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            continue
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
