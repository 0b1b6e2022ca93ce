Run R40: the regions fenced out the repairs and the hclk tree
=============================================================

R40 is a clean clone of commit 8574372, with an empty ``build/`` under
``/var/cache``, built at 8 threads. The trials before it were built from
run R39's global placement (its ``3_global.odb`` and earlier stages taken
over unchanged) or from a trial's placed tree, at the thread count named;
they are not release runs.

Where R39's overflow came from
------------------------------

R39's first global route ended 341 tracks over the adjusted capacity on 213
gcell edges, 318 of the tracks at the delay buffer's south-east corner
(x 420 to 640 um, y 600 to 700 um): horizontal edges at x 441 to 476 um,
y 627 to 662 um, with 6 to 12 tracks of capacity against 10 to 16 on the
central band's overflowing edges, and vertical edges along the opening just
above the pocket.

* The router's routability check (``check_routability``, tools/README.rst)
  on R39's clock-stage database, with the route stage's guards and
  adjustments, read 161 gcell edges short of tracks; with the guards round
  the fixed trunks taken away, 7; with the trunks' wires taken up as well,
  2. The capacity that the corner lacked was met3 held by trunks and their
  guards: on a trunk's met3 track the guards block both neighbouring tracks.
* 40 clock nets had wire in a 73 by 70 um box at the corner (x 427 to
  500 um, y 600 to 670 um), 18 of them trunks; 26 clock nets crossed
  x = 455 um between y 600 and 662 um, 22 of them on met3, and 18 of the 26
  were ``hclk``'s.
* Every cell of the ``hclk`` tree stood outside the host pocket, on its east
  edge (x 549.7 to 553.8 um, the region ending at 549.4) or along its north
  edge (y 628 to 647 um, the region ending at 627.2), and the leaves stood
  up to 160 um from the centroid of their registers. Counted in R39's stage
  databases: after global placement 61 cells of no group stood inside the
  pocket and 311 in bands along its north and east edges; after the
  placement stage's legalization none inside and 426 in the bands; after
  the clock stage 607. The placers keep a cell of no group out of a region,
  as a fence, although it is made ``INCLUSIVE`` (tools/README.rst), so the
  tree's cells and the repairs' buffers that belong beside the host
  registers were pushed to the pocket's edges, and the tree's trunks met at
  its north-east corner, which is the overflow's corner. Cell area there
  (23 um squares at x 438 to 507 um, y 634 to 657 um) was 53 to 75%.

The change (commit dad0efd): before each legalization, a movable cell of no
group whose centre stands inside a region joins that region's group, so
that it is legalized where the repair or the tree builder put it. The host
pocket keeps the host interface and every ``hclk`` register, as before; the
SRAM pin strips take the cells put inside them too.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - first / second global route, tracks over (edges)
     - session after the repair of limits
     - clock and audit
     - verdict
   * - R39 as built
     - 341 (213) / 261 (135)
     - 17 (17)
     - clk 3.296 / 0.568 ns, hclk 2.559 / 0.508 ns at ss; audit 0
     -
   * - cells inside a region join its group, on R39's global placement, 8
       threads
     - 21 (10) / 50 (45)
     - 44 (43)
     - clk 3.282 / 0.581 ns, hclk 1.952 / 0.378 ns (route stage's
       extraction); ``hclk`` leaves within 11 um of their registers'
       centroid (3.2 um on average); audit 2 faults in one pair of trunks
     - taken (commit dad0efd)
   * - the same at 4 threads
     - 21 (10) / 50 (45)
     - 44 (43)
     - as above
     - the same figures
   * - guards round other trunks open only 0.30 um round a waiting
       trunk's pins from the third close pass on
     - not routed
     - not routed
     - the pair stayed, a trunk left met3 and met4 in alternate passes,
       and after the sixth count one trunk was close and one off its
       layers
     - rejected
   * - a trunk close again after the pass that took it up hands its turn
       to the trunks beside it, which route with the guards closed round
       their pins
     - 21 (10) / 50 (45)
     - 44 (43)
     - 0 trunks close after the second close pass; audit 0 faults; clock figures
       unchanged
     - taken (commit 8574372)
   * - soft placement blockage at the corner (x 453.6 to 508.6 um, y 627.2
       to 663.2 um), on the region change, 4 threads from the floorplan
     - 315 (218) / not read
     - not read
     - not read
     - rejected
   * - soft placement blockage x 453.6 to 528.6 um, y 627.2 to 683.2 um
     - 234 (172) / 430 (369)
     - 26 (26)
     - not read
     - rejected
   * - two column steps (156.4 um) on the region change, 4 threads
     - 397 (320) / 195 (142)
     - 12 (12)
     - clk 2.992 ns on the clock wires alone (2.833 with one step)
     - rejected
   * - first global route of 100 and 200 rounds in place of 50, on the
       first trial's clock-stage database
     - 20 (9) at both
     - -
     - -
     - not taken: one track fewer

