#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

from audit import AuditError, place_box, read_def, read_lef
from check_abstract import read_abstract

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PASSING = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|clkdlyinv)")
LATENCY = re.compile(r"^latency (\S+) (\S+) (\S+) registers (\d+) max (\S+) min (\S+) skew (\S+)")
SIDES = ("west", "south", "east", "north")


class TableError(Exception):
    pass


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines


def um(value, scale=1000):
    return f"{value / scale:,.2f}"


# NETLIST
def read_netlist(path, directions):
    """{instance: (master, {pin: net})} and {net: (instance, pin)} of the drivers."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances, drivers = {}, {}
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "assign", "inout"):
            continue
        master, instance = found.group(1), name(found.group(2))
        pins = {pin: name(net) for pin, net in CONNECTION.findall(found.group(3)) if net}
        if master not in directions:
            raise TableError(f"{path}: no LEF macro {master}")
        instances[instance] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (instance, pin)
    if not instances:
        raise TableError(f"{path}: no instance")
    return instances, drivers


def source(net, instances, drivers, through):
    """The port or register output that drives a net, past cells that pass
    their one input through."""
    for _ in range(64):
        if net not in drivers:
            return ("port", net)
        instance, pin = drivers[net]
        master, pins = instances[instance]
        step = through(master)
        if step is None:
            return (instance, pin)
        net = pins[step]
    raise TableError(f"no source found within 64 cells for {net}")


def data_step(master):
    return "A" if PASSING.search(master) else None


def clock_step(master):
    if PASSING.search(master):
        return "A"
    return "CLK" if re.search(r"__s?dlclkp", master) else None


def scan_rows(netlist, chains_path, instances, drivers):
    inputs = set(top_ports(netlist, "input"))
    chains = defaultdict(list)
    with open(chains_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or not words[0].isdigit():
                raise TableError(f"{chains_path}:{number}: cannot be read")
            chains[int(words[0])].append(words[1].replace("\\", ""))
    rows = []
    for index in sorted(chains):
        flops = chains[index]
        for flop in flops:
            if flop not in instances:
                raise TableError(f"chain {index}: {flop} is not in {netlist}")
        scan_in = source(instances[flops[0]][1]["SCD"], instances, drivers, data_step)
        if scan_in[0] != "port" or scan_in[1] not in inputs:
            raise TableError(f"chain {index}: {flops[0]}/SCD is driven by {scan_in[0]}/{scan_in[1]}, not a port")
        for previous, flop in zip(flops, flops[1:]):
            found = source(instances[flop][1]["SCD"], instances, drivers, data_step)
            if found != (previous, "Q"):
                raise TableError(f"chain {index}: {flop}/SCD is driven by {'/'.join(found)}, not {previous}/Q")
        ports = [port for port, net in top_ports(netlist, "output").items() if net is not None
                 and source(net, instances, drivers, data_step) == (flops[-1], "Q")]
        if len(ports) != 1:
            raise TableError(f"chain {index}: {flops[-1]}/Q reaches {len(ports)} output ports")
        clocks = {source(instances[flop][1]["CLK"], instances, drivers, clock_step) for flop in flops}
        if len(clocks) != 1 or next(iter(clocks))[0] != "port":
            raise TableError(f"chain {index}: its flops trace to {len(clocks)} clock sources")
        rows.append([str(index), f"``{scan_in[1]}``", f"``{ports[0]}``", f"``{next(iter(clocks))[1]}``",
                     f"{len(flops):,}", f"``{flops[0]}``", f"``{flops[-1]}``"])
    return rows


def top_ports(netlist, direction):
    """{port: the net that it carries}, through the netlist's assigns."""
    text = open(netlist).read()
    outputs = re.findall(r"^\s*%s\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;" % direction, text, re.M)
    ports = {}
    for high, low, port in outputs:
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{port}[{bit}]"] = f"{port}[{bit}]"
        else:
            ports[port] = port
    for target, value in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        if target in ports:
            ports[target] = None if value.startswith(("1'b", "'")) else name(value)
    return ports


def cell_rows(design, instances):
    kinds = [("fill", r"__fill_"), ("decap", r"__decap_"), ("tap", r"__tapvpwrvgnd_"),
             ("antenna diode", r"__diode_"), ("tie", r"__conb_")]
    rows = []
    for kind, pattern in kinds:
        laid = sorted({master for master, *_ in design.components.values() if re.search(pattern, master)})
        placed = sum(1 for master, *_ in design.components.values() if re.search(pattern, master))
        kept = sum(1 for master, _ in instances.values() if re.search(pattern, master))
        masters = ", ".join(f"``{master.split('__')[-1]}``" for master in laid) or "none"
        rows.append([kind, masters, f"{placed:,}", f"{kept:,}"])
    return rows


