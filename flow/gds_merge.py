#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # LEF paths in the technology count from the DEF's folder, so they are
    # given here in full; a missing LEF only warns and loses the vias.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The DEF brings each master as its LEF abstract. Each is emptied and
    # filled with the layout of the cell library or the SRAM.
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
    # Vias come from the technology LEF as cells of their own.
    used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    missing = sorted(name for name in used - replaced if not name.startswith("VIA_"))
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing[:10])}")

    # PIN SHAPES
    # The DEF's pins come out on datatype 16 only. A copy on the drawing
    # datatype 20 lets the parent's wires reach them.
    copied = 0
    for layer in range(67, 73):
        pins = layout.find_layer(layer, 16)
        if pins is None:
            continue
        drawing = layout.layer(layer, 20)
        shapes = top.shapes(pins)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

    layout.write(args.out)
    print(f"gds_merge: {len(replaced)} cell layouts, {copied} pin shapes copied, {args.out}")


if __name__ == "__main__":
    main()
