Release notes
=============

Punata-RDT (``rdt``) has had nine releases. Release 1.8 at commit 11a142d
is the hand-off. It carries release 1.7's change of the RTL as an ECO on
release 1.6's routed database, and gave SIGNOFF PASS at 85 MHz and at
100 MHz with every project check in release run R83. The row of the global
routes' overflow stays open in ``signoff/pending``, so the block is not
signed off, and the hand-off uses this database, the release layout with
the least overflow. Releases
1.7, 1.6, 1.5 and 1.4 gave SIGNOFF PASS in both grades on their own
layouts, and releases 1.3 and 1.1 at 85 MHz, each with that row open.
Release 1.2 was an ECO that never closed, and release 1.0 passed the
sign-off command with two of the project's own rows open.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - verdict
     - record
   * - 1.8
     - 11a142d
     - R83 (R82 in the working clone)
     - SIGNOFF PASS at 85 and 100 MHz with every own check, the hand-off
     - ``runs/r82_count_sync_eco.rst``
   * - 1.7
     - 974f32b
     - R81 (R78 in the working clone)
     - SIGNOFF PASS at 85 and 100 MHz with every own check, its global
       routes 417, 439 and 28 tracks over
     - ``runs/r78_first_read.rst``
   * - 1.6
     - 9c95032
     - R77 (R76 on 46c1b52)
     - SIGNOFF PASS at 85 and 100 MHz with every own check
     - ``runs/r76_release.rst``
   * - 1.5
     - 3d95f94
     - R72 (R71 on 9176cb6)
     - SIGNOFF PASS at 85 and 100 MHz with every own check
     - ``runs/r71_release.rst``
   * - 1.4
     - 4929605
     - R59 (R57 stopped at antenna)
     - SIGNOFF PASS at 85 and 100 MHz with every own check
     - ``runs/r59_release.rst``
   * - 1.3
     - f974612
     - R52
     - SIGNOFF PASS at 85 MHz with every own check
     - ``runs/r52_release.rst``
   * - 1.2
     - 6cea493 to 3ba57f5
     - R44
     - SIGNOFF OPEN, release run SIGNOFF FAIL, not signed off
     - ``runs/r43_eco_layout.rst``, ``runs/r44_release.rst``
   * - 1.1
     - 21f650d (flow 8574372, RTL a6af16d)
     - R40 (first R34, then R39)
     - SIGNOFF PASS at 85 MHz with every own check
     - ``runs/r40_release.rst``, ``runs/r35_release.rst``,
       ``runs/r32_release.rst``
   * - 1.0
     - 42c069d
     - R22, R23
     - SIGNOFF PASS with the audit and the global-route overflow open
     - ``runs/r22_closing.rst``, ``runs/r23_release.rst``

A signed-off release is rebuilt from its own commit in a clone of its own
with an empty ``build/``, by ``make signoff`` and then ``make handoff``.
Each release below gives its commands. Leave ``SIGNOFF_ARGS`` empty there,
so that the recorded figures in ``runs/signoff.csv`` stay as they are.

Release 1.8
-----------

Release 1.8 is release 1.7's change of the RTL, carried as an ECO on
release 1.6's routed database (*Punata-RDT specification*, *ECO for
release 1.8*). After a fabric reset alone, ``OVERRUN_COUNT`` reads the
core's count in the first transfer taken, as in release 1.7, and the
behaviour at every port is release 1.7's cycle for cycle. The layout is
release 1.6's with six tie cells added and nine cells removed. The stage
routes the 16 nets whose pins change again, and the sign-off's frozen check
counts 25 rerouted nets, those 16 and the nine nets that left with the
removed cells. The router moved no other net.
The layout therefore keeps release 1.6's global routes (6, 10 and 24 tracks
over), where release 1.7's new placement gave 417, 439 and 28.

Changes
~~~~~~~

* ``rtl/`` and the configurations ``signoff/rdt.toml`` and
  ``signoff/rdt_100.toml`` are release 1.6's again, and make rebuilds
  release 1.6's layout from them. Release 1.7's change of ``rdt_host_if``
  is ``eco/count_sync.patch``, which make applies to a copy of the RTL in
  ``build/eco``.
* ``flow/eco_count_sync.tcl`` edits release 1.6's final database. The 36
  flops of the counts' synchronizer keep their places and take six new tie
  cells at their reset pins, one for each leaf of the fabric tree that
  reached them. The third settle flop stays as the single one, and the
  first two go with their hold buffers, the constant's buffer and tie, and
  the one leaf buffer left without a load. Scan chain 7 holds 422 flops.
  Only the 16 nets whose pins change lose their wires and are routed
  again.
* The ECO's own configurations, ``signoff/rdt_eco.toml`` and
  ``signoff/rdt_100_eco.toml``, judge its layout against the patched copy,
  with the second bench's ``test=fabric_first_read``, a ``[frozen]`` table
  from release 1.6's layout and the ECO's own targets. ``make signoff``
  signs off release 1.6's layout and then the ECO's, and ``make handoff``
  writes the views of the ECO's layout.
* The row on a fabric reset alone after counted events (*Punata-RDT
  interface*, *When requests meet*) no longer gives an edge for the
  counts' reference. That edge is given in *Punata-RDT specification*,
  *Resets*.

Release run
~~~~~~~~~~~

R83 is a clean clone of the release commit 11a142d, built from an empty
``build/`` at 8 threads. It rebuilt release 1.6's layout byte for byte
(``6_2_final.def``, md5 b1179ad3...) and the ECO's layout of R82 byte for
byte (``7_final.def``, md5 f5abd1de...). The sign-off gave SIGNOFF PASS
with 30 checks passed in each of release 1.6's configurations and 31 in
each of the ECO's, the record check included, and every project check
passed on both layouts. The release runs of the ECO's configurations gave
SIGNOFF PASS with 31 checks passed (exit 0), and ``make handoff`` wrote and
checked every view of both grades, with the abstract equal to release
1.1's (212 pins, 207 of 657 reserved tracks open). The sign-off steps were
run by hand, two runs at a time, and three of them were run again after
faults of that procedure (``runs/r82_count_sync_eco.rst``).

Closed
~~~~~~

From R83 (R82 gave the same) unless another run is named:

* The first read after a fabric reset alone returns the core's count at
  both periods, in the latency check's simulator runs and in the sign-off's
  coverage runs of both ECO configurations.
* Frozen layout. The ports, pins, pin order, outline, placement and clock
  tree are release 1.6's apart from the nine listed removals. Six cells are
  added, none is moved or resized, and 25 nets count as rerouted, the 16
  routed again and the nine removed (goals 8, 16, 0, 0 and 40). The sign-off's equivalence check proves all 5,294 registers of
  the ECO's netlist equal to the patched copy's synthesis, and its RTL
  check leaves 6 of 16,479 points to random cycles.
* Timing. Setup at ss is +2.102 ns at 85 MHz and +0.713 ns at 100 MHz
  (aim +0.5 ns), hold at ff +0.068 ns in both grades.
* Clocks. ``clk`` has 3.346 ns of insertion and 0.442 ns of skew at ss
  (limits 3.5 and 0.6), ``hclk`` 1.980 and 0.312 ns.
* Reset trees. Core recovery at ss is +4.874 ns at 10.0 ns, and removal is
  met at every corner on both trees (at least +0.510 ns, the core tree at
  ff). The fabric tree has 46 nets and 307 ends.
