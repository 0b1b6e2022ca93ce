#!/usr/bin/env python3
import argparse
import pathlib

from liberty import cell_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--min-inputs", type=int, default=5)
    parser.add_argument("--also", nargs="*", default=[], help="masters padded for other reasons")
    parser.add_argument("--tcl", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Clock, reset and scan pins count as inputs like any other.
    wide = sorted(name for name, pins in cell_pins(args.liberty).items()
                  if sum(direction == "input" for direction in pins.values()) >= args.min_inputs)
    if not wide:
        raise SystemExit("padding: no cell with enough inputs, so the Liberty was not read right")

    lines = [f"set padded_wide_masters {{{' '.join(wide)}}}",
             f"set padded_other_masters {{{' '.join(args.also)}}}"]
    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    args.tcl.write_text("\n".join(lines) + "\n")
    print(f"padding: {len(wide)} masters with {args.min_inputs} or more inputs")


if __name__ == "__main__":
    main()
