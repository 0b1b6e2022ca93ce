#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import liberty
from sram_scaled_views import ViewError, sram_tables

PIN = re.compile(r"^pin (clock|input|output) (\S+) (.*)$")
PATH = re.compile(r"^path (from|into) (setup|hold) (\S+) (\S+) (\S+) (.*)$")
WORST = re.compile(r"^worst setup (\S+) hold (\S+)$")
DERATE = re.compile(r"^derate (cells|sram) early (\S+) late (\S+)$")
SRAMS = re.compile(r"^srams (\d+) (\S+)$")
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers\.$")
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers\.$")
CHECK_OF = {"slow": "setup", "fast": "hold"}


class CheckError(Exception):
    pass


def pair(value, what):
    if "=" not in value:
        raise CheckError(f"{what} '{value}' is not NAME=VALUE")
    return value.split("=", 1)


# SESSIONS
def run_session(args, grade, period, role, corner, library, view, sram_lib, out):
    name = f"{corner}_{view}"
    log = os.path.join(out, f"{name}.log")
    env = dict(os.environ, GRADE=grade, CORNER=corner, VIEW=view, LAYOUT=layout(args, grade), CELL_LIB=library,
               SRAM_LIB=sram_lib, SRAM=args.sram, SDC_FILE=args.sdc, SPEF_FILE=spef(args, grade, corner),
               SRAM_DERATE="sdc" if view == "typical" else "cells", PATH_COUNT=str(args.paths),
               DERATE_SDC=os.path.join(out, f"{name}.sdc"), CLK_PERIOD_NS=period, FUNC_PERIOD_NS=period)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", args.script]
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"{grade} {corner} {view}: timed out after {args.timeout} s ({log})"
    except OSError as error:
        return None, f"{args.openroad}: {error.strerror}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or f"done {grade} {corner} {view}" not in lines:
        tail = [line for line in lines if line.startswith(("sram margin:", "Error", "[ERROR"))][-1:]
        return None, f"{grade} {corner} {view}: the session stopped with code {result.returncode} ({log}) {' '.join(tail)}"
    try:
        return parse_session(lines, log, role, time.time() - started), None
    except CheckError as error:
        return None, f"{grade} {corner} {view}: {error}"


def layout(args, grade):
    return os.path.join(args.signoff_dir, grade, "layout", "final.odb")


def spef(args, grade, corner):
    return os.path.join(args.signoff_dir, grade, "parasitics", f"{corner}.spef")