* Current density. The worst supply via4 stands at 0.83 of the limit and
  the SRAM crossings at 0.74. The worst clock wire stands at 0.86 of the
  RMS limit at 100 MHz (0.79 at 85 MHz), and the worst cut at 0.38.
* SRAM margin. With the scaled views the worst SRAM paths keep +0.610 ns
  of setup at ss at 100 MHz (+2.374 ns at 85 MHz) and +0.076 ns of hold at
  ff, and nothing goes negative in either grade.
* Power is 179.1 mW and 210.8 mW, with a static drop of 1.98% and 2.34%.

Open
~~~~

One target stays open, with its row ``global_route_overflow`` in
``signoff/pending``, so the block is not signed off. The global routes are
release 1.6's, 6, 10 and 24 tracks over round the opening above the host
pocket, and the ECO's incremental route adds none.

Known weaknesses
~~~~~~~~~~~~~~~~

* The worst hold path of the block is now the scan connection that the
  ECO made, from ``clamp_previous[0]`` to the scan input of
  ``overrun_count[1]``. It keeps +0.068 ns at ff, where release 1.6's
  worst hold path kept +0.084 ns. It passes through the one hold buffer
  that served the removed first settle flop, and no delay cell was added.
* ``STATUS``'s live bits are still cleared by the fabric reset, and read
  the core's values in the first transfer only because a fabric reset of
  the minimum 80 ns clears the core's enable, model and pending load before
  ``hresetn`` rises.
* The ECO was checked by the sign-off and the project's checks only. The
  router's crosstalk estimate was not read for this layout.
* Release 1.6's other weaknesses stand. They are the SRAM rings' via4 end
  segments (1.04 and 1.19 on their nearest cut), the supply currents' ff
  scale with each SRAM fixed, the clock check's capacitance spread and
  single edge, the scaled SRAM views, the surviving mutants 14, 16 and 17,
  the untested pass-over of a port-0 word, unchecked metal density and the
  unbounded count of close trunk pairs.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 11a142d with an empty ``build/``, ``make
signoff`` builds release 1.6's layout and the ECO's, gives SIGNOFF PASS in
all four configurations and passes every project check on both layouts,
and ``make handoff`` writes and checks the views of both grades from the
ECO's layout in ``build/handoff/``::

    git clone <repository> rdt-1.8
    cd rdt-1.8
    git checkout 11a142d
    make signoff
    make handoff

Release 1.7
-----------

Release 1.7 changes the RTL in one place and is laid out anew. Release 1.8
carries the same change on release 1.6's layout and replaces it as the
hand-off. After a
fabric reset alone, release 1.6 read 0 from ``OVERRUN_COUNT`` in the first
two transfers that the fabric took (address phases ending at the third and
fourth ``hclk`` edges after ``hresetn`` rose), and the core's count from
the third on. Release 1.7 reads the core's count in the first. The rest of
the behaviour at the ports, the interface's other rows, the die, the core,
the pins, the macro places, both configurations and their limits are
release 1.6's. Release 1.6 stayed the hand-off until this layout gave
SIGNOFF PASS in both grades and passed every project check, which R81
showed.

Changes
~~~~~~~

* ``rdt_host_if``: the synchronizer of the core's overrun and clamp counts
  is not reset by the fabric reset, and the fabric loads the counts as its
  reference at the first edge after its reset, with no change flagged
  (*Punata-RDT interface*, *When requests meet*; design review F3). The
  three-edge settle register is one flop.
* The bench case ``test=fabric_first_read`` reads ``OVERRUN_COUNT`` in the
  first transfer taken after fabric resets of 100 and 120 ns, and
  ``STATUS`` after one of 80 ns. It fails on release 1.6's RTL (``make
  first-read-on-release-1.6``) and is the tenth run of the sign-off's
  second bench in both configurations, which the sign-off runs in its
  coverage and mutants checks; the latency check runs it too.
* The documents correct the scan capture state (``out_valid`` is not
  defined with ``test_mode`` at 1), the edge at which a pending load is
  applied, the set edge of ``STATUS.core_reset``, the clamp at a replaced
  step, pairs before the first sample after a core reset, the length of a
  refill stall (up to seven cycles) and of the load handshake (7 to 8
  ``hclk`` cycles at 85 MHz, 6 to 7 at 100 MHz), the order of the live
  status bits, and the end of a coefficient access cut by a core reset.
  The two lengths come from the probe run R79.

Release run
~~~~~~~~~~~

R81 is a clean clone of the release commit 974f32b, built from an empty
``build/`` at 8 threads. ``make signoff SIGNOFF_ARGS=--record`` gave
SIGNOFF PASS with 29 checks passed in each configuration, and every project
check passed: the audit (0 faults), utilization (48.4% to 50.9%), clocks,
latency (11 cycles in all 22 runs at each period), the four-state check,
scan, supply and clock current density, and the SRAM margin. The release
runs of both configurations gave SIGNOFF PASS with 30 checks passed (exit
0), and ``make handoff`` wrote and checked every view of both grades, with
the abstract equal to release 1.1's (212 pins, 207 of 657 reserved tracks
open). R78, the same flow in the working clone, gave the same layout byte
for byte (``6_2_final.def``, md5 19849f00...).

Closed
~~~~~~

From R81 (R78 gave the same) unless another run is named:

* The first read after a fabric reset alone returns the core's count at
  both periods, in the latency check's simulator runs and in the sign-off's
  coverage runs of both configurations (the sign-off's bench check runs the
  first bench only).
* Timing. Setup at ss is +2.454 ns at 85 MHz and +0.690 ns at 100 MHz
  (aim +0.5 ns), hold at ff +0.074 ns in both grades.
* Clocks. ``clk`` has 3.464 ns of insertion and 0.441 ns of skew at ss
  (limits 3.5 and 0.6), ``hclk`` 1.990 and 0.285 ns.
* Reset trees. Core recovery at ss is +5.232 ns at 10.0 ns, and removal is
  met at every corner on both trees (at least +0.431 ns, the fabric tree
  at ff). No tree cell stands in a keep-out box.
* Current density. The worst supply via4 stands at 0.83 of the limit and
  the SRAM crossings at 0.74; the worst clock wire at 0.85 of the RMS limit
  at 100 MHz (0.785 at 85 MHz) and the worst cut at 0.39.
* SRAM margin. With the scaled views the worst SRAM paths keep +1.005 ns
  of setup at ss at 100 MHz and +0.018 ns of hold at ff, and nothing goes
  negative in either grade.
* Power is 178.5 mW and 210.1 mW, with a static drop of 1.98% and 2.34%.

Open
~~~~

One target stays open, with its row in ``signoff/pending``: the global
routes end 417, 439 and 28 tracks over with no rule dropped (R81), against
release 1.6's 6, 10 and 24. Of the first route's 417 tracks, 208 lie at the
top of the channel between lower coefficient columns 0 and 1, where global
placement put twice release 1.6's cells, and 192 round the opening above
the host pocket. Detailed routing ends with 0 violations. A study that held
the channels' mouths sparse stopped at the reset stage (R80, below).

Known weaknesses
~~~~~~~~~~~~~~~~

* The SRAM hold path into ``addr1[2]`` of ``coef_macro[1]`` keeps +0.018 ns
  at ff with the scaled view, whose negative holds are taken as zero
  (release 1.6: +0.076 ns), and ``clk``'s insertion at ss, 3.464 ns, lies
  0.036 ns under its limit (release 1.6: 3.346 ns).
