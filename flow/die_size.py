#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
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

    # UTILIZATION OF THE FROZEN CORE
    die_x0, die_y0, die_x1, die_y1 = (float(value) for value in settings["die_area"].split())
    core_x0, core_y0, core_x1, core_y1 = (float(value) for value in settings["core_area"].split())
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = (cell_area + macro_area) / core
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])

    print(f"standard cells   {cell_count}")
    print(f"cell area        {cell_area:.0f} um2")
    print(f"macros           {macro_count}")
    print(f"macro area       {macro_area:.0f} um2")
    print(f"die              {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um (frozen)")
    print(f"core             {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, {core:.0f} um2 (frozen)")
    print(f"utilization      {100 * utilization:.3f}%")
    if abs(utilization - target) > tolerance + 1e-9:
        sys.exit(f"die_size: utilization {100 * utilization:.3f}% of the frozen core is outside "
                 f"{100 * (target - tolerance):.0f}% to {100 * (target + tolerance):.0f}%")
    print(f"die_size: utilization within {100 * (target - tolerance):.0f}% to {100 * (target + tolerance):.0f}%")


if __name__ == "__main__":
    main()
