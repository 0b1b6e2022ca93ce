#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from audit import AuditError, Grid, place_box, read_def, read_lef, read_settings, to_dbu


# ABSTRACT
def read_abstract(path, scale):
    """The block's macro: size, pins with shapes and antenna areas, and
    obstructions as (layer, rule width or None, x0, y0, x1, y1)."""
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    macros = [words[1] for words in lines if words[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise AuditError(f"{path}: {len(macros)} macros, expected one")
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = rule_width = None
    for words in lines:
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (to_dbu(words[1], scale), to_dbu(words[3], scale))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "shapes": [], "gate": [], "diff": []}
            pins[words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            pin["gate" if key == "ANTENNAGATEAREA" else "diff"].append(float(words[1]))
        elif key == "LAYER":
            layer = words[1]
            rule_width = None
            if "DESIGNRULEWIDTH" in words:
                rule_width = to_dbu(words[words.index("DESIGNRULEWIDTH") + 1], scale)
        elif key == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (to_dbu(value, scale) for value in values[:4])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "pin":
                pin["shapes"].append((layer,) + box)
            elif section == "obs":
                obstructions.append((layer, rule_width) + box)
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None:
        raise AuditError(f"{path}: no SIZE")
    return size, pins, obstructions


def spacing_table(paths, layer, scale):
    """{width: spacing} of a layer's parallel-run table, or its SPACING."""
    for path in paths:
        found = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (layer, layer), open(path).read(), re.M | re.S)
        if found:
            break
    else:
        raise AuditError(f"no layer {layer} in {' '.join(paths)}")
    body = "\n".join(line.split("#")[0] for line in found.group(1).splitlines())
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+(.*?);", body, re.S)
    if table:
        rows = re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))
        return {to_dbu(width, scale): to_dbu(space, scale) for width, space in rows}
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if not spacing:
        raise AuditError(f"{path}: layer {layer} has no spacing rule")
    return {0: to_dbu(spacing.group(1), scale)}


def spacing_for(table, width):
    return max(space for least, space in table.items() if width >= least)


def antenna_areas(paths):
    """{(macro, pin): (gate area, diffusion area)} from cell and SRAM LEFs."""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                    gate, diff = areas.get((macro, pin), (0.0, 0.0))
                    if words[0] == "ANTENNAGATEAREA":
                        gate += float(words[1])
                    else:
                        diff += float(words[1])
                    areas[(macro, pin)] = (gate, diff)
    return areas


# GEOMETRY
def subtract(box, cut):
    if cut[0] >= box[2] or cut[2] <= box[0] or cut[1] >= box[3] or cut[3] <= box[1]:
        return [box]
    pieces = []
    if box[0] < cut[0]:
        pieces.append((box[0], box[1], cut[0], box[3]))
    if cut[2] < box[2]:
        pieces.append((cut[2], box[1], box[2], box[3]))
    x0, x1 = max(box[0], cut[0]), min(box[2], cut[2])
    if box[1] < cut[1]:
        pieces.append((x0, box[1], x1, cut[1]))
    if cut[3] < box[3]:
        pieces.append((x0, cut[3], x1, box[3]))
    return pieces


def covered(box, index):
    left = [box]
    for cover in index.near(box, 0):
        left = [piece for part in left for piece in subtract(part, cover)]
        if not left:
            return True
    return False


