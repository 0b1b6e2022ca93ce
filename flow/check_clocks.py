#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LATENCY = re.compile(r"^latency (\S+) (\S+) (\S+) registers (\d+) max (\S+) min (\S+) skew (\S+) latest (\S+) earliest (\S+)$")
SLEW = re.compile(r"^slew (\S+) (\S+) nets (\d+) pins (\d+) worst (\S+) at (\S+)$")
CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b(.*)-clock_path\b(.*)$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
KIT_LIMIT = re.compile(r"^\s*default_max_transition\s*:\s*([0-9.eE+-]+)\s*;")


class CheckError(Exception):
    pass


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"{what} '{value}' is not NAME=PATH")
        name, path = value.split("=", 1)
        result[name] = path
    return result


def clock_path_limits(path, seen=None):
    """set_max_transition -clock_path values of an SDC and the files it sources."""
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    limits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0]
            source = SOURCE.match(line)
            if source and not source.group(1).startswith("/"):
                limits += clock_path_limits(source.group(1), seen)
                continue
            match = CLOCK_PATH_LIMIT.match(line)
            if match:
                words = [word for word in (match.group(1) + match.group(2)).split() if not word.startswith("-")]
                try:
                    limits.append(float(words[0]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: the clock-path slew limit cannot be read")
    return limits


def kit_limit(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = KIT_LIMIT.match(line)
            if match:
                return float(match.group(1))
            if number > 400:
                break
    raise CheckError(f"{path}: no default_max_transition")


def session(args, corner, library, mode, sdc):
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    env = dict(os.environ, CORNER=corner, MODE=mode, DEF_FILE=args.def_file, CELL_LIB=library,
               SRAM_LIB=args.sram_lib, SDC_FILE=sdc, TECH_LEF=args.tech_lef, CELL_LEF=args.cell_lef,
               SRAM_LEF=args.sram_lef, RCX_RULES=args.rcx_rules)
    spef = os.path.join(args.spef_dir, f"{corner}.spef") if args.spef_dir else ""
    env["SPEF_FILE"] = spef if spef and os.path.exists(spef) else ""
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", args.script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return corner, mode, None, f"timed out after {args.timeout} s ({log})"
    except OSError as error:
        return corner, mode, None, f"{args.openroad}: {error.strerror}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or f"done {corner} {mode}" not in lines:
        tail = [line for line in lines if line.startswith(("clocks:", "Error", "[ERROR"))][-1:]
        return corner, mode, None, f"the timer stopped with code {result.returncode} ({log}) {' '.join(tail)}"
    return corner, mode, lines, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", nargs="+", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=SDC")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--spef-dir", default="")
    parser.add_argument("--script", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk", help="clock held to the latency and skew limits")
    parser.add_argument("--max-latency", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failures = []
    try:
        corners = pairs(args.corner, "corner")
        modes = pairs(args.mode, "mode")
        for path in [args.def_file, args.tech_lef, args.cell_lef, args.sram_lef, args.sram_lib, args.rcx_rules,
                     args.script] + list(corners.values()) + list(modes.values()):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        sdc_limits = {mode: clock_path_limits(sdc) for mode, sdc in modes.items()}
        kit_limits = {corner: kit_limit(library) for corner, library in corners.items()}
    except (CheckError, OSError) as error:
        print(f"CHECK FAIL clocks: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    jobs = [(corner, library, mode, sdc) for corner, library in corners.items() for mode, sdc in modes.items()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job), jobs))

    latencies, slews = [], []
    for corner, mode, lines, error in results:
        if error:
            failures.append(f"{mode} at {corner}: {error}")
            continue
        found_latency = found_slew = False
        for line in lines:
            match = LATENCY.match(line)
            if match:
                latencies.append((match.group(1), match.group(2), match.group(3), int(match.group(4)),
                                  float(match.group(5)), float(match.group(6)), float(match.group(7)),
                                  match.group(8), match.group(9)))
                found_latency = True
            match = SLEW.match(line)
            if match:
                slews.append((corner, mode, int(match.group(3)), int(match.group(4)), float(match.group(5)),
                              match.group(6)))
                found_slew = True
        if not (found_latency and found_slew):
            failures.append(f"{mode} at {corner}: the report has no latency or slew lines")
        parasitics = [line for line in lines if line.startswith("parasitics ")]
        if not parasitics:
            failures.append(f"{mode} at {corner}: no parasitics")

    # INSERTION DELAY AND SKEW
    print(f"{'corner':<14} {'mode':<6} {'clock':<5} {'registers':>9} {'max ns':>7} {'min ns':>7} {'skew ns':>8}")
    judged = 0
    for corner, mode, clock, count, latest, earliest, skew, latest_pin, _ in sorted(latencies):
        print(f"{corner:<14} {mode:<6} {clock:<5} {count:>9} {latest:>7.3f} {earliest:>7.3f} {skew:>8.3f}")
        if clock != args.clock or mode != "func":
            continue
        judged += 1
        if latest > args.max_latency:
            failures.append(f"{clock} insertion delay {latest:.3f} ns at {corner}, above {args.max_latency} ns "
                            f"({latest_pin})")
        if skew > args.max_skew:
            failures.append(f"{clock} skew {skew:.3f} ns at {corner}, above {args.max_skew} ns")
    if results and judged != len(corners) and not any("func at" in failure for failure in failures):
        failures.append(f"{args.clock} was timed at {judged} of {len(corners)} corners in func mode")

    # SLEW ON THE TREE
    print(f"{'corner':<14} {'mode':<6} {'nets':>5} {'pins':>6} {'worst ns':>9} {'limit ns':>9}  pin")
    for corner, mode, nets, pins, worst, pin in sorted(slews):
        limits = sdc_limits[mode]
        limit = min(limits) if limits else kit_limits[corner]
        source = "SDC" if limits else "Liberty"
        print(f"{corner:<14} {mode:<6} {nets:>5} {pins:>6} {worst:>9.3f} {limit:>6.3f} {source:<7}  {pin}")
        if worst > limit:
            failures.append(f"clock slew {worst:.3f} ns at {pin} ({mode}, {corner}), above the {source} limit {limit} ns")
    for mode, limits in sdc_limits.items():
        if not limits:
            print(f"{mode}: the SDC sets no clock-path slew limit; the tree is held to the Liberty default")

    if failures:
        print(f"CHECK FAIL clocks: {'; '.join(failures)}")
        return 1
    print("CHECK PASS clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
