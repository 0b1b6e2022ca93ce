R61 to R63: the opening above the host pocket
=============================================

Every net between the host pocket and the central band passes the opening
between the delay buffer's east edge and coefficient column 0 in the south
row. Release 1.4's layout (R59) ended its global routes 12, 10 and 63 tracks
over the adjusted capacity, against 4, 8 and 71 for release 1.3, and most of
that overflow lay in this opening. We read R59's layout, then placed three
changes through the route stage. Each run is commit efc031f
with its change in the working tree, built with ``make route THREADS=4``.
The unchanged flow
at 4 threads repeated R59's placement, clock stage and both congestion
reports byte for byte, so R59's figures are the reference.

The opening on R59's layout
---------------------------

The opening is bounded by the buffer's east edge, column 0's west edge
(``coef_macro[4]``), the pocket's north edge and column 0's top edge, which
puts it at x 468.6 to 631.7 um and y 627.2 to 739.1 um. The band starts at
y 745.1 um.
A 36 um strip without pocket cells runs under the buffer between the pocket
and the buffer (y 627.2 to 663.2 um), and an 82 um channel runs down between
the pocket and column 0.

In R59's final layout 422 nets cross the line y = 690 um inside the opening,
223 of them without a pin there. Traced back through the repair buffers to
the register that drives them, 173 come from the host's staging registers,
95 from the coefficient store, 40 from the delay model and 14 from other
host registers. In R59's first global route 300 to 320 nets cross each row of
the opening on met2 and 97 to 118 on met4, about 87% of its tracks on these
layers.

.. list-table:: Nets across y = 690 um in the opening (R59), each counted on every layer it crosses on
   :header-rows: 1

   * - units on the net
     - nets
     - met2
     - met4
     - met3
     - met1
   * - delay model and host
     - 128
     - 98
     - 26
     - 3
     - 2
   * - delay model
     - 85
     - 61
     - 19
     - 4
     - 1
   * - coefficient store
     - 82
     - 57
     - 19
     - 5
     - 1
   * - host
     - 42
     - 31
     - 9
     - 2
     - 0
   * - clock trunks and leaves
     - 26
     - 4
     - 20
     - 1
     - 1
   * - coefficient store and host
     - 15
     - 9
     - 5
     - 1
     - 0
   * - other units and pairs (frequency shifter, window, interpolator,
       resets among them)
     - 44
     - 36
     - 6
     - 1
     - 1
   * - all
     - 422
     - 296
     - 104
     - 17
     - 6

The netlist is flat, so a gate is given the unit of the named registers
nearest to it over the nets. The placement fills the opening to 27%:

.. list-table:: Cells in the opening (R59)
   :header-rows: 1

   * - cells
     - placement (``4_place``)
     - final layout
   * - delay model logic and registers
     - 105, 1,904 um2
     - 106, 1,946 um2
   * - host logic and registers
     - 79, 544 um2
     - 73, 533 um2
   * - frequency shifter logic and registers
     - 36, 394 um2
     - 33, 360 um2
   * - coefficient store logic and registers
     - 19, 375 um2
     - 22, 409 um2
   * - repair buffers (``rebuffer``, ``load_slew``, ``hold``, ``remap``)
     - 180, 1,264 um2
     - 178, 1,257 um2
   * - clock-tree cells and clock gates
     - 24, 201 um2
     - 64, 611 um2
   * - tap cells
     - 215, 269 um2
     - 215, 269 um2
   * - all, density of the opening
     - 658, 27.1%
     - 691, 29.5%

Most of the 60 delay model registers there at the end are its load
registers (``pending_d2``, ``pending_k``, ``pending_x``, ``pending_freq``,
``pending_phase``), which take the staging values. The 174 repair buffers of
the placement came from the timing-driven global placement. The pocket
itself is filled to 4.9%. Its group holds the host's registers and the
``hclk`` sinks but not the host's gates, which carry no unit name, so they are
fenced out with every other cell. At global placement 294 host cells (their
repair buffers counted) and 65 delay model cells stood in the strip under the
buffer, and in the channel 267 delay model, 252 host, 220 frequency shifter
and 131 coefficient store cells.

The first global route ended 12 tracks over on 8 edges, all horizontal and
all on met1, the layer that keeps its 0.45 cut. The split by layer comes
from the router's per-layer report in a rerun of R59's route stage up to its
global routes, on a copy of its clock-stage database, which gave R59's
congestion reports again. The router put its tightest area at (469.2, 662.4)
to (496.8, 690.0) um, 137% of what detailed routing can fill.

