R82 and R83: release 1.8, the count synchronizer's ECO
======================================================

Release 1.7 (R78, R81) took the counts' synchronizer out of the fabric
reset and was laid out anew from synthesis. Global placement put twice
release 1.6's cells at the top of the channel between lower coefficient
columns 0 and 1, and the global routes ended 417, 439 and 28 tracks over,
where release 1.6's (R77) ended 6, 10 and 24. A change of 36 reset pins and
two flops needs no new placement, so release 1.8 makes the same change as
an ECO on R77's routed database (*Punata-RDT specification*, *ECO for
release 1.8*).

``rtl/`` and release 1.6's two configurations went back to commit 9c95032.
R82 started from a copy of the build folder of an earlier rebuild of R77's
layout, which make found current, and R83 rebuilt that layout from an empty
``build/`` byte for byte (``6_2_final.def`` md5 b1179ad3...). The RTL change is ``eco/count_sync.patch``, applied to a copy
in ``build/eco`` and synthesized there (36,665 cells, as in R78).

R82: the stage and its sign-off
-------------------------------

R82 ran the stage in the working clone at 8 threads. The first trial
stopped at the removal of the empty reset leaf, since a cell marked
dont_touch cannot be destroyed. The stage now clears dont_touch on each
cell that it removes. The second trial ran to the end in about two minutes:

.. code-block:: text

   count sync eco: 3 synchronizer flops of fabric_reset_net_0_0 on count_sync_tie_0
   count sync eco: 11 synchronizer flops of fabric_reset_net_0_1 on count_sync_tie_1
   count sync eco: 10 synchronizer flops of fabric_reset_net_0_2 on count_sync_tie_2
   count sync eco: 6 synchronizer flops of fabric_reset_net_0_3 on count_sync_tie_3
   count sync eco: 2 synchronizer flops of fabric_reset_net_0_4 on count_sync_tie_4
   count sync eco: 4 synchronizer flops of fabric_reset_net_0_6 on count_sync_tie_5
   count sync eco: 15 cells removed: ANTENNA_12 ANTENNA_26 ANTENNA_28 ANTENNA_31 ANTENNA_37 ANTENNA_40 _64441_ fabric_reset_0_1 hold19864 hold19865 hold19949 hold19950 load_slew24396 ...
   count sync eco: count_sync_tie_0 at 516.12 81.60
   count sync eco: wires of 16 nets taken up, 0 more on moved cells
   count sync eco: 0 routing violations at the end
   count sync eco: 0 antenna violations at the end

The ties moved at most 8.6 um in legalization. The incremental global
route of the 16 changed nets asked for 38, 96 and 32 tracks on met1 to met3
and ended with no overflow, so the layout keeps R77's global routes. A
comparison of the two DEF files finds 10 nets with new wiring, the six tie
nets and nine nets gone with the removed cells, which are the 25 rerouted
nets that the frozen check counts. The router moved no other net.

The new scan connection, from ``clamp_previous[0]`` through the hold buffer
that served the removed first settle flop to the scan input of
``overrun_count[1]``, became the block's worst hold path, with +0.078 ns at
ff in the stage's own timing and +0.068 ns in the sign-off's. It meets its
limit, so no delay cell was added. It is listed among the known
weaknesses.

A first run of the frozen check alone named the nine removed cells that it
counts, leaving out the six diodes. They stand in the ``[frozen]`` table
with their reason, and the targets were set from that run and the stage's
trial, with margin, before the whole sign-off run. The whole sign-off of
both ECO configurations, with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 180 s
   figures: cells_added=6 cells_removed=9 cells_resized=0 cells_moved=0 nets_rerouted=25
   SIGNOFF PASS rdt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rdt_100-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks on the ECO's layout (``make eco-check-NAME``), and the
equivalence proof of the ECO's netlist against the patched RTL (``make
eco-equiv``):

