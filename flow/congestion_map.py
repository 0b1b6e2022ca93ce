import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

import lefread

KIND = re.compile(r"violation type: (Horizontal|Vertical) congestion")
FIGURES = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


class MapError(Exception):
    pass


# REPORT
def read_report(path):
    edges = []
    kind = figures = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("srcs:"):
                continue
            match = KIND.search(text)
            if match:
                kind = match.group(1)[0]
                continue
            match = FIGURES.search(text)
            if match:
                figures = tuple(int(value) for value in match.groups())
                continue
            match = BOX.search(text)
            if match and kind and figures:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                edges.append((kind, x0, y0, x1, y1) + figures)
                kind = figures = None
                continue
            raise MapError(f"{path}:{number}: unparsed line: {text[:80]}")
    return edges


# MACROS, REGIONS AND DIE
def read_def(path, sizes, outlined=(), cell_sizes=None):
    die = None
    macros = []
    outlines = []
    cells = []
    scale = 1000.0
    box = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            elif outlined and re.match(r"\s*- (\S+) \(", line) and line.split()[1] in outlined:
                for corners in re.findall(box, line):
                    outlines.append(tuple(int(value) / scale for value in corners))
            else:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                    macros.append((x, y, x + width, y + height))
                elif match and cell_sizes and match.group(2) in cell_sizes:
                    width, height = cell_sizes[match.group(2)]
                    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                    cells.append((x + width / 2, y + height / 2, width * height))
    if die is None:
        raise MapError(f"{path} has no DIEAREA")
    return die, macros, outlines, cells


# PICTURE
def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def draw(path, edges, die, macros, outlines, cells, gcell, scale, window=None):
    first_column, first_row = 0, 0
    columns = int(round((die[2] - die[0]) / gcell))
    rows = int(round((die[3] - die[1]) / gcell))
    if window:
        first_column, first_row = int((window[0] - die[0]) / gcell), int((window[1] - die[1]) / gcell)
        columns = int(math.ceil((window[2] - die[0]) / gcell)) - first_column
        rows = int(math.ceil((window[3] - die[1]) / gcell)) - first_row
    width, height = columns * scale, rows * scale
    pixels = bytearray([40, 40, 40] * width * height)

    def paint(column, row, colour):
        column, row = column - first_column, row - first_row
        if not (0 <= column < columns and 0 <= row < rows):
            return
        for dy in range(scale):
            for dx in range(scale):
                x, y = column * scale + dx, (rows - 1 - row) * scale + dy
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    def dot(x, y, colour):
        column = int((x - die[0]) / gcell * scale) - first_column * scale
        row = rows * scale - 1 - (int((y - die[1]) / gcell * scale) - first_row * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Standard cells shade each gcell by the share of the area that they take
    # over it and its eight neighbours, black when empty and light grey at 50%
    # or more.
    area = defaultdict(float)
    for x, y, cell_area in cells:
        area[(int((x - die[0]) / gcell), int((y - die[1]) / gcell))] += cell_area
    for column in range(first_column, first_column + columns):
        for row in range(first_row, first_row + rows):
            share = sum(area[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)) / (9 * gcell ** 2)
            if share > 0:
                level = 40 + int(150 * min(share, 0.5) / 0.5)
                paint(column, row, (level, level, level))
    for x0, y0, x1, y1 in macros:
        for column in range(int(x0 / gcell), int(x1 / gcell) + 1):
            for row in range(int(y0 / gcell), int(y1 / gcell) + 1):
                paint(column, row, (90, 110, 150))
    overflow = defaultdict(int)
    for kind, x0, y0, x1, y1, capacity, usage, over in edges:
        overflow[(int((x0 - die[0]) / gcell + 0.01), int((y0 - die[1]) / gcell + 0.01))] += over
    for (column, row), over in overflow.items():
        level = min(over, 10) / 10.0
        paint(column, row, (255, int(230 - 200 * level), int(60 - 60 * level)))
    step = gcell / scale / 2
    for x0, y0, x1, y1 in outlines:
        for index in range(int((x1 - x0) / step) + 1):
            dot(x0 + index * step, y0, (200, 200, 200))
            dot(x0 + index * step, y1, (200, 200, 200))
        for index in range(int((y1 - y0) / step) + 1):
            dot(x0, y0 + index * step, (200, 200, 200))
            dot(x1, y0 + index * step, (200, 200, 200))
    write_png(path, pixels, width, height)


# BINS
def bins(edges, die, step):
    total = defaultdict(int)
    for kind, x0, y0, x1, y1, capacity, usage, over in edges:
        total[(int(((x0 + x1) / 2 - die[0]) // step), int(((y0 + y1) / 2 - die[1]) // step))] += over
    columns = int((die[2] - die[0]) // step) + 1
    rows = int((die[3] - die[1]) // step) + 1
    lines = ["y \\ x " + "".join(f"{int(column * step):>6}" for column in range(columns))]
    for row in reversed(range(rows)):
        cells = "".join(f"{total[(column, row)] or '.':>6}" for column in range(columns))
        lines.append(f"{int(row * step):>6}" + cells)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", nargs=3, action="append", default=[], metavar=("MASTER", "WIDTH", "HEIGHT"))
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--bin", type=float, default=200.0)
    parser.add_argument("--png")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="part of the die to draw, um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--outline", action="append", default=[], metavar="REGION", help="region of the DEF to outline")
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                        help="further box to outline, um")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files: their blocks are drawn as macros, their cells as density")
    args = parser.parse_args()
    try:
        edges = read_report(args.report)
        sizes = {master: (float(width), float(height)) for master, width, height in args.macro}
        cell_sizes = {}
        for name, macro in (lefread.read(args.lef) if args.lef else {}).items():
            if macro.block:
                sizes.setdefault(name, macro.size)
            elif not re.search(r"__(fill|decap)_", name):
                cell_sizes[name] = macro.size
        die, macros, outlines, cells = read_def(args.def_file, sizes, args.outline, cell_sizes)
        if args.outline and not outlines:
            raise MapError(f"{args.def_file} has none of the regions {', '.join(args.outline)}")
        outlines += [tuple(box) for box in args.box]
        if sizes and not macros:
            raise MapError(f"{args.def_file} places none of {', '.join(sizes)}")
    except (OSError, ValueError, MapError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1
    horizontal = [edge for edge in edges if edge[0] == "H"]
    vertical = [edge for edge in edges if edge[0] == "V"]
    print(f"{len(edges)} gcell edges over capacity, {sum(edge[7] for edge in edges)} tracks: "
          f"{len(horizontal)} horizontal ({sum(edge[7] for edge in horizontal)}), "
          f"{len(vertical)} vertical ({sum(edge[7] for edge in vertical)})")
    free = [edge for edge in edges if edge[6] <= edge[5]]
    print(f"{len(free)} of them ({sum(edge[7] for edge in free)} tracks) show usage within capacity summed over layers")
    print(f"overflow in {args.bin:g} um bins, lower left corner of each bin:")
    print("\n".join(bins(edges, die, args.bin)))
    if args.png:
        draw(args.png, edges, die, macros, outlines, cells, args.gcell, args.scale, args.window)
    return 0


if __name__ == "__main__":
    sys.exit(main())
