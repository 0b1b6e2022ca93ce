#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
import traceback
from concurrent.futures import ThreadPoolExecutor

import numpy as np

import defread
import lefread

BOLTZMANN_EV = 8.617333262e-5
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
POWER = re.compile(r"^power (\S+) internal (\S+) switching (\S+) leakage (\S+) total (\S+)$")
MACRO = re.compile(r"^macro (\S+) (\d+)$")
# A union of overlapping shapes is measured at most this far to each side of
# the segment, so a wider plate counts as this wide, which errs safe.
REACH_UM = 25.0
# The solver ties a via to the nearest node of each layer, which can lie a
# few um from the via at a rail or strap node, so a via segment belongs to
# the nearest array of its net and cut layer within this distance.
VIA_REACH_UM = 5.0
# The solver's nodes on a met5 strap lie about 10 um apart.
SOURCE_REACH_UM = 10.0


class CheckError(Exception):
    pass


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"{what} '{value}' is not NAME=VALUE")
        name, path = value.split("=", 1)
        result[name] = path
    return result


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


# TECHNOLOGY
def technology(path, units):
    """Layers in LEF order, each with its type and average current limit,
    the temperature that the limits' comments name, and the fixed vias."""
    text = open(need(path)).read()
    layers = []
    temperatures = set()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        layer = {"name": name, "type": kind.group(1) if kind else None, "limit": None, "note": None}
        found = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;#]*);([^\n]*)", body, re.M)
        if found:
            words = found.group(1).split()
            if len(words) == 1 and re.fullmatch(r"[0-9.eE+-]+", words[0]):
                layer["limit"] = float(words[0])
            else:
                layer["note"] = f"DCCURRENTDENSITY AVERAGE {found.group(1).strip()} is a table, which is not read"
            temperature = re.search(r"T[jJ]\s*=\s*([0-9.]+)\s*o?C", found.group(2))
            if temperature:
                temperatures.add(float(temperature.group(1)))
        layers.append(layer)
    if not layers:
        raise CheckError(f"{path} has no LAYER")

    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        rects, layer = [], None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if found and layer:
                values = [round(float(value) * units) for value in found.groups()]
                rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
        vias[name] = {"rects": rects}
    return layers, temperatures, vias