The two blockages moved the global placement as a whole, and the overflow
with it: the largest bins of the first blockage's first route lay over the
delay buffer's north pins (66 tracks in six 30 um bins at x 210 to 480 um,
y 1,320 to 1,380 um) and along the south row's outer strip (26 tracks in
three bins at y 30 um). They say nothing about the corner alone.

The pair of the second trial: ``hclk_free_4_net``, a stand-in's trunk, ran
27 um on met3 to the input of ``hclk_trim1_9`` (a ``clkbuf_2`` delay cell)
and ended 0.429 um from the via at its output, on ``hclk_trim1_9_net``.
The audit counts a trunk's wire whole when part of it lies beyond 1.5 um
of its own pins, and the close passes took up the stand-in's trunk each
time, which was routed the same way in four passes. Handed to the delay
cell's output net, the turn put that via on the far side of its pin.

R40: commit 8574372, the release run
------------------------------------

Built from an empty ``build/`` by ``make finish`` (6 minutes), then ``make
signoff SIGNOFF_ARGS=--record``, ``signoff run signoff/rdt.toml --release
--out build/signoff_release`` and ``make handoff`` in the same clone, with
no change to the flow in the clone. Its final DEFs (``6_2_final.def`` and
``6_final.def``) are identical, byte for byte, to the second trial's.

Layout figures (stage logs):

* Legalization: 755 cells joined a region's group at the placement stage,
  304 at the tree stage, 20 and 1 in the clock stage's balance rounds and 4
  at the antenna stage; ``make check-place``: 923 host and ``hclk`` cells,
  0 outside the pocket.
* Clock stage: clk latest 2.833 ns, earliest 2.418 ns, skew 0.415 ns on the
  clock wires alone at ss; hclk 1.862 / 1.512 / 0.350 ns. Close trunks
  after the final trunk route: 2; after the first close pass: 2, one of
  them off met3 and met4, and one trunk handed its turn; after the second:
  none.
* Route stage (GRT-9010): first global route 21 tracks over on 10 edges,
  second 50 on 45, the session after the repair of limits 44 on 43; no
  GRT-0273; the router's crowding warning of R39 (GRT-9012, "2% of the die
  asks for more than detailed routing can fill") does not come. The routed
  repair's sessions began from "global routes already in memory" 2,187 and
  2,084 tracks over (GRT-1276, read off the detailed wires) and added none
  that they could not mend (no GRT-1288). Detailed routing 0 violations;
  0 trunks and 0 tree cells changed since the tree was fixed.

The reports of the three routes, binned by 200 um squares (lower left
corner of each bin, ``flow/congestion_map.py``)::

    first route: 10 edges, 21 tracks          second route: 44 edges, 50 tracks
    y \ x    400   600  ...  2000              y \ x   400  600 ... 1400 1600 2000
    1000       .     .         2               1200      .    .       7    6    9
     600      18     1         .               1000      .    .       .    .   13
                                                800      .    .       .    .    1
                                                600     10    2       .    .    2

    session after the repair of limits: 43 edges, 44 tracks (16 of them
    with usage within the capacity summed over layers)
    y \ x    400   600  1400  1600
    1200       .     .     2     1
     600      17    24     .     .

