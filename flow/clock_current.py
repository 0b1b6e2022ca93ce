#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import deque
from concurrent.futures import ThreadPoolExecutor

import lefread

BOLTZMANN_EV = 8.617333e-5
PERIOD = re.compile(r"^period (\S+) (\S+) ([0-9.eE+-]+)$")
NET = re.compile(r"^net (tree|reset) (\S+) (\S+) (\S+) (\S+) ([0-9.eE+-]+)$")
LOAD = re.compile(r"^load (\S+) (\S+) ([0-9.eE+-]+)$")
DONE = re.compile(r"^done (\S+) tree (\d+) reset (\d+)$")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][+-]?\d+)?"
PLACED = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIDE_DRIVER = re.compile(r"__\w+?_(\d+)$")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY LEF
class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.area_cap = 0.0      # pF/um2
        self.edge_cap = 0.0      # pF/um
        self.rms_limit = None    # mA/um
        self.average_limit = None


def read_tech(path):
    text = open(path).read()
    layers, order = {}, []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        layer = Layer(name)
        for line in body.splitlines():
            statement = line.split("#")[0].strip()
            words = statement.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer.width = float(words[1])
            elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layer.area_cap = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                layer.edge_cap = float(words[1])
            elif words[0] in ("ACCURRENTDENSITY", "DCCURRENTDENSITY"):
                found = re.fullmatch(r"(AC|DC)CURRENTDENSITY\s+(RMS|AVERAGE|PEAK)\s+(%s)\s*;" % NUMBER, statement)
                if not found:
                    raise CheckError(f"{path}: layer {name}: '{statement}' cannot be read")
                if found.group(1) == "AC" and found.group(2) == "RMS":
                    layer.rms_limit = float(found.group(3))
                elif found.group(1) == "DC" and found.group(2) == "AVERAGE":
                    layer.average_limit = float(found.group(3))
        if layer.kind in ("ROUTING", "CUT"):
            layers[name] = layer
            order.append(name)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        shapes, current = [], None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                current = found.group(1)
            found = re.match(r"^\s*RECT\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s*;" % ((NUMBER,) * 4), line)
            if found and current:
                shapes.append((current, tuple(float(value) for value in found.groups())))
        vias[name] = via_from_shapes(name, shapes, layers)
    if not layers:
        raise CheckError(f"{path}: no routing or cut layer")
    return layers, order, vias


def via_from_shapes(name, shapes, layers):
    """A via's cut layer, cut count and the pad of each metal in um."""
    cut, cuts, pads = None, 0, {}
    for layer, box in shapes:
        if layer not in layers:
            raise CheckError(f"via {name} names an unknown layer {layer}")
        if layers[layer].kind == "CUT":
            cut = layer
            cuts += 1
        else:
            old = pads.get(layer, box)
            pads[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if cut is None or len(pads) != 2:
        raise CheckError(f"via {name} has no cut between two metals")
    metals = sorted(pads, key=list(layers).index)
    return {"cut": cut, "metals": metals, "cuts": cuts, "pads": pads}


# DEF
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def turn(box, x, y, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


def read_def(path, wanted, layers, vias):
    """Units, placed components, ports, vias, rules and the wanted nets' statements."""
    design = {"units": None, "components": {}, "ports": {}, "rules": {}, "nets": {}}
    section, statement, keep = None, [], False
    with open(path) as handle:
        for line in handle:
            head = line.strip()
            if section is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", head)
                if found:
                    design["units"] = int(found.group(1))
                found = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|NETS)\s+\d+\s*;", head)
                if found:
                    section, statement = found.group(1), []
                continue
            if head == f"END {section}":
                section = None
                continue
            if section == "NETS" and head.startswith("- "):
                name = plain(head.split()[1])
                keep = name in wanted
                statement = []
            if section == "NETS" and not keep:
                continue
            statement.append(head)
            if head.endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    found = PLACED.match(text)
                    if found:
                        name, master, x, y, orient = found.groups()
                        design["components"][plain(name)] = (master, int(x), int(y), orient)
                elif section == "PINS":
                    read_port(text, design)
                elif section == "VIAS":
                    read_via(text, design, layers, vias)
                elif section == "NONDEFAULTRULES":
                    found = re.match(r"-\s+(\S+)(.*)", text)
                    if found:
                        design["rules"][found.group(1)] = {
                            layer: int(width) for layer, width in
                            re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", found.group(2))}
                elif section == "NETS":
                    design["nets"][plain(text.split()[1])] = text
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def read_port(text, design):
    found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
    if not found:
        raise CheckError(f"port statement '{text[:80]}' cannot be read")
    shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    boxes = []
    if place:
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        boxes = [(layer, turn(tuple(int(value) for value in box), x, y, orient)) for layer, *box in shapes]
    design["ports"][plain(found.group(1))] = boxes


def read_via(text, design, layers, vias):
    found = re.match(r"-\s+(\S+)\s+(.*);$", text)
    if not found:
        raise CheckError(f"via statement '{text[:80]}' cannot be read")
    name, body = found.groups()
    units = design["units"]
    if "+ VIARULE" in body:
        if re.search(r"\+\s+(PATTERN|ORIGIN|OFFSET)\b", body):
            raise CheckError(f"via {name} has a cut pattern or offset, which is not read")
        names = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        size = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", body)
        spacing = re.search(r"\+\s+CUTSPACING\s+(\d+)\s+(\d+)", body)
        enclosure = re.search(r"\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body)
        if not (names and size and spacing and enclosure):
            raise CheckError(f"via {name} cannot be read")
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", body)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))
        height = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
        bottom, cut, top = names.groups()
        pads = {}
        for metal, x, y in ((bottom, enclosure.group(1), enclosure.group(2)),
                            (top, enclosure.group(3), enclosure.group(4))):
            half_x, half_y = (width / 2 + int(x)) / units, (height / 2 + int(y)) / units
            pads[metal] = (-half_x, -half_y, half_x, half_y)
        vias[name] = {"cut": cut, "metals": [bottom, top], "cuts": rows * columns, "pads": pads}
        return
    shapes = []
    for layer, points in re.findall(r"\+\s+RECT\s+(\S+)((?:\s*\([^)]*\)){2})", body):
        values = [int(value) / units for value in re.findall(r"-?\d+", points)]
        shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3]))))
    if "POLYGON" in body:
        raise CheckError(f"via {name} has a polygon, which is not read")
    vias[name] = via_from_shapes(name, shapes, layers)