def cut_between(layers):
    """The cut layer between each pair of neighbouring routing layers."""
    routing = [index for index, layer in enumerate(layers) if layer["type"] == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [layers[index]["name"] for index in range(lower + 1, upper) if layers[index]["type"] == "CUT"]
        if len(between) == 1:
            cuts[(layers[lower]["name"], layers[upper]["name"])] = between[0]
    return cuts


# VIA GEOMETRY
def via_shape(name, definition, kinds, order):
    """Cut centres, rows and columns, layers and outline of one via,
    relative to its origin."""
    if "PATTERN" in definition or "POLYGON" in definition:
        raise CheckError(f"via {name}: a cut pattern or polygon is not read")
    if "CUTSIZE" in definition:
        cut_x, cut_y = (int(value) for value in definition["CUTSIZE"])
        bottom, cut, top = definition["LAYERS"]
        space_x, space_y = (int(value) for value in definition["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in definition["ENCLOSURE"])
        rows, cols = (int(value) for value in definition.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in definition.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in definition.get("OFFSET", ["0", "0", "0", "0"])]
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        xs = origin_x - width / 2 + cut_x / 2 + np.arange(cols) * (cut_x + space_x)
        ys = origin_y - height / 2 + cut_y / 2 + np.arange(rows) * (cut_y + space_y)
        centres = np.array([(x, y) for y in ys for x in xs])
        # OFFSET moves the metal of each side, never the cuts.
        outline = [origin_x - width / 2 - bottom_x + offsets[0], origin_y - height / 2 - bottom_y + offsets[1],
                   origin_x + width / 2 + bottom_x + offsets[0], origin_y + height / 2 + bottom_y + offsets[1]]
        upper = [origin_x - width / 2 - top_x + offsets[2], origin_y - height / 2 - top_y + offsets[3],
                 origin_x + width / 2 + top_x + offsets[2], origin_y + height / 2 + top_y + offsets[3]]
        outline = [min(outline[0], upper[0]), min(outline[1], upper[1]), max(outline[2], upper[2]),
                   max(outline[3], upper[3])]
        return {"bottom": bottom, "cut": cut, "top": top, "centres": centres, "rows": rows, "cols": cols,
                "outline": outline}

    rects = definition.get("rects", [])
    cuts = [rect for rect in rects if kinds.get(rect[0]) == "CUT"]
    metals = sorted({rect[0] for rect in rects if kinds.get(rect[0]) == "ROUTING"}, key=order.get)
    if not cuts or len({rect[0] for rect in cuts}) != 1 or len(metals) != 2:
        raise CheckError(f"via {name}: not one cut layer between two metals")
    centres = np.array([((x0 + x1) / 2, (y0 + y1) / 2) for _, x0, y0, x1, y1 in cuts])
    return {"bottom": metals[0], "cut": cuts[0][0], "top": metals[1], "centres": centres,
            "rows": len(set(centres[:, 1])), "cols": len(set(centres[:, 0])),
            "outline": [min(r[1] for r in rects), min(r[2] for r in rects), max(r[3] for r in rects),
                        max(r[4] for r in rects)]}


# CURRENTS
def read_currents(path, routing):
    """One solver file: each segment's layers, nodes in DEF units and current
    in A. Any line that is not a segment stops the check."""
    need(path)
    layer_index = {name: index for index, name in enumerate(routing)}
    layer0, layer1, numbers = [], [], []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if [word.strip() for word in header] != HEADER:
            raise CheckError(f"{path}:1: unexpected header '{','.join(header)}'")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split(",")
            try:
                if len(words) != 7:
                    raise ValueError
                values = [float(words[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values) or values[4] < 0:
                    raise ValueError
                layer0.append(layer_index[words[0]])
                layer1.append(layer_index[words[3]])
            except (ValueError, KeyError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            numbers.append(values)
    if not numbers:
        raise CheckError(f"{path} has no segments")
    numbers = np.array(numbers)
    return {"layer0": np.array(layer0), "layer1": np.array(layer1),
            "x0": np.rint(numbers[:, 0] * 1000).astype(np.int64), "y0": np.rint(numbers[:, 1] * 1000).astype(np.int64),
            "x1": np.rint(numbers[:, 2] * 1000).astype(np.int64), "y1": np.rint(numbers[:, 3] * 1000).astype(np.int64),
            "amps": numbers[:, 4]}


# WIRE WIDTHS
def union_width(boxes, line, low, high, reach):
    """Width across the line of the union of boxes that holds the line, over
    the along-line piece low..high."""
    covering = [(c0, c1) for a0, a1, c0, c1 in boxes if a0 <= low and a1 >= high]
    covering.sort()
    start = stop = None
    for c0, c1 in covering:
        c0, c1 = max(c0, line - reach), min(c1, line + reach)
        if start is not None and c0 <= stop:
            stop = max(stop, c1)
            continue
        if start is not None and start <= line <= stop:
            break
        start, stop = c0, c1
    if start is None or not start <= line <= stop:
        return 0
    return stop - start


def line_profile(along0, along1, cross0, cross1, line, reach):
    """Breakpoints along one line and the union's width over each piece
    between them. The boxes that touch the line are grown by every box that
    overlaps them across the line, up to the reach."""
    touching = (cross0 <= line) & (cross1 >= line)
    if not touching.any():
        return None, None
    low, high = max(cross0[touching].min(), line - reach), min(cross1[touching].max(), line + reach)
    while True:
        near = (cross1 >= low) & (cross0 <= high)
        new_low, new_high = max(cross0[near].min(), line - reach), min(cross1[near].max(), line + reach)
        if new_low >= low and new_high <= high:
            break
        low, high = min(low, new_low), max(high, new_high)
    boxes = list(zip(along0[near], along1[near], cross0[near], cross1[near]))
    breaks = np.unique(np.concatenate([along0[near], along1[near]]))
    widths = np.array([union_width(boxes, line, breaks[index], breaks[index + 1], reach)
                       for index in range(len(breaks) - 1)], dtype=np.int64)
    return breaks, widths


def wire_widths(segments, boxes, reach):
    """Drawn width across each wire segment: the narrowest cross-section, over
    the segment's length, of the union of the net's shapes on its layer. Zero
    where some part of the segment lies on no shape."""
    widths = np.zeros(len(segments["x0"]), dtype=np.int64)
    if not len(boxes):
        return widths
    boxes = np.array(boxes, dtype=np.int64)
    across_y = segments["y0"] == segments["y1"]
    for horizontal in (True, False):
        chosen = np.nonzero(across_y if horizontal else ~across_y)[0]
        if horizontal:
            line_of, start, end = segments["y0"], segments["x0"], segments["x1"]
            along0, along1, cross0, cross1 = boxes[:, 0], boxes[:, 2], boxes[:, 1], boxes[:, 3]
        else:
            line_of, start, end = segments["x0"], segments["y0"], segments["y1"]
            along0, along1, cross0, cross1 = boxes[:, 1], boxes[:, 3], boxes[:, 0], boxes[:, 2]
        order = chosen[np.argsort(line_of[chosen], kind="stable")]
        lines, first = np.unique(line_of[order], return_index=True)
        for index, line in enumerate(lines):
            members = order[first[index]:first[index + 1] if index + 1 < len(first) else len(order)]
            breaks, piece = line_profile(along0, along1, cross0, cross1, line, reach)
            if breaks is None or len(breaks) < 2:
                continue
            low = np.minimum(start[members], end[members])
            high = np.maximum(start[members], end[members])
            inside = (low >= breaks[0]) & (high <= breaks[-1])
            first_piece = np.clip(np.searchsorted(breaks, low, side="right") - 1, 0, len(piece) - 1)
            last_piece = np.clip(np.searchsorted(breaks, high, side="left") - 1, 0, len(piece) - 1)
            last_piece = np.maximum(first_piece, last_piece)
            if (piece == piece[0]).all():
                widths[members[inside]] = piece[0]
                continue
            for member, begin, finish, ok in zip(members, first_piece, last_piece, inside):
                if ok:
                    widths[member] = piece[begin:finish + 1].min()
    return widths


# VIA ARRAYS
def match_vias(segments, places, outlines, bin_size, reach):
    """Index of the via array nearest each via segment, or -1 where none lies
    within reach. Of arrays at the same distance, the one whose centre is
    nearest the segment's middle."""
    bins = {}
    for index, (x0, y0, x1, y1) in enumerate(outlines):
        for bx in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
            for by in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
                bins.setdefault((bx, by), []).append(index)
    found = np.full(len(segments["x0"]), -1, dtype=np.int64)
    distances = np.zeros(len(segments["x0"]))
    for row, (xa, ya, xb, yb) in enumerate(zip(segments["x0"], segments["y0"], segments["x1"], segments["y1"])):
        candidates = set()
        for bx in range(int((min(xa, xb) - reach) // bin_size), int((max(xa, xb) + reach) // bin_size) + 1):
            for by in range(int((min(ya, yb) - reach) // bin_size), int((max(ya, yb) + reach) // bin_size) + 1):
                candidates.update(bins.get((bx, by), ()))
        best, best_key = -1, None
        middle_x, middle_y = (xa + xb) / 2, (ya + yb) / 2
        for index in candidates:
            distance = segment_box_distance(outlines[index], xa, ya, xb, yb)
            if distance > reach:
                continue
            key = (distance, (places[index][0] - middle_x) ** 2 + (places[index][1] - middle_y) ** 2)
            if best_key is None or key < best_key:
                best, best_key = index, key
        found[row] = best
        distances[row] = best_key[0] if best_key else -1
    return found, distances


def segment_box_distance(box, xa, ya, xb, yb):
    """Shortest distance between a straight segment and a closed box."""
    x0, y0, x1, y1 = box
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((xa, xb - xa, x0, x1), (ya, yb - ya, y0, y1)):
        if delta == 0:
            if start < lower or start > upper:
                low, high = 1.0, 0.0
            continue
        t0, t1 = (lower - start) / delta, (upper - start) / delta
        low, high = max(low, min(t0, t1)), min(high, max(t0, t1))
    if low <= high:
        return 0.0

    def to_box(x, y):
        return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))

    def to_segment(x, y):
        dx, dy = xb - xa, yb - ya
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else min(max(((x - xa) * dx + (y - ya) * dy) / length, 0.0), 1.0)
        return math.hypot(xa + t * dx - x, ya + t * dy - y)

    return min(to_box(xa, ya), to_box(xb, yb), *(to_segment(x, y) for x in (x0, x1) for y in (y0, y1)))


def cut_shares(centres, middles):
    """Cuts of one array given to each of its segments: every cut goes to the
    segment whose middle is nearest its centre, and each segment keeps at
    least one. A cut midway between two middles goes to the segment read
    first."""
    if len(middles) == 1:
        return np.array([len(centres)])
    distance = ((centres[:, None, :] - middles[None, :, :]) ** 2).sum(axis=2)
    shares = np.bincount(distance.argmin(axis=1), minlength=len(middles))
    return np.maximum(shares, 1)


# POWER
def power_session(args, corner, library, macros):
    log = os.path.join(args.out, f"power_{corner}.log")
    env = dict(os.environ, CORNER=corner, CELL_LIB=library, SRAM_LIB=args.sram_power_lib, ODB_FILE=args.odb,
               SPEF_FILE=os.path.join(args.spef_dir, f"{corner}.spef"), PORTS_SDC=args.ports_sdc,
               ACTIVITY_TCL=args.activity, MACROS=" ".join(macros))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", args.power_script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return corner, None, f"the power session at {corner} timed out after {args.timeout} s ({log})"
    except OSError as error:
        return corner, None, f"{args.openroad}: {error.strerror}"
    lines = open(log).read().splitlines()
    if result.returncode != 0 or f"done {corner}" not in lines:
        tail = [line for line in lines if line.startswith(("supply power:", "Error", "[ERROR"))][-1:]
        return corner, None, (f"the power session at {corner} stopped with code {result.returncode} ({log}) "
                              f"{' '.join(tail)}")
    figures = {"macros": {}}
    for line in lines:
        found = POWER.match(line)
        if found and found.group(1) == corner:
            figures.update(internal=float(found.group(2)), switching=float(found.group(3)),
                           leakage=float(found.group(4)), liberty=float(found.group(5)))
        found = MACRO.match(line)
        if found:
            figures["macros"][found.group(1)] = int(found.group(2))
    if "liberty" not in figures or set(figures["macros"]) != set(macros):
        return corner, None, f"the power session at {corner} printed no total or no macro count ({log})"
    return corner, figures, None


# REPORT HELPERS
def place(x, y):
    return f"{x / 1000:.2f}, {y / 1000:.2f}"


def node_text(item):
    if (item["x0"], item["y0"]) == (item["x1"], item["y1"]):
        return place(item["x0"], item["y0"])
    return f"{place(item['x0'], item['y0'])} to {place(item['x1'], item['y1'])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--currents", nargs="+", required=True, help="NET=CSV of the judged grade")
    parser.add_argument("--grade", required=True, help="name of the judged grade")
    parser.add_argument("--other-grade", nargs="*", default=[], help="NAME=IR_DIR, feed points reported only")
    parser.add_argument("--sources", required=True, help="TOML with [power] sources")
    parser.add_argument("--limits", required=True, help="the judged grade's limits TOML, for power.macro_mw")
    parser.add_argument("--report-json", required=True, help="the judged grade's sign-off report")
    parser.add_argument("--corner", nargs=2, required=True, metavar="CORNER=LIBERTY",
                        help="the typical corner, then the fast one")
    parser.add_argument("--sram-power-lib", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power-script", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--temperature", type=float, required=True, help="the block's temperature, C")
    parser.add_argument("--kit-temperature", type=float, required=True, help="temperature of the LEF's limits, C")
    parser.add_argument("--activation-energy", type=float, required=True, help="eV")
    parser.add_argument("--current-exponent", type=float, required=True)
    parser.add_argument("--near", type=float, default=0.9, help="ratio counted as near the limit")
    parser.add_argument("--power-tolerance", type=float, default=0.1, help="mW between own and sign-off's tt total")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    try:
        result = check(args, failures)
    except (CheckError, OSError, ValueError) as error:
        print(f"CHECK FAIL supply-current: {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"CHECK FAIL supply-current: the check crashed ({type(error).__name__}: {error})")
        return 1
    if failures:
        shown = failures[:6] + ([f"and {len(failures) - 6} more"] if len(failures) > 6 else [])
        print(f"CHECK FAIL supply-current: {'; '.join(shown)} ({result})")
        return 1
    print(f"CHECK PASS supply-current ({result})")
    return 0


def check(args, failures):
    # INPUTS
    for path in [args.def_file, args.tech_lef, args.sources, args.limits, args.report_json, args.sram_power_lib,
                 args.odb, args.ports_sdc, args.activity, args.power_script] + args.lef:
        need(path)
    currents = pairs(args.currents, "currents")
    corners = pairs(args.corner, "corner")
    typical, fast = list(corners)
    for corner, library in corners.items():
        need(library)
        need(os.path.join(args.spef_dir, f"{corner}.spef"))
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    with open(args.report_json) as handle:
        signoff_mw = json.load(handle).get("figures", {}).get("power_mw")
    if signoff_mw is None:
        raise CheckError(f"{args.report_json} has no power_mw figure")
    for net in currents:
        if not sources.get(net):
            raise CheckError(f"{args.sources} names no power sources for {net}")

    # CURRENTS
    # Units are DEF units of 1 nm. The solver's currents are at the typical
    # corner's power; they are scaled by the fast corner's power on the same
    # activity further down.
    units = 1000
    layers, temperatures, lef_vias = technology(args.tech_lef, units)
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    data = {net: read_currents(path, routing) for net, path in currents.items()}
    grades = {args.grade: data}
    for name, folder in pairs(args.other_grade, "grade").items():
        grades[name] = {net: read_currents(os.path.join(folder, f"{net}.current.csv"), routing) for net in currents}

    # POWER AT BOTH CORNERS
    # Both sessions run beside the geometry work.
    pool = ThreadPoolExecutor(max_workers=2)
    sessions = [pool.submit(power_session, args, corner, corners[corner], sorted(macro_mw)) for corner in corners]

    # LIMITS
    design = defread.read(args.def_file)
    if design.units != units:
        raise CheckError(f"{args.def_file} has {design.units} units to the um, not {units}")
    unread = [message for net, message in design.unread if net is None or net in currents]
    if unread:
        raise CheckError(f"{args.def_file}: {unread[0]}" + (f" and {len(unread) - 1} more" if len(unread) > 1 else ""))
    if temperatures and temperatures != {args.kit_temperature}:
        raise CheckError(f"the LEF's limits are stated at {sorted(temperatures)} C, not {args.kit_temperature} C")
    kelvin = (args.temperature + 273.15, args.kit_temperature + 273.15)
    factor = math.exp(args.activation_energy / (args.current_exponent * BOLTZMANN_EV)
                      * (1 / kelvin[0] - 1 / kelvin[1]))
    kinds = {layer["name"]: layer["type"] for layer in layers}
    order = {layer["name"]: index for index, layer in enumerate(layers)}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    notes = {layer["name"]: layer["note"] for layer in layers}
    cuts_of = cut_between(layers)

    # SHAPES OF EACH NET
    # Special wires, the block's supply pins and the supply pins of every
    # macro (CLASS BLOCK) that the net reaches. Standard cells' supply pins
    # lie under the met1 rails and are not added.
    macros = lefread.read(args.lef)
    blocks = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in macros and macros[master].block and x is not None:
            size = macros[master].size
            box = lefread.placed_box((0, 0, size[0], size[1]), size, x / units, y / units, orient)
            blocks[name] = {"master": master, "box": [round(value * units) for value in box],
                            "place": (x / units, y / units, orient)}
    shapes = {net: {} for net in currents}
    for net, layer, x0, y0, x1, y1 in design.special_boxes:
        if net in shapes:
            shapes[net].setdefault(layer, []).append((x0, y0, x1, y1))
    for _, net, layer, x0, y0, x1, y1 in design.pin_boxes:
        if net in shapes:
            shapes[net].setdefault(layer, []).append((x0, y0, x1, y1))
    macro_pins = {net: 0 for net in currents}
    for net in currents:
        for component, pin in design.special_pins.get(net, []):
            names = list(blocks) if component == "*" else [component] if component in blocks else []
            for name in names:
                master = macros[blocks[name]["master"]]
                if pin not in master.pins:
                    continue
                x, y, orient = blocks[name]["place"]
                for layer, *box in master.pins[pin]["shapes"]:
                    placed = lefread.placed_box(box, master.size, x, y, orient)
                    shapes[net].setdefault(layer, []).append(tuple(round(value * units) for value in placed))
                    macro_pins[net] += 1

    # VIA ARRAYS OF EACH NET
    definitions = {}
    arrays = {net: [] for net in currents}
    for net, name, x, y in design.special_vias:
        if net not in arrays:
            continue
        if name not in definitions:
            if name in design.vias:
                definitions[name] = via_shape(name, design.vias[name], kinds, order)
            elif name in lef_vias:
                definitions[name] = via_shape(name, lef_vias[name], kinds, order)
            else:
                raise CheckError(f"via {name} of {net} is defined neither in the DEF nor in the LEF")
        shape = definitions[name]
        outline = shape["outline"]
        arrays[net].append({"name": name, "cut": shape["cut"], "bottom": shape["bottom"], "top": shape["top"],
                            "x": x, "y": y, "rows": shape["rows"], "cols": shape["cols"],
                            "cuts": len(shape["centres"]), "centres": shape["centres"] + (x, y),
                            "outline": (x + outline[0], y + outline[1], x + outline[2], y + outline[3]),
                            "segments": []})

    # SCALE
    for future in sessions:
        corner, figures, error = future.result()
        if error:
            raise CheckError(error)
        figures["added"] = sum(macro_mw[master] * count for master, count in figures["macros"].items()) / 1000
        figures["total"] = figures["liberty"] + figures["added"]
        corners[corner] = figures
    pool.shutdown()
    power = {corner: corners[corner]["total"] * 1000 for corner in (typical, fast)}
    if abs(power[typical] - signoff_mw) > args.power_tolerance:
        failures.append(f"the power at {typical} is {power[typical]:.2f} mW where sign-off has {signoff_mw:.2f} mW")
    scale = power[fast] / power[typical]

    # JUDGING
    items = []
    array_items = []
    unmatched = []
    missing_limits = set()
    counts = {}
    reach = {}
    for net, segments in data.items():
        same = segments["layer0"] == segments["layer1"]
        milliamps = segments["amps"] * scale * 1000

        # Wires
        for index, layer in enumerate(routing):
            chosen = np.nonzero(same & (segments["layer0"] == index))[0]
            if not len(chosen):
                continue
            if limits[layer] is None:
                missing_limits.add(f"{layer} ({notes[layer] or 'no DCCURRENTDENSITY AVERAGE'})")
                continue
            part = {key: segments[key][chosen] for key in ("x0", "y0", "x1", "y1")}
            diagonal = (part["x0"] != part["x1"]) & (part["y0"] != part["y1"])
            if diagonal.any():
                row = chosen[np.nonzero(diagonal)[0][0]]
                raise CheckError(f"{net}: a diagonal {layer} segment at "
                                 f"{place(segments['x0'][row], segments['y0'][row])}")
            widths = wire_widths(part, shapes[net].get(layer, []), round(REACH_UM * units))
            for row, width in zip(chosen, widths):
                item = {"kind": "wire", "net": net, "layer": layer, "x0": int(segments["x0"][row]),
                        "y0": int(segments["y0"][row]), "x1": int(segments["x1"][row]), "y1": int(segments["y1"][row]),
                        "ma": float(milliamps[row])}
                if width <= 0:
                    unmatched.append(item)
                    continue
                item["width_um"] = width / units
                item["limit_ma"] = width / units * limits[layer] * factor
                item["ratio"] = item["ma"] / item["limit_ma"]
                items.append(item)

        # Vias
        groups = {}
        for row in np.nonzero(~same)[0]:
            pair = (routing[min(segments["layer0"][row], segments["layer1"][row])],
                    routing[max(segments["layer0"][row], segments["layer1"][row])])
            if pair not in cuts_of:
                raise CheckError(f"{net}: a segment from {pair[0]} to {pair[1]}, which are not neighbours, at "
                                 f"{place(segments['x0'][row], segments['y0'][row])}")
            groups.setdefault(cuts_of[pair], []).append(row)
        for cut, rows in groups.items():
            rows = np.array(rows)
            if limits.get(cut) is None:
                missing_limits.add(f"{cut} ({notes.get(cut) or 'no DCCURRENTDENSITY AVERAGE'})")
                continue
            candidates = [array for array in arrays[net] if array["cut"] == cut]
            part = {key: segments[key][rows] for key in ("x0", "y0", "x1", "y1")}
            found, distances = match_vias(part, [(array["x"], array["y"]) for array in candidates],
                                          [array["outline"] for array in candidates], 20 * units,
                                          VIA_REACH_UM * units)
            reach[cut] = max(reach.get(cut, 0.0), float(distances.max()) / units)
            for row, index in zip(rows, found):
                item = {"kind": "via", "net": net, "layer": cut, "x0": int(segments["x0"][row]),
                        "y0": int(segments["y0"][row]), "x1": int(segments["x1"][row]), "y1": int(segments["y1"][row]),
                        "ma": float(milliamps[row])}
                if index < 0:
                    unmatched.append(item)
                    continue
                candidates[index]["segments"].append(item)
            for array in candidates:
                if not array["segments"]:
                    continue
                middles = np.array([((item["x0"] + item["x1"]) / 2, (item["y0"] + item["y1"]) / 2)
                                    for item in array["segments"]])
                for item, share in zip(array["segments"], cut_shares(array["centres"], middles)):
                    item["shared"] = len(array["segments"]) > 1
                    item["cuts"] = int(share)
                    item["array_cuts"] = array["cuts"]
                    item["limit_ma"] = share * limits[cut] * factor
                    item["ratio"] = item["ma"] / item["limit_ma"]
                    items.append(item)
                total = sum(item["ma"] for item in array["segments"])
                limit = array["cuts"] * limits[cut] * factor
                array["judged"] = {"kind": "array", "net": net, "layer": cut, "x0": array["x"], "y0": array["y"],
                                   "x1": array["x"], "y1": array["y"], "name": array["name"],
                                   "rows": array["rows"], "cols": array["cols"], "cuts": array["cuts"],
                                   "segments": len(array["segments"]), "ma": total, "limit_ma": limit,
                                   "ratio": total / limit}
                array_items.append(array["judged"])
        counts[net] = {"segments": int(len(segments["amps"])), "wires": int(same.sum()), "vias": int((~same).sum())}

    idle = sum(1 for net in arrays for array in arrays[net] if not array["segments"] and limits.get(array["cut"]))
    if missing_limits:
        failures.append(f"no current limit for {', '.join(sorted(missing_limits))}")
    if unmatched:
        first = unmatched[0]
        failures.append(f"segments on no shape of their net: {len(unmatched)}, first {first['net']} "
                        f"{first['layer']} at {node_text(first)}")

    # The solver's nodes along a long array, such as an SRAM ring's, do not
    # follow its cuts, so a segment of such an array has no cut count in the
    # database. The array is judged whole, and its segments are reported
    # with the cuts nearest them.
    judged = [item for item in items if not item.get("shared")]
    over = [item for item in judged + array_items if item["ratio"] > 1]
    near = [item for item in judged + array_items if item["ratio"] > args.near]
    if over:
        by_layer = {}
        for item in over:
            key = f"{item['layer']} {'arrays' if item['kind'] == 'array' else 'segments'}"
            by_layer[key] = by_layer.get(key, 0) + 1
        worst = max(over, key=lambda item: item["ratio"])
        layers_over = ", ".join(f"{key} {count}" for key, count in sorted(by_layer.items()))
        failures.insert(0, f"{len(over)} over the limit ({layers_over}), "
                           f"worst {worst['net']} {worst['layer']} at {node_text(worst)}: {worst['ma']:.2f} mA "
                           f"against {worst['limit_ma']:.2f} mA ({worst['ratio']:.2f})")

    # CHANNEL CROSSINGS
    # A strap lands on a macro's ring where one of the net's via arrays lies
    # inside the macro. Every other array on that strap and cut layer, outside
    # all macros, is a crossing. Each macro is fed by the nearest crossing on
    # each side of it along the strap.
    crossings = []
    feeding = []
    for net in currents:
        straps = {}
        for array in arrays[net]:
            for name, block in blocks.items():
                x0, y0, x1, y1 = block["box"]
                if not (x0 <= array["x"] <= x1 and y0 <= array["y"] <= y1):
                    continue
                holding = [box for box in shapes[net].get(array["top"], [])
                           if box[0] <= array["x"] <= box[2] and box[1] <= array["y"] <= box[3]]
                if holding:
                    strap = max(holding, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
                    straps.setdefault((array["cut"], strap), set()).add(name)
        for (cut, strap), landed in straps.items():
            horizontal = strap[2] - strap[0] >= strap[3] - strap[1]
            on_strap = []
            for array in arrays[net]:
                if array["cut"] != cut:
                    continue
                # A widened crossing's centre lies off the strap, on its side.
                outline = array["outline"]
                if outline[0] > strap[2] or outline[2] < strap[0] or outline[1] > strap[3] or outline[3] < strap[1]:
                    continue
                if any(b["box"][0] <= array["x"] <= b["box"][2] and b["box"][1] <= array["y"] <= b["box"][3]
                       for b in blocks.values()):
                    continue
                judged = array.get("judged")
                crossing = {"net": net, "layer": cut, "x": array["x"], "y": array["y"], "cuts": array["cuts"],
                            "rows": array["rows"], "cols": array["cols"],
                            "ma": judged["ma"] if judged else None, "ratio": judged["ratio"] if judged else None,
                            "segments": judged["segments"] if judged else 0}
                on_strap.append((array["x"] if horizontal else array["y"], crossing))
                crossings.append(crossing)
            for name in sorted(landed):
                x0, y0, x1, y1 = blocks[name]["box"]
                low, high = (x0, x1) if horizontal else (y0, y1)
                offset = ((strap[1] + strap[3]) / 2 - y0 if horizontal else (strap[0] + strap[2]) / 2 - x0) / units
                sides = (("west", "east") if horizontal else ("south", "north"))
                before = [item for item in on_strap if item[0] < low]
                after = [item for item in on_strap if item[0] > high]
                for side, chosen, gap in ((sides[0], max(before, key=lambda item: item[0], default=None),
                                           lambda along: low - along),
                                          (sides[1], min(after, key=lambda item: item[0], default=None),
                                           lambda along: along - high)):
                    if chosen:
                        feeding.append(dict(chosen[1], sram=name.replace("\\", ""), side=side,
                                            gap_um=gap(chosen[0]) / units, offset_um=offset))
    if not feeding:
        failures.append("no crossing next to a macro's supply ring was found")

    # FEED POINTS
    feeds = {}
    for grade, nets in grades.items():
        for net, segments in nets.items():
            values = []
            for layer, x, y in sources[net]:
                x, y = round(x * units), round(y * units)
                layer = routing.index(layer)
                # The solver's nodes along a strap move with the shapes on
                # it, so a source takes the nearest node of its layer.
                nodes = np.concatenate([
                    np.stack([segments["x0"], segments["y0"]], axis=1)[segments["layer0"] == layer],
                    np.stack([segments["x1"], segments["y1"]], axis=1)[segments["layer1"] == layer]])
                if not len(nodes):
                    failures.append(f"{grade} {net}: no solver node on the layer of the source {place(x, y)}")
                    continue
                distance = np.abs(nodes[:, 0] - x) + np.abs(nodes[:, 1] - y)
                nearest = int(distance.argmin())
                if distance[nearest] > SOURCE_REACH_UM * units:
                    failures.append(f"{grade} {net}: no solver node within {SOURCE_REACH_UM:g} um of the source "
                                    f"{place(x, y)}")
                    continue
                node_x, node_y = int(nodes[nearest][0]), int(nodes[nearest][1])
                touching = (((segments["layer0"] == layer) & (segments["x0"] == node_x) & (segments["y0"] == node_y))
                            | ((segments["layer1"] == layer) & (segments["x1"] == node_x)
                               & (segments["y1"] == node_y)))
                values.append({"x": x, "y": y, "node_x": node_x, "node_y": node_y,
                               "ma": float(segments["amps"][touching].sum() * 1000), "segments": int(touching.sum())})
            feeds[(grade, net)] = values

    write_report(args, {
        "power": power, "corners": corners, "typical": typical, "fast": fast, "signoff_mw": signoff_mw,
        "macro_mw": macro_mw, "scale": scale, "factor": factor, "limits": limits, "routing": routing,
        "cut_layers": sorted(set(cuts_of.values()), key=order.get), "items": items, "arrays": array_items,
        "crossings": crossings, "feeding": feeding, "feeds": feeds, "counts": counts, "macro_pins": macro_pins,
        "unmatched": unmatched,
        "reach": reach, "idle": idle, "failures": failures})
    judged = len(items) + len(array_items)
    return f"{judged} judged, {len(over)} over, {len(near)} over {args.near}; {os.path.join(args.out, 'report.txt')}"


def write_report(args, result):
    items, arrays, limits, factor = result["items"], result["arrays"], result["limits"], result["factor"]
    routing, cut_layers, typical, fast = result["routing"], result["cut_layers"], result["typical"], result["fast"]
    lines = []
    add = lines.append
    add(f"Supply current density of {args.def_file}")
    add("")
    add("READ")
    add(f"layout: {args.def_file}, {args.tech_lef}, {', '.join(args.lef)}")
    add(f"currents judged, grade {args.grade}: {', '.join(args.currents)}")
    for grade in args.other_grade:
        add(f"currents for the feed points only, grade {grade}")
    add(f"power sources: {args.sources}; SRAM estimate: {args.limits}; sign-off's figure: {args.report_json}")
    add(f"power sessions ({args.power_script}): {args.odb}, {args.spef_dir}, {args.ports_sdc}, {args.activity}, "
        f"{args.sram_power_lib}; logs power_{typical}.log and power_{fast}.log")
    add("")

    add("POWER AND SCALE")
    add(f"{'corner':<14} {'Liberty mW':>11} {'macros mW':>10} {'total mW':>9}")
    for corner in (typical, fast):
        figures = result["corners"][corner]
        add(f"{corner:<14} {figures['liberty'] * 1000:>11.2f} {figures['added'] * 1000:>10.2f} "
            f"{result['power'][corner]:>9.2f}")
    add(f"sign-off's total at {typical}: {result['signoff_mw']:.2f} mW")
    macros = result["corners"][typical]["macros"]
    if macros:
        add(f"macro estimate ({args.limits}): " + ", ".join(
            f"{count} x {master} at {result['macro_mw'][master]} mW" for master, count in macros.items()))
    add(f"scale {fast} / {typical}: {result['scale']:.4f}")
    add(f"Black's factor at {args.temperature:g} C from {args.kit_temperature:g} C "
        f"(Ea {args.activation_energy:g} eV, n {args.current_exponent:g}): {factor:.4f}")
    add("")

    add("LIMITS")
    add(f"{'layer':<6} {'kit':>8} {'derated':>8}  unit")
    for layer in routing + cut_layers:
        if limits.get(layer) is not None:
            unit = "mA/um" if layer in routing else "mA/cut"
            add(f"{layer:<6} {limits[layer]:>8.3f} {limits[layer] * factor:>8.3f}  {unit}")
    add("")

    add("WIDTHS")
    for layer in routing:
        widths = {}
        for item in items:
            if item["layer"] == layer:
                widths[item["width_um"]] = widths.get(item["width_um"], 0) + 1
        if widths:
            add(f"{layer}: " + ", ".join(f"{width:.2f} um ({count} segments)"
                                         for width, count in sorted(widths.items())))
    add("")

    add("WORST SEGMENT ON EACH LAYER")
    add(f"{'layer':<6} {'net':<4} {'ratio':>6} {'mA':>8} {'limit mA':>9} {'size':>13}  place (um)")
    empty = []
    for layer in routing + cut_layers:
        chosen = [item for item in items if item["layer"] == layer and not item.get("shared")]
        if not chosen:
            if not any(item["layer"] == layer for item in items):
                empty.append(layer)
            continue
        worst = max(chosen, key=lambda item: item["ratio"])
        if worst["kind"] == "wire":
            size = f"{worst['width_um']:.2f} um"
        else:
            size = f"{worst['cuts']} of {worst['array_cuts']} cuts"
        add(f"{layer:<6} {worst['net']:<4} {worst['ratio']:>6.2f} {worst['ma']:>8.3f} {worst['limit_ma']:>9.3f} "
            f"{size:>13}  {node_text(worst)}")
    if empty:
        add(f"No segments on {', '.join(empty)}.")
    add("")

    add("WORST VIA ARRAY ON EACH LAYER (current over all its cuts)")
    add(f"{'layer':<6} {'net':<4} {'ratio':>6} {'mA':>8} {'limit mA':>9} {'cuts':>9} {'segments':>8}  place (um)")
    for layer in cut_layers:
        chosen = [item for item in arrays if item["layer"] == layer]
        if not chosen:
            continue
        worst = max(chosen, key=lambda item: item["ratio"])
        add(f"{layer:<6} {worst['net']:<4} {worst['ratio']:>6.2f} {worst['ma']:>8.3f} {worst['limit_ma']:>9.3f} "
            f"{worst['rows']:>4} x {worst['cols']:<3} {worst['segments']:>8}  {place(worst['x0'], worst['y0'])}")
    shared = [item for item in arrays if item["segments"] > 1]
    if shared:
        worst = max(shared, key=lambda item: item["ratio"])
        add(f"Worst array modelled as several segments: {worst['net']} {worst['name']} at "
            f"{place(worst['x0'], worst['y0'])}, {worst['segments']} segments, {worst['ma']:.3f} mA, "
            f"ratio {worst['ratio']:.2f}.")
        parts = sorted((item for item in items if item.get("shared")), key=lambda item: -item["ratio"])
        add(f"Such arrays are judged whole. Not judged: their {len(parts)} segments, each given the cuts whose "
            f"centres lie nearer its middle than any other segment's of the array, and at least one. "
            f"{sum(1 for item in parts if item['ratio'] > 1)} of them are over the limit on those cuts:")
        for item in [item for item in parts if item["ratio"] > 1][:10] or parts[:1]:
            add(f"  {item['net']} {item['layer']} at {node_text(item)}, {item['ma']:.3f} mA on {item['cuts']} of "
                f"{item['array_cuts']} cuts, ratio {item['ratio']:.2f}")
    add(f"Via segments lie at most "
        + ", ".join(f"{layer} {distance:.2f} um" for layer, distance in sorted(result["reach"].items()))
        + f" from their array (limit {VIA_REACH_UM:g} um).")
    if result["idle"]:
        add(f"{result['idle']} via arrays carry no solver segment and are not judged.")
    add("")

    add("CHANNEL CROSSINGS")
    add("The nearest crossing on each side of each SRAM, on each net's strap that lands on the SRAM's ring. "
        "A crossing in a channel between two SRAMs feeds both.")
    add(f"{'SRAM':<44} {'net':<4} {'side':<5} {'place (um)':>17} {'gap um':>7} {'cuts':>6} {'mA':>7} {'ratio':>6}")
    for crossing in sorted(result["feeding"], key=lambda item: (item["sram"], item["net"], item["side"])):
        current = "-" if crossing["ma"] is None else f"{crossing['ma']:.3f}"
        ratio = "-" if crossing["ratio"] is None else f"{crossing['ratio']:.2f}"
        add(f"{crossing['sram']:<44} {crossing['net']:<4} {crossing['side']:<5} "
            f"{place(crossing['x'], crossing['y']):>17} {crossing['gap_um']:>7.2f} "
            f"{crossing['rows']:>2} x {crossing['cols']:<2} {current:>7} {ratio:>6}")
    offsets = sorted({(item["net"], round(item["offset_um"], 2)) for item in result["feeding"]})
    add("Landing straps above each SRAM's lower edge: " + ", ".join(f"{net} {offset:.2f} um" for net, offset in offsets)
        + f". All {len(result['crossings'])} crossings on these straps are in crossings.tsv.")
    add("")

    add("FEED POINTS (solver currents at the typical corner, not scaled)")
    add(f"{'grade':<10} {'net':<4} {'sources':>7} {'total mA':>9} {'mean mA':>8} {'worst mA':>9}  worst at (um)")
    for (grade, net), values in result["feeds"].items():
        if not values:
            continue
        worst = max(values, key=lambda value: value["ma"])
        total = sum(value["ma"] for value in values)
        add(f"{grade:<10} {net:<4} {len(values):>7} {total:>9.2f} {total / len(values):>8.3f} {worst['ma']:>9.3f}  "
            f"{place(worst['x'], worst['y'])}")
    shared = sum(1 for values in result["feeds"].values() for value in values if value["segments"] > 1)
    add(f"A source's current is the sum over the segments at its node; {shared} nodes have more than one.")
    add("")

    add("COUNTS")
    judged = [item for item in items if not item.get("shared")]
    over = [item for item in judged if item["ratio"] > 1]
    near = [item for item in judged if item["ratio"] > args.near]
    add(f"{'':<12} {'judged':>8} {'over 1':>7} {f'over {args.near:g}':>9}")
    add(f"{'segments':<12} {len(judged):>8} {len(over):>7} {len(near):>9}")
    add(f"{'via arrays':<12} {len(arrays):>8} {sum(1 for item in arrays if item['ratio'] > 1):>7} "
        f"{sum(1 for item in arrays if item['ratio'] > args.near):>9}")
    for net, count in result["counts"].items():
        add(f"{net}: {count['segments']} segments ({count['wires']} wires, {count['vias']} vias), "
            f"{result['macro_pins'][net]} macro pin shapes")
    add(f"Segments that match no shape of their net: {len(result['unmatched'])}.")
    add("")

    add("NOT COVERED")
    add("Standard-cell supply pins are not taken as shapes, since the met1 rails cover them.")
    add(f"A union of overlapping shapes is measured at most {REACH_UM:g} um to each side of a segment.")
    add("The feed points are reported, not judged.")
    add("")

    failures = result["failures"]
    add("FAILURES" if failures else "RESULT")
    for failure in failures:
        add(failure)
    if not failures:
        add("Every segment and via array is within its derated limit.")

    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    def row(values):
        return "\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in values) + "\n"

    with open(os.path.join(args.out, "near.tsv"), "w") as handle:
        handle.write(row(["kind", "net", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "ma", "limit_ma", "ratio"]))
        for item in sorted(items + arrays, key=lambda item: -item["ratio"]):
            if item["ratio"] > args.near:
                handle.write(row([item["kind"] + (" part, not judged" if item.get("shared") else ""), item["net"], item["layer"], item["x0"] / 1000, item["y0"] / 1000,
                                  item["x1"] / 1000, item["y1"] / 1000, item["ma"], item["limit_ma"], item["ratio"]]))
    with open(os.path.join(args.out, "crossings.tsv"), "w") as handle:
        handle.write(row(["net", "layer", "x_um", "y_um", "rows", "cols", "segments", "ma", "ratio"]))
        for crossing in sorted(result["crossings"], key=lambda item: (item["net"], item["y"], item["x"])):
            handle.write(row([crossing["net"], crossing["layer"], crossing["x"] / 1000, crossing["y"] / 1000,
                              crossing["rows"], crossing["cols"], crossing["segments"], crossing["ma"],
                              crossing["ratio"]]))

    summary = {
        "grade": args.grade,
        "power_mw": {corner: round(result["power"][corner], 3) for corner in (typical, fast)},
        "signoff_power_mw": round(result["signoff_mw"], 3),
        "scale": round(result["scale"], 5),
        "black_factor": round(factor, 5),
        "derated_limits": {layer: round(limits[layer] * factor, 4) for layer in routing + cut_layers
                           if limits.get(layer) is not None},
        "worst": {},
        "worst_arrays": {},
        "crossings": result["feeding"],
        "feeds": {},
        "segments": {"judged": len(items), "over": len(over), "near": len(near)},
        "arrays": {"judged": len(arrays), "over": sum(1 for item in arrays if item["ratio"] > 1),
                   "near": sum(1 for item in arrays if item["ratio"] > args.near)},
        "unmatched": len(result["unmatched"]),
        "failures": failures,
    }
    for key, group in (("worst", items), ("worst_arrays", arrays)):
        for layer in routing + cut_layers:
            chosen = [item for item in group if item["layer"] == layer]
            if chosen:
                worst = max(chosen, key=lambda item: item["ratio"])
                summary[key][layer] = {"net": worst["net"], "ratio": round(worst["ratio"], 4),
                                       "ma": round(worst["ma"], 4), "limit_ma": round(worst["limit_ma"], 4),
                                       "place_um": node_text(worst)}
    for (grade, net), values in result["feeds"].items():
        if values:
            summary["feeds"][f"{grade} {net}"] = {
                "sources": len(values), "total_ma": round(sum(value["ma"] for value in values), 3),
                "mean_ma": round(sum(value["ma"] for value in values) / len(values), 4),
                "worst_ma": round(max(value["ma"] for value in values), 4)}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    sys.exit(main())