* Study R80 held the channels' mouths to 10% cell density during global
  placement, and the reset stage stopped with a tree cell inside a keep-out
  box of the opening, by its own check. The stage can therefore stop on a
  placement that it has not met before.
* ``STATUS``'s live bits are still cleared by the fabric reset. They read
  the core's values in the first transfer because a fabric reset of the
  minimum 80 ns clears the core's enable, model and pending load before
  ``hresetn`` rises; a shorter reset is outside the interface.
* The router's crosstalk estimate, which flagged a core tree net on
  release 1.6's global routes, was not read for this layout.
* The weaknesses of release 1.6 that this release does not touch stand:
  the SRAM rings' via4 end segments (1.05 and 1.19 on their nearest cut in
  R81), the supply currents' ff scale with each SRAM fixed, the clock
  check's capacitance spread and single edge, the scaled SRAM views, the
  setup margin's variation between layouts, the equivalence check's 7 of 16,479 points on random cycles,
  the surviving mutants 14, 16 and 17, the untested pass-over of a port-0
  word, unchecked metal density and the unbounded count of close trunk
  pairs.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 974f32b with an empty ``build/``, ``make
signoff`` builds the layout, gives SIGNOFF PASS in both configurations and
passes every project check, and ``make handoff`` writes and checks the
views of both grades in ``build/handoff/``::

    git clone <repository> rdt-1.7
    cd rdt-1.7
    git checkout 974f32b
    make signoff
    make handoff

Release 1.6
-----------

Release 1.6 is a layout release of release 1.5. The RTL, the testbenches,
the behaviour at every port cycle for cycle, the interface, the die, the
core, the pins, the macro places, both configurations and their limits are
release 1.5's. The project gains two current-density checks and a timing
analysis of the SRAM with views scaled to the corners (*Punata-RDT
specification*, *Current density*), and the flow widens the supply
crossings that feed the SRAMs. Release 1.5 stayed the hand-off until this
layout gave SIGNOFF PASS in both grades and passed every project check,
which R77 showed.

Changes
~~~~~~~

* Supply current density (design review finding Y2). ``make
  supply-current`` holds every supply wire and via array to the kit's
  average limit at 100 C, on the 100 MHz grade's currents scaled to ff.
  On release 1.5's layout 26 single via4 cuts at the SRAM crossings failed,
  up to 4.43 times the limit (R72). Each crossing on the met5 pair over an
  SRAM's ring, within 100 um of the SRAM, now has a 2 x 3 array with a
  2.78 um met4 landing and the met5 strap widened away from its partner, as
  grid metal. The plan's 2 x 2 array stays 1.11 times over (study R73).
* Clock current density (Y1, Y4). ``make clock-current`` holds each clock
  wire on met1 to met4 to the RMS limit and each cut to the average limit
  with one direction's current, at both periods. A short jog that lies under
  its via pads is judged at the width of the metal drawn there.
* SRAM margin at the corners (Y3). ``make sram-margin`` times both grades
  with the SRAM's delays scaled by the netlist's flip-flops' corner ratios.
* Reset trees. The reset stage moves a cell out of every keep-out box that
  it stands in and stops if a tree cell is left in one (R74: none of 147).
* Final stage. The repaired nets are routed with guards round the trunks,
  after R74's final stage left three nets 0.365 um from trunks (R75).
* The floorplan check compares reserved-track clearance to the nanometre,
  since a feed's landing beside the delay buffer keeps exactly 0.30 um.

Release run
~~~~~~~~~~~

R77 is a clean clone of the release commit 9c95032, built from an empty
``build/`` at 8 threads. ``make signoff SIGNOFF_ARGS=--record`` gave
SIGNOFF PASS with 29 checks passed in each configuration, and every project
check passed: the audit (0 faults), utilization (48.5% to 51.1%), clocks,
latency (11 cycles in all 21 runs at each period), the four-state check,
scan, supply and clock current density, and the SRAM margin. The release
runs of both configurations gave SIGNOFF PASS with 30 checks passed (exit
0), and ``make handoff`` wrote and checked every view of both grades, with
the abstract equal to release 1.1's (212 pins, 207 of 657 reserved tracks
open).

R76, the same run on commit 46c1b52, came first and gave the same layout
byte for byte (``6_2_final.def``, md5 b1179ad3...) and the same verdicts.
The landing commit's CI then stopped in the floorplan check, which read the
feed landing at x 30.82 um, exactly 0.30 um from a reserved track, as on
the track by rounding. Commit 9c95032 mends that check alone.

Closed
~~~~~~

From R77 (R76 gave the same) unless another run is named:

* Supply current density. The worst supply via4 stands at 0.83 of the
  limit (a single cut 27.6 um below a ring strap), the SRAM crossings at
  0.74, met4 at 0.78 and met5 at 0.66 (release 1.5: via4 4.43).
* Clock current density. The worst clock wire stands at 0.86 of the RMS
  limit at 100 MHz (0.79 at 85 MHz), and the worst cut at 0.38.
* SRAM margin. With the scaled views the worst SRAM paths keep +0.610 ns of
  setup at ss and +0.076 ns of hold at ff at 100 MHz, and nothing goes
  negative in either grade.
* Reset trees. No tree cell stands in a keep-out box. Core recovery at ss
  is +4.874 ns at 10.0 ns, and removal is met at every corner on both trees.
* Timing. Setup at ss is +2.102 ns at 85 MHz and +0.713 ns at 100 MHz
  (aim +0.5 ns), hold at ff +0.084 ns in both grades.
* Clocks. ``clk`` has 3.346 ns of insertion and 0.442 ns of skew at ss
  (limits 3.5 and 0.6), ``hclk`` 1.979 and 0.312 ns.
* Global routes end 6, 10 and 24 tracks over, each at or under release
  1.5's 19, 21 and 28.
* Power is 179.1 mW and 210.8 mW, with a static drop of 1.98% and
  2.34%.

Open
~~~~

One target stays open, with its row in ``signoff/pending``: the global
routes end 6, 10 and 24 tracks over with no rule dropped (R77), none of them
zero. The first route's overflow still lies at the delay buffer's lower
edge, where about 400 nets cross the opening above the host pocket.
Detailed routing ends with 0 violations.

Known weaknesses
~~~~~~~~~~~~~~~~

* The segments of the SRAM rings' 1 x 254 via4 arrays are not judged on
  their own, since the solver's nodes along an array do not follow its
  cuts. Given the one cut nearest each, two end segments read 1.04 and 1.19
  of the limit (R77), while the arrays carry at most 0.13 of theirs. The
  ring bar is the SRAM's own 1.74 um pin and takes one row of cuts only.
* The supply currents are scaled to ff by the power ratio with each SRAM at
  the sign-off's fixed estimate, so only the cells' current grows, and the
  SRAM's own current at ff is unknown.
* The clock check spreads each net's extracted capacitance over its wires
  by layer capacitance, not the extractor's own per-segment figures, and
  takes each net's fastest ff edge for the whole net.
* The SRAM views scaled to the corners are estimates from the flip-flops'
  ratios. The setup ratio depends on the data slew chosen (1.88 to 2.67
  over the observed range), and the SRAM's minimum period and pulse width
  stay typical.
