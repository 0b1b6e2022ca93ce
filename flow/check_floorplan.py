#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

import defread
import lefread
from die_size import read_settings

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def near_multiple(value, step, offset=0.0, tolerance=0.003):
    remainder = (value - offset) % step
    return min(remainder, step - remainder) <= tolerance


ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
SITE = re.compile(r"^SITE\s+(\S+)(.*?)^END\s+\1", re.M | re.S)


def site_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in SITE.findall(open(path).read()):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def core_box(path, units, sites):
    """The core as the rows' bounding box, in um."""
    box = None
    for site, x, y, count_x, count_y, step_x, step_y in ROW.findall(open(path).read()):
        if not check(site in sites, f"row site {site} is in no LEF given"):
            return None
        width, height = sites[site]
        x0, y0 = int(x) / units, int(y) / units
        x1 = x0 + (int(count_x) - 1) * int(step_x) / units + width
        y1 = y0 + (int(count_y) - 1) * int(step_y) / units + height
        box = (x0, y0, x1, y1) if box is None else \
            (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    check(box is not None, "the DEF has no rows")
    return box


def outline(design, settings, core):
    """Die and core are release 1.1's, as frozen in the settings."""
    die = tuple(value / design.units for value in design.die)
    frozen_die = tuple(float(value) for value in settings["die_area"].split())
    frozen_core = tuple(float(value) for value in settings["core_area"].split())
    text = lambda box: "(" + ", ".join(f"{value:.2f}" for value in box) + ")"
    check(all(abs(a - b) < 0.0005 for a, b in zip(die, frozen_die)),
          f"die {text(die)} um is not the frozen die {text(frozen_die)} um")
    if core is not None:
        check(all(abs(a - b) < 0.0005 for a, b in zip(core, frozen_core)),
              f"core {text(core)} um is not the frozen core {text(frozen_core)} um")
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - float(settings["aspect_ratio"])) < 0.002,
          f"die {width:.2f} x {height:.2f} um is not {settings['aspect_ratio']} to 1")
    check(near_multiple(width, float(settings["die_width_step"])),
          f"die width {width:.2f} um is no multiple of {settings['die_width_step']} um")
    print(f"outline: die {text(die)} um, core {text(core) if core else 'unknown'} um")


def frozen_pins(design, path):
    """Every port has release 1.1's layer and shape."""
    frozen = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("name,") or not line.strip():
            continue
        name, layer, *box, status = line.strip().split(",")
        frozen[name] = (layer, tuple(round(float(value) * design.units) for value in box))
    moved = []
    for name, pin in design.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["box"] is None or pin["x"] is None:
            moved.append(f"{name} (no shape)")
            continue
        x0, y0, x1, y1 = pin["box"]
        placed = (pin["layer"], (pin["x"] + x0, pin["y"] + y0, pin["x"] + x1, pin["y"] + y1))
        if frozen.get(name) != placed:
            moved.append(name)
    missing = sorted(set(frozen) - set(design.pins))
    check(not moved, f"{len(moved)} ports differ from {path}, first {moved[:3]}")
    check(not missing, f"{len(missing)} ports of {path} are not in the layout, first {missing[:3]}")
    print(f"pins: {len(frozen)} frozen ports, {len(moved)} moved, {len(missing)} missing")


def sram_boxes(design, macros):
    boxes = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in macros and macros[master].block:
            check(x is not None, f"SRAM {name} is not placed")
            if x is None:
                continue
            width, height = macros[master].size
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (x / design.units, y / design.units,
                           x / design.units + width, y / design.units + height, orient, master)
    return boxes


