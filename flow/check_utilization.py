#!/usr/bin/env python3
import argparse
import re
import sys

from audit import PHYSICAL_ONLY, AuditError, read_def, read_lef

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def core_area(design, sites):
    if not design.rows:
        raise AuditError("the DEF has no rows")
    x0 = y0 = None
    x1 = y1 = None
    for name, site, x, y, count_x, count_y, step_x in design.rows:
        if site not in sites:
            raise AuditError(f"no LEF for the site {site}")
        width = count_x * (step_x or sites[site][0])
        height = count_y * sites[site][1]
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = x + width if x1 is None else max(x1, x + width)
        y1 = y + height if y1 is None else max(y1, y + height)
    return (x1 - x0) * (y1 - y0)


def areas(masters, macros):
    cells = blocks = 0
    count = 0
    for master in masters:
        macro = macros.get(master)
        if macro is None:
            raise AuditError(f"no LEF for {master}")
        area = macro.size[0] * macro.size[1]
        if macro.kind == "BLOCK":
            blocks += area
        elif not PHYSICAL_ONLY.search(master):
            cells += area
            count += 1
    return cells, blocks, count


def netlist_masters(path, macros):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) in macros:
                masters.append(match.group(1))
    if not masters:
        raise AuditError(f"{path}: no instance of a LEF cell")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="first synthesized netlist")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    try:
        _, _, macros, sites = read_lef(args.lef)
        floorplan = read_def(args.floorplan, {}, {}, routing=False)
        core = core_area(floorplan, sites)
        scale = floorplan.units ** 2

        rows = []
        cells, blocks, count = areas(netlist_masters(args.netlist, macros), macros)
        start = (cells + blocks) / core
        rows.append(("netlist on the floorplan", count, cells, blocks, core, start))
        for label, path in (("floorplan", args.floorplan), ("placed", args.placed), ("final", args.final)):
            design = floorplan if path == args.floorplan else read_def(path, {}, {}, routing=False)
            stage_core = core_area(design, sites)
            cells, blocks, count = areas((component[0] for component in design.components.values()), macros)
            rows.append((label, count, cells, blocks, stage_core, (cells + blocks) / stage_core))
    except (AuditError, OSError) as error:
        print(f"CHECK FAIL utilization: {error}")
        return 1

    print(f"{'stage':<26} {'cells':>7} {'cell um2':>10} {'macro um2':>10} {'core um2':>10} {'util':>7}")
    for label, count, cells, blocks, area, utilization in rows:
        print(f"{label:<26} {count:>7} {cells / scale:>10.0f} {blocks / scale:>10.0f} {area / scale:>10.0f} "
              f"{100 * utilization:>6.1f}%")

    final = rows[-1][5]
    low, high = args.target - args.tolerance, args.target + args.tolerance
    if not low <= start <= high:
        print(f"CHECK FAIL utilization: {100 * start:.1f}% at the start, outside {100 * low:.0f}% to {100 * high:.0f}%")
        return 1
    print(f"CHECK PASS utilization: {100 * start:.1f}% at the start, {100 * final:.1f}% at the end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