* The reset tree's longest core branch is 426 um as placed (release 1.5:
  390 um), since a cell moved out of overlapping boxes goes further. The
  sign-off's antenna and electrical checks pass.
* The router's crosstalk estimate on the global routes flags one core tree
  net (R76: ``core_reset_net_0_21``, 0.63 of the supply), which the held
  tree keeps from the repairs. No sign-off check reads crosstalk.
* The weaknesses of release 1.5 that this release does not touch stand:
  the setup margin's variation between layouts, the equivalence check's 6 of 16,485 points on random cycles,
  the surviving mutants 14, 16, 17 and 95, the untested pass-over of a
  port-0 word, unchecked metal density and the unbounded count of close
  trunk pairs.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 9c95032 with an empty ``build/``, ``make
signoff`` builds the layout, gives SIGNOFF PASS in both configurations and
passes every project check, and ``make handoff`` writes and checks the
views of both grades in ``build/handoff/``::

    git clone <repository> rdt-1.6
    cd rdt-1.6
    git checkout 9c95032
    make signoff
    make handoff

Release 1.5
-----------

Release 1.5 is a layout release of release 1.4. The RTL, the testbenches,
the behaviour at every port cycle for cycle, the interface, the die, the
core, the pins, the macro places, both configurations and their limits are
release 1.4's. The flow builds the core and fabric resets as held buffer
trees (*Punata-RDT specification*, *Reset distribution*), gives each read
pin of the delay buffer a buffer of its own, and holds the corners of the
opening above the host pocket sparse at global placement. Release 1.4
stayed the hand-off until this layout gave SIGNOFF PASS in both grades and
passed every project check, which R72 showed.

Changes
~~~~~~~

* Reset trees (design review findings X1 to X3). A stage after global
  placement takes synthesis's buffers off both reset nets, moves each
  synchronizer to the median of its loads, clusters the loads, places each
  buffer at the median of its cluster and driver outside the opening and
  the channel mouths, bounds every branch to 400 um with ``buf_12``
  repeaters that turn round the macros, gives each first flop its own tie
  cell, and adds delay cells at the root until removal leaves 0.45 ns at
  ss and ff with ideal clocks. The trees are held, the antenna cures free
  them for diodes, and the late slew, constant-net and hold fixes stop with
  an error naming a tree net that they would touch (``make tree-guard``,
  R64). Runs R64 to R70.
* Read pins. Each of the delay buffer's 32 read pins gets a held ``buf_6``
  beside it, where the route stage had strung up to 14 buffers on each read
  net (R65: 3.2 ns, the worst ends at +0.347 ns). The routed repairs work
  every end below +0.6 ns (R66).
* Global route. The two corners of the opening above the host pocket are
  held to 10% cell density at global placement (R61 to R63).
* Host port. The coefficient access's 10 and 9 ``hclk`` cycles are
  measured by a host bench in both simulators at both periods (R60), and
  ``make bench-grade`` and the burst bench's second half now run at
  9.95 ns, where they had run at 11.764 ns.
* The final stage's hold fix takes SRAM pins by the timer's pin and leaves
  output ports as they are (R66).

Release run
~~~~~~~~~~~

R72 is a clean clone of the release commit 3d95f94, built from an empty
``build/`` at 8 threads. ``make signoff SIGNOFF_ARGS=--record`` gave
SIGNOFF PASS with 29 checks passed in each configuration, and every project
check passed: the audit (0 faults), utilization (48.5% to 51.0%), clocks,
latency (11 cycles in all 21 runs at each period), the four-state check and
scan. The release runs of both configurations gave SIGNOFF PASS with 30
checks passed (exit 0), and ``make handoff`` wrote and checked every view of
both grades, with the abstract equal to release 1.1's (212 pins, 207 of 657
reserved tracks open).

R71, the same run on commit 9176cb6, came first. Its layout is R70's and
R72's byte for byte (``6_2_final.def``, md5 0e4924d8...), and its sign-off,
release runs and hand-off gave the same verdicts and figures. Its clocks
check stopped in shift mode, where ``test_mode`` bypasses the synchronizers
and no release is timed, on the reset report that this release added.
Commit 3d95f94 reports the releases as untimed in shift mode and fails only
where the functional mode leaves them untimed (seen failing with the shift
constraints given as the functional mode).

Closed
~~~~~~

From R72 (R71 gave the same) unless another run is named:

* Reset trees. Core recovery at ss is +5.055 ns at 10.0 ns (release 1.4:
  +0.231 ns, the worst setup end), and no reset end is among the 200 worst
  setup ends. Removal is met at every corner on both trees, at least
  +0.521 ns at ff (release 1.4: +0.189 ns). The trees' structure, levels
  and delays at each corner are in *Punata-RDT specification*, *Reset
  distribution*.
* Timing. Setup at ss is +2.531 ns at 85 MHz and +0.767 ns at 100 MHz
  (aim +0.5 ns), hold at ff +0.075 ns in both grades.
* Clocks. ``clk`` has 3.363 ns of insertion and 0.459 ns of skew at ss
  (limits 3.5 and 0.6), ``hclk`` 1.998 and 0.286 ns, and the registers see
  118.3 ps of clock slew at tt.
* Layout. Detailed routing ends with 0 violations, the antenna checks pass
  with the tree nets freed for diodes, the eight scan chains hold 696
  flops each in chains 0 to 6 and 424 in chain 7, and a clean build repeats
  the layout byte for byte.
* Host port. The coefficient access counts are measured (R60).
* Power is 179.3 mW and 211.0 mW, with a static drop of 2.09% and 2.47%.

Open
~~~~

One target stays open, with its row in ``signoff/pending``. The global
routes end 19, 21 and 28 tracks over with no rule dropped (R71), against
12, 10 and 63 for release 1.4 and 4, 8 and 71 for release 1.3. Three
attempts on the opening above the host pocket (R61 to R63) gave 4, 9 and 15
at best on release 1.4's flow, with its two corners held sparse, which the
flow keeps. With the reset trees and the read-pin buffers added, the first
route's overflow lies just east of the held corner at the delay buffer and
under the buffer's lower edge. About 400 nets must cross the opening, which
the frozen floorplan does not widen. Detailed routing ends with 0
violations.

Known weaknesses
~~~~~~~~~~~~~~~~

* The first two global routes are worse than release 1.4's (above).
* The router's crosstalk estimate on the global routes flagged one core
  tree branch per run (R65, R67, R69: a ``buf_12`` repeater's branch, 0.62
  to 0.75 of the supply), which the held tree keeps from the repairs. On
  the detailed wires no tree net was flagged, and no sign-off check reads
  crosstalk.
* The ``clk`` skew at ss, 0.459 ns, is 9 ps over the 0.45 ns aim.
* Two tree buffers (``core_reset_0_4``, ``fabric_reset_0_32``) stand in the
  keep-out band 60 um round the lower end of the channel between the delay
  buffer and coefficient column 0, in the host pocket's top rows (y 604 and
  620 um), because the stage moves a cell out of one keep-out box at a time
  and a cell moved down out of the opening landed there. None stands in the
  opening itself.
* The reset trees are built on placement estimates with ideal clocks. Their
  removal margin at ff (+0.521 ns) covers the leaf skew that the clock tree
  added here (0.215 ns at ff), but a layout with more skew would eat into
  it, and no later stage may repair it.