def sram_layout(design, settings, core, boxes):
    cx0, cy0, cx1, cy1 = core
    grid, offset = float(settings["sram_grid"]), float(settings["sram_grid_offset"])
    for name, (x0, y0, x1, y1, orient, _) in boxes.items():
        check(orient in ("W", "E"), f"{name} is in orientation {orient}, not turned by 90 or 270 degrees")
        check(cx0 - 0.001 <= x0 and x1 <= cx1 + 0.001 and cy0 - 0.001 <= y0 and y1 <= cy1 + 0.001,
              f"{name} leaves the core")
        check(near_multiple(y1, grid, offset), f"{name}: top edge {y1:.3f} um is not {offset} um above a multiple of {grid} um")
        for edge, gap in (("south", y0 - cy0), ("north", cy1 - y1)):
            check(gap < 0.01 or gap >= 14.0, f"{name} leaves a {gap:.2f} um strip on its {edge} side, too narrow for taps")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1], f"{first} overlaps {second}")

    buffers = [name for name in names if "buffer" in name.lower()]
    coefficients = [name for name in names if "coef" in name.lower()]
    if not check(len(buffers) == 1 and len(coefficients) >= 5 and len(buffers) + len(coefficients) == len(names),
                 "the SRAMs are not one delay buffer and five or more coefficient macros"):
        return
    dx0, dy0, dx1, dy1 = (value / design.units for value in design.die)
    x0, y0, x1, y1, orient, _ = boxes[buffers[0]]
    check(x1 < dx0 + 0.25 * (dx1 - dx0), "the delay buffer is not in the west strip")
    check(abs((y0 + y1) / 2 - (dy0 + dy1) / 2) < 0.05 * (dy1 - dy0), "the delay buffer is not at mid height")
    check(orient == "E", "the delay buffer's write data do not face west")

    middle = (cy0 + cy1) / 2
    north = sorted((boxes[name] for name in coefficients if boxes[name][1] > middle), key=lambda box: box[0])
    south = sorted((boxes[name] for name in coefficients if boxes[name][1] < middle), key=lambda box: box[0])
    check(abs(len(north) - len(south)) <= 1, "the coefficient SRAMs do not form two rows")
    for top, bottom in zip(north, south):
        check(abs(top[0] - bottom[0]) < 0.01, f"north and south SRAMs at x {top[0]:.2f} and {bottom[0]:.2f} do not share their x range")
    for row, gap in ((north, lambda box: cy1 - box[3]), (south, lambda box: box[1] - cy0)):
        for box in row:
            check(14.0 <= gap(box) <= 60.0, f"the SRAM at x {box[0]:.2f} leaves {gap(box):.1f} um to the core edge, not a strip of about {settings['row_strip']} um")
        # Channels under about 80 um overflowed at the SRAM pins.
        for left, right in zip(row, row[1:]):
            check(right[0] - left[2] >= 80.0, f"the channel at x {left[2]:.2f} is {right[0] - left[2]:.1f} um wide, under 80 um")
    step = float(settings["column_shift_step"])
    check(near_multiple(step, float(settings["reserved_pitch"])) and near_multiple(step, 0.34),
          f"the column shift step {step} um is no common multiple of the reserved period and the met1 pitch")
    print(f"srams: {len(names)} placed, north row {len(north)}, south row {len(south)}")


def reserved_zones(design, settings):
    pitch, offset = float(settings["reserved_pitch"]), float(settings["reserved_offset"])
    width = design.die[2] / design.units
    return [offset + index * pitch for index in range(int((width - offset) / pitch) + 1)]


