#!/usr/bin/env python3
"""Guards around clock trunks or supply shapes, for the router.

A guard is a thin routing obstruction that runs round a set of shapes on one
layer at the layer's own spacing from them. The router keeps its spacing from
the guard too, so any wire beyond it lies at least twice the spacing plus the
guard's width from the shapes: the trunks' double spacing holds by
construction and not by the router's rule alone.

    trunks: the shapes of the named nets on met3 and met4, so that signals
            keep the trunk spacing from them. On met3, where on-grid
            neighbours are only 0.38 um apart, the guard blocks the
            neighbouring track; on met4 (0.62 um apart) it blocks only beside
            jogs and via pads.
    close:  no guards; writes the names of the trunks (--nets) that lie
            closer than the trunk spacing to another trunk, or have wire off
            the trunk layers, beyond the ways into their pins, as the audit
            counts them, to --list-file.
    supply: every supply shape (straps, via pads) on those layers, so that
            trunks routed while it stands keep the trunk spacing from them
            as well. SRAM outlines get none: a ring there cut the leaves off
            the SRAM clock pins. The SRAMs' signal pins on those layers get
            a ring of their own, further out by the reach of a signal's via
            pad beyond its pin, since the signals land on them only later,
            and their obstructions on the layers named in the settings one
            at the layer's spacing, open for the reach of pin access round
            each SRAM clock pin.

The output is a Tcl file that creates the obstructions and appends each to a
global list, so that the flow can take them away again.
"""
import argparse
import sys

import klayout.db as kdb

from audit import Grid, gap, inside, net_pin_boxes, place_box, read_def, read_lef, read_settings


def region_of(boxes):
    region = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(kdb.Box(x0, y0, x1, y1))
    region.merge()
    return region


def ring(region, gap, width):
    """The band between gap and gap + width around the merged shapes."""
    return (region.sized(gap + width) - region.sized(gap)).merged()


def rectangles(region):
    boxes = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids():
            box = piece.bbox()
            if box.width() > 0 and box.height() > 0:
                boxes.append(box)
    return boxes


