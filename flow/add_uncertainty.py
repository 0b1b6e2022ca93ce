#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+\{?([^}\]\s]+)\}?\]\s*$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+(?:(-setup|-hold)\s+)?([\d.eE+-]+)\s+(?:\[get_clocks\s+\{?)?([^}\]\s]+)\}?\]?\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class MarginError(Exception):
    pass


def uncertainties(path):
    """{clock port: (setup, hold)} from a flattened SDC."""
    ports, margins = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("create_clock"):
                found = CLOCK.match(line)
                if not found:
                    raise MarginError(f"{path}: cannot read '{line.strip()}'")
                ports[found.group(1)] = found.group(2)
            elif line.startswith("set_clock_uncertainty"):
                found = UNCERTAINTY.match(line)
                if not found:
                    raise MarginError(f"{path}: cannot read '{line.strip()}' (only one clock's uncertainty is read)")
                side, value, clock = found.groups()
                setup, hold = margins.get(clock, (0.0, 0.0))
                margins[clock] = (float(value) if side != "-hold" else setup, float(value) if side != "-setup" else hold)
    if not ports:
        raise MarginError(f"{path}: no clock")
    return {ports[clock]: margins.get(clock, (0.0, 0.0)) for clock in ports}


def shift(kind, table, early, setup, hold):
    """The time to add to a table of a timing group, or None to keep it."""
    if kind.startswith(("setup", "recovery")) and table.endswith("_constraint"):
        return setup
    if kind.startswith(("hold", "removal")) and table.endswith("_constraint"):
        return hold
    if kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
        return -hold if early else setup
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the flattened constraints that the view was written from")
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        margins = uncertainties(args.sdc)
        with open(args.view) as handle:
            lines = handle.read().split("\n")
        if not any("Early times stand in the groups with an sdf_cond" in line for line in lines[:20]):
            raise MarginError(f"{args.view}: no word on where the early times stand")
        group = None
        table = None
        changed = 0
        out = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("timing()"):
                group = {"related": None, "kind": None, "early": False}
            elif group is not None and stripped.startswith("related_pin"):
                group["related"] = stripped.split(":")[1].strip(' ";')
            elif group is not None and stripped.startswith("timing_type"):
                group["kind"] = stripped.split(":")[1].strip(' ";')
            elif group is not None and stripped.startswith("sdf_cond"):
                group["early"] = True
            elif group is not None and re.match(r"\w+\(\w*\)\s*\{", stripped):
                table = stripped.split("(")[0]
                if group["related"] in margins and group["kind"]:
                    table = (table, shift(group["kind"], table, group["early"], *margins[group["related"]]))
                else:
                    table = (table, None)
            elif table is not None and stripped == "}":
                table = None
            elif group is not None and stripped == "}" and line.startswith("      }"):
                group = None
            if table is not None and table[1] and "values(" in stripped or (table and table[1] and out and
                                                                              out[-1].rstrip().endswith("\\")):
                line = NUMBER.sub(lambda match: f"{float(match.group()) + table[1]:.5f}", line)
                changed += 1
            out.append(line)
        if not changed:
            raise MarginError(f"{args.view}: no arc of a clock of {args.sdc}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(out))
    except (MarginError, OSError) as error:
        print(f"uncertainty: {error}")
        return 1
    text = ", ".join(f"{port} {setup:g}/{hold:g} ns" for port, (setup, hold) in margins.items())
    print(f"uncertainty: {changed} table lines of {args.view} carry the clocks' setup/hold uncertainty ({text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
