R71 and R72: release 1.5
========================

R71 is a clean clone of commit 9176cb6, built from an empty ``build/`` at 8
threads. Its layout is R70's byte for byte (``6_2_final.def``, md5
0e4924d8f7d6520b00056783011286b7). R72 is a clean clone of commit 3d95f94,
which differs from 9176cb6 in the clocks check and in documents alone, run
the same way to the end of the release.

.. figure:: r71_layout.png
   :width: 600

   R71's final layout, drawn by ``make finish``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on R71:

.. code-block:: text

   figures: ... power_mw=179.31 period_ns=11.764 setup_slack_ns=2.5309 hold_slack_ns=0.074695 ...
   SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=210.99 period_ns=10 setup_slack_ns=0.76694 hold_slack_ns=0.074695 ...
   SIGNOFF PASS rdt_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK PASS audit
   CHECK PASS utilization: 48.5% at the start, 51.0% at the end
   CHECK FAIL clocks: shift at ss_100C_1v60: the session stopped with code 1 ... Error: check_clocks.tcl, 200 STA-2200; ...
   CHECK PASS latency: 11 cycles in all 21 runs
   CHECK PASS latency: 11 cycles in all 21 runs
   CHECK PASS xcheck
   CHECK PASS scan

The clocks check's new reset report found no release path in shift mode,
where ``test_mode`` selects the synchronizers' bypass, and stopped on the
empty result. Commit 3d95f94 reports the releases as untimed in shift mode
and fails only when they are untimed in the functional mode. With the shift
constraints given as the functional mode it fails as it must:

.. code-block:: text

   CHECK FAIL clocks: the core reset tree's release is untimed in func at ss_100C_1v60; the fabric reset tree's release is untimed in func at ss_100C_1v60

On R71's layout and the sign-off's parasitics it passes:

.. code-block:: text

   corner         mode   tree    nets  ends recovery ns removal ns latest ns earliest ns
   ff_n40C_1v95   func   core     109   205       7.994      0.533     1.621       0.857
   ff_n40C_1v95   func   fabric    47   345      17.817      0.521     1.595       1.394
   ss_100C_1v60   func   core     109   205       5.055      1.653     4.641       2.564
   ss_100C_1v60   func   fabric    47   345      14.960      2.550     4.632       4.051
   tt_025C_1v80   func   core     109   205       7.125      0.845     2.488       1.340
   tt_025C_1v80   func   fabric    47   345      17.065      1.048     2.391       2.091
   CHECK PASS clocks

R72, a clean clone of commit 3d95f94 built the same way, repeated R71's
layout byte for byte (``6_2_final.def``, md5 0e4924d8...) and is the
release run of record. Its ``make signoff SIGNOFF_ARGS=--record`` gave the
same verdicts and figures as R71, and every project check passed:

.. code-block:: text

   SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rdt_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK PASS audit
   CHECK PASS utilization: 48.5% at the start, 51.0% at the end
   CHECK PASS clocks
   CHECK PASS latency: 11 cycles in all 21 runs
   CHECK PASS latency: 11 cycles in all 21 runs
   CHECK PASS xcheck
   CHECK PASS scan

Both release runs of R72 gave SIGNOFF PASS with 30 checks passed (exit 0),
as R71's had, and ``make handoff`` wrote and checked every view of both
grades, with the abstract against release 1.1's reference:

.. code-block:: text

   SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdt_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pins: 212 in the abstract, 212 with release 1.1's shapes and use
   CHECK PASS abstract against release 1.1

``make notes RUN=R72`` wrote the integration notes' tables. R72's two
release runs ran side by side, R71's one after the other.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (R59)
     - release 1.5 (R71)
   * - setup at ss, 85 / 100 MHz
     - +1.668 / +0.231 ns
     - +2.531 / +0.767 ns
   * - worst setup end at 100 MHz
     - core reset recovery into ``coef_macro[3].enable1``
     - the interpolator's Booth products from ``coef_macro[3]``'s capture
       registers; core reset recovery +5.055 ns, no reset end among the
       200 worst
   * - hold at ff
     - +0.043 ns
     - +0.075 ns
   * - removal at ff, core / fabric
     - +0.189 / +0.253 ns
     - +0.533 / +0.521 ns
   * - ``clk`` insertion / skew at ss
     - 3.235 / 0.389 ns
     - 3.363 / 0.459 ns
   * - ``hclk`` insertion / skew at ss
     - 1.882 / 0.259 ns
     - 1.998 / 0.286 ns
   * - clock slew at the registers at tt
     - 118.8 ps
     - 118.3 ps
   * - power, IR drop, 85 / 100 MHz
     - 178.0 / 209.4 mW, 2.09 / 2.47%
     - 179.3 / 211.0 mW, 2.09 / 2.47%
   * - utilization
     - 48.5% to 50.9%
     - 48.5% to 51.0%
   * - global routes, tracks over
     - 12 / 10 / 63
     - 19 / 21 / 28
   * - detailed-route violations, antenna
     - 0, pass
     - 0, pass
   * - scan chains
     - 7 of 696, 1 of 424
     - 7 of 696, 1 of 424

Coverage stays at 99.7% of lines and 99.8% of branches, and the mutants at
27 of 30 and 19 of 20 by the design's own bench (20 of 20 with all benches).
The equivalence check again leaves 6 of 16,485 compare points to random
cycles.

The opening above the host pocket
---------------------------------

.. figure:: r59_congestion_first.png
   :width: 480

   Before: R59's first global route over the opening (x 380 to 720 um,
   y 560 to 820 um).

.. figure:: r71_congestion_first.png
   :width: 480

   After: R71's first global route over the same window, with the held
   corners outlined.

The overflow left the corner of coefficient column 0 and the opening's
middle, and gathered just east of the held corner at the delay buffer and
under the buffer's lower edge. It stays open (``signoff/pending``).

What was not checked
--------------------

* Crosstalk: the router's estimate flagged a core tree branch on the global
  routes in R65, R67 and R69, and no sign-off check reads it.
* Metal density, and the SRAMs' timing at ss and ff (typical view only).
