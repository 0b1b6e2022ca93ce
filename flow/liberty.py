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
