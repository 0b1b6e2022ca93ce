#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LATENCY = re.compile(r"^latency (\S+) (\S+) (\S+) registers (\d+) max (\S+) min (\S+) skew (\S+) latest (\S+) "
                     r"earliest (\S+) mean (\S+) spread (\S+)$")
MACROS = re.compile(r"^macros (\S+) (\S+) (\S+) pins (\d+) max (\S+) min (\S+)$")
SLACK = re.compile(r"^slack (\S+) (\S+) setup (\S+) hold (\S+)$")
SLEW = re.compile(r"^slew (\S+) (\S+) nets (\d+) pins (\d+) worst (\S+) at (\S+)$")
RESET = re.compile(r"^reset (\S+) (\S+) (\S+) nets (\d+) ends (\d+) recovery (\S+) removal (\S+) latest (\S+) "
                   r"earliest (\S+)$")
RESET_UNTIMED = re.compile(r"^reset (\S+) (\S+) (\S+) nets (\d+) ends (\d+) untimed$")
CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b(.*)-clock_path\b(.*)$")
# A limit on the whole design holds at clock pins too, as sign-off reads it.
DESIGN_LIMIT = re.compile(r"^\s*set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]\s*$")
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
    """set_max_transition values of an SDC and the files it sources that hold
    on the clock paths: those given with -clock_path and those on the whole
    design."""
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
            design = DESIGN_LIMIT.match(line)
            if design:
                limits.append(float(design.group(1)))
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


def run(args, script, log, env, done):
    """Runs one session; returns its lines, or None and the reason."""
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=dict(os.environ, **env), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {args.timeout} s ({log})"
    except OSError as error:
        return None, f"{args.openroad}: {error.strerror}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or done not in lines:
        tail = [line for line in lines if line.startswith(("clocks:", "extract:", "Error", "[ERROR"))][-1:]
        return None, f"the session stopped with code {result.returncode} ({log}) {' '.join(tail)}"
    return lines, None


def layout_env(args):
    return dict(DEF_FILE=args.def_file, TECH_LEF=args.tech_lef, CELL_LEF=args.cell_lef, SRAM_LEF=args.sram_lef)


def extract(args, corner, rules):
    spef = os.path.join(args.out, f"{corner}.spef")
    env = dict(layout_env(args), RCX_RULES=rules, SPEF_FILE=spef)
    lines, error = run(args, args.extract_script, os.path.join(args.out, f"extract_{corner}.log"), env,
                       f"extract: {rules} into {spef}")
    return corner, spef, error


