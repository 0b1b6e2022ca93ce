Runs R32 to R34: release runs of release 1.1
=============================================

Each run is a clean clone of the commit named, with an empty ``build/``
under ``/var/cache``, built and signed off by ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads.

R32: commit 141f7f7
-------------------

The flow of R30 with the clock stage's additions (buffer for an inverter
pair, top load 0.40 pF, guides for the clock nets from a global route of all
nets, close trunks routed again in up to three passes, a last route of what
the guards left). The sign-off failed on one check::

    FAIL  antenna      0 of 1 items passed, 86 s
            fail nets: 13 nets break an antenna rule: ahb_hwdata[25] on met4 at
            input10901/A (ratio 466.31, at most 400.00), in_data[10] on met4 at
            input10914/A (ratio 1030.76, at most 400.00), in_data[11] on met4 at
            input10915/A (ratio 1119.10, at most 400.00) and 10 more
    SIGNOFF FAIL rdt (not signed off): 28 passed; failed: antenna

DRC, LVS, slack, electrical, clocks and the rest passed. The 13 nets are
signal port nets, each held (dont_touch) with only its input buffer, which
legalization had moved up to 145 um from the pin; the router leaves the
antenna violations of held nets (ANT-9406). The own checks on the same
layout (``make own-checks``)::

    CHECK FAIL audit: 66 clock trunks violations
    CHECK FAIL clocks: clk insertion delay 3.675 ns at ss_100C_1v60, above 3.5 ns
      (u_delay_model.pending_d2[36]$_DFF_P_/CLK); clk skew 0.741 ns at
      ss_100C_1v60, above 0.6 ns
    CHECK PASS utilization, latency, xcheck, scan

The guides from a global route of all nets cut the signals' first global
route to 250 tracks over on 108 edges (R30: 411 on 271), but led the trunks
through the gcells that the signals crowd: on the clock wires alone the tree
read 3.113 ns and 0.431 ns of skew, and with the signals 3.675 and 0.741 ns.
Commit d231207 takes them out again; commit 81af300 lifts the hold on signal
port nets while antennas are repaired, and commit 9f8b76e gives the antenna
stage two more rounds (on R32's routed database the stage then ended with 0
violations in the router's count).

R33: commit d231207
-------------------

Stopped in the route stage once R32's antenna failure was read, since its
flow had the same hold on the port nets. Its clock stage read 3.097 ns and
0.420 ns of skew at ss on the clock wires, with 22 trunks still close after
the fourth count.

R34: the release run
--------------------

A clean clone of commit 9f8b76e, built from an empty ``build/`` through the
antenna stage with ``make signoff SIGNOFF_ARGS=--record``. Its sign-off
failed on one check::

    FAIL  antenna      0 of 1 items passed, 88 s
            fail nets: 3 nets break an antenna rule: _00606_ on met3 at
            clk_L0_496/A (ratio 1493.15, at most 400.00), clk_L1_605_net on
            met3 at clk_L0_603/A (ratio 442.52, at most 400.00),
            clk_top_628_net on met3 at
            u_coef_store.coef_macro[0].u_capture1_gate.u_cell/CLK (ratio
            688.06, at most 400.00)

The three nets are trunks, which are fixed wire and held after the clock
stage, so the router's antenna cure left them. That sign-off was stopped
after the antenna check. Commit 7b4e5a9 adds the final stage
(``flow/trunk_antenna.tcl``), which frees such trunks, lets the repair give
them a diode, routes them again and fixes them once more. The same clone was
brought to 7b4e5a9 (a fast-forward, no local change to the flow) and ``make
signoff SIGNOFF_ARGS=--record`` was run again; only the stages whose inputs
changed ran (the final stage, the GDS, the picture and the sign-off). That
sign-off passed DRC (1,464 s), LVS, antenna and every other check but one::

    FAIL  electrical   17 of 19 items passed, 116 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst
            u_coef_store.coef_macro[4].u_capture0_gate.u_cell/SCE 0.7871 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst
            u_coef_store.coef_macro[4].u_capture0_gate.u_cell/SCE 0.7871 ns (at most 0.75)
    SIGNOFF FAIL rdt (not signed off): 28 passed; failed: electrical

The pin's net comes from ``scan_en`` and ``test_mode`` through an OR gate
and six inverters, which the stages time as constants. Commit 711e058 gives
the final stage a buffer, midway from the driver, for every input in the two
ports' forward cone that breaks the slew limit with the ports free (one
pin), and the clone was brought to 711e058 and signed off a third time in
the same way. This departs from a build from an empty ``build/`` for the
final stage; a clean build of 711e058 was not run for lack of time.

