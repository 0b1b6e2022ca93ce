#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CHECKS = ("setup", "hold", "recovery", "removal", "skew", "nochange", "non_seq", "min_pulse_width", "minimum_period")


class ViewError(Exception):
    pass


# LIBERTY
def parse(path):
    """Groups as [name, arguments, attributes, children]."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ["root", [], {}, []]
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "}":
            stack.pop()
            index += 1
        elif following == ":":
            end = tokens.index(";", index)
            stack[-1][2][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if tokens[end + 1:end + 2] == ["{"]:
                group = [token, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = end + 2 if tokens[end + 1:end + 2] == [";"] else end + 1
        else:
            index += 1
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_of(group, templates):
    """(axis 1, axis 2, grid[i][j]); a missing axis is [0.0]."""
    axes = list(templates.get(group[1][0], ([0.0], [0.0]))) if group[1] else [[0.0], [0.0]]
    for axis in (1, 2):
        if f"index_{axis}" in group[2]:
            axes[axis - 1] = numbers(group[2][f"index_{axis}"][0][0])
    rows = [numbers(row) for row in group[2]["values"][0]]
    if len(rows) == 1 and len(axes[0]) > 1:
        grid = [[value] for value in rows[0]]
        axes[1] = [0.0]
    else:
        grid = rows
    if len(grid) != len(axes[0]) or any(len(row) != len(axes[1]) for row in grid):
        raise ViewError(f"table {group[0]} does not match its indices")
    return axes[0], axes[1], grid


def view(path):
    """{pin: attributes} and {(pin, related, type, early, table): table}. The
    writer puts early times in the groups that carry an sdf_cond."""
    root = parse(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries")
    templates = {}
    for group in libraries[0][3]:
        if group[0] == "lu_table_template":
            templates[group[1][0]] = tuple(numbers(group[2][f"index_{axis}"][0][0]) if f"index_{axis}" in group[2]
                                           else [0.0] for axis in (1, 2))
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    pins, arcs = {}, {}
    members = [group for group in cells[0][3] if group[0] == "pin"]
    members += [member for group in cells[0][3] if group[0] == "bus" for member in group[3] if member[0] == "pin"]
    for group in members:
        name = group[1][0]
        pins[name] = {key: float(group[2][key]) for key in ("capacitance", "max_transition", "max_capacitance")
                      if key in group[2]}
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            key = (name, timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"),
                   "sdf_cond" in timing[2])
            for table in timing[3]:
                if "values" in table[2]:
                    arcs[key + (table[0],)] = table_of(table, templates)
    if not arcs:
        raise ViewError(f"{path}: no timing arc")
    return pins, arcs


def lookup(table, x, y):
    """Bilinear interpolation, held at the table's edges."""
    first, second, grid = table

    def position(axis, value):
        if len(axis) < 2:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return at, at + 1, min(max((value - axis[at]) / (axis[at + 1] - axis[at]), 0.0), 1.0)

    i0, i1, u = position(first, x)
    j0, j1, v = position(second, y)
    low = grid[i0][j0] + v * (grid[i0][j1] - grid[i0][j0])
    high = grid[i1][j0] + v * (grid[i1][j1] - grid[i1][j0])
    return low + u * (high - low)


def larger_is_tighter(key):
    kind, early = key[2], key[3]
    if kind.startswith(CHECKS) or kind == "max_clock_tree_path":
        return True
    if kind == "min_clock_tree_path":
        return False
    return not early


# COMPARISON
def compare(handed, mode, tolerance):
    """Places where the handed-off view is looser than one mode's view."""
    pins, arcs = handed
    mode_pins, mode_arcs = mode
    faults = []
    for name, attributes in mode_pins.items():
        for attribute, value in attributes.items():
            own = pins.get(name, {}).get(attribute)
            if own is None:
                faults.append(f"{name}: no {attribute}")
            elif (value - own if attribute == "capacitance" else own - value) > tolerance:
                faults.append(f"{name}: {attribute} {own:g}, the mode's view {value:g}")
    for key, table in mode_arcs.items():
        name, related, kind, early, part = key
        label = f"{name}: {kind}{' (early)' if early else ''} from {related or name}, {part}"
        if key not in arcs:
            faults.append(f"{label} is missing")
            continue
        sign = 1.0 if larger_is_tighter(key) else -1.0
        first, second, grid = table
        worst = max(sign * (grid[i][j] - lookup(arcs[key], x, y))
                    for i, x in enumerate(first) for j, y in enumerate(second))
        if worst > tolerance:
            faults.append(f"{label} looser by {worst:.4f}")
    return faults


def timer_read(timer, path, timeout):
    """Faults of the timer's own read of a view."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {{{os.path.abspath(path)}}}\nputs \"view read\"\n")
    try:
        result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", script.name], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"the timer did not read {path} in {timeout} s"]
    except OSError as error:
        return [f"{timer}: {error.strerror}"]
    finally:
        os.unlink(script.name)
    lines = (result.stdout + result.stderr).splitlines()
    faults = [line for line in lines if re.match(r"(Warning|Error)\b", line)]
    if result.returncode != 0 or "view read" not in lines:
        faults.append(f"the timer stopped reading {path} (code {result.returncode})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the handed-off timing view")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=VIEW, a view written from that mode alone")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns, or pF for a capacitance")
    parser.add_argument("--timer", default="sta", help="the timer that reads the view first")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    faults = [f"timer: {fault}" for fault in timer_read(args.timer, args.view, args.timeout)]
    try:
        handed = view(args.view)
        print(f"{args.view}: {len(handed[0])} pins, {len(handed[1])} tables")
        for item in args.mode:
            if "=" not in item:
                raise ViewError(f"mode '{item}' is not MODE=VIEW")
            name, path = item.split("=", 1)
            mode = view(path)
            found = compare(handed, mode, args.tolerance)
            print(f"{name}: {len(mode[1])} tables, {len(found)} looser in the view")
            faults += [f"{name}: {fault}" for fault in found]
    except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
        faults.append(f"{type(error).__name__}: {error}")
    for fault in faults[:20]:
        print(f"  {fault}")
    print("CHECK PASS views" if not faults else f"CHECK FAIL views: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