* The worst setup end at 100 MHz is now the interpolator's Booth products
  fed from ``coef_macro[3]``'s capture registers (+0.767 ns, R71).
  The setup margin moved by up to 0.56 ns between layouts of one netlist
  (R64 to R70), so the aim of +0.5 ns is held by the routed repairs'
  0.6 ns margin, not by the placement.
* The host bench measures the coefficient access but not the core refusing
  one, ERROR responses, accesses cut by a reset or ``ahb_hready`` held low.
  At 9.95 ns the acknowledge's toggle lands 0.4 ns before an ``hclk`` edge,
  so at exactly 10.0 ns with aligned clocks an access takes 10 cycles (R60).
* Until R60, ``make bench-grade`` and the burst bench's second half ran at
  11.764 ns. Release 1.4's grade rested on the sign-off's own bench runs at
  9.95 ns.
* The weaknesses of release 1.4 that this release does not touch stand:
  the equivalence check's 6 of 16,485 points on random cycles (R71), the
  surviving mutants 14, 16, 17 and 95, the delay cells' share at 0.10, the
  final stage's hold repair, the untested pass-over of a port-0 word, the
  typical-only SRAM views and unchecked metal density, the clock stage's
  fast reading, and the unbounded count of close trunk pairs.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 3d95f94 with an empty ``build/``, ``make
signoff`` builds the layout, gives SIGNOFF PASS in both configurations and
passes every project check, and ``make handoff`` writes and checks the
views of both grades in ``build/handoff/``::

    git clone <repository> rdt-1.5
    cd rdt-1.5
    git checkout 3d95f94
    make signoff
    make handoff

Release 1.4
-----------

Release 1.4 is a 100 MHz speed grade of the same block (*Punata-RDT
specification*, *Speed grades*), giving 200 Msps against dish rates near
160 Msps. One layout, built with the 100 MHz constraints, is signed off at
85 MHz (``signoff/rdt.toml``) and at 100 MHz (``signoff/rdt_100.toml``).
The RTL, the behaviour at the ``clk`` ports cycle for cycle (latency 11),
the pins, the outline and the macro places are release 1.3's. A
coefficient access takes 9 ``hclk`` cycles at 100 MHz against 10 at 85
MHz. Release 1.3 stayed the hand-off until this layout gave SIGNOFF PASS
in both grades and passed every project check, which R59 showed.

Changes
~~~~~~~

* The constraints take the ``clk`` period and the bound of the crossings
  and reset inputs from variables that each configuration sets in both
  modes. The grade has its own design file. Its bench, gate-level and
  mutant runs use ``clk`` at 9.95 ns, and its power workload runs at 10.0
  ns (*Punata-RDT design review*, findings W1 to W4).
* The first read of release 1.3's sources placed at 10.0 ns (R53) put the
  interpolator's carry-save trees worst, with eight levels of the kit's
  full-adder cells at 1.0 to 1.2 ns each. Synthesis now keeps those cells
  out, and placement ends at +0.658 ns at ss (R54). Synthesis at 9.0 ns
  gave +1.127 ns but a first global route 155 tracks over (R55).
* The clock tree's stand-ins take free-running sinks within 0.20 pF, and
  its leaves are kept within 0.12 pF. Before that, a stand-in whose two lone
  registers lay 1,170 um apart set the balance's reference 0.2 ns late, and
  a leaf read 157 ps of clock slew at tt (R54).
* The delay cells' share was fitted again (``make pad-fit``). It stays at
  0.10, because the fitted -0.03 gave more skew (R56 and R58).
* The final stage repairs hold at ff on the fast corner's own extraction
  rules, and the antenna scan takes every macro's pins (R56 and R57).
* The full-rate jump run is the first bench's twelfth run, so the
  release's mutants check catches prefetch mutants 92 and 97. A burst
  bench catches mutant 95.

Release run
~~~~~~~~~~~

R59 is a clean clone of commit 4929605, built from an empty ``build/`` at 8
threads.
R57, the same run on commit c4ae4f2, stopped after the 85 MHz sign-off,
whose antenna check found the delay buffer's ``addr1[6]`` at a ratio of 941
against 400. The antenna scan had taken only the coefficient SRAMs' pins.
Commit 4929605 takes every macro's pins, and R59 repeated the layout of
R57's rebuild byte for byte (``6_2_final.def``, md5 b8875ddb...).

``make signoff SIGNOFF_ARGS=--record`` gives SIGNOFF PASS with 29 checks
passed in each configuration. Every project check passes: the audit (0
faults), utilization (48.5% to 50.9%), clocks (``clk`` 3.235 ns of
insertion and 0.389 ns of skew at ss), latency (11 cycles in all 21 runs at
each period), the four-state check and scan. The release runs of both
configurations give SIGNOFF PASS with 30 checks passed (exit 0). ``make
handoff`` wrote and checked every view of both grades, and the abstract's
212 pins and 207 open reserved tracks are equal to release 1.1's.

Closed
~~~~~~

From R59 unless another run is named:

* Configurations. The constraints' period variables are set in both modes
  of each configuration, and the grade's design file runs every bench run
  at 9.95 ns. CI runs the early sign-off of both (longest bound 11.764 and
  10 ns), which was seen failing with the variables unset. The locked bench
  is unchanged (``signoff lock``).
* Timing at 10.0 ns. The first read was sorted by stage and unit (R53), and
  the synthesis change followed from the cause that it showed (R54). The
  RTL is release 1.3's. *Punata-RDT specification* gives the grade's stage
  budget (*Pipeline and latency*) and the clock-ratio arguments for 10 and
  20 ns (*Coefficient access* and *Crossings*).
* Benches. Every run passes in both simulators at 85 MHz and at 9.95 ns
  (``make bench``, ``make bench-grade``). Coverage is 99.7% of lines and
  99.8% of branches. Mutants caught are 27 of 30 and 20 of 20 with all
  benches, and 27 of 30 and 19 of 20 by the design's own bench, which is the
  count that binds at a release.
* Layout. Placed setup was +0.658 ns at 10.0 ns at ss (R54), and ``clk``
  has 3.235 ns of insertion and 0.389 ns of skew at ss (limits 3.5 and 0.6,
  aim 0.45). Detailed routing ends with 0 violations. The eight scan chains
  hold 696 flops each in chains 0 to 6 and 424 in chain 7. The audit finds
  0 faults, and a clean build repeats the layout byte for byte.
* Sign-off. Both configurations give SIGNOFF PASS with 29 checks passed,
  both release runs SIGNOFF PASS with 30 passed (exit 0), and every own
  check passes.
* Hand-off. The views of both grades come from R59's layout, each checked,
  and the integration notes' tables are written from them (``make notes
  RUN=R59``).

Open
~~~~

One target stays open, with its row in ``signoff/pending``. The first
global route ends 12 tracks over the adjusted capacity, the second 10 and
the session after the repair of limits on the routed wires 63, with no rule
dropped (R59). Release 1.3 ended 4, 8 and 71 (R52, open for that release),
and release 1.1 21, 50 and 44 (R40). The first two are worse than release
1.3's. Most of the overflow lies in the opening above the host pocket and
beside the delay model east of it. The work on release 1.4 was aimed at
setup at 100 MHz and at the clock tree, and none of it at the overflow
alone (R53 to R58). Detailed routing ends with 0 violations.

Known weaknesses
~~~~~~~~~~~~~~~~

