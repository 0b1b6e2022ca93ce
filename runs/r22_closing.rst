R22: closing run, SIGNOFF PASS
==============================

Run R22 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean
clone of commit 19a952f, with an empty ``build/`` (a link to a new folder
under ``/var/cache``). It rebuilt synthesis, layout and picture, ran the
whole sign-off with ``--record`` (which wrote ``runs/signoff.csv``), and
then the project's own checks. Its layout equals run R21's: the route and
antenna stages report the same clock figures and slacks to the last digit.

Sign-off
--------

Excerpt of the sign-off's summary (timings are seconds from the start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  bench        15 of 15 items passed, 33 s
    PASS  crossings    9 of 9 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  macros       7 of 7 items passed, 127 s
    PASS  corners      12 of 12 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  gatesim      22 of 22 items passed, 171 s
    PASS  constrained  19 of 19 items passed, 185 s
    PASS  clocks       16 of 16 items passed, 185 s
    PASS  exceptions   3 of 3 items passed, 186 s
    PASS  sdc          23 of 23 items passed, 188 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 198 s
    PASS  power        4 of 4 items passed, 239 s
    PASS  ir           2 of 2 items passed, 369 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  rtl          7 of 7 items passed, 405 s
    PASS  lvs          10 of 10 items passed, 836 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures: setup slack +0.382 ns (func, ss), hold slack +0.115 ns
(func, ff), 30,477 synthesized cells, cell area 425,252 um2, utilization
51.0%, 171.96 mW on the workload, static drop 1.90% (34.3 mV), 0 router
violations, 0 DRC violations.

Notes of the sign-off that bear on what it proved, as it printed them:

* ``equiv``: "not a full proof: 7 of 15600 compare points rest on 20000
  random cycles" (``u_interpolator.filter_lane[0].negate_count[0..2]`` and
  four more); scan outputs are not compared, and only with ``scan_en`` = 0.
* ``routing``: "nets with a non-default rule were held to the LEF's
  spacing, not to that rule's"; the project's audit holds the trunks to the
  rule, and fails (below).
* ``drc``: "density was not checked"; metal fill and density are left to the
  chip.
* ``mutants``: survivors 14, 16 and 17, as in run R11.
* SRAM timing and power rest on the kit's typical-only view and are
  estimates.

Own checks
----------

``make own-checks`` after the sign-off::

    CHECK FAIL audit: 915 clock trunks violations
    CHECK PASS utilization: 47.9% at the start, 50.1% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

Excerpt of the audit (``build/rdt/audit.txt``)::

    reserved tracks: 31763 signal and clock shapes on met4 checked, 0 on a reserved track, 0 supply shapes on a reserved track
    clock trunks: 1272 clock nets from clk and hclk, 617 trunks, 655 leaf nets (43 of them drive clock gates and no register or SRAM)
    clock trunks: 617 carry a rule of 0.60 um spacing on met3 and met4, 0 do not
    clock trunks: 22712 trunk shapes, 21 off met3 and met4 beyond 1.5 um of a pin, in 7 nets
    clock trunks: 7353 trunk shapes on met3 and met4 outside pin access (4855 at pin access), 894 closer than 0.60 um to another net, in 23 nets
      hclk_L1_17_net wire on met4 (511.990, 605.350, 512.290, 676.375) is 0.300 um from _00814_ (via)
      clk_L1_587_net wire on met3 (461.460, 662.545, 466.165, 662.845) is 0.300 um from _01298_ (via)
    padding: 1169 instances of 37 listed cells, 0 with a neighbour closer than 0.46 um, 0 unplaced
    CHECK FAIL audit: 915 clock trunks violations

The clock check (``make clocks`` on the sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion, ns
     - skew, ns
   * - ss_100C_1v60
     - clk
     - 3.385
     - 0.538
   * - ss_100C_1v60
     - hclk
     - 2.274
     - 0.465
   * - tt_025C_1v80
     - clk
     - 1.962
     - 0.350
   * - tt_025C_1v80
     - hclk
     - 1.277
     - 0.245
   * - ff_n40C_1v95
     - clk
     - 1.347
     - 0.247
   * - ff_n40C_1v95
     - hclk
     - 0.846
     - 0.146

The worst slew on the tree is 0.504 ns at ss against the 0.75 ns limit; the
sign-off's sharp-edge bar at the registers (150 ps at tt) is met, its worst
being 123.9 ps.

What stays open
---------------

* Clock trunks: 915 audit faults (the row ``audit_trunks``); cause and
  attempts in ``r14_clock_tree.rst``.
* Global-route overflow: 17 tracks over the cut capacity after the first
  global route, 168 after the second, and up to 1,573 in the routed repair's
  incremental routes, each on edges that the router itself reports as having
  free tracks (the row ``global_route_overflow``).

.. figure:: ../doc/layout.png
   :width: 600

   Final layout of run R22, drawn by ``make finish``.