# ROUTING
def read_net(name, text, rules, units, layers, vias):
    """Pins, and the wires and vias of a net's routing, in DEF units."""
    body = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
    body = body.rstrip(";").strip()
    pins, index = [], 0
    tokens = re.findall(r"\(|\)|[^\s()]+", body)
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckError(f"net {name}: pin list cannot be read")
        pins.append((plain(tokens[index + 1]), tokens[index + 2]))
        index += 4
    rule = None
    wires, cut_list, patches = [], [], 0
    routed = False
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            raise CheckError(f"net {name}: '{' '.join(tokens[index:index + 6])}' cannot be read")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
            index += 1
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[index]
            if rule not in rules:
                raise CheckError(f"net {name}: rule {rule} is not in the DEF")
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routed = True
            try:
                index, found_patches = read_paths(name, tokens, index, rule, rules, units, layers, vias, wires,
                                                   cut_list)
            except (IndexError, ValueError):
                raise CheckError(f"net {name}: its routing cannot be read")
            patches += found_patches
        else:
            raise CheckError(f"net {name}: '+ {keyword}' cannot be read")
    return pins, wires, cut_list, patches, routed


def read_paths(name, tokens, index, rule, rules, units, layers, vias, wires, cut_list):
    patches = 0
    while True:
        layer = tokens[index]
        index += 1
        if layer not in layers or layers[layer].kind != "ROUTING":
            raise CheckError(f"net {name}: unknown routing layer {layer}")
        width_rule = rule
        if tokens[index] == "TAPER":
            width_rule = None
            index += 1
        elif tokens[index] == "TAPERRULE":
            width_rule = tokens[index + 1]
            if width_rule not in rules:
                raise CheckError(f"net {name}: rule {width_rule} is not in the DEF")
            index += 2
        if tokens[index] in ("STYLE", "SHAPE"):
            raise CheckError(f"net {name}: '{tokens[index]}' wiring cannot be read")
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise CheckError(f"net {name}: point '{' '.join(values)}' cannot be read")
                if last is None and "*" in values[:2]:
                    raise CheckError(f"net {name}: a path starts with '*'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if last is not None:
                    if point[0] != last[0] and point[1] != last[1]:
                        raise CheckError(f"net {name}: diagonal wire on {layer} at {last}")
                    width = layers[layer].width
                    if width_rule and layer in rules[width_rule]:
                        width = rules[width_rule][layer] / units
                    wires.append({"layer": layer, "a": last, "b": point, "width": width})
                last = point
                index = end + 1
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise CheckError(f"net {name}: RECT cannot be read")
                patches += 1
                index += 7
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                raise CheckError(f"net {name}: VIRTUAL wiring cannot be read")
            elif word in vias:
                if last is None:
                    raise CheckError(f"net {name}: via {word} without a point")
                via = vias[word]
                if layer not in via["metals"]:
                    raise CheckError(f"net {name}: via {word} does not touch {layer}")
                cut = {"via": word, "cut": via["cut"], "cuts": via["cuts"], "metals": via["metals"], "at": last,
                       "pads": via["pads"]}
                cut_list.append(cut)
                layer = via["metals"][1] if via["metals"][0] == layer else via["metals"][0]
                index += 1
                if index < len(tokens) and tokens[index] in ORIENT:
                    if tokens[index] != "N":
                        cut["pads"] = {}
                    index += 1
            else:
                raise CheckError(f"net {name}: '{word}' cannot be read")
        if index >= len(tokens) or tokens[index] == "+":
            return index, patches
        index += 1


def pin_boxes(component, pin, design, macros):
    """A pin's shapes in DEF units: (layer, x0, y0, x1, y1)."""
    units = design["units"]
    if component == "PIN":
        if pin not in design["ports"]:
            raise CheckError(f"port {pin} is not in the DEF")
        return [(layer,) + box for layer, box in design["ports"][pin]]
    if component not in design["components"]:
        raise CheckError(f"component {component} is not placed in the DEF")
    master, x, y, orient = design["components"][component]
    if master not in macros or pin not in macros[master].pins:
        raise CheckError(f"{master}/{pin} is not in the LEF")
    macro = macros[master]
    boxes = []
    for layer, *box in macro.pins[pin]["shapes"]:
        placed = lefread.placed_box(box, macro.size, x / units, y / units, orient)
        boxes.append((layer,) + tuple(round(value * units) for value in placed))
    return boxes


def split_wires(wires, cut_list):
    """Wires cut at every node that lies inside them on their layer."""
    nodes = {}
    for wire in wires:
        nodes.setdefault(wire["layer"], set()).update((wire["a"], wire["b"]))
    for cut in cut_list:
        for layer in cut["metals"]:
            nodes.setdefault(layer, set()).add(cut["at"])
    pieces = []
    for wire in wires:
        (x0, y0), (x1, y1) = wire["a"], wire["b"]
        if (x0, y0) == (x1, y1):
            continue
        low, high = min(x0, x1), max(x0, x1)
        bottom, top = min(y0, y1), max(y0, y1)
        inner = sorted(point for point in nodes[wire["layer"]]
                       if low <= point[0] <= high and bottom <= point[1] <= top)
        for a, b in zip(inner, inner[1:]):
            pieces.append(dict(wire, a=a, b=b))
    return pieces


def landed_width(wire, pads_at, units):
    """The narrowest cross-section of a wire in um, counting the pads of the
    vias at its ends where they cover it."""
    (x0, y0), (x1, y1) = wire["a"], wire["b"]
    across = 1 if y0 == y1 else 0
    centre = wire["a"][across]
    start, end = sorted((x0, x1) if across else (y0, y1))
    half = wire["width"] * units / 2
    bands = [(start, end, centre - half, centre + half)]
    for point in (wire["a"], wire["b"]):
        for box in pads_at.get((wire["layer"],) + point, ()):
            if across:
                bands.append((box[0], box[2], box[1], box[3]))
            else:
                bands.append((box[1], box[3], box[0], box[2]))
    steps = sorted({start, end} | {value for band in bands for value in band[:2] if start < value < end})
    narrowest = None
    for low, high in zip(steps, steps[1:]):
        middle = (low + high) / 2
        covering = [band for band in bands if band[0] <= middle <= band[1]]
        width = max(band[3] for band in covering) - min(band[2] for band in covering)
        narrowest = width if narrowest is None else min(narrowest, width)
    return (narrowest if narrowest is not None else 2 * half) / units


def net_charges(name, pins, wires, cut_list, driver, load_caps, wire_cap, design, macros, layers):
    """Each wire's and via's capacitance behind it, away from the driver, in pF."""
    units = design["units"]
    edges = []
    pads_at = {}
    for cut in cut_list:
        for metal, box in cut["pads"].items():
            pads_at.setdefault((metal,) + cut["at"], []).append(
                (cut["at"][0] + box[0] * units, cut["at"][1] + box[1] * units,
                 cut["at"][0] + box[2] * units, cut["at"][1] + box[3] * units))
    for wire in split_wires(wires, cut_list):
        length = (abs(wire["a"][0] - wire["b"][0]) + abs(wire["a"][1] - wire["b"][1])) / units
        layer = layers[wire["layer"]]
        weight = length * (layer.area_cap * wire["width"] + 2 * layer.edge_cap)
        edges.append({"kind": "wire", "layer": wire["layer"], "a": (wire["layer"],) + wire["a"],
                      "b": (wire["layer"],) + wire["b"], "length": length, "width": wire["width"], "weight": weight,
                      "landed": landed_width(wire, pads_at, units)})
    for cut in cut_list:
        edges.append({"kind": "cut", "layer": cut["cut"], "a": (cut["metals"][0],) + cut["at"],
                      "b": (cut["metals"][1],) + cut["at"], "cuts": cut["cuts"], "weight": 0.0})
    if not edges:
        raise CheckError(f"clock net {name} has no routing")
    total_weight = sum(edge["weight"] for edge in edges)
    for edge in edges:
        edge["cap"] = wire_cap * edge["weight"] / total_weight if total_weight > 0 else 0.0
    keys = [pin if component == "PIN" else f"{component}/{pin}" for component, pin in pins]
    if driver not in keys:
        raise CheckError(f"clock net {name}: the timer's driver {driver} is not a pin of the DEF net")

    # A net of vias alone has no wire to carry its extracted capacitance, so
    # that is shared among its loads.
    lumped = wire_cap / (len(keys) - 1) if total_weight == 0 and len(keys) > 1 else 0.0

    # PIN ACCESS
    # A node touches a pin when it lies within half the layer's width of one
    # of the pin's shapes on its layer.
    points = {}
    for edge in edges:
        for node in (edge["a"], edge["b"]):
            points.setdefault(node[0], set()).add(node)
    pin_caps, unreached = {}, []
    for (component, pin), key in zip(pins, keys):
        if key != driver and key not in load_caps:
            raise CheckError(f"clock net {name}: the timer gives no capacitance for {key}")
        pin_node = ("pin", key)
        pin_caps[pin_node] = 0.0 if key == driver else load_caps[key] + lumped
        touched = set()
        for layer, x0, y0, x1, y1 in pin_boxes(component, pin, design, macros):
            margin = round(layers[layer].width * units / 2) if layer in layers and layers[layer].width else 0
            for node in points.get(layer, ()):
                if x0 - margin <= node[1] <= x1 + margin and y0 - margin <= node[2] <= y1 + margin:
                    touched.add(node)
        if not touched:
            unreached.append(key)
        for node in touched:
            edges.append({"kind": "pin", "layer": node[0], "a": pin_node, "b": node, "weight": 0.0, "cap": 0.0})
    if unreached:
        raise CheckError(f"clock net {name}: {len(unreached)} pins are not reached by its routing "
                         f"({' '.join(sorted(unreached)[:4])})")

    # CHARGE BEHIND EACH EDGE
    # The routing is walked from the driver. An edge that closes a loop is
    # given the larger charge of its two ends.
    links = {}
    for number, edge in enumerate(edges):
        links.setdefault(edge["a"], []).append((number, edge["b"]))
        links.setdefault(edge["b"], []).append((number, edge["a"]))
    root = ("pin", driver)
    parent = {root: None}
    order, queue, loops = [], deque([root]), set()
    while queue:
        node = queue.popleft()
        order.append(node)
        for number, other in links.get(node, ()):
            if other not in parent:
                parent[other] = number
                queue.append(other)
            elif parent[node] != number:
                loops.add(number)
    missing = [node[1] for node in pin_caps if node not in parent]
    if missing:
        raise CheckError(f"clock net {name}: {len(missing)} pins are cut off from the driver by its routing "
                         f"({' '.join(sorted(missing)[:4])})")
    behind = {node: pin_caps.get(node, 0.0) for node in order}
    for node in reversed(order):
        number = parent[node]
        if number is None:
            continue
        edge = edges[number]
        edge["behind"] = behind[node] + edge["cap"]
        upper = edge["a"] if edge["b"] == node else edge["b"]
        behind[upper] += edge["behind"]
    for number in loops:
        edge = edges[number]
        edge["behind"] = max(behind[edge["a"]], behind[edge["b"]]) + edge["cap"]
    floating = [edge for edge in edges if "behind" not in edge]
    for edge in floating:
        edge["behind"] = 0.0
    total = sum(pin_caps.values()) + wire_cap
    return [edge for edge in edges if edge["kind"] != "pin"], total, len(loops), len(floating)


# PARASITICS
def read_spef(path, wanted):
    names, totals, in_map = {}, {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                found = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if found:
                    if plain(found.group(2)) in wanted:
                        names[found.group(1)] = plain(found.group(2))
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                found = re.match(r"^\*D_NET\s+(\S+)\s+(%s)\s*$" % NUMBER, line)
                if not found:
                    raise CheckError(f"{path}: '{line.strip()}' cannot be read")
                name = names.get(found.group(1), plain(found.group(1)))
                if name in wanted:
                    totals[name] = float(found.group(2))
    return totals


# TIMER SESSIONS
def session(args, grade, period):
    log = os.path.join(args.out, f"{grade}.log")
    env = dict(os.environ, DEF_FILE=args.def_file, TECH_LEF=args.tech_lef, CELL_LEF=args.cell_lef,
               SRAM_LEF=args.sram_lef, CELL_LIB=args.cell_lib, SRAM_LIB=args.sram_lib, SDC_FILE=args.sdc,
               SPEF_FILE=args.spef, GRADE=grade, CLK_PERIOD_NS=period, FUNC_PERIOD_NS=period)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", args.script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return grade, None, f"the {grade} session timed out after {args.timeout} s ({log})"
    except OSError as error:
        return grade, None, f"{args.openroad}: {error.strerror}"
    lines = open(log).read().splitlines()
    done = [line for line in lines if DONE.match(line)]
    if result.returncode != 0 or not done:
        tail = [line for line in lines if line.startswith(("current:", "Error", "[ERROR"))][-1:]
        return grade, None, f"the {grade} session stopped with code {result.returncode} ({log}) {' '.join(tail)}"
    timing = {"periods": {}, "nets": {}, "loads": {}}
    for line in lines:
        if not line.startswith(("period ", "net ", "load ")):
            continue
        for pattern in (PERIOD, NET, LOAD):
            found = pattern.match(line)
            if found:
                break
        else:
            return grade, None, f"the {grade} session's line '{line}' cannot be read ({log})"
        if pattern is PERIOD:
            timing["periods"][found.group(2)] = float(found.group(3))
        elif pattern is NET:
            kind, clock, name, driver, master, edge = found.groups()
            timing["nets"][plain(name)] = {"kind": kind, "clock": clock, "driver": plain(driver), "master": master,
                                           "edge": float(edge)}
        else:
            timing["loads"].setdefault(plain(found.group(1)), {})[plain(found.group(2))] = float(found.group(3))
    counts = DONE.match(done[-1])
    for kind, count in (("tree", counts.group(2)), ("reset", counts.group(3))):
        if sum(net["kind"] == kind for net in timing["nets"].values()) != int(count):
            return grade, None, f"the {grade} session named {count} {kind} nets but listed others ({log})"
    return grade, timing, None


def location(edge, units):
    def where(node):
        return f"({node[1] / units:.3f}, {node[2] / units:.3f})"
    if edge["kind"] == "cut":
        return f"{where(edge['a'])} {edge['a'][0]}-{edge['b'][0]}"
    return f"{where(edge['a'])}-{where(edge['b'])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lib", required=True, help="the ff Liberty of the cells")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True, help="the ff parasitics")
    parser.add_argument("--grade", nargs="+", required=True, help="NAME=PERIOD of clk in ns")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--temperature", type=float, required=True, help="the block's junction temperature in C")
    parser.add_argument("--kit-temperature", type=float, required=True, help="the temperature of the LEF limits")
    parser.add_argument("--activation-energy", type=float, required=True, help="eV")
    parser.add_argument("--exponent", type=float, required=True, help="current exponent of Black's equation")
    parser.add_argument("--unjudged", nargs="*", default=[], help="layers without a limit in the kit")
    parser.add_argument("--wide-drive", type=int, default=12, help="smallest drive strength of a wide reset driver")
    parser.add_argument("--script", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        grades = {}
        for value in args.grade:
            name, _, period = value.partition("=")
            try:
                grades[name] = float(period)
            except ValueError:
                raise CheckError(f"grade '{value}' is not NAME=PERIOD")
        for path in (args.def_file, args.tech_lef, args.cell_lef, args.sram_lef, args.cell_lib, args.sram_lib,
                     args.sdc, args.spef, args.script):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        layers, layer_order, vias = read_tech(args.tech_lef)
    except (CheckError, OSError) as error:
        print(f"CHECK FAIL clock-current: {error}")
        return 1

    # DERATING
    # Black's equation gives the current density for the same lifetime at the
    # block's temperature. The kit's RMS limit is derated by the same factor
    # as a margin, although the equation covers the average limit only.
    kelvin = 273.15
    derating = math.exp(args.activation_energy / (args.exponent * BOLTZMANN_EV)
                        * (1 / (args.temperature + kelvin) - 1 / (args.kit_temperature + kelvin)))
    print(f"derating {derating:.3f} (Black, {args.activation_energy} eV, exponent {args.exponent:g}, "
          f"{args.kit_temperature:g} C to {args.temperature:g} C)")

    # TIMER SESSIONS
    os.makedirs(args.out, exist_ok=True)
    failures = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: session(args, *item), [(g, f"{p:g}") for g, p in grades.items()]))
    timings = {}
    for grade, timing, error in results:
        if error:
            failures.append(error)
            continue
        timings[grade] = timing
        clk = timing["periods"].get("clk")
        if clk is None or abs(clk - grades[grade]) > 1e-4 or "hclk" not in timing["periods"]:
            failures.append(f"the {grade} session timed clk at {clk} ns, not {grades[grade]} ns, or lacks hclk")
    if failures:
        print(f"CHECK FAIL clock-current: {'; '.join(failures)}")
        return 1
    first = timings[next(iter(grades))]
    tree = sorted(name for name, net in first["nets"].items() if net["kind"] == "tree")
    resets = sorted(name for name, net in first["nets"].items() if net["kind"] == "reset")
    for grade, timing in timings.items():
        if sorted(name for name, net in timing["nets"].items() if net["kind"] == "tree") != tree:
            failures.append(f"the {grade} session found other clock tree nets")

    # LAYOUT AND PARASITICS
    try:
        totals = read_spef(args.spef, set(tree) | set(resets))
        design = read_def(args.def_file, set(tree), layers, vias)
        macros = lefread.read([args.cell_lef, args.sram_lef])
    except (CheckError, OSError, ValueError) as error:
        print(f"CHECK FAIL clock-current: {error}")
        return 1
    units = design["units"]
    nets = {}
    loops = floating = patches = 0
    for name in tree:
        try:
            if name not in totals or totals[name] <= 0.0:
                raise CheckError(f"clock net {name} has no parasitics in {args.spef}")
            if name not in design["nets"]:
                raise CheckError(f"clock net {name} is not in the DEF")
            pins, wires, cut_list, net_patches, routed = read_net(name, design["nets"][name], design["rules"], units,
                                                                   layers, vias)
            if not routed:
                raise CheckError(f"clock net {name} has no routing")
            edges, total, net_loops, net_floating = net_charges(
                name, pins, wires, cut_list, first["nets"][name]["driver"], first["loads"].get(name, {}),
                totals[name], design, macros, layers)
        except CheckError as error:
            failures.append(str(error))
            continue
        nets[name] = {"edges": edges, "total": total, "wire": totals[name]}
        loops += net_loops
        floating += net_floating
        patches += net_patches
    for name in resets:
        if name not in totals:
            failures.append(f"reset net {name} has no parasitics in {args.spef}")

    # CURRENTS
    # Each clock edge is a triangular pulse of the driver's edge time tr that
    # carries Q = C V of the capacitance C behind the wire, two edges a
    # period T: peak 2 Q / tr, RMS Q sqrt(8 / (3 tr T)), average of one
    # direction Q / T.
    volts = args.supply
    report = {"check": "clock-current", "derating": round(derating, 4), "supply_v": volts, "grades": {},
              "inputs": {"def": args.def_file, "spef": args.spef, "tech_lef": args.tech_lef,
                         "cell_lib": args.cell_lib, "sram_lib": args.sram_lib, "sdc": args.sdc}}
    limits, over = {}, []
    for grade, timing in timings.items():
        worst, tops = {}, []
        unjudged = {layer: {"segments": 0, "worst": None} for layer in args.unjudged}
        judged_nets = judged_wires = judged_cuts = 0
        for name, net in nets.items():
            info = timing["nets"][name]
            period = timing["periods"][info["clock"]]
            edge_time = info["edge"]
            top = None
            judged_nets += 1
            for edge in net["edges"]:
                charge = edge["behind"] * volts
                rms = charge * math.sqrt(8.0 / (3.0 * edge_time * period))
                peak = 2.0 * charge / edge_time
                average = charge / period
                layer = layers[edge["layer"]]
                figures = {"net": name, "layer": edge["layer"], "place": location(edge, units), "rms_ma": rms,
                           "peak_ma": peak, "average_ma": average, "behind_pf": edge["behind"],
                           "edge_ns": edge_time, "period_ns": period}
                if edge["kind"] == "wire":
                    figures.update(width_um=edge["width"], length_um=edge["length"])
                    if top is None or rms > top["rms_ma"]:
                        top = figures
                    if edge["layer"] in args.unjudged:
                        kept = unjudged[edge["layer"]]
                        kept["segments"] += 1
                        figures["rms_ma_per_um"] = rms / edge["width"]
                        if kept["worst"] is None or figures["rms_ma_per_um"] > kept["worst"]["rms_ma_per_um"]:
                            kept["worst"] = figures
                        continue
                    if layer.rms_limit is None:
                        limits.setdefault(edge["layer"], f"layer {edge['layer']} carries clock wires and has no "
                                                         f"RMS limit in {args.tech_lef}")
                        continue
                    # A wire that lies wholly under its vias' pads is as wide
                    # as the metal drawn there, pads and wire together.
                    judged_width = max(edge["width"], edge["landed"])
                    allowed = judged_width * layer.rms_limit * derating
                    figures.update(limit_ma=allowed, ratio=rms / allowed, judged="rms", landed_um=edge["landed"],
                                   judged_width_um=judged_width,
                                   wire_ratio=rms / (edge["width"] * layer.rms_limit * derating))
                    judged_wires += 1
                else:
                    # A cut is held to the average limit with one direction's
                    # current. The RMS current would put the cuts of every
                    # tree net over that limit.
                    figures["cuts"] = edge["cuts"]
                    if layer.average_limit is None:
                        limits.setdefault(edge["layer"], f"cut layer {edge['layer']} carries clock vias and has no "
                                                         f"average limit in {args.tech_lef}")
                        continue
                    allowed = edge["cuts"] * layer.average_limit * derating
                    figures.update(limit_ma=allowed, ratio=average / allowed, judged="average")
                    judged_cuts += 1
                if edge["layer"] not in worst or figures["ratio"] > worst[edge["layer"]]["ratio"]:
                    worst[edge["layer"]] = figures
                if figures["ratio"] > 1.0:
                    if edge["kind"] == "wire":
                        failure = (f"{grade}: {name} on {edge['layer']} at {figures['place']}, {edge['length']:.3f} "
                                   f"um long: RMS {rms:.3f} mA, {figures['ratio']:.2f} of the limit")
                        if edge["landed"] > edge["width"]:
                            failure += f" at the via pads' {edge['landed']:.2f} um"
                    else:
                        failure = (f"{grade}: {name} on {edge['layer']} at {figures['place']}: average "
                                   f"{average:.3f} mA, {figures['ratio']:.2f} of the limit")
                    over.append((figures["ratio"], failure, figures))
            if top:
                tops.append(dict(top, driver=info["driver"], master=info["master"], total_pf=net["total"]))
        tops.sort(key=lambda item: -item["rms_ma"])

        report["grades"][grade] = {
            "periods_ns": timing["periods"], "clock_nets": judged_nets, "wires": judged_wires,
            "cut_edges": judged_cuts, "worst": worst, "highest_rms": tops[:10], "unjudged": unjudged}

    # RESET TREES
    # They switch only at a reset, so their wide drivers are listed with
    # their peaks and not judged.
    wide = []
    for name in resets:
        info = first["nets"][name]
        drive = WIDE_DRIVER.search(info["master"])
        if not drive or int(drive.group(1)) < args.wide_drive or name not in totals:
            continue
        total = totals[name] + sum(first["loads"].get(name, {}).values())
        wide.append({"net": name, "driver": info["driver"], "master": info["master"], "total_pf": total,
                     "edge_ns": info["edge"], "peak_ma": 2.0 * total * volts / info["edge"]})
    wide.sort(key=lambda item: -item["peak_ma"])
    failures = sorted(set(limits.values())) + failures
    verdict = list(failures)
    if over:
        worst_over = max(over, key=lambda item: item[0])
        verdict.append(f"{len(over)} judged wires and vias over their limit, the worst {worst_over[1]}")
        lengths = [item[2]["length_um"] for item in over if "length_um" in item[2]]
        report["over"] = {"count": len(over), "wires": len(lengths), "cuts": len(over) - len(lengths),
                          "shortest_um": min(lengths, default=None), "longest_um": max(lengths, default=None)}
    failures += [failure for _, failure, _ in over]
    report.update(reset_wide_drivers=wide, loops=loops, floating_pieces=floating, patches=patches, failures=failures,
                  result="FAIL" if failures else "PASS")
    write_report(args, report, layers, layer_order, derating, len(tree), len(resets))
    if failures:
        shown = verdict[:6] + ([f"and {len(verdict) - 6} more"] if len(verdict) > 6 else [])
        print(f"CHECK FAIL clock-current: {'; '.join(shown)}")
        return 1
    print("CHECK PASS clock-current")
    return 0


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def write_report(args, report, layers, layer_order, derating, tree_count, reset_count):
    temperature = f"{args.temperature:g} C"
    lines = ["Clock current density of the clk and hclk trees", "",
             f"Layout: {args.def_file}",
             f"Parasitics: {args.spef}",
             f"Limits: {args.tech_lef}",
             f"Timer sessions: {', '.join(f'{grade}.log' for grade in report['grades'])} in {args.out}, with "
             f"{args.cell_lib}, {args.sram_lib} and {args.sdc}",
             "",
             f"{tree_count} clock tree nets and {reset_count} reset tree nets were read, at {args.supply} V.",
             "Pin loads are the timer's Liberty capacitances, the larger of rise and fall. The SRAM has a typical",
             "view only, so its clock pins keep their typical capacitance. Each net's extracted capacitance is",
             "spread over its wires by length times the layer's capacitance per um at the drawn width. Each edge",
             "lasts the driver's shortest ff transition (rise or fall, early or late).",
             "",
             f"Derating {derating:.3f} from Black's equation ({args.activation_energy} eV, exponent "
             f"{args.exponent:g}) between the kit's {args.kit_temperature:g} C and the block's {temperature}.",
             "The equation covers the average limit. It is applied to the RMS limit too, as a chosen margin.",
             "",
             f"{'layer':<7} {'limit':<8} {'kit':>8} {'at ' + temperature:>9}  unit"]
    for name in layer_order:
        layer = layers[name]
        if name in args.unjudged:
            lines.append(f"{name:<7} {'none':<8} {'':>8} {'':>9}  not judged")
        elif layer.kind == "ROUTING" and layer.rms_limit is not None:
            lines.append(f"{name:<7} {'RMS':<8} {layer.rms_limit:>8.3f} {layer.rms_limit * derating:>9.3f}  mA/um")
        elif layer.kind == "CUT" and layer.average_limit is not None:
            lines.append(f"{name:<7} {'average':<8} {layer.average_limit:>8.3f} "
                         f"{layer.average_limit * derating:>9.3f}  mA a cut")

    for grade, figures in report["grades"].items():
        periods = ", ".join(f"{clock} {period:g} ns" for clock, period in sorted(figures["periods_ns"].items()))
        lines += ["", f"GRADE {grade} ({periods})", "",
                  f"{figures['clock_nets']} clock nets, {figures['wires']} wire segments judged on their RMS "
                  f"current and {figures['cut_edges']} vias on one direction's average current.", "",
                  "Worst ratio on each layer. A wire is judged at the width of the metal drawn over its whole",
                  "length: its own width, or the via pads' where they cover it more widely. The column 'wire'",
                  "gives the ratio at the wire's own width where the pads are wider.", "",
                  f"{'layer':<6} {'ratio':>6} {'wire':>6} {'mA':>7} {'limit mA':>8} {'size':>8} {'C pF':>7} "
                  f"{'tr ns':>6}  net, place (um)"]
        for name in layer_order:
            if name not in figures["worst"]:
                continue
            item = figures["worst"][name]
            if item["judged"] == "rms":
                current, size = item["rms_ma"], f"{item['judged_width_um']:.2f} um"
                pads = f"{item['wire_ratio']:.3f}" if item["landed_um"] > item["width_um"] else "-"
            else:
                current, size, pads = item["average_ma"], f"{item['cuts']} cut", "-"
            lines.append(f"{name:<6} {item['ratio']:>6.3f} {pads:>6} {current:>7.3f} {item['limit_ma']:>8.3f} "
                         f"{size:>8} {item['behind_pf']:>7.4f} {item['edge_ns']:>6.4f}  {item['net']} "
                         f"{item['place']}")
        lines += ["", "Highest RMS currents, each net's worst wire", "",
                  f"{'net':<20} {'driver':<16} {'tr ns':>6} {'C pF':>7} {'RMS mA':>7} {'peak mA':>8} "
                  f"{'avg mA':>7} {'wire':>10} {'ratio':>6}"]
        for item in figures["highest_rms"]:
            ratio = f"{item['ratio']:.3f}" if "ratio" in item else "-"
            lines.append(f"{item['net']:<20} {short(item['master']):<16} {item['edge_ns']:>6.4f} "
                         f"{item['total_pf']:>7.4f} {item['rms_ma']:>7.3f} {item['peak_ma']:>8.3f} "
                         f"{item['average_ma']:>7.4f} {item['layer'] + ' ' + format(item['width_um'], '.2f'):>10} "
                         f"{ratio:>6}")
        for name, kept in sorted(figures["unjudged"].items()):
            lines.append("")
            if kept["worst"] is None:
                lines.append(f"Not judged: no {name} wire segment. The clock nets reach their {name} pins through "
                             f"the mcon cuts alone, and the kit states no limit for {name}.")
                continue
            item = kept["worst"]
            lines += [f"Not judged: {kept['segments']} {name} wire segments (pin access), since the kit states no "
                      f"limit for {name}.",
                      f"The highest is {item['rms_ma']:.3f} mA RMS ({item['rms_ma_per_um']:.3f} mA/um, peak "
                      f"{item['peak_ma']:.3f} mA) on {item['net']} at {item['place']}, {item['width_um']:.2f} um wide."]

    lines += ["", "RESET TREES", "",
              f"Drivers of drive {args.wide_drive} and more. The trees switch only at a reset, so these are listed "
              "and not judged.", "",
              f"{'net':<26} {'driver':<8} {'C pF':>7} {'tr ns':>6} {'peak mA':>8}"]
    for item in report["reset_wide_drivers"]:
        lines.append(f"{item['net']:<26} {short(item['master']):<8} {item['total_pf']:>7.4f} {item['edge_ns']:>6.4f} "
                     f"{item['peak_ma']:>8.3f}")
    if not report["reset_wide_drivers"]:
        lines.append("none")
    lines += ["", "NOT JUDGED", "",
              f"{report['loops']} edges close loops in the routing. Each takes the larger charge of its two ends.",
              f"{report['floating_pieces']} wire or via pieces are cut off from every driver and carry no current.",
              f"{report['patches']} routed patches (RECT) belong to their wires' landings and are not judged.", ""]
    if report["failures"]:
        lines += ["FAILURES", ""]
        if "over" in report:
            over = report["over"]
            lines.append(f"{over['count']} judged edges are over their limit: {over['wires']} wires and "
                         f"{over['cuts']} vias.")
            if over["wires"]:
                lines += [f"The wires are {over['shortest_um']:.3f} to {over['longest_um']:.3f} um long.", ""]
        lines += report["failures"] + ["", "CHECK FAIL clock-current"]
    else:
        lines.append("CHECK PASS clock-current")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    for line in lines:
        if line.startswith(("GRADE", "layer   ratio")) or re.match(r"^\S+\s+\d+\.\d{3}\s+(\d|-)", line):
            print(line)
    print(f"report {os.path.join(args.out, 'report.txt')}")


if __name__ == "__main__":
    sys.exit(main())
