#!/usr/bin/env python3
import argparse
import sys

from audit import AuditError
from check_abstract import read_abstract

SCALE = 1000


def track_line(path):
    """The reserved-track line of an abstract check's report."""
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.startswith("reserved tracks:")]
    if len(lines) != 1:
        raise AuditError(f"{path}: {len(lines)} reserved-track lines, expected one")
    return lines[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="abstract of the layout that the ECO starts from")
    parser.add_argument("--final", required=True, help="abstract of the ECO's layout")
    parser.add_argument("--start-check", required=True, help="abstract check report of the start")
    parser.add_argument("--final-check", required=True, help="abstract check report of the ECO")
    args = parser.parse_args()

    try:
        start_size, start_pins, _ = read_abstract(args.start, SCALE)
        final_size, final_pins, _ = read_abstract(args.final, SCALE)
        start_tracks = track_line(args.start_check)
        final_tracks = track_line(args.final_check)
    except (AuditError, OSError, ValueError) as error:
        print(f"CHECK FAIL abstract against release 1.1: {error}")
        return 1

    faults = []
    if start_size != final_size:
        faults.append(f"size {start_size} against {final_size}")
    for name in sorted(set(start_pins) ^ set(final_pins)):
        faults.append(f"pin {name} is in only one abstract")
    shapes_equal = 0
    antenna_changed = []
    for name in sorted(set(start_pins) & set(final_pins)):
        start, final = start_pins[name], final_pins[name]
        if sorted(start["shapes"]) != sorted(final["shapes"]) or start["use"] != final["use"]:
            faults.append(f"pin {name} has other shapes or use")
        else:
            shapes_equal += 1
        if start["gate"] != final["gate"] or start["diff"] != final["diff"]:
            antenna_changed.append(name)
    if start_tracks != final_tracks:
        faults.append(f"start '{start_tracks}' against '{final_tracks}'")

    print(f"pins: {len(final_pins)} in the ECO's abstract, {shapes_equal} with release 1.1's shapes and use")
    print(f"reserved tracks: release 1.1 '{start_tracks}'; ECO '{final_tracks}'")
    print(f"antenna areas: {len(antenna_changed)} pins differ from release 1.1 {' '.join(antenna_changed[:8])}")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"CHECK FAIL abstract against release 1.1: {len(faults)} faults")
        return 1
    print("CHECK PASS abstract against release 1.1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
