#!/usr/bin/env python3
"""Reads the netlist edits of a functional ECO (flow/eco_netlist.py) and
writes them as Tcl lists for the layout stage (flow/eco_place.tcl)."""
import argparse
import json
import sys


class EditsError(Exception):
    pass


def braced(word):
    text = str(word)
    if not text or any(char in text for char in "{}\\\n\" "):
        raise EditsError(f"name {text!r} cannot be passed to the layout")
    return "{" + text + "}"


def item(*words):
    return "[list " + " ".join(braced(word) for word in words) + "]"


def field(record, *keys):
    for key in keys:
        if not isinstance(record, dict) or key not in record:
            raise EditsError(f"the edits have no {'.'.join(keys)}")
        record = record[key]
    return record


def clock_source(record, added):
    clock = field(record, "clock")
    if clock.get("inverted"):
        raise EditsError(f"{record['instance']} takes an inverted clock")
    if "port" in clock:
        return "port", clock["port"]
    if "gate" not in clock:
        raise EditsError(f"the clock of {record['instance']} names neither a port nor a gate")
    if clock["gate"] in added:
        return "gate", clock["gate"]
    # A kept gate: the new register hangs below its output net.
    if "routed_net" not in record:
        raise EditsError(f"{record['instance']} is clocked by the kept gate {clock['gate']} with no routed net")
    return "net", record["routed_net"]


def convert(edits):
    added = {}
    for cell in field(edits, "additions", "instances"):
        if cell["name"] in added:
            raise EditsError(f"cell {cell['name']} is added twice")
        added[cell["name"]] = cell
    removed = [cell["name"] for cell in field(edits, "removals", "cells")]
    gates = {record["instance"]: record for record in field(edits, "clocks", "clock_gates")}
    registers = {record["instance"]: record for record in field(edits, "clocks", "registers")}
    flops = field(edits, "scan", "new_flops")

    lines = ["set eco_remove [list " + " ".join(braced(name) for name in removed) + "]", "set eco_cells {}"]
    for name, cell in added.items():
        hint = cell.get("hint") or {}
        near = hint.get("instances") or []
        lines.append(f"lappend eco_cells [list {braced(name)} {braced(cell['cell'])} {braced(cell['kind'])} "
                     f"[list {' '.join(braced(other) for other in near)}]]")
    lines.append("set eco_nets [list " + " ".join(braced(net) for net in field(edits, "additions", "nets")) + "]")

    # Clock pins are tied by the stage, which builds the new branches of
    # the tree; a gate's output net becomes the trunk to its new leaf.
    lines.append("set eco_connect {}")
    connections = field(edits, "connections", "new")
    for name in added:
        if name not in connections:
            raise EditsError(f"new cell {name} has no connections")
    for name, pins in connections.items():
        if name not in added:
            raise EditsError(f"connections of {name}, which is no new cell")
        for pin, net in sorted(pins.items()):
            if name in registers and pin == registers[name]["pin"]:
                continue
            if name in gates and pin == gates[name]["pin"]:
                continue
            if net.startswith("1'b"):
                raise EditsError(f"{name}/{pin} is tied to a constant, which the stage does not place")
            lines.append(f"lappend eco_connect {item(name, pin, net)}")
    moved = field(edits, "connections", "moved")
    for entry in moved:
        lines.append(f"lappend eco_connect {item(entry['instance'], entry['pin'], entry['to'])}")
    lines.append("set eco_ports {}")
    for entry in field(edits, "connections", "ports"):
        lines.append(f"lappend eco_ports {item(entry['port'], entry['to'])}")

    lines.append("set eco_clocks {}")
    for record in list(gates.values()) + list(registers.values()):
        if record["instance"] not in added:
            raise EditsError(f"clock of {record['instance']}, which is no new cell")
        kind, source = clock_source(record, added)
        lines.append(f"lappend eco_clocks [list {braced(record['instance'])} {braced(record['pin'])} {kind} {braced(source)}]")
    for record in field(edits, "clocks", "moved"):
        record = {"instance": record["instance"], "clock": record["to"], **record}
        kind, source = clock_source(record, added)
        lines.append(f"lappend eco_clocks [list {braced(record['instance'])} CLK {kind} {braced(source)}]")
    lines.append("set eco_gated {}")
    for name in gates:
        if "gated_net" not in gates[name]:
            raise EditsError(f"new gate {name} has no gated net")
        lines.append(f"lappend eco_gated {item(name, gates[name]['gated_net'])}")
    for flop in flops:
        if flop not in registers:
            raise EditsError(f"new flop {flop} has no clock")
    lines.append("set eco_flops [list " + " ".join(braced(name) for name in flops) + "]")
    counts = (f"{len(removed)} cells removed, {len(added)} added ({len(flops)} flops, {len(gates)} clock gates), "
              f"{len(field(edits, 'additions', 'nets'))} new nets, {len(moved)} kept pins moved")
    return lines, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    try:
        lines, counts = convert(json.load(open(args.edits)))
        with open(args.tcl, "w") as out:
            out.write(f"# generated by flow/eco_edits.py from {args.edits}\n" + "\n".join(lines) + "\n")
    except (OSError, ValueError, KeyError, TypeError, EditsError) as error:
        sys.exit(f"eco edits: {error}")
    print(f"eco edits: {counts}")


if __name__ == "__main__":
    main()
