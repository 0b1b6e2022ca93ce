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
    parser.add_argument("--reference", required=True, help="release 1.1's abstract")
    parser.add_argument("--abstract", required=True, help="the abstract handed off")
    parser.add_argument("--reference-check", required=True, help="abstract check report of the reference")
    parser.add_argument("--check", required=True, help="abstract check report of the abstract handed off")
    args = parser.parse_args()

    try:
        reference_size, reference_pins, _ = read_abstract(args.reference, SCALE)
        size, pins, _ = read_abstract(args.abstract, SCALE)
        reference_tracks = track_line(args.reference_check)
        tracks = track_line(args.check)
    except (AuditError, OSError, ValueError) as error:
        print(f"CHECK FAIL abstract against release 1.1: {error}")
        return 1

    faults = []
    if reference_size != size:
        faults.append(f"size {size} against release 1.1's {reference_size}")
    for name in sorted(set(reference_pins) ^ set(pins)):
        faults.append(f"pin {name} is in only one abstract")
    shapes_equal = 0
    antenna_changed = []
    for name in sorted(set(reference_pins) & set(pins)):
        reference, pin = reference_pins[name], pins[name]
        if sorted(reference["shapes"]) != sorted(pin["shapes"]) or reference["use"] != pin["use"]:
            faults.append(f"pin {name} has other shapes or use")
        else:
            shapes_equal += 1
        if reference["gate"] != pin["gate"] or reference["diff"] != pin["diff"]:
            antenna_changed.append(name)
    if reference_tracks != tracks:
        faults.append(f"'{tracks}' against release 1.1's '{reference_tracks}'")

    # Antenna areas follow the cells that each port's net reaches, so they may
    # change; the abstract check holds them to the layout.
    print(f"pins: {len(pins)} in the abstract, {shapes_equal} with release 1.1's shapes and use")
    print(f"reserved tracks: release 1.1 '{reference_tracks}'; abstract '{tracks}'")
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