def reserved_tracks(design, settings, macros, boxes):
    layer = settings["reserved_layer"]
    half = float(settings["reserved_width"]) / 2
    keep = half + float(settings["reserved_clearance"])
    tracks = reserved_zones(design, settings)
    height = design.die[3] / design.units

    blocked = defaultdict(list)
    for blockage in design.blockages:
        if blockage[0] != layer:
            continue
        x0, y0, x1, y1 = (value / design.units for value in blockage[1:])
        for track in tracks:
            if x0 <= track - half + 0.001 and x1 >= track + half - 0.001:
                blocked[track].append((y0, y1))
    uncovered = 0
    for track in tracks:
        spans = [(box[1], box[3]) for box in boxes.values() if box[0] < track + half and box[2] > track - half]
        spans += blocked[track]
        reach = 0.0
        for low, high in sorted(spans):
            if low > reach + 0.001:
                break
            reach = max(reach, high)
        if reach < height - 0.001:
            uncovered += 1
    check(uncovered == 0, f"{uncovered} of {len(tracks)} reserved {layer} tracks are not blocked over the whole die")

    # Edges are compared to the nanometre, so that a shape exactly the
    # clearance away is clear: an SRAM feed's 2.78 um landing beside the
    # delay buffer keeps exactly 0.30 um, and failed on rounding (R76).
    def clear(x0, x1):
        index = math.floor((x0 + keep - tracks[0]) / float(settings["reserved_pitch"]))
        for track in tracks[max(index, 0):index + 2]:
            if round((track + keep) * 1000) > round(x0 * 1000) and round((track - keep) * 1000) < round(x1 * 1000):
                return False
        return True

    pins_checked = 0
    for name, (bx0, by0, bx1, by1, orient, master) in boxes.items():
        component = design.components[name]
        macro = macros[master]
        for pin, data in macro.pins.items():
            for shape in data["shapes"]:
                if shape[0] != layer or data["use"] in ("POWER", "GROUND"):
                    continue
                x0, _, x1, _ = lefread.placed_box(shape[1:], macro.size, component[2] / design.units,
                                                  component[3] / design.units, component[4])
                pins_checked += 1
                check(clear(x0, x1), f"{name}/{pin} at x {x0:.3f} to {x1:.3f} um lies on a reserved {layer} track")
    check(pins_checked > 0, f"no SRAM pin on {layer} was found to check")

    straps = 0
    for net, wire_layer, width, x0, y0, x1, y1 in design.special:
        if wire_layer != layer or x0 != x1:
            continue
        centre = x0 / design.units
        straps += 1
        check(clear(centre - width / 2 / design.units, centre + width / 2 / design.units),
              f"the {net} strap at x {centre:.3f} um lies on a reserved track")
    check(straps > 0, f"no {layer} strap found")
    print(f"reserved tracks: {len(tracks)} blocked, {pins_checked} SRAM pin shapes and {straps} straps clear")


