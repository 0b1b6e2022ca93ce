#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

from liberty import cell_areas

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", re.M)
LEF_SIZE = re.compile(r"MACRO\s+(\S+)(.*?)END\s+\1", re.S)


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def macro_sizes(lef):
    sizes = {}
    for name, body in LEF_SIZE.findall(pathlib.Path(lef).read_text()):
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def netlist_counts(netlist):
    text = pathlib.Path(netlist).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    counts = {}
    for master, _ in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", type=pathlib.Path)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    areas = cell_areas(args.liberty)
    macros = macro_sizes(args.lef)
    counts = netlist_counts(args.netlist)

    cell_count = cell_area = macro_count = macro_area = 0
    unknown = []
    for master, count in counts.items():
        if master in macros:
            width, height = macros[master]
            macro_count += count
            macro_area += count * width * height
        elif master in areas:
            cell_count += count
            cell_area += count * areas[master]
        else:
            unknown.append(master)
    if unknown:
        sys.exit(f"die_size: no area for {', '.join(sorted(unknown))}")
    if not cell_count:
        sys.exit("die_size: the netlist holds no standard cell")

    print(f"standard cells   {cell_count}")
    print(f"cell area        {cell_area:.0f} um2")
    print(f"macros           {macro_count}")
    print(f"macro area       {macro_area:.0f} um2")
    if not args.tcl:
        return

    utilization = float(settings["utilization"])
    ratio = float(settings["aspect_ratio"])
    step = float(settings["die_width_step"])
    margin = float(settings["core_margin"])
    row_height, site_width = 2.72, 0.46

    # The core is sized for the utilization, then the die around it is made a
    # multiple of the reserved-track period wide and 1/ratio as tall.
    core_area = (cell_area + macro_area) / utilization
    width = step * math.floor((math.sqrt(core_area * ratio) + 2 * margin) / step)
    while True:
        height = round(width / ratio, 2)
        core_x0 = snap(margin, site_width)
        core_y0 = snap(margin, row_height)
        core_x1 = core_x0 + site_width * math.floor((width - core_x0 - margin) / site_width)
        core_y1 = core_y0 + row_height * math.floor((height - core_y0 - margin) / row_height)
        if (core_x1 - core_x0) * (core_y1 - core_y0) >= core_area:
            break
        width += step
    achieved = (cell_area + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0))

    print(f"die              {width:.2f} x {height:.2f} um")
    print(f"core             {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um")
    print(f"utilization      {100 * achieved:.1f}%")
    args.tcl.write_text(
        f"set die_area {{0 0 {width:.2f} {height:.2f}}}\n"
        f"set core_area {{{core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}}}\n"
        f"set synth_cell_area {cell_area:.1f}\n"
        f"set synth_macro_area {macro_area:.1f}\n")


if __name__ == "__main__":
    main()
