#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)\s*$")


def run_name(path):
    name = os.path.basename(path)
    name = re.sub(r"\.log$", "", name)
    return re.sub(r"^run\.test=", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="*", default=[], help="one log for each run of the bench")
    parser.add_argument("--max-cycles", type=int, required=True)
    args = parser.parse_args()

    failures = []
    latencies = {}
    throughput = None
    for path in sorted(args.logs):
        name = run_name(path)
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        values = []
        for line in lines:
            match = FIGURE.match(line)
            if not match:
                continue
            try:
                value = float(match.group(2))
            except ValueError:
                failures.append(f"{name}: figure line '{line}' cannot be read")
                continue
            if match.group(1) == "latency_cycles":
                values.append(value)
            elif match.group(1) == "samples_per_cycle":
                throughput = (name, value)
        if len(values) != 1:
            failures.append(f"{name}: {len(values)} latency figures, not one")
            continue
        latencies[name] = values[0]

    print(f"{'run':<16} latency (cycles)")
    for name, value in sorted(latencies.items()):
        print(f"{name:<16} {value:g}")
    if throughput:
        print(f"samples per cycle in {throughput[0]}: {throughput[1]:.3f}")

    distinct = sorted(set(latencies.values()))
    if len(distinct) > 1:
        failures.append("latency differs between runs: " + ", ".join(f"{value:g}" for value in distinct))
    if distinct and max(distinct) > args.max_cycles:
        failures.append(f"latency {max(distinct):g} cycles, above {args.max_cycles}")
    if not latencies:
        failures.append("no latency figure in any log")

    if failures:
        print(f"CHECK FAIL latency: {'; '.join(failures)}")
        return 1
    print(f"CHECK PASS latency: {distinct[0]:g} cycles in all {len(latencies)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
