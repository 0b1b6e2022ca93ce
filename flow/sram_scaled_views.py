#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import liberty

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
OUTPUT_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
EDGE_TYPES = ("rising_edge", "falling_edge")
SETUP_TYPES = ("setup_rising", "setup_falling")
HOLD_TYPES = ("hold_rising", "hold_falling")


class ViewError(Exception):
    pass


def pair(value, what):
    if "=" not in value:
        raise ViewError(f"{what} '{value}' is not CORNER=PATH")
    return value.split("=", 1)


def used_cells(netlist):
    text = pathlib.Path(netlist).read_text()
    names = {match.group(1) for match in INSTANCE.finditer(text)} - {"module", "input", "output", "wire", "inout", "assign"}
    if not names:
        raise ViewError(f"{netlist}: no cell instance found")
    return names


def check_units(library, path):
    time_unit = library.attributes.get("time_unit", "").lower().replace(" ", "")
    load_unit = [word.strip().lower() for word in library.complex.get("capacitive_load_unit", [[""]])[0]]
    if time_unit != "1ns" or len(load_unit) != 2 or float(load_unit[0]) != 1.0 or load_unit[1] != "pf":
        raise ViewError(f"{path}: the units are {time_unit} and {' '.join(load_unit)}, not 1ns and 1 pF")


def is_sequential(cell):
    return bool(cell.find("ff") or cell.find("latch") or cell.find("ff_bank") or cell.find("latch_bank")
                or cell.find("statetable") or "clock_gating_integrated_cell" in cell.attributes)


