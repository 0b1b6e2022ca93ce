R78 to R81: release 1.7
=======================

Release 1.7 changes the RTL in one place: after a fabric reset alone, the
fabric took the core's overrun and clamp counts into ``OVERRUN_COUNT`` only
at the fifth ``hclk`` edge after ``hresetn`` rose, so the reads whose
address phases ended at the third and fourth edges returned 0 with OKAY.
The counts' synchronizer in ``rdt_host_if`` is no longer reset by the
fabric reset, and the fabric loads the counts as its reference at the first
edge after its reset (commit a8bff6a). The bench case
``test=fabric_first_read`` reads ``OVERRUN_COUNT`` in the first transfer
taken after fabric resets of 100 and 120 ns and ``STATUS`` after one of
80 ns; on release 1.6's RTL it fails with two errors at each period (``make
first-read-on-release-1.6``). The case is the tenth run of the sign-off's
second bench in both configurations, which the sign-off runs in its
coverage and mutants checks, and the latency check runs it in the
simulator at both periods. In R81 it passed in both.

R78 is the layout of the change and its whole sign-off in the working
clone at 8 threads, R80 a study of the global route that stopped at the
reset stage, and R81 the release run, a clean clone of commit 974f32b. R79
is the probe run of *Run R79* (``r79_probes.rst``).

R78 and R81: layout and sign-off
--------------------------------

R81 built from an empty ``build/`` and gave R78's layout byte for byte
(``6_2_final.def`` md5 19849f00482501e3fec02ad6e4a44b93). Synthesis gives
36,665 cells (release 1.6: 37,254), since a small change of the RTL moves
the mapping of the whole netlist.

.. code-block:: text

   SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rdt_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK PASS audit
   CHECK PASS utilization: 48.4% at the start, 50.9% at the end
   CHECK PASS clocks
   CHECK PASS latency: 11 cycles in all 22 runs
   CHECK PASS xcheck
   CHECK PASS scan
   CHECK PASS supply-current (632472 judged, 0 over, 0 over 0.9; build/checks/supply_current/report.txt)
   CHECK PASS clock-current
   CHECK PASS sram-margin

R81's release runs, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` and the same for ``rdt_100``, and ``make
handoff``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdt_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK PASS abstract
   pins: 212 in the abstract, 212 with release 1.1's shapes and use
   reserved tracks: release 1.1 'reserved tracks: 657 on met4, 450 in 5 SRAM x ranges, 207 open, 0 obstructed'; abstract 'reserved tracks: 657 on met4, 450 in 5 SRAM x ranges, 207 open, 0 obstructed'
   CHECK PASS abstract against release 1.1

.. list-table::
   :header-rows: 1

   * - figure
     - R77 (release 1.6)
     - R78 and R81
   * - setup at ss, 85 / 100 MHz
     - +2.102 / +0.713 ns
     - +2.454 / +0.690 ns
   * - hold at ff
     - +0.084 ns
     - +0.074 ns
   * - ``clk`` insertion and skew at ss
     - 3.346 / 0.442 ns
     - 3.464 / 0.441 ns
   * - ``hclk`` insertion and skew at ss
     - 1.979 / 0.312 ns
     - 1.990 / 0.285 ns
   * - clock slew at the registers, tt
     - 108.1 ps
     - 112.6 ps
   * - core recovery at ss (10.0 ns)
     - +4.874 ns
     - +5.232 ns
   * - removal, core, ss / tt / ff
     - +1.565 / +0.813 / +0.510 ns
     - +1.558 / +0.782 / +0.484 ns
   * - removal, fabric, ss / tt / ff
     - +2.532 / +1.046 / +0.522 ns
     - +2.274 / +0.907 / +0.431 ns
   * - power, static drop, 85 / 100 MHz
     - 179.1 / 210.8 mW, 1.98% / 2.34%
     - 178.5 / 210.1 mW, 1.98% / 2.34%
   * - supply current: worst via4, SRAM crossing, met4, met5
     - 0.83, 0.74, 0.78, 0.66
     - 0.83, 0.74, 0.78, 0.66
   * - ring via4 end segments on their nearest cut (not judged)
     - 1.19, 1.04
     - 1.19, 1.05
   * - clock current, worst wire at 100 / 85 MHz, worst cut at 100 MHz
     - 0.86 / 0.79, 0.38
     - 0.85 / 0.785, 0.39
   * - SRAM paths at 100 MHz, scaled views: setup into / from, hold
     - +0.610 / +2.556, +0.076 ns
     - +1.005 / +2.545, +0.018 ns
   * - global routes, tracks over
     - 6 / 10 / 24
     - 417 / 439 / 28
   * - detailed route, antenna
     - 0, pass
     - 0, pass
   * - cells in synthesis, utilization
     - 37,254, 48.5% to 51.1%
     - 36,665, 48.4% to 50.9%
   * - coverage, mutants
     - 99.7% / 99.8%, 27 of 30, 20 of 20
     - 99.7% / 99.8%, 27 of 30, 20 of 20

Global route
------------

The first global route ends 417 tracks over the adjusted capacity on 334
gcell edges (R77: 6 on 5), the second 439 and the one after the routed
repair 28. In the route stage's map of the first route, 309 of the 417
tracks are on vertical edges, and 400 lie in two places: 208 at the top of
the channel between lower coefficient columns 0 and 1 (x 1000 to 1200 um,
y 600 to 800 um), and 192 round the opening above the host pocket, between
the delay buffer's lower edge and column 0's corner, where R77's 6 lay.
Global placement put 352 cells (19% of the area) in the box from (1020,
640) to (1160, 780) um, against 174 (11%) in R77: mostly ``nand2_1`` cells
and flops, 46 of them the frequency shifter's, where R77 had inverters,
and 156 cells in the channel below against 87. The nets between the pocket
and the band number about the same (302 against 309). Detailed routing
ends with 0 violations and the antenna check passes. The row
``global_route_overflow`` in ``signoff/pending`` gives the figures.

.. figure:: r81_congestion_first.png

   R81's first global route from x 300 to 1400 um and y 450 to 950 um
   (``flow/congestion_map.py`` on the route stage's report): cell density in
   grey, overflowing gcell edges in yellow to red, the delay buffer at the
   upper left, lower coefficient columns 0 and 1 at the bottom, the host
   pocket outlined at the lower left.

.. figure:: r81_layout.png

   R81's final layout (``make finish``).

The SRAM paths keep positive slack with the scaled views, but the hold
into ``addr1[2]`` of ``coef_macro[1]`` keeps +0.018 ns at ff with the
view's negative holds taken as zero (R77: +0.076 ns on another address
pin), and ``clk``'s insertion at ss is 3.464 ns against the limit of
3.5 ns (R77: 3.346 ns).

R80: the channels' mouths held sparse
-------------------------------------

R80 held the six mouths of the channels between coefficient columns to 10%
cell density during global placement, as the flow holds the two corners of
the opening (a box from 30 um inside each mouth to 30 um beyond the band's
edge). It stopped at the reset stage: ``reset tree: core_reset_0_41 inside
a keep-out box``, the stage's own check. The reset stage's keep-out moves
did not leave that cell outside the boxes of the opening on this
placement, so the flow can stop there on a placement that it has not met
before. The global route was not reached, and the flow keeps R78's
placement rules.

``make eco``
------------

The timing round on the routed database (``flow/eco.tcl``), which no stage
of the build uses, ran at commit 974f32b on R78's route stage and exited 0:
no setup miss, one hold end mended, worst slack +0.565 ns setup and
+0.108 ns hold on its own extraction, and 1 routing and 19 antenna
violations left, which a layout taking it would have to mend.