* The sign-off's equivalence check is not a full proof for 6 of 16,485
  compare points (bits of ``u_interpolator.filter_lane[0].negate_count``
  and three more, R59), which rest on 20,000 random cycles. Scan outputs
  are compared only with ``scan_en`` at 0.
* Mutants 14, 16 and 17 survive (the record of R11 gives the reasons).
  Control mutant 95 in the prefetch decision survives the design's own
  bench, which alone counts at a release. The burst bench catches it, but
  only with jumps decided 86 and 88 instants ahead and bursts of four
  beats. Other leads, and bursts of three or five, leave the mutant's
  prefetch complete, so a change of timing elsewhere could make that bench
  miss it again without failing on good RTL.
* At 100 MHz the worst setup end is the core reset's release into the
  registers farthest from its synchronizer (+0.231 ns at ss, about 30
  buffers on the reset net), which varies with placement (R54: +0.447 ns).
  The reset net is buffered by the repairs, not built as a tree.
* The delay cells' share of the clock balance is kept at 0.10. Its fit
  moves between layouts of one netlist by more than the difference that it
  would make (-0.03 to 0.16, R56 and R58).
* The final stage's hold repair reads the fast corner with its own rules,
  but the routed repairs before it read both corners with the slow rules.
  Ends within 0.05 ns of a hold miss whose setup has less than 1 ns of
  room are only reported.
* The bench never reaches the pass-over of a word that port 0 may write
  during a prefetch, which happens only in overrun.
* Release 1.1 keeps design review finding S1 and its rule for the host,
  which release 1.3 removes.
* The SRAMs have a typical-only timing view, so their timing and power
  figures at ss and ff are estimates. Metal density was not checked.
* On the clock wires alone the clock stage reads the tree 12 to 20% faster
  than it is once the signals are routed (R59: 2.871 ns against 3.235).
* The close passes hand a trunk's turn to its neighbour when it stays
  close, and one pair needed it in R40's flow. Nothing bounds how many
  pairs a layout can leave, and the audit is the check.
* The final stage enlarges a held output port buffer by one step only, and
  only for ports within 0.05 ns of the slew limit on the flow's own
  extraction.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 4929605 with an empty ``build/``, ``make
signoff`` builds the layout, gives SIGNOFF PASS in both configurations and
passes every project check, and ``make handoff`` writes and checks the
views of both grades in ``build/handoff/``::

    git clone <repository> rdt-1.4
    cd rdt-1.4
    git checkout 4929605
    make signoff
    make handoff

Release 1.3
-----------

Release 1.3 removes design review finding S1, the stall of a jump of the
delay model, with a prefetch ring in the window unit (*Punata-RDT
specification*, *Prefetch ring*). A load decided at least 80 instants ahead
of its ``K`` takes effect with no stall at any input rate, and queued loads
keep their ``K`` at least 84 instants apart. The ring was first made as an
ECO on release 1.1's layout (release 1.2), which did not close. Release 1.3
builds it from the RTL through the whole flow at release 1.1's frozen die,
core, pins and macro places.

Changes
~~~~~~~

* The prefetch's reads are decided one edge ahead, so port 1's address is
  a two-way select on a registered control between registered addresses,
  and the start compare is registered against 2P + 2 instants. The running
  ring gives up an edge only when the head pair keeps its window
  (*Punata-RDT specification*, *Least lead*, and run R45).
* The ten jump runs form a second bench of the same top. Every run passes
  in both simulators with every pair on the steady schedule, and the
  full-rate jump run fails on release 1.1's RTL (``make
  jump-on-release-1.1``).
* The die and core are fixed settings of the floorplan, and the ports come
  from a table of release 1.1's floorplan, checked in CI. The two rings
  stand in a region east of the delay buffer, sized from the horizontal
  tracks that their nets need (*Punata-RDT specification*, *Floorplan for
  release 1.3*, and run R46).
* Placement repairs setup by sizing and pin swaps only (R49). The clock
  tree hoists late banks in two rounds on the routed clock wires, places
  its top cells at the medians of their nets and keeps each stand-in within
  one bank driver's load (R50).

Release run
~~~~~~~~~~~

R52 is a clean clone of commit f974612 with an empty ``build/``, and it
repeated the layout of R51 byte for byte (``6_2_final.def``, md5
2c7aab68...). ``make signoff SIGNOFF_ARGS=--record`` gives SIGNOFF PASS
with 29 checks passed and five not applicable. Every project check passes:
the audit (0 faults), utilization (48.1% to 50.4%), clocks (``clk`` 3.283
ns of insertion and 0.476 ns of skew at ss), latency (11 cycles in all 21
runs), the four-state check and scan. The release run (``signoff run
signoff/rdt.toml --release``) gives SIGNOFF PASS with 30 checks passed
(exit 0). ``make handoff`` wrote and checked every view, and the abstract's
212 pins and 207 open reserved tracks are equal to release 1.1's.

Closed
~~~~~~

From R52 unless another run is named:

* Documents. The specification (*Prefetch ring*, *Least lead*, *Floorplan
  for release 1.3*, *Clock tree*), the interface's least lead and queued
  loads, the integration notes' changes from release 1.1, and the design
  review rows T1 to T5, each with its test or run.
* Sources. The bench of 11 base and 10 jump runs passes in both
  simulators, with every output against the model and every pair on the
  steady schedule. Coverage is 99.7% of lines and 99.8% of branches (R45).
  Mutants caught are 27 of 30 and 19 of 20, and the full-rate jump run
  fails on release 1.1's RTL (R45).
* Frozen outline. CI checks the die, the core and every port against
  release 1.1's values, and the check was seen failing on a changed die,
  core and pins (R46). ``make handoff`` compares the abstract with release
  1.1's committed reference, and was seen failing on a moved pin and on a
  missing reference.
* Layout. The first and second global routes end 4 and 8 tracks over with
  no rule dropped, and detailed routing ends with 0 violations. ``clk`` has
  3.283 ns of insertion and 0.476 ns of skew at ss (aims 3.3 and 0.5), and
  ``hclk`` 1.903 and 0.280 ns. Setup is +0.559 ns at ss and hold +0.096 ns
  at ff. The scan chains hold 696 flops (chains 0 to 6) and 424 (chain 7),
  and the audit finds 0 faults. A clean build repeats the layout byte for
  byte (R51 and R52).
* Sign-off. SIGNOFF PASS with 29 checks passed, and the release run SIGNOFF
  PASS with 30 passed (exit 0). At a release the mutants check counts the
  design's own bench alone, where control mutants 92 and 97 of the
  prefetch survive as well as 95 (17 of 20, above the bar of 70%). The jump
  bench catches 92 and 97.
* Hand-off. The views of ``make handoff`` come from R52's layout, each
  checked, and the integration notes' tables are written from them (``make
  notes RUN=R52``).

Open
~~~~

One target stayed open, with its row in ``signoff/pending``. The session
after the repair of limits on the routed wires ends 71 tracks over the
adjusted capacity (release 1.1: 44), although the first and second global
routes end 4 and 8 tracks over (release 1.1: 21 and 50). Detailed routing
ends with 0 violations.

Rebuilding
~~~~~~~~~~

::

    git clone <repository> rdt-1.3
    cd rdt-1.3
    git checkout f974612
    make signoff
    make handoff

Release 1.2
-----------

Release 1.2 made the prefetch ring an ECO on release 1.1's routed
database, and it is not signed off. Its RTL, model and bench changes were a
patch that make applied to a copy, and a scripted stage changed the layout.
Both left the head with release 1.3, together with the ECO configuration
and its open rows, and their records stay in ``runs/``.