Eight tracks lie at the buffer's south-east corner, on the gcell rows at and
under its lower edge (x 441.6 to 469.2 um, y 655.5 to 669.3 um, capacities
19, 3 and 2). There the wires from the strip under the buffer turn north:
host gates at x 398 to 461 um, staging nets to the delay model's load
registers at x 475 to 534 um, and load registers in the strip itself. Four
tracks lie at column 0's north-west corner on the band's lower edge
(x 607.2 to 621.0 um, y 738.3 to 765.9 um), beside the load registers placed
there and the coefficient store's buffers coming up the channel. The second
route ended 10 tracks over, again all on met1, 6 of them at the same two
corners. Of the third route's 63 tracks, on routes read off the detailed
wires, 42 lie in and round the opening.

.. figure:: r59_congestion_first.png
   :width: 600

   R59's first global route over the opening (x 380 to 720 um, y 560 to
   820 um), drawn by ``flow/congestion_map.py`` on the clock stage's
   placement. Grey is the standard cells' share of the area (black empty,
   light grey 50% or more), yellow an overflowing gcell. The outlines are
   the host pocket (lower left) and the pin strips of column 0's west and
   north edges.

The pictures of R59, R61 and R62 were drawn from each run's congestion
report and clock-stage DEF with the same window, the held areas of R61 and
R62 given by ``--box``::

   python3 flow/congestion_map.py --report 6_congestion_1.rpt --def 6_0_clock.def \
       --lef $CELL_LEF build/rdt/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
       --window 380 560 720 820 --scale 12 --outline host_pocket \
       --outline pins_u_coef_store_coef_macro_4_u_macro_u_macro_west \
       --outline pins_u_coef_store_coef_macro_4_u_macro_u_macro_north \
       --png runs/r59_congestion_first.png

Runs
----

Before each run its change was placed in a scratch copy of the build
(floorplan, global placement and placement), to read the placed setup and
the nets that must cross the opening. A net is counted if it has a pin below
y = 700 um west of column 0 and one above that line, cells beside the
buffer's west side left out. R59's global placement has 389 such nets.

**R61** held the whole opening, with the buffer's corner below it and the
band's lower edge above column 0, to 10% cell density during global placement.
A partial blockage over (438.6, 627.2) to (631.7, 775.1) um did this, removed
after global placement because the placement check rejects the taps under it.
The opening was 4.7% filled after placement and 7.6% at the end of the route
stage (R59: 27.1% and 29.5%). Its cells went to the strip, the channel and the
band, and the nets that cross it rose to 459. The first route ended 11 tracks
over, but the second, after the repair on global routes, ended 296 tracks over
on 270 edges (met2 151, met4 89, met1 54, met3 2), 240 of the tracks vertical
across the opening. The router's rounds ended after 28 of 50 with 244 edges
still short of tracks, and its tightest area at (441.6, 662.4) to (469.2,
690.0) um at 177%. The cells in the opening had been carrying nets between its
two ends, and the opening has no tracks to spare for more.

.. figure:: r61_congestion_second.png
   :width: 600

   R61's second global route over the same window; the outline in the
   middle is the area held to 10%.

**R62** holds only the two corners where the nets turn, each 30 um round
the corner (``opening_corner``) and to 10% (``opening_density``), at
global placement: (438.6, 627.2) to (498.6, 693.2) um at the buffer and
(601.7, 709.1) to (661.7, 775.1) um at column 0. The opening between keeps
its cells (25.1% at placement). The corners kept 0.5 pins a gcell against
3.8 and 2.1 in R59, and 409 nets cross. The routes ended 4 tracks over on 4
edges, 9 on 8 and 15 on 15, the first two all on met1, and the tightest area
of the first route is the same corner at 132%. Three of the first route's
tracks are at the buffer's corner, on the rows at and under its lower edge
just east of it (x 462 to 504 um), and one in the ring region near its east
edge (x 545, y 938 um). Of the second route's 9 tracks, 5 are at the
buffer's corner, 1 at column 0's corner, 2 in the ring region and 1 in the
band. At the buffer's corner the host's gates, fenced out of the pocket,
now stand against the held corner's east side (x 499 to 556 um, y 645 to
666 um, 32% dense).

.. figure:: r62_congestion_first.png
   :width: 600

   R62's first global route over the same window, with the two corners held
   to 10% outlined.