def port_sides(design, settings, boxes):
    scale = design.units
    dx0, dy0, dx1, dy1 = (value / scale for value in design.die)
    mid = (dy0 + dy1) / 2
    side_of = {}
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if not check(pin["x"] is not None, f"port {name} is not placed"):
            continue
        x, y = pin["x"] / scale, pin["y"] / scale
        side = "west" if x <= dx0 + 1 else "east" if x >= dx1 - 1 else "south" if y <= dy0 + 1 else "north" if y >= dy1 - 1 else "inside"
        side_of[name] = (side, x, y)
        if name in ("clk", "hclk"):
            check(pin["layer"] == settings["clock_pin_layer"], f"port {name} is on {pin['layer']}, not {settings['clock_pin_layer']}")
            if pin["layer"] == settings["reserved_layer"]:
                phase = (x - float(settings["reserved_offset"])) % float(settings["reserved_pitch"])
                clear = min(phase, float(settings["reserved_pitch"]) - phase)
                check(clear >= 0.30 + float(settings["reserved_width"]) / 2 + float(settings["reserved_clearance"]),
                      f"port {name} at x {x:.2f} um lies on a reserved track")
        else:
            check(pin["layer"] in (settings["pin_layer_vertical"], settings["pin_layer_horizontal"]),
                  f"port {name} is on {pin['layer']}")
    for name, (side, x, y) in side_of.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in ("in_valid", "in_data"):
            check(side == "west" and abs(y - mid) < 0.15 * (dy1 - dy0), f"ingress port {name} is not on the west edge at mid height")
        elif base in ("out_valid", "out_data"):
            check(side == "east" and abs(y - mid) < 0.15 * (dy1 - dy0), f"egress port {name} is not on the east edge at mid height")
        else:
            check(side == "south", f"port {name} is on the {side} edge, not the south")

    south = sorted((box for name, box in boxes.items() if "coef" in name.lower() and box[1] < mid), key=lambda box: box[0])
    channels = [(left[2], right[0]) for left, right in zip(south, south[1:])]
    if check("clk" in side_of and channels, "no clk port or no channel in the south row"):
        x = side_of["clk"][1]
        middle = channels[len(channels) // 2]
        check(middle[0] < x < middle[1], f"clk at x {x:.2f} um is not in the south row's middle channel "
              f"({middle[0]:.2f} to {middle[1]:.2f} um)")
    buffers = [box for name, box in boxes.items() if "buffer" in name.lower()]
    if check("hclk" in side_of and buffers, "no hclk port or no delay buffer"):
        check(side_of["hclk"][1] < buffers[0][2] + 50, "hclk is not under the host logic in the south-west")
    print(f"ports: {len(side_of)} on their edges")


def routing_settings(design, settings):
    low, high = settings["signal_layers"].split()
    check(low in ("li1", "met1") and high == "met4", f"signal layers {low} to {high}, not within li1 to met4")
    check(settings["supply_layers"].split() == ["met4", "met5"], f"supply straps on {settings['supply_layers']}, not met4 and met5")
    check(settings["trunk_layers"].split() == ["met3", "met4"], f"clock trunks on {settings['trunk_layers']}, not met3 and met4")
    check(float(settings["trunk_spacing"]) >= 0.6, f"clock trunk spacing {settings['trunk_spacing']} um is under double spacing")
    # Short pieces on met2 and met3 belong to the via stacks between met1 and met4.
    long_wires = [wire for wire in design.special if abs(wire[5] - wire[3]) + abs(wire[6] - wire[4]) > 10 * design.units]
    layers = {wire[1] for wire in long_wires}
    check(layers <= {"met1", "met4", "met5"}, f"supply straps on {sorted(layers - {'met1', 'met4', 'met5'})}")
    print("routing: layer settings and supply layers as planned")


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        for net, data in design.nets.items():
            for component, pin in data["pins"]:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def master(self, component):
        return self.design.components[component][0]

    def direction(self, component, pin):
        macro = self.cells.get(self.master(component))
        return macro.pins.get(pin, {}).get("direction") if macro else None

    def inputs(self, component):
        macro = self.cells[self.master(component)]
        return [pin for pin, data in macro.pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]

    def source(self, net):
        """The driver of a net, looked through the buffers and inverter pairs
        that repair inserted. An odd number of inverters gives no source."""
        inverted = False
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return None if inverted else source
            master = self.master(source[0])
            if re.search(r"__(clk)?inv_", master):
                inverted = not inverted
            elif not re.search(r"__((clk|buf)?buf_|clkdlybuf|dlygate|dlymetal)", master):
                return None if inverted else source
            net = self.net_of.get((source[0], "A"))
        return None

    def clock_root(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(32):
            source = self.driver.get(net)
            if source is None:
                return None
            component, pin = source
            if component == "PIN":
                return pin
            master = self.master(component)
            if "dlclkp" in master:
                net = self.net_of.get((component, "CLK"))
            elif re.search(r"__(clk)?(buf|inv)", master):
                net = self.net_of.get((component, "A"))
            else:
                return None
        return None


def chains(design, settings, cells, listing):
    netlist = Netlist(design, cells)
    flops = [name for name, component in design.components.items() if component[0].startswith("sky130_fd_sc_hd__sdf")]
    domain = {flop: netlist.clock_root(flop) for flop in flops}
    untraced = [flop for flop, root in domain.items() if root not in ("clk", "hclk")]
    check(not untraced, f"{len(untraced)} scan flops trace to no clock port (first {untraced[:3]})")

    members = defaultdict(list)
    for line in open(listing):
        if line.strip():
            index, flop = line.split(None, 1)
            members[int(index)].append(flop.strip().replace("\\", ""))
    core = int(settings["scan_chains_core"])
    host = int(settings["scan_chains_host"])
    check(sorted(members) == list(range(core + host)), f"chains {sorted(members)}, not 0 to {core + host - 1}")

    names = {flop.replace("\\", ""): flop for flop in flops}
    seen = defaultdict(int)
    for index, chain in members.items():
        wanted = "clk" if index < core else "hclk"
        previous = ("PIN", f"scan_in[{index}]")
        for flop_name in chain:
            flop = names.get(flop_name)
            if not check(flop is not None, f"chain {index}: {flop_name} is no scan flop of the layout"):
                break
            seen[flop] += 1
            check(domain.get(flop) == wanted, f"chain {index}: {flop_name} is clocked by {domain.get(flop)}, not {wanted}")
            check(netlist.source(netlist.net_of.get((flop, "SCD"))) == previous, f"chain {index} is broken at {flop_name}")
            previous = (flop, "Q")
        out_net = netlist.net_of.get(("PIN", f"scan_out[{index}]"))
        check(netlist.source(out_net) == previous, f"chain {index} does not end at scan_out[{index}]")
        if chain and chain[-1] in names:
            check(not first_stage(netlist, names[chain[-1]], domain),
                  f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")
    check(all(count == 1 for count in seen.values()) and len(seen) == len(flops),
          f"{len(flops) - len(seen)} scan flops are in no chain, or some are in two")
    for low, high, name in ((0, core, "clk"), (core, core + host, "hclk")):
        lengths = [len(members[index]) for index in range(low, high) if index in members]
        if lengths:
            check(max(lengths) - min(lengths) <= 1, f"{name} chains are unbalanced: {lengths}")
    print(f"chains: {len(members)} chains over {len(flops)} scan flops")


def first_stage(netlist, flop, domain):
    nets = [netlist.net_of.get((flop, "D"))]
    for _ in range(4):
        following = []
        for net in nets:
            source = netlist.driver.get(net)
            if source is None or source[0] == "PIN":
                continue
            component = source[0]
            if "conb" in netlist.master(component):
                return True
            if component in domain:
                if domain[component] != domain[flop]:
                    return True
                continue
            following += [netlist.net_of.get((component, pin)) for pin in netlist.inputs(component)]
        nets = following
    return False


def padding(design, settings, cells, padding_tcl):
    text = open(padding_tcl).read()
    masters = set()
    for found in re.finditer(r"set\s+\w+\s+\{([^}]*)\}", text):
        masters.update(found.group(1).split())
    site = 0.46 * design.units
    rows = defaultdict(list)
    for name, (master, status, x, y, orient) in design.components.items():
        if x is None or master not in cells or cells[master].block:
            continue
        width = cells[master].size[0] * design.units
        rows[y].append((x, x + width, name, master))
    padded = crowded = 0
    for row in rows.values():
        row.sort()
        for index, (x0, x1, name, master) in enumerate(row):
            if master not in masters:
                continue
            padded += 1
            left = row[index - 1][1] if index > 0 else -math.inf
            right = row[index + 1][0] if index + 1 < len(row) else math.inf
            if x0 - left < site - 1 or right - x1 < site - 1:
                crowded += 1
                if crowded <= 5:
                    print(f"  {name} ({master}) has a neighbour within one site")
    check(padded > 0, "no instance of a padded master was found")
    check(crowded == 0, f"{crowded} of {padded} padded instances have a neighbour within one site")
    print(f"padding: {padded} instances checked")


def pocket(design, path):
    """Every cell of the host pocket's group lies in its region."""
    text = open(path).read()
    region = re.search(r"^\s*-\s+host_pocket\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", 
                       re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.M | re.S).group(1)
                       if re.search(r"^REGIONS", text, re.M) else "", re.M)
    groups = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, re.M | re.S)
    group = re.search(r"-\s+host_pocket\s+(.*?)\+\s+REGION\s+host_pocket", groups.group(1), re.S) if groups else None
    if not check(region is not None and group is not None, "no host_pocket region or group in the DEF"):
        return
    x0, y0, x1, y1 = (int(value) for value in region.groups())
    members = group.group(1).split()
    outside = []
    for name in members:
        master, status, x, y, orient = design.components.get(name, (None, "UNPLACED", None, None, None))
        if x is None or not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append(name)
    check(not outside, f"{len(outside)} of {len(members)} host pocket cells lie outside it, "
                       f"first {outside[0] if outside else ''}")
    print(f"pocket: {len(members)} host and hclk cells, {len(outside)} outside the region")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--padding", help="check padding on a legal placement")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = defread.read(args.def_file)
    cells = lefread.read(args.lef)
    core = core_box(args.def_file, design.units, site_sizes([args.tech_lef] + args.lef))

    outline(design, settings, core)
    frozen_pins(design, settings["pin_table"])
    boxes = sram_boxes(design, cells)
    if core is not None:
        sram_layout(design, settings, core, boxes)
    reserved_tracks(design, settings, cells, boxes)
    port_sides(design, settings, boxes)
    routing_settings(design, settings)
    chains(design, settings, cells, args.chains)
    if args.padding:
        padding(design, settings, cells, args.padding)
        pocket(design, args.def_file)

    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    if failures:
        sys.exit(f"floorplan check: {len(failures)} failures")
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
