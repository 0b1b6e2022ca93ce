#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# PIPELINE STAGES
# The first pattern that matches an end register gives its unit and the edge
# of the specification's pipeline table that launches into it.
STAGES = [
    (r"^u_interpolator\..*\.tap\[\d+\]\.(product_|carry_bit)", "interpolator", "5", "Booth products"),
    (r"^u_interpolator\..*\.(partial_word|negate_count)", "interpolator", "6", "carry-save tree"),
    (r"^u_interpolator\..*\.shifted", "interpolator", "7", "final add"),
    (r"^u_interpolator\.filter_[ab]", "interpolator", "8", "rounding and saturation"),
    (r"^u_freq_shift\.mix_lane\[\d+\]\.product_", "NCO and mix", "9", "mix products"),
    (r"^u_freq_shift\.mix_lane\[\d+\]\.mixed", "NCO and mix", "10", "rounding"),
    (r"^u_freq_shift\.lookup", "NCO and mix", "8", "NCO table lookups"),
    (r"^u_freq_shift\.carry_stage", "NCO and mix", "3 to 7", "phases follow the pair"),
    (r"^u_freq_shift\.(accumulator|step|issue_phases)", "NCO and mix", "2", "NCO phases"),
    (r"^u_delay_model\.(pending_|checking|deciding|load_)", "delay model", "load", "load check"),
    (r"^u_delay_model\.", "delay model", "1, 2", "one-cycle loop and pair issue"),
    (r"^u_window\.prefetch", "window", "1", "prefetch ring"),
    (r"^u_window\.", "window", "3, 4", "read data and snapshot"),
    (r"^u_coef_store\.", "coefficient store", "3, 4", "coefficient capture"),
    (r"^u_ingress\.", "ingress", "0, 1", "ingress register and buffer write"),
    (r"^u_egress\.|^out_", "egress", "11", "egress register"),
    (r"^u_host_if\.|^ahb_", "host interface", "hclk", "host port"),
    (r"^u_\w+\..*_gate\.u_cell", "clock gates", "-", "gate enables"),
    (r"^u_(core|fabric)_reset\.", "resets", "-", "reset synchronizers"),
]

# Late cells and nets carry the constraints' 5% derate.
LATE_DERATE = 1.05


def classify(register):
    for pattern, unit, edge, step in STAGES:
        if re.search(pattern, register):
            return unit, edge, step
    return "unmapped", "?", register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ends", required=True, help="the worst ends, one line for each bit, as the timing hook writes them")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    args = parser.parse_args()

    with open(args.ends) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"CHECK FAIL endpoint stages: no end in {args.ends}")
        return 1

    groups = {}
    unmapped = []
    for row in rows:
        try:
            values = {key: float(row[key]) for key in ("slack", "skew", "uncertainty", "launch", "logic", "buffer", "wire")}
        except (KeyError, ValueError) as error:
            print(f"CHECK FAIL endpoint stages: line for {row.get('end')} cannot be read ({error})")
            return 1
        if row.get("check") in ("recovery", "removal"):
            unit, edge, step = "resets", "-", "reset recovery"
        else:
            unit, edge, step = classify(row["register"])
        if unit == "unmapped":
            unmapped.append(row["register"])
        data = values["launch"] + values["logic"] + values["buffer"] + values["wire"]
        values["ocv"] = data * (LATE_DERATE - 1.0) / LATE_DERATE
        groups.setdefault((unit, edge, step), []).append(values)

    print(f"{len(rows)} worst ends at clk {args.period:g} ns, by unit and pipeline edge (ps, means except the worst slack)")
    header = ["unit", "edge", "step", "ends", "worst", "skew", "uncert", "ocv", "logic", "buffer", "wire"]
    print("{:<18} {:>7} {:<32} {:>4} {:>7} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6}".format(*header))
    order = sorted(groups.items(), key=lambda item: min(v["slack"] for v in item[1]))
    for (unit, edge, step), values in order:
        count = len(values)
        mean = {key: sum(v[key] for v in values) / count for key in ("skew", "uncertainty", "ocv", "logic", "buffer", "wire")}
        print("{:<18} {:>7} {:<32} {:>4} {:>7.0f} {:>6.0f} {:>6.0f} {:>6.0f} {:>6.0f} {:>6.0f} {:>6.0f}".format(
            unit, edge, step[:32], count, min(v["slack"] for v in values), mean["skew"], mean["uncertainty"],
            mean["ocv"], mean["logic"], mean["buffer"], mean["wire"]))
    if unmapped:
        print(f"CHECK FAIL endpoint stages: {len(unmapped)} ends in no stage, such as {unmapped[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