**R63** added the host's gates to the pocket's group on top of R62, since
they were the cells left at the buffer's corner. A gate takes the unit of
most of the registers and gates that it drives, found backwards from the
named registers over nets of up to 16 pins, and 287 gates (1,640 um2) went
with the host. Placed setup stayed at +0.641 ns, but the staging registers
spread to the pocket's west end, and 69 cells of the frequency shifter
(``step``, ``accumulator``) and 47 of the delay model followed them up the
buffer's west side (x 12 to 52 um). Their nets went round the buffer's north
edge. The first route ended 400 tracks over on 173 edges, 273 of the tracks
along that edge, and the second stopped the stage (GRT-0116), with up to
297% of what detailed routing can fill at the buffer's south-east corner.

The flow keeps R62's change (commit 6ad1449) and leaves the host's gates out
of the group, with R63's result noted at the pocket. A rebuild from that
commit, whose flow differs from R62's working tree in comments only, gave
R62's placement, routed layout and three congestion reports again.

.. list-table:: Before and after, route stage at 10.0 ns on its own extraction (setup at ss, hold at ff)
   :header-rows: 1

   * - run
     - change
     - global routes 1 / 2 / 3 (tracks)
     - rules dropped
     - nets across the opening (global placement)
     - placed setup
     - route stage setup / hold
     - ``clk`` at ss, latest / skew
   * - R59
     - release 1.4
     - 12 / 10 / 63
     - 0
     - 389
     - +0.658
     - +0.231 / -0.003
     - 3.235 / 0.389
   * - R61
     - opening and both corners held to 10%
     - 11 / 296 / 42
     - 0
     - 459
     - +0.687
     - +0.494 / +0.034
     - 3.298 / 0.444
   * - R62
     - both corners held to 10%
     - 4 / 9 / 15
     - 0
     - 409
     - +0.735
     - +0.271 / +0.084
     - 3.395 / 0.465
   * - R63
     - R62 with the host's gates in the pocket
     - 400 / stopped (GRT-0116)
     - 0
     - 439
     - +0.641
     - not reached
     - not reached

No route dropped a rule (no GRT-0273), and every detailed route of R61 and
R62 ended with 0 violations. The target was no worse than 4, 8 and 71.

Variants that were only placed in the scratch copy, not routed, all raised
the count of nets across the opening:

.. list-table::
   :header-rows: 1

   * - variant
     - nets across the opening
     - placed setup
   * - the opening at 20% in place of 10%
     - 466
     - +0.755
   * - the opening and the whole strip under the buffer at 10%
     - 562
     - +0.522
   * - the strip and the channel beside the pocket at 10%, the opening free
     - 521
     - +0.787
   * - the host's gates in the pocket, nothing held
     - 453
     - +0.619
   * - the pocket up to the buffer's halo, over the strip
     - 553
     - +0.696
   * - the pocket up to the buffer's halo and east to column 0's pin strip
     - 586
     - -0.308

What limits the rest
--------------------

The opening carries about 400 nets across its 163 um whatever the
placement, and its met2 and met4 are nearly 90% taken by them in every run.
Each change that moved cells out of the opening or off the pocket's edges
added nets across it, because the cells that the pocket's fence pushes to
its edges (the host's gates and the load registers of the delay model and
frequency shifter) then stand further from the staging registers or from
the band. R62 only thins the two corners and leaves this balance as it is.
Fewer nets across the opening would take a change of where the staging
values are taken over (for example load registers that the band's side
holds in a region of their own), or more room between the buffer and
column 0, which the frozen floorplan does not give.

Open and unchecked
------------------

* R62's second route ended 9 tracks over against the target of 8 (R59: 10).
  The first and third (4 and 15) meet theirs. We stopped after three runs.
* R62's log holds a fourth GRT-9010 line, 456 tracks on 361 edges, from the
  incremental route of the routed timing repair's round 2, which the repair
  then undid (RCX-0912). It routes against the detailed wires, which
  already exceed the cut capacity by 1,469 tracks (GRT-1276). R59's rounds
  printed no such line.
* ``clk`` ended with 0.465 ns of skew at ss in R62 against 0.389 in R59,
  past the grade's aim of 0.45 ns and within the specification's limit. The
  clock stage left 0.311 ns on the clock wires, and the growth came with the
  signal routes. It was not looked into further.
* R62 was not taken through the antenna and final stages or sign-off.
* The 8 tracks of R59's third route beside the core reset synchronizer
  (x 1,100 to 1,200 um) were not studied.
* The scratch placements and the net count across the opening are guides
  only. R61's count predicted the second route's trouble, but a few
  percent between placements is within their spread.