def close_trunks(design, macros, args, trunk_layers, gap_limit, routing_layers):
    trunks = [line.strip() for line in open(args.nets) if line.strip()]
    clock = [line.strip() for line in open(args.clock_nets) if line.strip()]
    reach = int(round(1.5 * design.units))
    index = Grid(int(round(10 * design.units)))
    for name in clock:
        net = design.nets.get(name)
        if net is None:
            continue
        for shape in net.shapes:
            if shape[0] in trunk_layers:
                index.add(shape[1:5], (name, shape))
    pairs = set()
    off_layer = set()
    trunk_set = set(trunks)
    for name in trunks:
        net = design.nets[name]
        zones = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                 for box in net_pin_boxes(design, macros, net)]
        for shape in net.shapes:
            if shape[0] not in routing_layers or any(inside(shape[1:5], zone) for zone in zones):
                continue
            if shape[0] not in trunk_layers:
                off_layer.add(name)
                continue
            for other, other_shape in index.near(shape[1:5], gap_limit):
                if (other != name and other in trunk_set and other_shape[0] == shape[0]
                        and gap(other_shape[1:5], shape[1:5]) < gap_limit):
                    pairs.add((name, other))
    # Only pairs of trunks count: a leaf close to a trunk is taken up and
    # routed again by the route stage, inside the guards round the fixed
    # trunks (run R38: 55 close shapes in 10 nets after the clock stage, one
    # pair of trunks in the final layout). Of two trunks close to each other
    # only one is taken up, so that the other keeps its wire and its guards.
    close = {name for name, other in pairs if (other, name) not in pairs or other < name}
    # A trunk that was taken up in the last pass and is close again hands
    # its turn to the trunks that it is close to (--taken): the whole wire
    # of a trunk that ends at its own pin counts, and the neighbour's via at
    # the next pin of the same cell (a delay cell's input and output) stays
    # where it is however often the first trunk is routed again.
    handed = set()
    if args.taken:
        taken = {line.strip() for line in open(args.taken) if line.strip()}
        for name, other in pairs:
            if name in close and name in taken and other not in taken:
                handed.add(name)
        close = (close - handed) | {other for name, other in pairs if name in handed}
    with open(args.list_file, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(close | off_layer)))
    if args.partners_file:
        with open(args.partners_file, "w") as out:
            out.write("".join(f"{other}\n" for name, other in sorted(pairs) if name in handed))
    print(f"trunk guards: {len(close)} trunks closer than the trunk spacing to another trunk, "
          f"{len(off_layer)} with wire off {' and '.join(trunk_layers)} beyond the ways into their pins, "
          f"{len(handed)} handing their turn to the trunks beside them")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kind", choices=("trunks", "supply", "close"), required=True)
    parser.add_argument("--clock-nets", help="file with one clock net name a line (kind close)")
    parser.add_argument("--list-file", help="file for the names of close trunks (kind close)")
    parser.add_argument("--nets", help="file with one trunk net name a line (kind trunks)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--list", default="guards", help="global Tcl list that gets the obstructions")
    parser.add_argument("--skip-unrouted", action="store_true", help="guard only the named nets that have wire")
    parser.add_argument("--taken", help="file with the trunks taken up in the last pass (kind close)")
    parser.add_argument("--partners-file", help="file for the trunks that take a turn handed to them (kind close)")
    parser.add_argument("--narrow-nets", help="file with waiting trunks whose pins get the narrow opening (kind trunks)")
    parser.add_argument("--narrow-reach", type=float, default=0.0,
                        help="um that guards stand open round the pins of the --narrow-nets")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layers, lef_vias, macros, _ = read_lef(args.lef)
    design = read_def(args.def_file, layers, lef_vias)
    scale = design.units
    trunk_layers = settings["trunk_layers"].split()
    gap = int(round(float(settings["guard_gap"]) * scale))
    width = int(round(float(settings["guard_width"]) * scale))

    if args.kind == "close":
        close_trunks(design, macros, args, trunk_layers, gap_limit=int(round(float(settings["trunk_spacing"]) * scale)),
                     routing_layers={name for name, layer in layers.items() if layer.kind == "ROUTING"})
        return

    shapes = {layer: [] for layer in trunk_layers}
    pin_shapes = {layer: [] for layer in trunk_layers}
    obstruction_shapes = {layer: [] for layer in trunk_layers}
    obstruction_keep_out = {layer: [] for layer in trunk_layers}
    pin_gap = gap + int(round(float(settings["guard_pin_reach"]) * scale))
    if args.kind == "trunks":
        if not args.nets:
            sys.exit("trunk guards: --nets is required")
        names = [line.strip() for line in open(args.nets) if line.strip()]
        missing = [name for name in names if name not in design.nets]
        if missing:
            sys.exit(f"trunk guards: {len(missing)} trunk nets are not in the DEF, first {missing[0]}")
        unrouted = [name for name in names if not design.nets[name].shapes]
        if unrouted and not args.skip_unrouted:
            sys.exit(f"trunk guards: {len(unrouted)} trunk nets have no wire, first {unrouted[0]}")
        waiting = [name for name in names if not design.nets[name].shapes]
        names = [name for name in names if design.nets[name].shapes]
        for name in names:
            for shape in design.nets[name].shapes:
                if shape[0] in shapes:
                    shapes[shape[0]].append(shape[1:5])
        # Guards stay off the port pins, which other nets must reach.
        keep_out = {layer: [] for layer in trunk_layers}
        for pin in design.pins.values():
            for shape in pin["shapes"]:
                if shape[0] in keep_out:
                    keep_out[shape[0]].append(shape[1:5])
        # Nor round the pins of the trunks that wait to be routed, within the
        # reach of the setting, less than the 1.5 um that the audit gives pin
        # access: with that reach the guard round another trunk's via at its
        # own pin stood open, and a trunk was routed 0.365 um from that via,
        # beyond the reach of its own pins (run R38).
        narrow = set()
        if args.narrow_nets:
            narrow = {line.strip() for line in open(args.narrow_nets) if line.strip()}
        for name in waiting:
            reach = int(round((args.narrow_reach if name in narrow else float(settings["guard_open_reach"])) * scale))
            for box in net_pin_boxes(design, macros, design.nets[name]):
                for layer in trunk_layers:
                    keep_out[layer].append((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach))
    else:
        for net in design.special_nets.values():
            for shape in net.shapes:
                if shape[0] in shapes:
                    shapes[shape[0]].append(shape[1:5])
        keep_out = {layer: [] for layer in trunk_layers}
        clock_pins = set()
        for net in design.nets.values():
            if net.use == "CLOCK":
                clock_pins.update(tuple(connection[:2]) for connection in net.connections)
        for name, (master, status, x, y, orient) in design.components.items():
            macro = macros.get(master)
            if macro is None or macro.kind != "BLOCK" or x is None:
                continue
            for pin_name, pin in macro.pins.items():
                if pin["use"] in ("POWER", "GROUND") or (name, pin_name) in clock_pins:
                    continue
                for shape in pin["shapes"]:
                    if shape[0] in pin_shapes:
                        pin_shapes[shape[0]].append(place_box(shape[1:], macro.size, (x, y), orient))
            for shape in macro.obstructions:
                if shape[0] in obstruction_shapes and shape[0] in settings["guard_obstruction_layers"].split():
                    obstruction_shapes[shape[0]].append(place_box(shape[1:], macro.size, (x, y), orient))
            reach = int(round(1.5 * scale))
            for pin_name, pin in macro.pins.items():
                if (name, pin_name) not in clock_pins:
                    continue
                for shape in pin["shapes"]:
                    if shape[0] in obstruction_keep_out:
                        box = place_box(shape[1:], macro.size, (x, y), orient)
                        obstruction_keep_out[shape[0]].append((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach))

    total = 0
    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/trunk_guards.py ({args.kind}) from {args.def_file}\n")
        out.write(f"set ::{args.list} {{}}\n")
        for layer in trunk_layers:
            if not shapes[layer] and not pin_shapes[layer] and not obstruction_shapes[layer]:
                continue
            band = ring(region_of(shapes[layer]), gap, width)
            if pin_shapes[layer]:
                band = (band + ring(region_of(pin_shapes[layer]), pin_gap, width)).merged()
                print(f"trunk guards: {args.kind}, {len(pin_shapes[layer])} SRAM signal pins on {layer}")
            if obstruction_shapes[layer]:
                around = ring(region_of(obstruction_shapes[layer]), gap, width)
                if obstruction_keep_out[layer]:
                    around -= region_of(obstruction_keep_out[layer])
                band = (band + around).merged()
                print(f"trunk guards: {args.kind}, {len(obstruction_shapes[layer])} SRAM obstructions on {layer}, "
                      f"open round {len(obstruction_keep_out[layer])} SRAM clock pin shapes")
            if keep_out[layer]:
                band -= region_of(keep_out[layer]).sized(gap)
            boxes = rectangles(band)
            out.write(f"set layer [[$::block getTech] findLayer {layer}]\n")
            for box in boxes:
                out.write(f"lappend ::{args.list} [odb::dbObstruction_create $::block $layer "
                          f"{box.left} {box.bottom} {box.right} {box.top}]\n")
            total += len(boxes)
            print(f"trunk guards: {args.kind}, {len(shapes[layer])} shapes on {layer}, {len(boxes)} guard rectangles")
    if total == 0:
        sys.exit(f"trunk guards: no {args.kind} shape found on {' or '.join(trunk_layers)}")


if __name__ == "__main__":
    main()