.. code-block:: text

   CHECK PASS audit
   CHECK PASS utilization: 48.5% at the start, 51.1% at the end
   CHECK PASS clocks
   CHECK PASS latency: 11 cycles in all 22 runs
   CHECK PASS xcheck
   CHECK PASS scan
   CHECK PASS clock-current
   CHECK PASS supply-current (632918 judged, 0 over, 0 over 0.9; build/checks_eco/supply_current/report.txt)
   CHECK PASS sram-margin

The equivalence proof of the ECO's netlist against the patched RTL passed
(exit 0), and the sign-off's equivalence check proved all 5,294 registers
against the patched copy's synthesis. The clock check finds 46 nets and 307
ends on the fabric reset tree. The scan check shifted chains of 696 flops (0 to 6) and 422 (7). A second
run of the stage after a change of its script gave the same layout
(``7_final.def`` md5 f5abd1de013ba38157016ad58bb19147).

.. list-table::
   :header-rows: 1

   * - figure
     - R77 (release 1.6)
     - R81 (release 1.7)
     - R82 (release 1.8)
   * - global routes, tracks over
     - 6 / 10 / 24
     - 417 / 439 / 28
     - 6 / 10 / 24, none in the ECO's route
   * - setup at ss, 85 / 100 MHz
     - +2.102 / +0.713 ns
     - +2.454 / +0.690 ns
     - +2.102 / +0.713 ns
   * - hold at ff
     - +0.084 ns
     - +0.074 ns
     - +0.068 ns
   * - ``clk`` insertion / skew at ss
     - 3.346 / 0.442 ns
     - 3.464 / 0.441 ns
     - 3.346 / 0.442 ns
   * - SRAM hold at ff, scaled view
     - +0.076 ns
     - +0.018 ns
     - +0.076 ns
   * - power at 85 / 100 MHz
     - 179.1 / 210.8 mW
     - 178.5 / 210.1 mW
     - 179.1 / 210.8 mW
   * - scan chain 7
     - 424 flops
     - 422 flops
     - 422 flops

.. figure:: r82_layout.png
   :width: 480

   Release 1.8's final layout (R82), drawn by ``make eco-finish``.

R83: release run
----------------

R83 is a clean clone of commit 11a142d with an empty ``build/`` at 8
threads. ``make eco-finish eco-synth`` rebuilt release 1.6's layout and the
ECO's layout byte for byte (``6_2_final.def`` md5 b1179ad3...,
``7_final.def`` md5 f5abd1de...). The steps of ``make signoff`` were then
run by hand, two sign-off runs at a time, in place of one ``make signoff``:

.. code-block:: text

   SIGNOFF PASS rdt-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdt_100-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdt-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdt_100-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdt_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK PASS abstract
   pins: 212 in the abstract, 212 with release 1.1's shapes and use
   CHECK PASS abstract against release 1.1

The second pair are the release runs (``--release``, exit 0), the third
the sign-off of release 1.6's layout against R77's recorded figures, and
the last lines come from ``make handoff`` on the ECO's layout. ``make
eco-own-checks`` passed every check, with the same lines as R82.

Two faults of that procedure made three runs go again. Four sign-off runs
at once ran the machine out of memory, and ``rdt_100-eco`` was stopped by
the kernel (exit 137). It was run again alone, and release 1.6's two runs
were started later. Those first ran before ``make finish`` had drawn release
1.6's GDS, which ``make eco-finish`` does not need, so their DRC and LVS
could not run (SIGNOFF FAIL rdt, 28 passed, drc and lvs in error). After
``make finish`` they were run again. ``make signoff`` itself makes
``finish`` first.

``make own-checks`` on release 1.6's layout passed every check as well
(latency 11 cycles in all 21 runs of release 1.6's list, supply current
632,921 segments judged and none over).

Not run or not checked
----------------------

* The router's crosstalk estimate was not read for the ECO's layout.
* The ECO's new scan connection was timed by the sign-off and the stage
  only. The scan check shifts it at zero delay.
* The global routes' overflow row stays open (R77's 6, 10 and 24 tracks),
  so the block is not signed off.