def parse_session(lines, log, role, seconds):
    session = {"log": log, "role": role, "seconds": seconds, "clock": {}, "input": {}, "output": {}, "paths": [],
               "derate": {}}
    for line in lines:
        match = PIN.match(line)
        if match:
            kind, name, values = match.groups()
            try:
                session[kind][name] = [float(value) for value in values.split()]
            except ValueError:
                raise CheckError(f"unreadable line '{line}' in {log}")
            continue
        match = PATH.match(line)
        if match:
            kind, check, slack, start, end, rest = match.groups()
            rest = rest.split()
            try:
                if kind == "from" and len(rest) == 4:
                    path = dict(out_pin=rest[0], out_edge=rest[1], out_arrival=float(rest[2]), clock_pin=rest[3])
                elif kind == "into" and len(rest) == 2:
                    path = dict(end_edge=rest[0], margin=float(rest[1]))
                else:
                    raise ValueError
                path.update(kind=kind, check=check, slack=float(slack), start=start, end=end)
            except ValueError:
                raise CheckError(f"unreadable line '{line}' in {log}")
            session["paths"].append(path)
            continue
        for key, pattern in (("worst", WORST), ("srams", SRAMS), ("unannotated", UNANNOTATED),
                             ("partial", PARTIAL)):
            match = pattern.match(line)
            if match:
                session[key] = match.groups()
        match = DERATE.match(line)
        if match:
            session["derate"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for key in ("worst", "srams", "unannotated", "partial"):
        if key not in session:
            raise CheckError(f"the session's log has no {key} line ({log})")
    if set(session["derate"]) != {"cells", "sram"}:
        raise CheckError(f"the session's log lacks a derate line ({log})")
    for kind in ("clock", "input", "output"):
        if not session[kind]:
            raise CheckError(f"no SRAM {kind} pin in {log}")
    for kind in ("from", "into"):
        if not any(path["kind"] == kind and path["check"] == CHECK_OF[role] for path in session["paths"]):
            raise CheckError(f"no {CHECK_OF[role]} path {kind} an SRAM in {log}")
    session["worst"] = tuple(float(value) for value in session["worst"])
    return session


# TABLE POINTS
def table_point(session):
    """Medians of the SRAM pins' slews and loads, with their ranges."""
    clocks = [max(values[0], values[1]) for values in session["clock"].values()]
    inputs = [max(values[0], values[1]) for values in session["input"].values()]
    loads = [values[0] for values in session["output"].values() if values[0] > 0]
    if not clocks or not inputs or not loads:
        raise CheckError(f"no SRAM slews or loads in {session['log']}")
    return {"clock_slew": statistics.median(clocks), "data_slew": statistics.median(inputs),
            "load": statistics.median(loads),
            "ranges": {"clock_slew": [min(clocks), max(clocks)], "data_slew": [min(inputs), max(inputs)],
                       "load": [min(loads), max(loads)]},
            "counts": {"clock_pins": len(clocks), "input_pins": len(inputs), "loaded_outputs": len(loads)}}


# SRAM FIGURES
def arcs_by_pin(groups):
    found = {}
    for role, items in groups.items():
        for pin, related, kind, table_kind, table in items:
            found[(pin.split("[")[0], role, table_kind)] = (related, kind, table)
    return found


def figure(path, session, arcs):
    """The SRAM figure in a path, the typical view's figure at the same slews
    and load, the multiple now and the multiple at which the slack is zero."""
    side = 0 if path["check"] == "setup" else 2
    if path["kind"] == "from":
        instance, pin = path["out_pin"].rsplit("/", 1)
        table_kind = "cell_rise" if path["out_edge"] == "^" else "cell_fall"
        related, kind, table = arcs[(pin.split("[")[0], "clock_to_output", table_kind)]
        clock = session["clock"].get(path["clock_pin"])
        if clock is None or path["clock_pin"] != f"{instance}/{related}":
            raise CheckError(f"the path from {path['out_pin']} has no clock pin {instance}/{related}")
        edge = 1 if kind == "falling_edge" else 0
        slew = clock[side + edge]
        arrival = clock[4 + side + edge]
        load = session["output"].get(path["out_pin"], [0.0])[0]
        typical = table.lookup({"input_net_transition": slew, "total_output_net_capacitance": load})
        value = path["out_arrival"] - arrival
        zero = value + path["slack"] if path["check"] == "setup" else value - path["slack"]
        point = f"clock slew {slew:.3f} ns, load {load:.4f} pF"
    else:
        instance, pin = path["end"].rsplit("/", 1)
        table_kind = "rise_constraint" if path["end_edge"] == "^" else "fall_constraint"
        related, kind, table = arcs[(pin.split("[")[0], path["check"], table_kind)]
        clock = session["clock"].get(f"{instance}/{related}")
        data = session["input"].get(path["end"])
        if clock is None or data is None:
            raise CheckError(f"no slew at {instance}/{related} or {path['end']}")
        edge = 1 if kind.endswith("falling") else 0
        slew = clock[side + edge]
        data_slew = data[side + (0 if path["end_edge"] == "^" else 1)]
        typical = table.lookup({"related_pin_transition": slew, "constrained_pin_transition": data_slew})
        value = path["margin"]
        zero = value + path["slack"]
        point = f"clock slew {slew:.3f} ns, data slew {data_slew:.3f} ns"
    result = dict(path, figure=value, typical=typical, zero_figure=zero, table=table_kind, point=point,
                  now=None, zero=None, note="")
    if abs(typical) < 1e-6:
        result["note"] = "the typical figure is zero"
        return result
    result["now"] = value / typical
    result["zero"] = zero / typical
    if typical > 0 and zero <= 0:
        result["note"] = f"zero slack would need {zero:+.3f} ns, so it is met at any scale"
    elif typical < 0:
        result["note"] = f"the typical figure is negative, and zero slack needs {zero:+.3f} ns"
    return result


# REPORT
def fmt(value, digits=3, sign=True):
    if value is None:
        return "-"
    value += 0.0
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def ratio_line(label, entry):
    point = ", ".join(f"{name.replace('_', ' ')} {value:.4g}" for name, value in entry["point"].items())
    when = f" when {entry['when']}" if entry["when"] else ""
    return (f"  {label:<30} {entry['ratio']:6.3f}  {entry['cell']} {entry['related']}->{entry['pin']} "
            f"{entry['timing_type']} {entry['table']}{when}, at {point}: {entry['typical']:.4f} ns at tt, "
            f"{entry['corner']:.4f} ns")


def write_report(args, grades, corners, results, views, points, signoff, risks, elapsed):
    lines = ["SRAM timing margin at the corners", ""]
    lines += [f"SRAM {args.sram}, typical view {args.sram_lib}",
              f"constraints {args.sdc}, netlist for the ratios {args.netlist}",
              f"cells {corners['slow'][0]} {corners['slow'][1]}", f"      {corners['fast'][0]} {corners['fast'][1]}",
              f"      {corners['typical'][0]} {corners['typical'][1]} (ratios only)",
              f"{len(results)} sessions in {elapsed:.0f} s, {args.jobs} at a time, one thread each", ""]
    typical = next(session for key, session in sorted(results.items()) if key[2] == "typical")
    cells, sram = typical["derate"]["cells"], typical["derate"]["sram"]
    lines += ["Each grade is timed at ss for setup and at ff for hold, on the sign-off's layout and parasitics, with",
              "propagated clocks, on-chip variation and the constraints' own derates, as the timer holds them",
              f"(cells {cells[0]:.2f} early and {cells[1]:.2f} late). The typical run keeps the typical view and "
              f"its {sram[0]:.2f}/{sram[1]:.2f}",
              "derate on the SRAM, as the sign-off does. The scaled run replaces the view by one scaled with the",
              "flip-flops' corner ratios and gives the SRAM the cells' derate. Hold figures stay typical in the ss",
              "view and setup figures in the ff view, and the SRAM's minimum period and pulse width are typical in",
              "both. The typical view is the flow's run-time copy, which differs from the kit's view that the",
              "sign-off reads only by the pin slew limit that it leaves out.", ""]

    shown = None
    for grade, period in grades:
        ratios = views[grade]
        if shown and points[grade] == points[shown] and ratios["ratios"] == views[shown]["ratios"]:
            lines += [f"SCALED VIEWS OF {grade} ({period} ns)", "",
                      f"  The same table points, ratios and scaled figures as {shown}.", ""]
            continue
        shown = grade
        lines += [f"SCALED VIEWS OF {grade} ({period} ns)", ""]
        for corner in (corners["slow"][0], corners["fast"][0]):
            point = points[grade][corner]
            ranges, counts = point["ranges"], point["counts"]
            lines.append(f"  {corner} table point, medians of the typical {corner} session: "
                         f"clock slew {point['clock_slew']:.4f} ns ({counts['clock_pins']} SRAM clock pins, "
                         f"{ranges['clock_slew'][0]:.3f} to {ranges['clock_slew'][1]:.3f}), "
                         f"data slew {point['data_slew']:.4f} ns ({counts['input_pins']} SRAM inputs, "
                         f"{ranges['data_slew'][0]:.3f} to {ranges['data_slew'][1]:.3f}), "
                         f"load {point['load']:.4f} pF ({counts['loaded_outputs']} loaded SRAM outputs, "
                         f"{ranges['load'][0]:.4f} to {ranges['load'][1]:.4f})")
        lines.append("  Each table is read inside its own index range, by bilinear interpolation.")
        lines.append(f"  flip-flops and clock gates of the netlist: {', '.join(ratios['cells'])}")
        found = ratios["ratios"]
        lines += ["", f"  {'figure':<30} {'ratio':>6}  source",
                  ratio_line("ss clock-to-output (largest)", found["slow_clock_to_output"]),
                  ratio_line("ss setup (largest)", found["slow_setup"]),
                  ratio_line("ff clock-to-output (smallest)", found["fast_clock_to_output"]),
                  ratio_line("ff hold (smallest)", found["fast_hold_smallest"]),
                  ratio_line("ff hold (largest)", found["fast_hold_largest"]), ""]
        lines.append(f"  The ss view's clock-to-output delays and output transitions are multiplied by "
                     f"{found['slow_clock_to_output']['ratio']:.3f}, its setup figures by "
                     f"{found['slow_setup']['ratio']:.3f}; the ff view's delays and transitions by "
                     f"{found['fast_clock_to_output']['ratio']:.3f}.")
        lines.append(f"  A setup table whose tt figure lies below {ratios['setup_floor_ns']} ns, or changes sign "
                     f"between corners, is left out, since such a figure is the small difference of the data and "
                     f"clock paths inside the cell and its ratio does not follow the cell's speed "
                     f"({len(ratios['setup_left_out'])} left out, {ratios['setup_kept']} kept).")
        for entry in sorted(ratios["setup_left_out"], key=lambda entry: -abs(entry["ratio"]))[:5]:
            lines.append(ratio_line("  left out", entry))
        lines.append(f"  Hold tables follow the same rule at {ratios['hold_floor_ns']} ns "
                     f"({len(ratios['hold_left_out'])} left out, {ratios['hold_kept']} kept).")
        for entry in sorted(ratios["hold_left_out"], key=lambda entry: -abs(entry["ratio"]))[:5]:
            lines.append(ratio_line("  left out", entry))
        lines.append(f"  A positive SRAM hold "
                     f"would grow by {ratios['hold_factor']:.3f}, the ratio furthest from one. All "
                     f"{ratios['sram_negative_hold_entries']} of the view's {ratios['sram_hold_entries']} hold "
                     f"entries are negative and are taken as zero, so the ff view's hold figures are 0.")
        spread = ratios.get("spread", {})
        if spread:
            lines.append("  Over the ranges of slew and load above, the chosen ratios would span: " + "; ".join(
                f"{key.replace('_', ' ')} {low:.3f} to {high:.3f}" for key, (low, high) in spread.items()) + ".")
        lines.append("")

    lines += ["SESSIONS", "",
              f"  {'grade':<8} {'corner':<13} {'view':<8} {'SRAM derate':>12} {'cell derate':>12} "
              f"{'setup ns':>9} {'hold ns':>8} {'unannotated':>11} {'s':>4}  log"]
    for (grade, corner, view), session in sorted(results.items()):
        lines.append(f"  {grade:<8} {corner:<13} {view:<8} {session['derate']['sram'][0]:>5.2f}/{session['derate']['sram'][1]:<6.2f} "
                     f"{session['derate']['cells'][0]:>5.2f}/{session['derate']['cells'][1]:<6.2f} "
                     f"{session['worst'][0]:>+9.3f} {session['worst'][1]:>+8.3f} "
                     f"{session['unannotated'][0]:>11} {session['seconds']:>4.0f}  {session['log']}")
    lines += ["  unannotated: drivers without parasitics, as the timer counts them (a driver without a wire has",
              "  none).", ""]

    lines += ["WHOLE BLOCK AGAINST THE SIGN-OFF", "",
              f"  {'grade':<8} {'figure':<16} {'sign-off':>9} {'typical':>9} {'change':>8} {'scaled':>9} {'change':>8}"]
    # Four places, to show how close the typical run comes to the sign-off.
    for grade, _ in grades:
        for role, check, index in (("slow", "setup", 0), ("fast", "hold", 1)):
            corner = corners[role][0]
            own = signoff[grade][role]
            typical = results[(grade, corner, "typical")]["worst"][index]
            scaled = results[(grade, corner, "scaled")]["worst"][index]
            lines.append(f"  {grade:<8} {check + ' at ' + corner[:2]:<16} {own:>+9.4f} {typical:>+9.4f} "
                         f"{typical - own:>+8.4f} {scaled:>+9.4f} {scaled - typical:>+8.4f}")
    lines += ["  sign-off: the worst slack of its own session of that corner (report.json); typical: this check's",
              "  session with the sign-off's view and derate; the first change is typical less sign-off, the second",
              "  scaled less typical.", ""]

    for grade, period in grades:
        for role in ("slow", "fast"):
            corner = corners[role][0]
            check = CHECK_OF[role]
            lines += [f"SRAM PATHS OF {grade}, {check.upper()} AT {corner}", ""]
            for view in ("typical", "scaled"):
                session = results[(grade, corner, view)]
                for kind in ("from", "into"):
                    what = "clock-to-output" if kind == "from" else check
                    lines.append(f"  {view} view, paths {kind} an SRAM ({what} in the path)")
                    lines.append(f"    {'slack':>7} {'figure':>7} {'typical':>7} {'now':>6} {'zero':>6}  start -> end")
                    for path in session["figures"]:
                        if path["kind"] != kind or path["check"] != check:
                            continue
                        note = f"  ({path['note']})" if path["note"] else ""
                        lines.append(f"    {path['slack']:>+7.3f} {path['figure']:>7.3f} {path['typical']:>7.3f} "
                                     f"{fmt(path['now'], 2, False):>6} {fmt(path['zero'], 2, False):>6}  "
                                     f"{path['start']} -> {path['end']}{note}")
                    lines.append("")
            lines += ["  figure: the SRAM's figure as timed in the path (ns); typical: the typical view's figure at",
                      f"  the path's own slews and load; now and zero: the figure as a multiple of the typical one, as",
                      f"  timed and where the slack would reach zero, the SRAM's derate included.", ""]

    lines += ["RISKS", ""]
    lines += [f"  risk: {risk}" for risk in risks] or ["  none: every figure above is met"]
    lines += ["", "NOT CHECKED", "",
              "  Only the functional mode is timed. The scaled views are estimates: the SRAM's own corner",
              "  behaviour is unknown, and the ratios are those of the kit's flip-flops. The multiple at zero slack",
              "  holds the rest of the path as timed, and leaves out that a slower output edge would also slow the",
              "  first cell after the SRAM.", ""]
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", nargs="+", required=True, help="GRADE=PERIOD_NS")
    parser.add_argument("--signoff-dir", required=True, help="folder of the sign-off's outputs by grade")
    parser.add_argument("--slow", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--fast", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--typical", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--views-script", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--setup-floor", type=float, default=0.1)
    parser.add_argument("--hold-floor", type=float, default=0.1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()

    try:
        grades = [pair(value, "grade") for value in args.grade]
        corners = {role: pair(value, role) for role, value in
                   (("slow", args.slow), ("fast", args.fast), ("typical", args.typical))}
        needed = [args.sram_lib, args.netlist, args.sdc, args.script, args.views_script] + \
                 [path for _, path in corners.values()]
        for grade, period in grades:
            float(period)
            needed += [layout(args, grade), os.path.join(args.signoff_dir, grade, "report.json")]
            needed += [spef(args, grade, corners[role][0]) for role in ("slow", "fast")]
        for path in needed:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        library, _ = liberty.read_library(args.sram_lib)
        _, groups = sram_tables(library, args.sram_lib)
        arcs = arcs_by_pin(groups)

        # SIGN-OFF FIGURES
        signoff = {}
        for grade, _ in grades:
            with open(os.path.join(args.signoff_dir, grade, "report.json")) as handle:
                figures = json.load(handle).get("figures", {})
            keys = {"slow": f"setup_slack_func_{corners['slow'][0]}_ns", "fast": f"hold_slack_func_{corners['fast'][0]}_ns"}
            if not all(key in figures for key in keys.values()):
                raise CheckError(f"{args.signoff_dir}/{grade}/report.json lacks {' or '.join(keys.values())}")
            signoff[grade] = {role: float(figures[key]) for role, key in keys.items()}
    except (CheckError, ViewError, ValueError, OSError) as error:
        print(f"CHECK FAIL sram-margin: {error}")
        return 1

    failures = []
    results = {}
    os.makedirs(args.out, exist_ok=True)
    jobs = min(args.jobs, 4)

    # TYPICAL VIEW
    # The sign-off's own view and derate. These sessions also give the slews
    # and loads at the SRAM pins, where the flip-flops' tables are read.
    def batch(view, sram_libs):
        work = []
        for grade, period in grades:
            folder = os.path.join(args.out, grade)
            os.makedirs(folder, exist_ok=True)
            for role in ("slow", "fast"):
                corner, cell_lib = corners[role]
                work.append((grade, period, role, corner, cell_lib, view, sram_libs[(grade, corner)], folder))
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            done = list(pool.map(lambda job: (job, run_session(args, *job)), work))
        for job, (session, error) in done:
            if error:
                failures.append(error)
            else:
                results[(job[0], job[3], view)] = session

    batch("typical", {(grade, corners[role][0]): args.sram_lib for grade, _ in grades for role in ("slow", "fast")})

    # SCALED VIEWS
    views, points, scaled = {}, {}, {}
    for grade, _ in grades:
        if failures:
            break
        folder = os.path.join(args.out, grade)
        points[grade] = {corners[role][0]: table_point(results[(grade, corners[role][0], "typical")])
                         for role in ("slow", "fast")}
        with open(os.path.join(folder, "points.json"), "w") as handle:
            json.dump(points[grade], handle, indent=1)
        command = [args.python, args.views_script, "--view", args.sram_lib, "--netlist", args.netlist,
                   "--typical", "=".join(corners["typical"]), "--slow", "=".join(corners["slow"]),
                   "--fast", "=".join(corners["fast"]), "--points", os.path.join(folder, "points.json"),
                   "--setup-floor", str(args.setup_floor), "--hold-floor", str(args.hold_floor),
                   "--out", os.path.join(folder, "views")]
        log = os.path.join(folder, "views.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read().splitlines()
        if result.returncode != 0:
            failures.append(f"{grade}: the scaled views were not written ({log}) {' '.join(text[-1:])}")
            continue
        with open(os.path.join(folder, "views", "ratios.json")) as handle:
            views[grade] = json.load(handle)
        for item in views[grade]["views"].values():
            scaled[(grade, item["corner"])] = item["path"]

    # SCALED RUN
    if not failures:
        batch("scaled", scaled)

    # FIGURES
    risks = []
    if not failures:
        try:
            for key, session in results.items():
                session["figures"] = [figure(path, session, arcs) for path in session["paths"]]
        except (CheckError, KeyError, ValueError) as error:
            failures.append(f"an SRAM figure cannot be read: {error}")
    if failures:
        print(f"CHECK FAIL sram-margin: {'; '.join(failures)}")
        return 1

    for (grade, corner, view), session in sorted(results.items()):
        role = session["role"]
        check = CHECK_OF[role]
        for name, value in zip(("setup", "hold"), session["worst"]):
            if value < 0:
                risks.append(f"{grade} {corner} {view} view: the block's worst {name} slack is {value:+.3f} ns")
        for path in session["figures"]:
            if path["check"] == check and path["slack"] < 0:
                risks.append(f"{grade} {corner} {view} view: {check} slack {path['slack']:+.3f} ns on the path "
                             f"{path['kind']} an SRAM, {path['start']} -> {path['end']}")

    elapsed = time.time() - started
    lines = write_report(args, grades, corners, results, views, points, signoff, risks, elapsed)

    # SUMMARY
    summary = {"sram": args.sram, "typical_view": args.sram_lib, "seconds": round(elapsed, 1), "grades": {}}
    for grade, period in grades:
        entry = {"period_ns": float(period), "signoff": signoff[grade], "points": points[grade],
                 "ratios": {key: {name: value[name] for name in ("ratio", "cell", "pin", "related", "timing_type",
                                                                  "table", "point", "typical", "corner")}
                            for key, value in views[grade]["ratios"].items()},
                 "hold_factor": views[grade]["hold_factor"], "sessions": {}}
        for role in ("slow", "fast"):
            corner = corners[role][0]
            for view in ("typical", "scaled"):
                session = results[(grade, corner, view)]
                check = CHECK_OF[role]
                entry["sessions"][f"{corner}_{view}"] = {
                    "check": check, "worst_setup_ns": session["worst"][0], "worst_hold_ns": session["worst"][1],
                    "sram_derate": session["derate"]["sram"], "cell_derate": session["derate"]["cells"],
                    "unannotated_drivers": int(session["unannotated"][0]),
                    "sram_paths": [{name: path[name] for name in ("kind", "slack", "start", "end", "figure",
                                                                   "typical", "now", "zero", "zero_figure", "note")}
                                   for path in session["figures"] if path["check"] == check]}
        summary["grades"][grade] = entry
    summary["risks"] = risks
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    for grade, _ in grades:
        for role in ("slow", "fast"):
            corner = corners[role][0]
            check = CHECK_OF[role]
            for view in ("typical", "scaled"):
                session = results[(grade, corner, view)]
                worst = min(path["slack"] for path in session["figures"] if path["check"] == check)
                print(f"{grade} {corner} {view:<7} block {check} {session['worst'][0 if check == 'setup' else 1]:+.3f} ns, "
                      f"worst SRAM path {worst:+.3f} ns")
    for risk in risks:
        print(f"risk: {risk}")
    print(f"report {os.path.join(args.out, 'report.txt')}")
    print("CHECK PASS sram-margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