Closed
~~~~~~

From R44 unless another run is named:

* The specification, the interface and design review rows E1 to E9 of the
  prefetch ring, its least lead of 80 instants and the ECO's own targets.
* The patch (then in ``eco/``) and its bench. The patched bench passes
  every run in both simulators, the ten jump runs on the strict steady
  schedule, with coverage and mutants at the base's bars. The full-rate
  jump run fails on release 1.1's RTL, as it must (R41).
* The netlist edits, 1,491 cells added and 110 removed with the routed
  snapshot rotator kept, are proved equal to the patched RTL (R42). The
  sign-off's equiv and rtl checks pass on the ECO's final netlist.
* The ECO stage repeats byte for byte, and the frozen check passes (102
  cells removed, 2,114 added, 0 moved). The audit finds 0 faults, and the
  new sinks stand inside their window and off the latest register's bank
  driver and leaf. The eight scan chains (693 to 695 and 424 flops) shift,
  the four-state check passes, latency is 11 in all 21 runs, and
  utilization is 50.6%.
* The hand-off views come from the ECO's layout, with the abstract's pins
  and reserved tracks equal to release 1.1's.

Release run and misses
~~~~~~~~~~~~~~~~~~~~~~

R44 is a clean clone of commit 6cea493. The ECO configuration gives
SIGNOFF OPEN with 22 checks passed. Function, equivalence (equiv and rtl),
frozen (2,114 cells added, 102 removed, 0 moved, 6,697 nets rerouted),
gatesim, placement, power and IR pass. Routing, DRC, LVS, antenna, slack
(setup -3.124 ns at ss), clocks, electrical and two of its own goals stay
open. The audit finds 0 faults on the ECO's layout, and ``clk`` has 3.403
ns of insertion and 0.702 ns of skew at ss (limit 0.6). The release run of
the ECO configuration (``--release``) gives SIGNOFF FAIL with 23 checks
passed and the same eight failed, exit 1.

The ECO stage does not close. The second ring and its selects add some
2,100 cells whose nets must reach both the delay buffer's read pins and the
kept rotator, in a strip short of horizontal tracks, and the first global
route ends 1,339 tracks over. The record of R43 gives three different
attempts at that cause, and each miss stood in ``signoff/pending`` with its
figure:

* routing, 9,827 faults of the sign-off's router, nearly all in the
  window's ring strip
* DRC, 1,117
* LVS, 99 shorts
* antenna, 13 nets
* setup, -3.124 ns at ss
* clock slew at the registers, 196.4 ps at tt against 150
* slew on 11 pins, 0.836 ns against 0.75
* ``clk`` skew, 0.702 ns against 0.6
* the goals on cells added and nets rerouted
* the global route of the stage, 1,339 tracks over

The views that ``make handoff`` writes at commits 6cea493 to 3ba57f5 come
from this layout, with release 1.1's pins and reserved tracks. The abstract
check against release 1.1's finds 212 pins with the same shapes and use,
207 of 657 reserved tracks open in both, and antenna areas changed on 7
input pins whose nets the ECO rerouted. These views must not be used for
the chip.

In the same run R44 release 1.1's layout was rebuilt byte for byte and gave
SIGNOFF PASS with 29 checks and every project check passing, so release
1.1 stayed the signed-off release. It keeps S1 and its rule that the host
must not jump while the input runs at the full rate.

Release 1.1
-----------

Release 1.1 moves the coefficient SRAMs one 78.2 um step east, away from
the delay buffer. It routes, balances and fixes the clock trees before any
signal, inside guards that keep every other net 0.6 um from the clock
trunks (*Punata-RDT specification*, *Floorplan revision after release 1.0*
and *Clock trunks by construction*).

Changes
~~~~~~~

The first release run of release 1.1, R34, passed the sign-off command
with 155 audit faults and ``clk`` at 3.600 ns with 0.611 ns of skew. Since
R34:

* the ``clk`` tree's spine runs straight north from the pin, and late
  banks take bypass buffers
* the trunks route inside guards round the SRAMs' pins and obstructions,
  and trunks close to another trunk are routed again
* the final stage enlarges output port buffers near the slew limit
  (*Punata-RDT specification*, *Clock tree*)

R39 (commit 273fcf8) was the first run to pass every project check as
well. Since R40 the cells that the repairs and the tree builder put inside
a placement region are legalized there, where they were pushed to its
edges before, and a trunk that stays close to another hands its turn to it
(*Punata-RDT specification*, *Floorplan revision after release 1.0* and
*Clock trunks by construction*).

Release run
~~~~~~~~~~~

R40 is a clean clone of commit 8574372 (RTL at commit a6af16d), built from
an empty ``build/`` at 8 threads with no change to the flow in the clone.
Commit 21f650d holds its record and is the release's commit. ``make
signoff`` gives SIGNOFF PASS with 29 checks passed and five not
applicable. Every project check passes: the audit (0 faults), utilization,
clocks (``clk`` insertion delay 3.282 ns and skew 0.581 ns at ss, limits
3.5 and 0.6), latency, the four-state check and scan. The release run
(``signoff run signoff/rdt.toml --release``) gives SIGNOFF PASS with 30
checks passed (exit 0), and ``make handoff`` wrote and checked every
hand-off view. Release 1.1 is therefore signed off in the requirements'
terms. R44 later repeated R40's layout byte for byte with the same
verdicts.

Closed
~~~~~~

Each item is shown by the check named in the table under *Figures by
release*:

* Documents. The specification, interface and integration notes, and the
  design review table with the findings V1 to V7 of the floorplan
  revision.
* Floorplan revision. One 78.2 um step (opening 84 to 162 um), ``clk`` in
  the middle south channel, and the host pocket's region, where ``make
  check-place`` finds every one of its cells inside. The channel and step
  checks run in CI. Since R40 the cells that the repairs and the tree
  builder put inside the pocket are legalized there, and the ``hclk`` tree
  stands inside it, its leaves within 11 um of their registers' centroid.
* Clock trunks by construction. The clock stage holds the trunks as fixed
  wire through the route stage (0 trunks and 0 tree cells changed in R28 to
  R40), with guards at the layer spacing round the supply, the SRAMs'
  signal pins and their obstructions. Trunks close to another trunk or off
  met3 and met4 are routed again. The trunk definition counts gate-only
  nets, and the audit was seen failing on release 1.0's layout with them.
  The audit finds 0 faults on R40 and R39 (155 on R34, 10 on R38).
* Clock budgets. ``clk`` has an insertion delay of 3.282 ns and a skew of
  0.581 ns at ss on R40 (``make clocks``), with the spine straight above
  the pin and bypass buffers for the late banks (*Punata-RDT
  specification*, *Clock tree*, and the trials in the record of R35 to
  R39). ``hclk`` has 1.952 ns and 0.378 ns (R39: 2.559 and 0.508).
* Sign-off run R40. SIGNOFF PASS with 29 checks passed (lock, design,
  size, structure, bench, crossings, grid, antenna, parasitics, electrical,
  slack, equiv, macros, corners, coverage, placement, constrained, clocks,
  gatesim, exceptions, sdc, mutants, power, ir, routing, rtl, lvs, drc,
  goals), with frozen, rebuilt, levels, faults and record not applicable.
  The release run on the same layout gives SIGNOFF PASS with 30 checks
  passed, exit 0.