Sign-off, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS with 29
checks passed (lock, design, size, structure, bench, crossings, grid,
antenna, equiv, parasitics, electrical, slack, macros, corners, coverage,
gatesim, placement, constrained, clocks, exceptions, sdc, power, mutants,
ir, routing, rtl, lvs, drc, goals); frozen, rebuilt, levels, faults and
record not applicable. LVS 606 s, DRC 1,125 s. Figures: setup +0.942 ns,
hold +0.066 ns, 172.6 mW, IR drop 2.09% (37.6 mV, VDD) and 1.89% (VSS),
clock slew at the registers 121.5 ps at tt, 30,467 cells (size check),
wire 3.485 m. The own checks::

    CHECK PASS audit
    CHECK PASS utilization: 47.9% at the start, 50.2% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

``make audit``::

    clock trunks: 1053 clock nets from clk and hclk, 462 trunks (56 of them drive only clock gates), 591 leaf nets
    clock trunks: 32405 trunk shapes, 0 off met3 and met4 beyond 1.5 um of a pin, in 0 nets
    clock trunks: 16707 trunk shapes on met3 and met4 outside pin access (6824 at pin access), 0 closer than 0.60 um to another net, in 0 nets
    padding: 1176 instances of 37 listed cells, 0 with a neighbour closer than 0.46 um, 0 unplaced
    reserved tracks: 0 violations

``make clocks`` (sign-off's parasitics), func mode; shift gives the same
trees::

    corner         mode   clock registers  max ns  min ns  skew ns
    ss_100C_1v60   func   clk        4577   3.282   2.701    0.581
    ss_100C_1v60   func   hclk        424   1.952   1.574    0.378
    tt_025C_1v80   func   clk        4577   1.905   1.498    0.407
    ff_n40C_1v95   func   clk        4577   1.304   1.004    0.300
    ff_n40C_1v95   func   hclk        424   0.732   0.580    0.151
    tree slew 0.465 ns at ss (clk_L0_576/A), limit 0.75

``make tree-budget``: the latest register is in the window's read word
behind a stand-in west of column 0, as in R39: root 0.332 ns, five top
inverters 1.806, the stand-in 0.268, a bank driver 0.417, the leaf and its
wire 0.461 (``clk_L0_552``, whose wire runs along the delay buffer's south
edge and up its east side). The earliest, 2.701 ns, is a delay model
register behind a bypass, a gate, a bank driver and two delay cells.

``make handoff`` (exit 0): rdt.gds 101,310,260 bytes, rdt.lef 113,310,
rdt.v 5,765,081, rdt_func.sdc 89,401, rdt_shift.sdc 89,501, Liberty ss
527,916 / tt 589,912 / ff 608,663, SPEF ss 72,003,710 / tt 70,580,941 / ff
69,294,574, audit.txt 861. Checks: parasitics, abstract (207 reserved
tracks open, 0 obstructed, 2.12 million shapes covered, antenna areas
equal on 212 pins), SDC, the timing views at each corner (func 1,258
tables and shift 1,256, none looser) and the audit pass. ``make notes
RUN=R40`` wrote the integration notes' tables.

Release run, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` in the same clone, after ``make signoff``::

    PASS  antenna      1 of 1 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 83 s
    PASS  lvs          10 of 10 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

with exit status 0.

What stays open
---------------

The global route still overflows its adjusted capacity at every route
(row ``global_route_overflow`` in ``signoff/pending``). After the floorplan
step (R24), the clock-first construction (R28 to R30) and this change at
the cause that the corner showed, what is left is small and spread: the
corner and the opening above the pocket at the first route, single tracks
along the strap pair at x 2,044 um (whose strap-to-rail via pads stand on
met3 in that gcell column) and at the south
mouth of the north row's channel between columns 1 and 2 at the second.
Blockages and a second column step moved the whole global placement and
made it worse. R39's routed-repair session (17 tracks) was lower than
R40's (44).

.. figure:: r40_congestion_first.png
   :width: 600

   Overflow of R40's first global route per gcell (yellow 1 track, red 10
   or more) over the nine SRAMs, drawn by ``flow/congestion_map.py``;
   R39's is ``r39_congestion_first.png``.
