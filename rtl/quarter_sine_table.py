#!/usr/bin/env python3
import math
import pathlib
import sys

ENTRIES = 1024
PEAK = 32767
BEGIN = "    // BEGIN QUARTER-WAVE TABLE"
END = "    // END QUARTER-WAVE TABLE"


# round half up, so that no entry depends on the rounding mode of round()
def entry(index):
    return math.floor(PEAK * math.sin(2.0 * math.pi * (index + 0.5) / (4 * ENTRIES)) + 0.5)


def case_items():
    return [f"      10'd{i}: quarter_sine = 15'd{entry(i)};" for i in range(ENTRIES)]


def main():
    default = pathlib.Path(__file__).resolve().parent / "rdt_freq_shift.sv"
    path = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else default
    # only the case items between the two marker lines are replaced
    lines = path.read_text().splitlines()
    start = lines.index(BEGIN)
    stop = lines.index(END)
    lines[start + 1:stop] = case_items()
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
