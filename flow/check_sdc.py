#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b|^sdc: .*(not plain|not complete|is not set)")


def check(args, sdc):
    log = os.path.join(args.out, os.path.basename(sdc) + ".log")
    env = dict(os.environ, SDC_FILE=sdc, NETLIST=args.netlist, TOP=args.top,
               CELL_LIBS=" ".join(args.liberty), SRAM_LIB=args.sram_lib)
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", args.script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return [f"{sdc}: the timer did not finish in {args.timeout} s ({log})"]
    except OSError as error:
        return [f"{args.sta}: {error.strerror}"]
    with open(log) as handle:
        lines = handle.read().splitlines()
    faults = [line for line in lines if MESSAGE.search(line)]
    if result.returncode != 0:
        faults.append(f"the timer stopped with code {result.returncode} ({log})")
    elif not any(line.startswith(f"sdc: read {sdc} ") for line in lines):
        faults.append(f"the timer did not reach the end of the read ({log})")
    return [f"{sdc}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the cell library of each corner")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    missing = [path for path in args.sdc + [args.netlist, args.sram_lib, args.script] + args.liberty
               if not os.path.isfile(path)]
    faults = [f"{path} is missing" for path in missing]
    if not missing:
        for sdc in args.sdc:
            found = check(args, sdc)
            print(f"{sdc}: {'read cleanly' if not found else f'{len(found)} faults'}")
            faults += found
    for fault in faults[:20]:
        print(f"  {fault}")
    print("CHECK PASS sdc" if not faults else f"CHECK FAIL sdc: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