Layout figures (route-stage log, final stage log, ``make audit``):

* Clock stage: clk latest 3.097 ns, earliest 2.677 ns (skew 0.420 ns) at ss
  on the clock wires alone; 22 trunks still closer than 0.6 um to another
  clock net after the third repair pass.
* Global route: first 363 tracks over on 229 edges, second 285 on 139, the
  routed repair's incremental routes up to 40 on 36; no rule dropped
  (no GRT-0273). 325 of the first route's 363 tracks lie where the pocket
  meets the opening, at the delay buffer's south-east corner
  (``r34_congestion_first.png``).
* 0 trunks and 0 tree cells changed between the clock stage and the end of
  the route stage.
* Final stage: 3 trunks with antenna violations before, 0 after; one
  input under ``scan_en`` and ``test_mode`` buffered; 0 routing violations.
* Audit (``make audit`` on the final layout): 155 faults, 13 shapes off met3
  and met4 in ``hclk_free_4_net`` (jogs to met2 beside the straps) and 142
  shapes closer than 0.6 um in 15 nets, mostly trunks along the north row's
  lower edge (y 1,297 um) against the vias of signals at the SRAM pins and
  at the pocket's corner; 0 reserved-track uses, 0 padding faults. Before
  the last final stage (antenna diodes only) it was 119.
* ``hclk`` tree nets reach at most x 574.7 um and y 661.5 um, below the
  delay buffer (663.2 um) and west of column 0 (631.7 um).

.. figure:: r34_congestion_first.png
   :width: 600

   Overflow of R34's first global route per gcell (yellow 1 track, red 10
   or more) over the nine SRAMs, drawn by ``flow/congestion_map.py``.

.. figure:: r22_congestion_last.png
   :width: 600

   For comparison, release 1.0 (run R22): the last congestion report that
   run kept, that of the routed repair's incremental routes (1,433 tracks
   on 948 edges by the map's count), concentrated in the old 84 um opening
   and along column 0.

Third sign-off (commit 711e058), ``make signoff SIGNOFF_ARGS=--record``::

    PASS  antenna      1 of 1 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  lvs          10 of 10 items passed, 759 s
    PASS  drc          3 of 3 items passed, 1399 s
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK FAIL audit: 155 clock trunks violations
    CHECK PASS utilization: 47.9% at the start, 50.2% at the end
    CHECK FAIL clocks: clk insertion delay 3.600 ns at ss_100C_1v60, above 3.5 ns
      (u_host_if.u_access_handshake.response_held[8]$_DFF_P_/CLK); clk skew 0.611 ns
      at ss_100C_1v60, above 0.6 ns
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

Recorded figures (``runs/signoff.csv``): setup +0.639 ns, hold +0.063 ns,
173.2 mW, 429,417 um2 of cells, 3.48 m of wire; 30,477 cells. The ir check
gives 2.09% (37.6 mV) on VDD and 1.90% on VSS; the clocks check's sharp
edges 121.3 ps at tt (at most 150). ``make clocks``: ``clk`` 3.600 / 2.989
ns (skew 0.611) at ss, 2.038 / 1.672 (0.366) at tt, 1.384 / 1.125 (0.258) at
ff; ``hclk`` 2.611 / 2.059 (0.551) at ss; worst tree slew 0.405 ns at ss.
Scan: eight chains (653, 654 x 6 and 424 flops), all three patterns pass.

``make tree-budget`` (sign-off's ss parasitics) puts the latest register in
the host interface's response bank: root 0.366 ns, five top inverters
1.841, the clock gate 0.526, a bank driver 0.446, the leaf and its wire
0.420.

``make handoff`` (exit 0): rdt.gds 99,652,934 bytes, rdt.lef 124,253,
rdt.v 5,712,761, rdt_func.sdc 92,937, rdt_shift.sdc 93,037, Liberty ss
510,042 / tt 569,998 / ff 577,302, SPEF ss 71,346,563 / tt 69,980,154 / ff
68,767,427, audit.txt 2,562. Checks: parasitics, abstract (207 reserved
tracks open, 0 obstructed, 2.09 million shapes covered, antenna areas equal
on 212 pins), SDC and the timing views at each corner pass. ``make notes
RUN=R34`` wrote the integration notes' tables.

Release run, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` in the same clone, after ``make signoff``:
::

    PASS  lvs          10 of 10 items passed, 678 s
    PASS  drc          3 of 3 items passed, 1265 s
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

with exit status 0.