def block_shapes(design, macros, layers):
    """Every shape that the routed block draws on the given layers."""
    for net in list(design.nets.values()) + list(design.special_nets.values()):
        for shape in net.shapes:
            if shape[0] in layers:
                yield shape[0], shape[1:5], f"{net.name} ({shape[5]})"
    for name, pin in design.pins.items():
        for shape in pin["shapes"]:
            if shape[0] in layers:
                yield shape[0], shape[1:5], f"port {name}"
    for name, (master, status, x, y, orient) in design.components.items():
        macro = macros[master]
        if x is None:
            continue
        owned = [(pin_name, shape) for pin_name, pin in macro.pins.items() for shape in pin["shapes"]]
        owned += [("obstruction", shape) for shape in macro.obstructions]
        for part, shape in owned:
            if shape[0] in layers:
                yield shape[0], place_box(shape[1:], macro.size, (x, y), orient), f"{name}/{part}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the block's LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layers", nargs="+", default=["met1", "met2", "met3", "met4"])
    args = parser.parse_args()

    report = []
    failures = []
    try:
        layers, lef_vias, macros, _ = read_lef(args.lef)
        for layer in args.layers:
            if layer not in layers:
                raise AuditError(f"no layer {layer} in {' '.join(args.lef)}")
        settings = read_settings(args.settings)
        for key in ("reserved_layer", "reserved_offset", "reserved_pitch", "reserved_width"):
            if key not in settings:
                raise AuditError(f"{args.settings} sets no {key}")
        design = read_def(args.def_file, layers, lef_vias)
        scale = design.units
        missing = {master for master, *_ in design.components.values() if master not in macros}
        if missing:
            raise AuditError(f"no LEF for {len(missing)} masters, for example {sorted(missing)[0]}")
        size, pins, obstructions = read_abstract(args.abstract, scale)
        x_low, y_low, x_high, y_high = design.die
        if size != (x_high - x_low, y_high - y_low):
            raise AuditError(f"abstract size {size} differs from the die {design.die}")
        unknown = sorted(set(design.pins) ^ set(pins))
        if unknown:
            raise AuditError(f"pins of the abstract and the layout differ: {' '.join(unknown[:10])}")
        report.append(f"abstract: {len(pins)} pins, {len(obstructions)} obstructions; "
                      f"layout: {len(design.components)} instances, {len(design.nets)} nets")

        # RESERVED TRACKS
        layer = settings["reserved_layer"]
        offset = to_dbu(settings["reserved_offset"], scale)
        pitch = to_dbu(settings["reserved_pitch"], scale)
        half = to_dbu(settings["reserved_width"], scale) // 2
        table = spacing_table(args.lef, layer, scale)
        bands = sorted({place_box((0, 0) + macros[master].size, macros[master].size, (x, y), orient)[0::2]
                        for master, status, x, y, orient in design.components.values()
                        if macros[master].kind == "BLOCK" and x is not None})
        blockers = [(rule or min(box[2] - box[0], box[3] - box[1]), box)
                    for name, rule, *box in obstructions if name == layer]
        blockers += [(min(box[2] - box[0], box[3] - box[1]), tuple(box))
                     for pin in pins.values() for name, *box in pin["shapes"] if name == layer]
        tracks = closed = 0
        obstructed = []
        open_tracks = set()
        centre = x_low + offset
        while centre + half <= x_high:
            tracks += 1
            if any(centre + half > low and centre - half < high for low, high in bands):
                closed += 1
            else:
                open_tracks.add(centre)
                for width, box in blockers:
                    space = spacing_for(table, width)
                    if box[0] < centre + half + space and box[2] > centre - half - space:
                        obstructed.append((centre, width, box))
                        break
            centre += pitch
        report.append(f"reserved tracks: {tracks} on {layer}, {closed} in {len(bands)} SRAM x ranges, "
                      f"{tracks - closed - len(obstructed)} open, {len(obstructed)} obstructed")
        for centre, width, box in obstructed[:10]:
            where = ", ".join(f"{value / scale:.3f}" for value in box)
            report.append(f"  track at x {centre / scale:.2f} um: shape ({where}) of rule width {width / scale:.2f} um")
        if obstructed:
            failures.append(f"{len(obstructed)} reserved tracks obstructed")

        # COVER
        index = {name: Grid(to_dbu(50, scale)) for name in args.layers}
        for name, rule, *box in obstructions:
            if name in index:
                index[name].add(tuple(box), tuple(box))
        for pin in pins.values():
            for name, *box in pin["shapes"]:
                if name in index:
                    index[name].add(tuple(box), tuple(box))
        counts = defaultdict(int)
        bare = []
        near = []
        for name, box, owner in block_shapes(design, macros, set(args.layers)):
            counts[name] += 1
            if box[0] >= box[2] or box[1] >= box[3]:
                continue
            if not covered(box, index[name]):
                bare.append((name, box, owner))
            if name == layer:
                # The shape's own width sets the spacing that a wire on an
                # open track needs, whatever rule width the abstract gives.
                space = spacing_for(table, min(box[2] - box[0], box[3] - box[1]))
                first = (box[0] - space - half - x_low - offset) // pitch
                last = (box[2] + space + half - x_low - offset) // pitch + 1
                for k in range(max(first, 0), last + 1):
                    centre = x_low + offset + k * pitch
                    if centre in open_tracks and box[0] < centre + half + space and box[2] > centre - half - space:
                        near.append((centre, box, owner))
        report.append("cover: " + ", ".join(f"{counts[name]} shapes on {name}" for name in args.layers)
                      + f", {len(bare)} not covered by the abstract")
        for name, box, owner in bare[:10]:
            where = ", ".join(f"{value / scale:.3f}" for value in box)
            report.append(f"  {owner} on {name} ({where})")
        if bare:
            failures.append(f"{len(bare)} block shapes not covered")
        report.append(f"clearance: {len(near)} shapes of the block on {layer} closer to an open track than their "
                      f"width allows")
        for centre, box, owner in near[:10]:
            where = ", ".join(f"{value / scale:.3f}" for value in box)
            report.append(f"  {owner} ({where}) at the track at x {centre / scale:.2f} um")
        if near:
            failures.append(f"{len(near)} block shapes too close to an open track")
        if not all(counts[name] for name in args.layers):
            failures.append("a checked layer holds no shape of the layout")

        # ANTENNA AREAS
        areas = antenna_areas(args.lef)
        wrong = []
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            net = design.nets.get(design.pins[name]["net"])
            gate = diff = 0.0
            for connection in net.connections if net else []:
                if connection[0] != "PIN":
                    master = design.components[connection[0]][0]
                    pin_gate, pin_diff = areas.get((master, connection[1]), (0.0, 0.0))
                    gate += pin_gate
                    diff += pin_diff
            for kind, expected in (("gate", gate), ("diff", diff)):
                written = pin[kind] or [0.0]
                if any(abs(value - expected) > max(1e-4, 0.01 * expected) for value in written):
                    wrong.append(f"{name}: {kind} area {'/'.join(f'{value:g}' for value in written)}, "
                                 f"the net reaches {expected:g} um2")
        report.append(f"antenna areas: {len(pins)} pins, {len(wrong)} differ from the cells that their nets reach")
        report.extend(f"  {line}" for line in wrong[:10])
        if wrong:
            failures.append(f"{len(wrong)} pins with wrong antenna areas")
    except (AuditError, OSError, ValueError) as error:
        failures.append(str(error))

    report.append("CHECK PASS abstract" if not failures else f"CHECK FAIL abstract: {'; '.join(failures)}")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
