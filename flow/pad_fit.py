#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROW = re.compile(r"^(\S+) (flop|sram) (-?\d+\.\d+) (\d+\.\d+) (\d+) (\S+)$")
SUMMARY = re.compile(r"^pad fit: (\d+) flop and (\d+) SRAM clock pins of clk on (\d+) clock nets into (\S+), "
                     r"(\d+) pins left out$")
LEAST_REGISTERS = 100


class CheckError(Exception):
    pass


def run(args, script, log, env, done):
    """Runs one session and returns its lines, of which one must satisfy done."""
    threads = str(max(1, args.threads // 2))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", threads, "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=dict(os.environ, **env), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} timed out after {args.timeout} s ({log})")
    except OSError as error:
        raise CheckError(f"{args.openroad}: {error.strerror}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or not any(done(line) for line in lines):
        tail = [line for line in lines if line.startswith(("pad fit:", "extract:", "Error", "[ERROR"))][-1:]
        raise CheckError(f"{script} stopped with code {result.returncode} ({log}) {' '.join(tail)}")
    return lines


def layout(args, stage, def_file, spef):
    """Extracts the layout where no SPEF is given, then times it; returns the
    table file and the session's lines."""
    layout_env = dict(DEF_FILE=def_file, TECH_LEF=args.tech_lef, CELL_LEF=args.cell_lef, SRAM_LEF=args.sram_lef)
    if spef == "extract":
        spef = os.path.join(args.out, f"{stage}.spef")
        run(args, args.extract_script, os.path.join(args.out, f"{stage}_extract.log"),
            dict(layout_env, RCX_RULES=args.rcx_rules, SPEF_FILE=spef),
            lambda line: line == f"extract: {args.rcx_rules} into {spef}")
    table = os.path.join(args.out, f"{stage}.arrivals")
    env = dict(layout_env, CELL_LIB=args.cell_lib, SRAM_LIB=args.sram_lib, SDC_FILE=args.sdc, SPEF_FILE=spef,
               OUT_FILE=table)
    lines = run(args, args.script, os.path.join(args.out, f"{stage}.log"), env, SUMMARY.match)
    return stage, spef, table, lines


def read_table(path, summary):
    """pin -> (kind, arrival, pad part, pads, leaf); every line must parse and
    the counts must match the session's summary."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = ROW.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unread line '{line[:80]}'")
            pin, kind, arrival, pad, pads, leaf = match.groups()
            rows[pin] = (kind, float(arrival), float(pad), int(pads), leaf)
    flops = sum(1 for row in rows.values() if row[0] == "flop")
    if (flops, len(rows) - flops) != (int(summary.group(1)), int(summary.group(2))):
        raise CheckError(f"{path}: {flops} flops and {len(rows) - flops} SRAM pins against the session's "
                         f"{summary.group(1)} and {summary.group(2)}")
    return rows


def fit(points):
    """Least squares of growth = a * plain + b * pad, with no constant, over
    (plain, pad, growth, leaf) points; returns a, b and their errors."""
    sxx = sum(plain * plain for plain, pad, growth, leaf in points)
    sxy = sum(plain * pad for plain, pad, growth, leaf in points)
    syy = sum(pad * pad for plain, pad, growth, leaf in points)
    sxg = sum(plain * growth for plain, pad, growth, leaf in points)
    syg = sum(pad * growth for plain, pad, growth, leaf in points)
    determinant = sxx * syy - sxy * sxy
    if determinant <= 1e-9 * sxx * max(syy, 1e-12):
        raise CheckError("the fit is singular: too few flops behind delay cells")
    a = (sxg * syy - syg * sxy) / determinant
    b = (syg * sxx - sxg * sxy) / determinant

    # The registers of one leaf share their path and its error, so the
    # errors are summed by leaf (a clustered sandwich estimate). Taken as
    # independent registers, b's error read about a third of this on release
    # 1.3's layout.
    sums = {}
    for plain, pad, growth, leaf in points:
        error = growth - a * plain - b * pad
        sum_plain, sum_pad = sums.get(leaf, (0.0, 0.0))
        sums[leaf] = (sum_plain + plain * error, sum_pad + pad * error)
    mxx = sum(u * u for u, v in sums.values())
    mxy = sum(u * v for u, v in sums.values())
    myy = sum(v * v for u, v in sums.values())
    ixx, ixy, iyy = syy / determinant, -sxy / determinant, sxx / determinant
    var_a = ixx * (ixx * mxx + ixy * mxy) + ixy * (ixx * mxy + ixy * myy)
    var_b = ixy * (ixy * mxx + iyy * mxy) + iyy * (ixy * mxy + iyy * myy)
    return a, b, math.sqrt(var_a), math.sqrt(var_b)


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values)) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-def", required=True, help="the clock stage's layout")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--clock-spef", default="extract", help="SPEF of the clock stage, or 'extract'")
    parser.add_argument("--final-spef", required=True, help="sign-off's slow-corner SPEF, or 'extract'")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lib", required=True, help="slow-corner Liberty")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rcx-rules", required=True, help="slow-corner extraction rules")
    parser.add_argument("--script", default="flow/pad_fit.tcl")
    parser.add_argument("--extract-script", default="flow/extract.tcl")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="split between the two layouts' sessions")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for variable in ("CLK_PERIOD_NS", "FUNC_PERIOD_NS"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        paths = [args.clock_def, args.final_def, args.tech_lef, args.cell_lef, args.sram_lef, args.cell_lib,
                 args.sram_lib, args.sdc, args.rcx_rules, args.script, args.extract_script]
        paths += [spef for spef in (args.clock_spef, args.final_spef) if spef != "extract"]
        for path in paths:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        os.makedirs(args.out, exist_ok=True)

        # SESSIONS
        # The clock stage and the final layout are timed side by side, each
        # on half the threads.
        jobs = [("clock", args.clock_def, args.clock_spef), ("final", args.final_def, args.final_spef)]
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = [pool.submit(layout, args, *job) for job in jobs]
            sessions = [future.result() for future in futures]
        tables = {}
        for stage, spef, table, lines in sessions:
            summary = next(SUMMARY.match(line) for line in lines if SUMMARY.match(line))
            left = [line for line in lines if line.startswith("pad fit:") and "left out" in line and line != summary.group(0)]
            print(f"{stage}: {spef}, {summary.group(1)} flops, {summary.group(2)} SRAM pins, "
                  f"{summary.group(3)} clock nets, {summary.group(5)} pins left out")
            for line in left[:10]:
                print(f"  {line}")
            tables[stage] = read_table(table, summary)
            arrivals = [row[1] for row in tables[stage].values() if row[0] == "flop"]
            if arrivals:
                print(f"  flops latest {max(arrivals):.3f} ns, earliest {min(arrivals):.3f} ns, "
                      f"skew {max(arrivals) - min(arrivals):.3f} ns")

        # JOIN
        # A register whose leaf changed between the stages no longer hangs on
        # the path that was balanced, so it is left out.
        clock, final = tables["clock"], tables["final"]
        only_clock = sorted(set(clock) - set(final))
        only_final = sorted(set(final) - set(clock))
        moved = sorted(pin for pin in set(clock) & set(final) if clock[pin][4] != final[pin][4])
        joined = []
        for pin in sorted(set(clock) & set(final)):
            if pin in moved:
                continue
            kind, arrival, pad, pads, leaf = clock[pin]
            joined.append((pin, kind, arrival - pad, pad, pads, final[pin][1] - arrival, final[pin][2], leaf))
        for what, pins in (("only at the clock stage", only_clock), ("only in the final layout", only_final),
                           ("on another leaf in the final layout", moved)):
            if pins:
                print(f"left out, {what}: {len(pins)} ({' '.join(pins[:3])})")

        # FIT
        flops = [row for row in joined if row[1] == "flop"]
        if len(flops) < LEAST_REGISTERS:
            raise CheckError(f"{len(flops)} flops joined, fewer than {LEAST_REGISTERS}")
        a, b, a_error, b_error = fit([(row[2], row[3], row[5], row[7]) for row in flops])
    except (CheckError, OSError) as error:
        print(f"CHECK FAIL pad fit: {error}")
        return 1

    residual = {row[0]: row[5] - a * row[2] - b * row[3] for row in joined}
    with open(os.path.join(args.out, "pad_fit.tsv"), "w") as handle:
        handle.write("pin\tkind\tplain_ns\tpad_ns\tpads\tgrowth_ns\tfinal_pad_ns\tresidual_ns\n")
        for pin, kind, plain, pad, pads, growth, final_pad, leaf in joined:
            handle.write(f"{pin}\t{kind}\t{plain:.4f}\t{pad:.4f}\t{pads}\t{growth:.4f}\t{final_pad:.4f}\t"
                         f"{residual[pin]:.4f}\n")

    # REPORT
    print(f"{'group':<16} {'pins':>5} {'plain ns':>9} {'pad ns':>7} {'growth ns':>10} {'residual ns':>12} {'rms ns':>7}")
    groups = [("flops", flops), ("flops, no pad", [row for row in flops if row[4] == 0]),
              ("flops, padded", [row for row in flops if row[4] > 0]),
              ("SRAM pins", [row for row in joined if row[1] == "sram"])]
    for name, rows in groups:
        if not rows:
            continue
        count = len(rows)
        print(f"{name:<16} {count:>5} {sum(row[2] for row in rows) / count:>9.3f} "
              f"{sum(row[3] for row in rows) / count:>7.3f} {sum(row[5] for row in rows) / count:>10.3f} "
              f"{sum(residual[row[0]] for row in rows) / count:>12.3f} {rms([residual[row[0]] for row in rows]):>7.3f}")
    share = (a - b) / (1 + b)
    print(f"a {a:.3f} (+/- {a_error:.3f}) ns/ns of clock path without delay cells, "
          f"b {b:.3f} (+/- {b_error:.3f}) ns/ns of delay cell (errors by leaf), "
          f"rms {rms([residual[row[0]] for row in flops]):.3f} ns over {len(flops)} flops, share {share:.3f}")
    print(f"REPORT pad fit: {os.path.join(args.out, 'pad_fit.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