# ABSTRACT
def pin_rows(abstract, scale):
    size, pins, _ = read_abstract(abstract, scale)
    width, height = size
    groups = defaultdict(list)
    supplies = []
    for pin, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            supplies.append((pin, data))
            continue
        layer, x0, y0, x1, y1 = data["shapes"][0]
        touches = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
        side = next((side for side in SIDES if touches[side]), None)
        if side is None:
            raise TableError(f"pin {pin} touches no edge of the abstract")
        along = (x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2
        base = re.sub(r"\[\d+\]$", "", pin)
        bit = re.search(r"\[(\d+)\]$", pin)
        groups[(side, base, layer)].append((along, int(bit.group(1)) if bit else None))
    rows = []
    for (side, base, layer), members in sorted(groups.items(), key=lambda item: (SIDES.index(item[0][0]),
                                                                                  min(m[0] for m in item[1]))):
        bits = [bit for _, bit in members if bit is not None]
        label = f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else \
            f"``{base}[{bits[0]}]``" if bits else f"``{base}``"
        low, high = min(m[0] for m in members), max(m[0] for m in members)
        place = um(low, scale) if low == high else f"{um(low, scale)} to {um(high, scale)}"
        rows.append([side, label, layer, place])
    return size, rows, supplies


def band_rows(design, macros):
    columns = defaultdict(list)
    for instance, (master, status, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if macro is None or macro.kind != "BLOCK" or x is None:
            continue
        box = place_box((0, 0) + macro.size, macro.size, (x, y), orient)
        columns[(box[0], box[2])].append(instance)
    rows = []
    coefficient = 0
    for (low, high), members in sorted(columns.items()):
        if any("buffer" in member.lower() for member in members):
            label = "delay buffer"
        else:
            label = f"coefficient column {coefficient}"
            coefficient += 1
        rows.append([label, str(len(members)), um(low, design.units), um(high, design.units)])
    return rows


# SIGN-OFF AND CHECKS
def clock_rows(folder, mode, corners):
    rows = []
    for corner in corners:
        path = f"{folder}/{mode}_{corner}.log"
        with open(path) as handle:
            found = [LATENCY.match(line) for line in handle]
        found = [match for match in found if match]
        if not found:
            raise TableError(f"{path}: no latency line")
        for match in found:
            rows.append([corner, f"``{match.group(3)}``", f"{int(match.group(4)):,}", f"{float(match.group(5)):.3f}",
                         f"{float(match.group(6)):.3f}", f"{float(match.group(7)):.3f}"])
    return rows


def power_sources(config):
    """The [power] sources of a configuration or of the files it includes."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    if "power" in data and "sources" in data["power"]:
        return data["power"]["sources"]
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        try:
            return power_sources(path)
        except TableError:
            continue
    raise TableError(f"{config}: no [power] sources, nor in the files it includes")


def supply_rows(config):
    sources = power_sources(config)
    rows = []
    for net, points in sources.items():
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        steps = sorted({round(b - a, 2) for a, b in zip(ys, ys[1:])})
        rows.append([f"``{net}``", " ".join(layers), str(len(points)), ", ".join(f"{x:,.2f}" for x in xs),
                     f"{ys[0]:,.2f} to {ys[-1]:,.2f}", ", ".join(f"{step:g}" for step in steps)])
    return rows


def blocks(args):
    layers, vias, macros, _ = read_lef(args.lef)
    design = read_def(args.def_file, layers, vias, routing=False)
    scale = design.units
    directions = {master: {pin: (data["direction"] or "").lower() for pin, data in macro.pins.items()}
                  for master, macro in macros.items()}
    size, pins, supplies = pin_rows(args.abstract, scale)
    instances, drivers = read_netlist(args.netlist, directions)
    stamp = f"Run {args.run}, written by ``flow/integration_tables.py``."
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    drop = (f"The sign-off's static drop of run {args.run} is {figures['ir_drop_pct']:.2f}% "
            f"({figures['ir_drop_mv']:.1f} mV) at {figures['power_mw']:.1f} mW.")
    return {
        "outline": [stamp, "", *table(["figure", "value"], [
            ["outline", f"{um(size[0], scale)} x {um(size[1], scale)} um"],
            ["width in 4.6 um periods", f"{size[0] / (4.6 * scale):g}"],
            ["height in 4.6 um periods", f"{size[1] / (4.6 * scale):g}"]])],
        "pins": [stamp, "", *table(["side", "pins", "layer", "centre along the edge (um)"], pins)],
        "bands": [stamp, "", *table(["band", "SRAMs", "x from (um)", "x to (um)"], band_rows(design, macros))],
        "supply": [stamp, "", *table(["supply", "layer", "points", "x (um)", "y (um)", "pitch (um)"],
                                     supply_rows(args.config)), "", drop],
        "clocks": [stamp, "", *table(["corner", "clock", "registers", "latest (ns)", "earliest (ns)", "skew (ns)"],
                                     clock_rows(args.clocks, "func", args.corners))],
        "scan": [stamp, "", *table(["chain", "scan in", "scan out", "clock", "flops", "first flop", "last flop"],
                                   scan_rows(args.netlist, args.chains, instances, drivers))],
        "cells": [stamp, "", *table(["kind", "cells", "in the layout", "in the netlist"], cell_rows(design, instances))],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run that the tables come from, as in the run table")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clocks", required=True, help="the folder of the clock-tree check's logs")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration, for its power sources")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"R\d\d", args.run):
        print(f"integration tables: '{args.run}' is no run name such as R10")
        return 1
    try:
        generated = blocks(args)
        with open(args.doc) as handle:
            text = handle.read()
        for key, lines in generated.items():
            pattern = re.compile(r"(^\.\. generated: %s\n)(.*?)(^\.\. end of generated: %s\n)" % (key, key), re.M | re.S)
            if not pattern.search(text):
                raise TableError(f"{args.doc} has no generated block '{key}'")
            text = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n\n" + match.group(3), text)
        with open(args.doc, "w") as handle:
            handle.write(text)
    except (TableError, AuditError, OSError, KeyError, ValueError) as error:
        print(f"integration tables: {type(error).__name__}: {error}")
        return 1
    print(f"integration tables: {len(generated)} blocks of {args.doc} written from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
