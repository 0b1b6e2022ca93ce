#!/usr/bin/env python3
"""Run R79: bench cases for the length of a refill stall.

Each case starts at the full input rate with the given d1 and then arms
three jumps on the running curve, each decided a few instants short of the
least lead, so that each refills the window. The bench reports every refill
that leaves after its steady slot ("N cycles after its steady egress").
The cases expect no late refill, so each run ends in BENCH FAIL by design;
only the refill lines are read. Writes tests/cases/probe_NNN and list.txt
under the folder given (default: the current folder).
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as g  # noqa: E402

rm = g.rm


def build_for(d1, shift, short):
    def build(s, phases):
        g.begin(s, phases, 28.25, d1=d1)
        for n in range(3):
            s.arm(g.ahead(s, rm.LEAST_LEAD - short, shift + 0.25 * n, 0x0400_0000), "pending")
            s.stream(60)
            s.settle()
            s.sync()
        s.finish()
    return build


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    bank = g.coefficient_bank()
    os.makedirs(os.path.join(out, "tests", "cases"), exist_ok=True)
    with open(os.path.join(out, "tests", "cases", "coefficients.hex"), "w") as f:
        f.write(g.HEADER)
        for word in bank:
            f.write("%0*x\n" % (8 * rm.COEF_MACROS, word))
    rows = []
    n = 0
    for d1 in (1.0, 1.1, 1.25, 1.4, 1.45, 1.48, 1.49, 1.499):
        for shift in (-150.0, -149.5, -75.3, -40.6, 37.1, 60.85):
            for short in (2, 10):
                name = "probe_%03d" % n
                scenario = g.two_pass(build_for(d1, shift, short), name, 100 + n, bank)
                scenario.write_files(os.path.join(out, "tests", "cases", name))
                rows.append("%s %s %s %s" % (name, d1, shift, short))
                n += 1
    with open(os.path.join(out, "list.txt"), "w") as f:
        f.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
