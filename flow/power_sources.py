#!/usr/bin/env python3
import argparse
import sys

import defread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--inset", type=float, default=1.0, help="um from the die edge")
    args = parser.parse_args()

    design = defread.read(args.def_file)
    scale = design.units
    west = design.die[0] / scale + args.inset
    east = design.die[2] / scale - args.inset
    points = {}
    for net, layer, width, x0, y0, x1, y1 in design.special:
        if layer != args.layer or y0 != y1:
            continue
        # Only straps that run the whole width are fed at both die edges.
        if min(x0, x1) / scale > west or max(x0, x1) / scale < east:
            continue
        points.setdefault(net, set()).add(y0 / scale)
    if set(points) != {"VDD", "VSS"}:
        sys.exit(f"power_sources: no full-width {args.layer} straps for {sorted({'VDD', 'VSS'} - set(points))}")

    print("[power]")
    print('mode = "func"')
    for net in sorted(points):
        entries = [f'["{args.layer}", {x:.2f}, {y:.2f}]' for y in sorted(points[net]) for x in (west, east)]
        print(f"sources.{net} = [")
        for index in range(0, len(entries), 4):
            print("    " + ", ".join(entries[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