* The own checks audit, utilization, clocks, latency, four-state and scan.
* Hand-off. The views of ``make handoff`` from R40's layout are each
  checked (abstract, SDC, timing views, parasitics). Its abstract is kept
  in ``handoff/release_1.1/`` as the reference of every later hand-off.
* Repeatable builds. A clean build of release 1.1's first flow (R35,
  commit 797c780) gave R34's final layout byte for byte, and a clean build
  of commit e4b7e90 (R37) gave R36's. R40, a clean build, gave the final
  layout of the trial on R39's global placement that preceded it, byte for
  byte.

Open
~~~~

One target stayed open, with its row in ``signoff/pending``. The global
route still overflows its adjusted capacity before detailed routing, by 21
tracks at the first route, 50 at the second and 44 in the session after
the repair of limits (R39 had 341, 261 and 17). Detailed routing ends with
0 violations.

Rebuilding
~~~~~~~~~~

::

    git clone <repository> rdt-1.1
    cd rdt-1.1
    git checkout 21f650d
    make signoff
    make handoff

Release 1.0
-----------

Release 1.0 is commit 42c069d, built by R22 and checked by the release run
R23, which repeated R22's layout byte for byte. It passed the sign-off
command with 915 audit faults (1,206 by the present count) and a global
route that overflowed, 17 tracks at the first global route (R23). The trunk
audit and the global-route overflow stayed open as the project's own rows
in ``signoff/pending``. The sign-off command's release verdict does not
count those rows.

Figures by release
------------------

Release 1.1's figures come from R40 (RTL at commit a6af16d, flow at commit
8574372), which R44 repeated byte for byte with the same verdicts, unless
the source names another run. Release 1.3's come from its release run R52
(commit f974612, a clean clone with an empty ``build/``), and release 1.4's
from its release run R59 (commit 4929605, the same). Release 1.2's, on a
layout that is not signed off, are in the record of R44.

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - release 1.1 (R40)
     - release 1.3 (R52)
     - release 1.4 (R59), 85 / 100 MHz
     - source
   * - throughput
     - 2 samples a cycle (170 Msps)
     - 2.000
     - 2.000
     - 2.000 (170 / 200 Msps)
     - sign-off bench check, ``test=workload``
   * - latency apart from the programmed delay
     - constant, at most 13 cycles
     - 11 in every run
     - 11 in every run, the ten jump runs included
     - 11 in every run at both periods
     - sign-off bench check, ``make latency``
   * - core clock setup, ss 1.60 V 100 C, 5% OCV, 0.35 ns uncertainty
     - 11.764 ns
     - +0.942 ns worst setup slack
     - +0.559 ns worst setup slack
     - +1.668 ns at 11.764 ns, +0.231 ns at 10.0 ns
     - sign-off slack check, every mode
   * - hold, ff
     - met, 0.05 ns uncertainty
     - +0.066 ns worst hold slack
     - +0.096 ns
     - +0.043 ns
     - sign-off slack check
   * - fabric clock, AHB-Lite 9 ns budgets, ingress 4.7 ns, egress 5.9 ns
     - met
     - met
     - met
     - met in both grades
     - sign-off slack and sdc checks
   * - ``clk`` insertion delay
     - at most 3.5 ns
     - 3.282 ns at ss, 1.905 at tt, 1.304 at ff
     - 3.283 ns at ss, 1.877 at tt, 1.273 at ff
     - 3.235 ns at ss, 1.843 at tt, 1.252 at ff
     - ``make clocks`` on the sign-off's parasitics
   * - ``clk`` skew
     - at most 0.6 ns
     - 0.581 ns at ss, 0.407 at tt, 0.300 at ff
     - 0.476 ns at ss, 0.317 at tt, 0.230 at ff
     - 0.389 ns at ss, 0.264 at tt, 0.203 at ff (aim at 100 MHz 0.45)
     - ``make clocks``
   * - clock slew
     - 0.75 ns on the tree, 150 ps at the registers at tt
     - 0.465 ns at ss, 121.5 ps
     - 0.523 ns at ss, 126.2 ps
     - 0.548 ns at ss, 118.8 ps
     - ``make clocks``, sign-off clocks check
   * - static IR drop, 8 mW a SRAM
     - at most 3% a rail
     - 2.09% (37.6 mV), 172.6 mW on the workload
     - 2.09% (37.7 mV), 174.1 mW
     - 2.09% (37.6 mV), 178.0 mW, and at 100 MHz (9.5 mW a SRAM) 2.47%
       (44.4 mV), 209.4 mW
     - sign-off ir check
   * - die
     - 3:2, 48% starting utilization
     - 3,022.2 x 2,014.8 um, 47.9% at the floorplan, 50.2% final
     - the same outline, fixed, 48.1% at the floorplan, 50.4% final
     - the same outline, 48.5% at the floorplan, 50.9% final
     - ``make utilization``
   * - reserved met4 tracks, padding
     - no use, padding intact
     - 0 uses, 0 padding faults
     - 0 uses, 0 padding faults
     - 0 uses, 0 padding faults
     - ``make audit``
   * - clock trunks on met3 and met4 at double spacing
     - no fault
     - 0 faults
     - 0 faults
     - 0 faults
     - ``make audit``
   * - global routing
     - no overflow before detailed routing
     - 21 tracks after the first global route (open), 50 after the second,
       44 in the session after the repair of limits on the routed wires,
       detailed routing with 0 violations
     - 4 tracks after the first global route, 8 after the second, 71 in the
       session after the repair of limits (open), detailed routing with 0
       violations
     - 12 tracks after the first global route, 10 after the second, 63 in
       the session after the repair of limits (open), detailed routing with
       0 violations
     - route stage log
   * - scan
     - eight chains, shift in 25 MHz mode
     - 8 chains (653, 654 and 424 flops), all three patterns pass
     - 8 chains (696 and 424 flops), all three patterns pass
     - 8 chains (696 and 424 flops), all three patterns pass
     - ``make scan``
   * - no unknown control output after reset
     - none
     - none
     - none
     - none
     - ``make xcheck``
   * - size
     - about 37,000 cells (estimate), planned size corrected to about
       30,000 at 20 taps, under the specification's ceiling of 74,000
     - 30,467 cells at 20 taps, buffers and ties aside (30,477 in
       synthesis)
     - 31,060 cells (31,070 in synthesis)
     - 37,031 cells (37,254 in synthesis, without full adders)
     - sign-off size check
   * - SRAMs
     - seven at 16 taps, five to eight coefficient macros accepted
     - nine (20 taps, eight coefficient macros)
     - nine
     - nine
     - R01
   * - mutants caught
     - 26 of 30, and 70% of the 20 control-logic mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20 (90% and 85% by the design's own bench)
     - 27 of 30, 20 of 20 (90% and 95% by the design's own bench)
     - sign-off mutants check

RTL history
-----------

RTL freeze is declared at commit 4cd084c. The die outline that 48%
utilization gives at the freeze is derived in *Punata-RDT specification*,
*Outline at RTL freeze*. The RTL changed at commit a6af16d for the
fabric-reset fault that a failing bench run showed (design review finding
F3, R15). It changed again for release 1.3's prefetch ring, for three
reasons: design review finding S1, the full-rate jump run failing on
release 1.1's RTL (R41), and release 1.2's setup miss through the prefetch
compare (R44).
