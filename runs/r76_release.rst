R76 and R77: release 1.6
========================

R76 is a clean clone of commit 46c1b52 and R77 a clean clone of the release
commit 9c95032, each built from an empty ``build/`` at 8 threads, then
``make signoff SIGNOFF_ARGS=--record``, the release runs of both
configurations side by side, and ``make handoff``. The two commits differ
only in the floorplan check, which no stage and no sign-off check reads,
and both layouts are R75's byte for byte (``6_2_final.def`` md5
b1179ad3ac6b629785c804588b2595f5). The landing CI of 46c1b52 had stopped in
that check, which read the feed landing at x 30.82 um, exactly 0.30 um from
a reserved track, as on the track.

.. code-block:: text

   SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rdt_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK PASS audit
   CHECK PASS utilization: 48.5% at the start, 51.1% at the end
   CHECK PASS clocks
   CHECK PASS latency: 11 cycles in all 21 runs
   CHECK PASS xcheck
   CHECK PASS scan
   CHECK PASS supply-current (632921 judged, 0 over, 0 over 0.9; build/checks/supply_current/report.txt)
   CHECK PASS clock-current
   CHECK PASS sram-margin

Supply current density
----------------------

The 100 MHz grade's currents scaled to ff by 1.0446 (220.16 mW at ff
against 210.76 mW at tt, each SRAM at 9.5 mW in both), against the average
limits derated by 0.6802:

.. code-block:: text

   layer  net   ratio       mA  limit mA          size  place (um)
   met1   VSS    0.23    0.212     0.914       0.48 um  2104.96, 1292.00 to 2111.86, 1292.00
   met4   VDD    0.78    5.768     7.401       1.60 um  1603.56, 76.16 to 1603.56, 81.60
   met5   VDD    0.66    7.346    11.068       1.60 um  611.47, 61.63 to 626.47, 61.63
   via    VSS    0.34    0.333     0.986   5 of 5 cuts  2104.96, 1292.00
   via2   VSS    0.25    0.333     1.306   4 of 4 cuts  2104.96, 1292.00
   via3   VSS    0.25    0.333     1.306   4 of 4 cuts  2104.96, 1292.00 to 2104.96, 1296.53
   via4   VDD    0.83    1.400     1.694   1 of 1 cuts  1603.56, 1272.96 to 1603.56, 1276.03

.. list-table::
   :header-rows: 1

   * - figure
     - R72 (release 1.5)
     - R76 and R77
   * - worst via4 (a crossing in R72, a single cut below it now)
     - 4.43 (7.50 mA on 1 cut)
     - 0.83 (1.40 mA on 1 cut)
   * - worst SRAM crossing
     - 4.43, 26 crossings over
     - 0.74 (7.53 mA on 2 x 3 cuts), none over
   * - met4 / met5
     - 0.77 / 0.67
     - 0.78 / 0.66
   * - static drop at 85 / 100 MHz
     - 2.09% / 2.47%
     - 1.98% / 2.34%
   * - feed points at 100 MHz, total / worst, each rail
     - 117.2 / 4.49 mA
     - 117.1 / 4.28 mA

Clock current density
---------------------

.. code-block:: text

   GRADE rdt_100 (clk 10 ns, hclk 20 ns)
   layer   ratio   wire      mA limit mA     size    C pF  tr ns  net, place (um)
   mcon    0.310      -   0.076    0.245    1 cut  0.3888 0.1768  clk_top_786_net (495.650, 1059.610) li1-met1
   met1    0.860  1.597   0.928    1.079  0.26 um  0.3881 0.1775  clk_top_751_net (621.990, 805.970)-(622.150, 805.970)
   via     0.384      -   0.076    0.197    1 cut  0.3888 0.1768  clk_top_786_net (495.650, 1059.610) met1-met2
   met2    0.801  1.603   0.931    1.162  0.28 um  0.3888 0.1768  clk_top_786_net (495.650, 1059.610)-(495.650, 1059.780)
   met3    0.306      -   0.931    3.041  0.30 um  0.3888 0.1768  clk_top_786_net (493.580, 1059.780)-(495.650, 1059.780)
   met4    0.306      -   0.930    3.041  0.30 um  0.3884 0.1768  clk_top_786_net (493.580, 1059.100)-(493.580, 1059.780)

The worst wires are 0.16 um jogs on met1 and met2 under the via pads above
the ``clkinv_16`` trunk drivers, judged at the pads' 0.26 and 0.28 um. At
the wire's own 0.14 um they would read 1.60, which the report gives beside
each. At 85 MHz the worst wire reads 0.79 and the worst cut 0.33.

SRAM margin at the corners
--------------------------

.. code-block:: text

   rdt ss_100C_1v60 typical block setup +2.102 ns, worst SRAM path +2.477 ns
   rdt ss_100C_1v60 scaled  block setup +2.102 ns, worst SRAM path +2.374 ns
   rdt ff_n40C_1v95 typical block hold +0.084 ns, worst SRAM path +0.132 ns
   rdt ff_n40C_1v95 scaled  block hold +0.076 ns, worst SRAM path +0.076 ns
   rdt_100 ss_100C_1v60 typical block setup +0.713 ns, worst SRAM path +0.713 ns
   rdt_100 ss_100C_1v60 scaled  block setup +0.610 ns, worst SRAM path +0.610 ns
   rdt_100 ff_n40C_1v95 typical block hold +0.084 ns, worst SRAM path +0.132 ns
   rdt_100 ff_n40C_1v95 scaled  block hold +0.076 ns, worst SRAM path +0.076 ns

The ratios are 2.029 for clock-to-output at ss (``sdfrtp_4``), 1.993 for
setup at ss (``sdfrtp_1``) and 0.633 for clock-to-output at ff. At 100 MHz
the block's worst setup end is now an SRAM input, ``din0[23]`` of
``coef_macro[3]`` from ``u_coef_store.write_data[23]``, which keeps
+0.610 ns with the scaled view. The worst path from an SRAM would reach
zero slack at 8.3 times the typical clock-to-output at 100 MHz and 10.5
times at 85 MHz. The worst SRAM hold path, into ``addr0[3]`` of
``coef_macro[3]``, keeps +0.076 ns with the view's negative holds taken as
zero.

The reset trees' wide drivers are listed and not judged: the highest
peak is 9.24 mA on ``core_reset_net_2_0`` (``buf_12``, 0.116 pF, 0.049 ns
edge at ff).

Other figures
-------------

Setup at ss +2.102 ns (85 MHz) and +0.713 ns (100 MHz), hold at ff
+0.084 ns. ``clk`` 3.346 ns of insertion and 0.442 ns of skew at ss,
``hclk`` 1.979 and 0.312 ns, clock slew at the registers 108.1 ps at tt.
Core reset recovery at ss +4.874 ns, removal core +1.565 / +0.813 /
+0.510 ns and fabric +2.532 / +1.046 / +0.522 ns at ss / tt / ff. Power
179.1 mW and 210.8 mW. Global routes 6, 10 and 24 tracks over, 0
detailed-route violations. Coverage 99.7% of lines and 99.8% of branches,
mutants 27 of 30 and 20 of 20 control mutants (19 of 20 by the design's own
bench).