def session(args, corner, library, mode, sdc, spef):
    env = dict(layout_env(args), CORNER=corner, MODE=mode, CELL_LIB=library, SRAM_LIB=args.sram_lib, SDC_FILE=sdc,
               SPEF_FILE=spef)
    lines, error = run(args, args.script, os.path.join(args.out, f"{mode}_{corner}.log"), env, f"done {corner} {mode}")
    return corner, mode, lines, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", nargs="+", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=SDC")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--rcx-rules", nargs="+", required=True, help="CORNER=RULES, for corners without a SPEF")
    parser.add_argument("--spef-dir", default="", help="CORNER.spef files to time on in place of own extraction")
    parser.add_argument("--script", required=True)
    parser.add_argument("--extract-script", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk", help="clock held to the latency and skew limits")
    parser.add_argument("--max-latency", type=float)
    parser.add_argument("--max-skew", type=float)
    parser.add_argument("--report", action="store_true", help="print the figures and judge no limit")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failures = []
    try:
        corners = pairs(args.corner, "corner")
        modes = pairs(args.mode, "mode")
        rules = pairs(args.rcx_rules, "rules")
        if not args.report and (args.max_latency is None or args.max_skew is None):
            raise CheckError("--max-latency and --max-skew are needed unless --report is given")
        given = {corner: os.path.join(args.spef_dir, f"{corner}.spef") for corner in corners if args.spef_dir}
        given = {corner: path for corner, path in given.items() if os.path.isfile(path)}
        for corner in corners:
            if corner not in given and not os.path.isfile(rules.get(corner, "")):
                raise CheckError(f"{corner} has neither a SPEF nor extraction rules")
        for path in [args.def_file, args.tech_lef, args.cell_lef, args.sram_lef, args.sram_lib, args.script,
                     args.extract_script] + list(corners.values()) + list(modes.values()):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        sdc_limits = {mode: clock_path_limits(sdc) for mode, sdc in modes.items()}
        kit_limits = {corner: kit_limit(library) for corner, library in corners.items()}
    except (CheckError, OSError) as error:
        print(f"CHECK FAIL clocks: {error}")
        return 1

    # PARASITICS
    # Sign-off's files where they exist, else the layout extracted at each
    # corner with its own rules.
    os.makedirs(args.out, exist_ok=True)
    spefs = dict(given)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        extracted = list(pool.map(lambda corner: extract(args, corner, rules[corner]),
                                  [corner for corner in corners if corner not in given]))
    for corner, spef, error in extracted:
        if error:
            failures.append(f"extraction at {corner}: {error}")
        else:
            spefs[corner] = spef
    for corner in corners:
        source = f"read {given[corner]}" if corner in given else f"extracted with {rules[corner]}"
        print(f"parasitics {corner}: {source}")

    # TIMING
    jobs = [(corner, library, mode, sdc, spefs[corner]) for corner, library in corners.items() if corner in spefs
            for mode, sdc in modes.items()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job), jobs))

    latencies, macros, slacks, slews, resets, untimed = [], [], [], [], [], []
    for corner, mode, lines, error in results:
        if error:
            failures.append(f"{mode} at {corner}: {error}")
            continue
        found = set()
        for line in lines:
            for kind, pattern, into in (("latency", LATENCY, latencies), ("macros", MACROS, macros),
                                        ("slack", SLACK, slacks), ("slew", SLEW, slews), ("reset", RESET, resets),
                                        ("reset", RESET_UNTIMED, untimed)):
                match = pattern.match(line)
                if match:
                    into.append(match.groups())
                    found.add(kind)
        for kind in ("latency", "slack", "slew", "reset"):
            if kind not in found:
                failures.append(f"{mode} at {corner}: the report has no {kind} line")
        if not any(line.startswith("parasitics ") for line in lines):
            failures.append(f"{mode} at {corner}: no parasitics")

    # INSERTION DELAY AND SKEW
    # max, min and skew are late arrivals; mean and spread are sign-off's
    # midway latencies.
    print(f"{'corner':<14} {'mode':<6} {'clock':<5} {'registers':>9} {'max ns':>7} {'min ns':>7} {'skew ns':>8} "
          f"{'mean ns':>8} {'spread ns':>9}")
    judged = 0
    for corner, mode, clock, count, latest, earliest, skew, latest_pin, _, mean, spread in sorted(latencies):
        latest, earliest, skew = float(latest), float(earliest), float(skew)
        print(f"{corner:<14} {mode:<6} {clock:<5} {int(count):>9} {latest:>7.3f} {earliest:>7.3f} {skew:>8.3f} "
              f"{float(mean):>8.3f} {float(spread):>9.3f}")
        if args.report or clock != args.clock or mode != "func":
            continue
        judged += 1
        if latest > args.max_latency:
            failures.append(f"{clock} insertion delay {latest:.3f} ns at {corner}, above {args.max_latency} ns "
                            f"({latest_pin})")
        if skew > args.max_skew:
            failures.append(f"{clock} skew {skew:.3f} ns at {corner}, above {args.max_skew} ns")
    if not args.report and results and judged != len(corners) and not any("func at" in f for f in failures):
        failures.append(f"{args.clock} was timed at {judged} of {len(corners)} corners in func mode")

    # SRAM CLOCK PINS
    if macros:
        print(f"{'corner':<14} {'mode':<6} {'clock':<5} {'SRAM pins':>9} {'max ns':>7} {'min ns':>7}")
    for corner, mode, clock, count, latest, earliest in sorted(macros):
        print(f"{corner:<14} {mode:<6} {clock:<5} {int(count):>9} {float(latest):>7.3f} {float(earliest):>7.3f}")

    # SLACK
    print(f"{'corner':<14} {'mode':<6} {'setup ns':>9} {'hold ns':>8}")
    for corner, mode, setup, hold in sorted(slacks):
        print(f"{corner:<14} {mode:<6} {float(setup):>9.3f} {float(hold):>8.3f}")

    # RESET TREES
    # Delays of each reset tree from its synchronizer's clock pin to the
    # latest and the earliest release at its ends.
    print(f"{'corner':<14} {'mode':<6} {'tree':<6} {'nets':>5} {'ends':>5} {'recovery ns':>11} {'removal ns':>10} "
          f"{'latest ns':>9} {'earliest ns':>11}")
    for corner, mode, tree, nets, ends, recovery, removal, latest, earliest in sorted(resets):
        print(f"{corner:<14} {mode:<6} {tree:<6} {int(nets):>5} {int(ends):>5} {float(recovery):>11.3f} "
              f"{float(removal):>10.3f} {float(latest):>9.3f} {float(earliest):>11.3f}")
    # Only the functional mode must time the releases; shift mode bypasses
    # the synchronizers.
    for corner, mode, tree, nets, ends in sorted(untimed):
        print(f"{corner:<14} {mode:<6} {tree:<6} {int(nets):>5} {int(ends):>5} {'untimed':>11}")
        if mode == "func":
            failures.append(f"the {tree} reset tree's release is untimed in func at {corner}")

    # SLEW ON THE TREE
    print(f"{'corner':<14} {'mode':<6} {'nets':>5} {'pins':>6} {'worst ns':>9} {'limit ns':>9}  pin")
    for corner, mode, nets, pins, worst, pin in sorted(slews):
        worst = float(worst)
        limits = sdc_limits[mode]
        limit = min(limits) if limits else kit_limits[corner]
        source = "SDC" if limits else "Liberty"
        print(f"{corner:<14} {mode:<6} {int(nets):>5} {int(pins):>6} {worst:>9.3f} {limit:>6.3f} {source:<7}  {pin}")
        if not args.report and worst > limit:
            failures.append(f"clock slew {worst:.3f} ns at {pin} ({mode}, {corner}), above the {source} limit {limit} ns")
    for mode, limits in sdc_limits.items():
        if not limits:
            print(f"{mode}: the SDC sets no clock-path slew limit; the tree is held to the Liberty default")

    if failures:
        print(f"CHECK FAIL clocks: {'; '.join(failures)}")
        return 1
    print("REPORT clocks" if args.report else "CHECK PASS clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