def cell_pins(cell):
    """Each pin of a cell with the group that holds its timing, and its
    attributes, those of its bus included."""
    pins = [(pin.name(), pin, pin.attributes) for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        members = bus.find("pin") or [bus]
        pins += [(member.name(), member, {**bus.attributes, **member.attributes}) for member in members]
    return pins


def arcs(library, cell):
    """{(pin, related pin, timing type, when, table, count): Table} of one cell."""
    templates = liberty.templates(library)
    found = {}
    for pin_name, pin, _ in cell_pins(cell):
        seen = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            head = (pin_name, timing.attributes.get("related_pin", ""), kind, timing.attributes.get("when", ""))
            seen[head] = seen.get(head, 0) + 1
            for table in timing.groups:
                if table.kind in OUTPUT_TABLES + CHECK_TABLES:
                    found[head + (table.kind, seen[head])] = liberty.Table(table, templates)
    return found


# FLIP-FLOP RATIOS
def corner_entries(libraries, cells, points):
    """Each clock-to-output, setup and hold table of the sequential cells,
    read at the table point of its corner in every library."""
    entries = []
    for name in sorted(cells):
        tables = {role: arcs(library, library.find("cell", name)[0]) for role, (_, library) in libraries.items()}
        for key, table in sorted(tables["typical"].items()):
            pin, related, kind, when, table_kind, _ = key
            if kind in EDGE_TYPES and table_kind in ("cell_rise", "cell_fall"):
                family = "clock_to_output"
            elif kind in SETUP_TYPES:
                family = "setup"
            elif kind in HOLD_TYPES:
                family = "hold"
            else:
                continue
            for role, corner_point in points.items():
                other = tables[role].get(key)
                if other is None:
                    raise ViewError(f"{name} {pin} {kind} {table_kind} is in {libraries['typical'][0]} "
                                    f"but not in {libraries[role][0]}")
                point = {"input_net_transition": corner_point["clock_slew"],
                         "total_output_net_capacitance": corner_point["load"],
                         "related_pin_transition": corner_point["clock_slew"],
                         "constrained_pin_transition": corner_point["data_slew"]}
                inside = {variable: inside_value(table, other, variable, point[variable]) for variable in table.variables}
                entries.append(dict(role=role, family=family, cell=name, pin=pin, related=related, timing_type=kind,
                                    when=when, table=table_kind, point=inside,
                                    typical=table.lookup(inside, clamp=True), corner=other.lookup(inside, clamp=True)))
    return entries


def inside_value(first, second, variable, value):
    """The value held inside both tables' index ranges."""
    low, high = [], []
    for table in (first, second):
        if variable not in table.variables:
            raise ViewError(f"{variable} is not an index of every corner's table")
        index = table.indices[table.variables.index(variable)]
        low.append(index[0])
        high.append(index[-1])
    return min(max(value, max(low)), min(high))


def box_corners(given, corners):
    """Points at the ends of each corner's ranges, where the file gives them."""
    ranges = {}
    for role in ("slow", "fast"):
        found = given[corners[role][0]].get("ranges")
        if not found:
            return []
        ranges[role] = [found[key] for key in ("clock_slew", "data_slew", "load")]
    points = []
    for ends in ((0, 0, 0), (0, 0, 1), (0, 1, 0), (0, 1, 1), (1, 0, 0), (1, 0, 1), (1, 1, 0), (1, 1, 1)):
        points.append({role: {key: float(ranges[role][number][end]) for number, (key, end)
                              in enumerate(zip(("clock_slew", "data_slew", "load"), ends))} for role in ranges})
    return points


def choose(entries, role, family, pick, floor=None):
    chosen = [entry for entry in entries if entry["role"] == role and entry["family"] == family]
    if not chosen:
        raise ViewError(f"no {family} table of the flip-flops was read at {role}")
    kept, left_out = [], []
    for entry in chosen:
        entry["ratio"] = entry["corner"] / entry["typical"] if entry["typical"] != 0 else float("inf")
        if floor is not None and (abs(entry["typical"]) < floor or entry["typical"] * entry["corner"] <= 0):
            left_out.append(entry)
        else:
            kept.append(entry)
    if not kept:
        raise ViewError(f"every {family} table at {role} is below the {floor} ns floor")
    best = pick(kept, key=lambda entry: entry["ratio"])
    return best, kept, left_out


# SRAM VIEW
def sram_tables(library, path):
    """The SRAM's timing groups by role, each checked for its tables."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one SRAM expected")
    cell = cells[0]
    templates = liberty.templates(library)
    groups = {"clock_to_output": [], "setup": [], "hold": []}
    clocks = {name for name, _, attributes in cell_pins(cell) if attributes.get("clock") == "true"}
    for name, pin, attributes in cell_pins(cell):
        direction = attributes.get("direction")
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        kinds = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            role = ("clock_to_output" if kind in EDGE_TYPES else "setup" if kind in SETUP_TYPES
                    else "hold" if kind in HOLD_TYPES else None)
            if role is None:
                continue
            needed = OUTPUT_TABLES if role == "clock_to_output" else CHECK_TABLES
            for table_kind in needed:
                found = [table for table in timing.groups if table.kind == table_kind]
                if len(found) != 1:
                    raise ViewError(f"{path}: pin {name}, {kind} arc from {timing.attributes.get('related_pin')}, "
                                    f"has {len(found)} {table_kind} tables")
                groups[role].append((name, timing.attributes.get("related_pin"), kind, table_kind,
                                     liberty.Table(found[0], templates)))
            kinds[role] = True
        if direction == "output" and "clock_to_output" not in kinds:
            raise ViewError(f"{path}: output {name} has no clock-to-output arc")
        if direction == "input" and name not in clocks and not ("setup" in kinds and "hold" in kinds):
            raise ViewError(f"{path}: input {name} lacks a setup or a hold arc")
    if not clocks or not all(groups.values()):
        raise ViewError(f"{path}: the view has no clock pin or lacks a kind of arc")
    return cell.name(), groups


def scaled_values(table, transform):
    lines = ['"' + ", ".join(f"{transform(value):.8g}" for value in row) + '"' for row in table.rows]
    return "(" + ", \\\n                   ".join(lines) + ")"


def write_view(text, name, groups, edits, out, header):
    changes = []
    for role, transform in edits.items():
        for _, _, _, _, table in groups[role]:
            changes.append((table.span, scaled_values(table, transform)))
    changes.sort(reverse=True)
    for (start, end), replacement in changes:
        text = text[:start] + replacement + text[end:]
    head = re.search(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    text = text[:head.start()] + f"library ({name})" + text[head.end():]
    out.write_text(header + text)
    return len(changes)


def verify(path, reference, edits):
    """Reads the written view back and compares each edited table."""
    library, _ = liberty.read_library(path)
    _, written = sram_tables(library, path)
    for role in reference:
        transform = edits.get(role, lambda value: value)
        for (pin, related, kind, table_kind, before), (_, _, _, _, after) in zip(reference[role], written[role]):
            for row_before, row_after in zip(before.rows, after.rows):
                for value, result in zip(row_before, row_after):
                    if abs(transform(value) - result) > 1e-6 * max(1.0, abs(result)):
                        raise ViewError(f"{path}: {pin} {kind} {table_kind} reads {result}, not {transform(value)}")


def describe(entry):
    point = ", ".join(f"{variable} {value:.4g}" for variable, value in entry["point"].items())
    when = f" when {entry['when']}" if entry["when"] else ""
    return (f"{entry['ratio']:.3f} from {entry['cell']} {entry['related']}->{entry['pin']} {entry['timing_type']} "
            f"{entry['table']}{when} at {point}: {entry['typical']:.4f} ns typical, {entry['corner']:.4f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the SRAM's typical Liberty view")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--typical", required=True, help="CORNER=LIBERTY of the typical cells")
    parser.add_argument("--slow", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--fast", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--points", required=True, help="JSON of each corner's clock_slew, data_slew and load")
    parser.add_argument("--setup-floor", type=float, default=0.1)
    parser.add_argument("--hold-floor", type=float, default=0.1)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        corners = {role: pair(value, role) for role, value in
                   (("typical", args.typical), ("slow", args.slow), ("fast", args.fast))}
        with open(args.points) as handle:
            given = json.load(handle)
        points = {}
        for role in ("slow", "fast"):
            corner = corners[role][0]
            if corner not in given:
                raise ViewError(f"{args.points} has no point for {corner}")
            points[role] = {key: float(given[corner][key]) for key in ("clock_slew", "data_slew", "load")}

        # CELLS OF THE NETLIST
        instantiated = used_cells(args.netlist)
        libraries = {}
        for role, (corner, path) in corners.items():
            library, _ = liberty.read_library(path, instantiated)
            check_units(library, path)
            libraries[role] = (corner, library)
        sequential = {cell.name() for cell in libraries["typical"][1].find("cell") if is_sequential(cell)}
        if not sequential:
            raise ViewError(f"{args.netlist}: no sequential cell of {corners['typical'][1]}")
        for role, (corner, library) in libraries.items():
            missing = sequential - {cell.name() for cell in library.find("cell")}
            if missing:
                raise ViewError(f"{corners[role][1]} lacks {', '.join(sorted(missing))}")

        # RATIOS
        entries = corner_entries(libraries, sequential, points)
        slow_output, _, _ = choose(entries, "slow", "clock_to_output", max)
        fast_output, _, _ = choose(entries, "fast", "clock_to_output", min)
        slow_setup, setups, setups_out = choose(entries, "slow", "setup", max, args.setup_floor)
        fast_hold_high, holds, holds_out = choose(entries, "fast", "hold", max, args.hold_floor)
        fast_hold_low, _, _ = choose(entries, "fast", "hold", min, args.hold_floor)

        # The same choices at the corners of the ranges that the sessions
        # saw, to show how far the point moves them.
        spread = {"slow_clock_to_output": [], "slow_setup": [], "fast_clock_to_output": []}
        for corner_point in box_corners(given, corners):
            others = corner_entries(libraries, sequential, corner_point)
            spread["slow_clock_to_output"].append(choose(others, "slow", "clock_to_output", max)[0]["ratio"])
            spread["slow_setup"].append(choose(others, "slow", "setup", max, args.setup_floor)[0]["ratio"])
            spread["fast_clock_to_output"].append(choose(others, "fast", "clock_to_output", min)[0]["ratio"])
        spread = {key: [min(values), max(values)] for key, values in spread.items() if values}

        # SRAM VIEWS
        view = pathlib.Path(args.view)
        library, text = liberty.read_library(view)
        check_units(library, view)
        cell_name, groups = sram_tables(library, view)
        args.out.mkdir(parents=True, exist_ok=True)
        # A hold figure only grows at the fast corner: a positive one by the
        # ratio furthest from one, and a negative one, whose ratio would
        # shrink it towards zero, is taken as zero.
        hold_factor = max(fast_hold_high["ratio"], 1.0 / fast_hold_low["ratio"])

        def fast_hold(value):
            return max(value, 0.0) * hold_factor

        plans = {
            "slow": {"clock_to_output": lambda value: value * slow_output["ratio"],
                     "setup": lambda value: value * slow_setup["ratio"]},
            "fast": {"clock_to_output": lambda value: value * fast_output["ratio"], "hold": fast_hold},
        }
        written = {}
        for role, edits in plans.items():
            corner = corners[role][0]
            name = f"{cell_name}_{corner}_scaled"
            path = args.out / f"{name}.lib"
            header = (f"/* Generated by flow/sram_scaled_views.py from {view.name} for {corner}; "
                      f"not to be edited or committed. */\n")
            count = write_view(text, name, groups, edits, path, header)
            verify(path, groups, edits)
            written[role] = {"corner": corner, "path": str(path), "tables": count}
        negative_holds = sum(1 for *_, table in groups["hold"] for row in table.rows for value in row if value < 0)
    except (ViewError, ValueError, OSError, KeyError, IndexError) as error:
        print(f"sram views: {error}")
        return 1

    summary = {
        "view": str(view),
        "netlist": args.netlist,
        "cells": sorted(sequential),
        "points": {corners[role][0]: points[role] for role in points},
        "setup_floor_ns": args.setup_floor,
        "hold_floor_ns": args.hold_floor,
        "ratios": {
            "slow_clock_to_output": slow_output,
            "fast_clock_to_output": fast_output,
            "slow_setup": slow_setup,
            "fast_hold_largest": fast_hold_high,
            "fast_hold_smallest": fast_hold_low,
        },
        "spread": spread,
        "setup_left_out": setups_out,
        "hold_left_out": holds_out,
        "setup_kept": len(setups),
        "hold_kept": len(holds),
        "hold_factor": hold_factor,
        "sram_hold_entries": sum(len(table.rows) * len(table.rows[0]) for *_, table in groups["hold"]),
        "sram_negative_hold_entries": negative_holds,
        "views": written,
    }
    with open(args.out / "ratios.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"sram views: {len(sequential)} sequential cells ({', '.join(sorted(sequential))})")
    print(f"sram views: {corners['slow'][0]} clock-to-output {describe(slow_output)}")
    print(f"sram views: {corners['slow'][0]} setup {describe(slow_setup)}")
    print(f"sram views: {corners['fast'][0]} clock-to-output {describe(fast_output)}")
    print(f"sram views: {corners['fast'][0]} hold {describe(fast_hold_low)} to {describe(fast_hold_high)}, "
          f"factor {hold_factor:.3f} on a positive hold; {negative_holds} negative hold entries taken as zero")
    for role, item in written.items():
        print(f"sram views: {item['tables']} tables scaled into {item['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
