#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout, as the sign-off names it")
    parser.add_argument("--spef", nargs="+", required=True)
    args = parser.parse_args()

    faults = [f"{path} is missing" for path in [args.report, args.def_file] + args.spef if not os.path.isfile(path)]
    if not faults:
        try:
            with open(args.report) as handle:
                inputs = json.load(handle)["inputs"]
        except (ValueError, KeyError) as error:
            inputs = None
            faults.append(f"{args.report} cannot be read ({error!r})")
        if inputs is not None:
            with open(args.def_file, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            if args.def_file not in inputs:
                faults.append(f"the sign-off run of {args.report} did not read {args.def_file}")
            elif inputs[args.def_file] != digest:
                faults.append(f"the sign-off read another {args.def_file} than the one here")
    for fault in faults:
        print(f"  {fault}")
    print("CHECK PASS parasitics" if not faults else f"CHECK FAIL parasitics: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
