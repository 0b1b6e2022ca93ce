import re

MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.block = False
        self.pins = {}   # name: dict(direction, use, shapes=[(layer, x0, y0, x1, y1)])


def read(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in MACRO.findall(text):
            macro = Macro(name)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                macro.size = (float(size.group(1)), float(size.group(2)))
            macro.block = bool(re.search(r"CLASS\s+BLOCK", body))
            for pin, pin_body in PIN.findall(body):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
                    if found and layer:
                        shapes.append((layer,) + tuple(float(value) for value in found.groups()))
                macro.pins[pin] = {"direction": direction.group(1) if direction else None,
                                   "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
            macros[name] = macro
    if not macros:
        raise ValueError("no MACRO found in " + ", ".join(paths))
    return macros


def place(point, size, x, y, orient):
    """A point of a master in die coordinates, for a DEF location and orientation."""
    px, py = point
    width, height = size
    return {
        "N": (x + px, y + py),
        "S": (x + width - px, y + height - py),
        "W": (x + height - py, y + px),
        "E": (x + py, y + width - px),
        "FN": (x + width - px, y + py),
        "FS": (x + px, y + height - py),
        "FW": (x + py, y + px),
        "FE": (x + height - py, y + width - px),
    }[orient]


def placed_box(box, size, x, y, orient):
    x0, y0, x1, y1 = box
    corners = [place(corner, size, x, y, orient) for corner in ((x0, y0), (x1, y1))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))
