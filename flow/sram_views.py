#!/usr/bin/env python3
import argparse
import pathlib
import re


def strip_pin_slew(text, limit):
    # The kit's SRAM view puts a slew limit on its address and mask pins that
    # no cell of the library meets, so repair would stop on it. The SDC holds
    # these pins to a limit of its own instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*" + re.escape(limit) + r"\s*;\s*\n", re.M)
    stripped, count = pattern.subn("", text)
    if count == 0:
        raise SystemExit(f"sram_views: no pin limit of {limit} ns found")
    return stripped, count


def add_gate_area(text, area):
    # The kit's SRAM LEF has no antenna figures, so the router would not
    # protect the wires into it.
    pins = re.compile(r"(^\s*PIN\s+(\S+)\s*\n)(.*?)(^\s*END\s+\2\s*$)", re.M | re.S)
    count = 0

    def edit(match):
        nonlocal count
        head, name, body, tail = match.groups()
        if not re.search(r"DIRECTION\s+INPUT\s*;", body) or "ANTENNAGATEAREA" in body:
            return match.group(0)
        count += 1
        body = re.sub(r"(DIRECTION\s+INPUT\s*;\s*\n)", r"\1      ANTENNAGATEAREA %s ;\n" % area, body, count=1)
        return head + body + tail

    edited = pins.sub(edit, text)
    if count == 0:
        raise SystemExit("sram_views: no input pin found in the LEF")
    return edited, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--pin-slew", default="0.04")
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lib, limits = strip_pin_slew(args.lib.read_text(), args.pin_slew)
    (args.out / args.lib.name).write_text(lib)
    lef, inputs = add_gate_area(args.lef.read_text(), args.gate_area)
    (args.out / args.lef.name).write_text(lef)
    print(f"sram_views: {limits} pin limits removed, {inputs} input pins given a gate area")


if __name__ == "__main__":
    main()
