Punata-RDT integration notes
============================

``rdt`` is one hardened block with nine SRAMs (``TAPS`` = 20). The station
processor carries eight of them, one for each polarization stream. The
behaviour at the ports is in *Punata-RDT interface*.

The views handed off come from release 1.8's layout of release run R83
(commit 11a142d, R82's layout byte for byte). Release 1.8 is release 1.7's
change of the RTL as an ECO on release 1.6's routed database. It gave
SIGNOFF PASS in both grades, 85 MHz (``rdt``) and 100 MHz (``rdt_100``),
with the global routes' overflow left open, so the block is not signed off
(*Release notes*, *Release 1.8*). Release 1.7 (commit 974f32b, run R81),
release 1.6 (commit 9c95032, run R77), release 1.5 (commit 3d95f94, run
R72), release 1.4 (commit 4929605, run R59), release 1.3 (commit f974612,
run R52) and release 1.1 (commit 21f650d, run R40) gave SIGNOFF PASS on
their own layouts, and their views are rebuilt from those commits in clones
of their own by ``git checkout``, then ``make signoff`` and ``make
handoff``. Release 1.2 (commits 6cea493 to 3ba57f5) was an ECO on release
1.1's layout that is not signed off, and its views must not be used. The
tables that name a run are written by ``make notes RUN=Rnn`` from the
build, and other figures name their run.

Changes from release 1.7
------------------------

Release 1.8 keeps release 1.7's behaviour at every port cycle for cycle,
and returns to release 1.6's layout. The die, the core, the 212 pins with
their shapes and use, the reserved tracks and the macro places are the same
in all three.

* The layout is release 1.6's with six tie cells added at the reset pins of
  the counts' synchronizer, nine cells removed and 16 nets routed again
  (*Punata-RDT specification*, *ECO for release 1.8*). The global routes
  are release 1.6's (6, 10 and 24 tracks over), where release 1.7's ended
  417, 439 and 28, and detailed routing ends with 0 violations.
* Scan chain 7 holds 422 flops, as in release 1.7 (424 in release 1.6),
  because the two settle flops that the change removes were on it. Chains
  0 to 6 hold 696 flops each.
* In run R83, on the sign-off's parasitics, setup at ss is +2.102 ns at
  85 MHz and +0.713 ns at 100 MHz, and hold at ff is +0.068 ns in both.
  ``clk`` has 3.346 ns of insertion and 0.442 ns of skew at ss, and
  ``hclk`` 1.980 and 0.312 ns. The ``hclk`` tree is release 1.6's with two
  sinks fewer. The hand-off views' figures below are R83's.
* Power on the workload is 179.1 mW at 85 MHz and 210.8 mW at 100 MHz, with
  a static drop of 1.98% and 2.34%.

Changes from release 1.6
------------------------

Release 1.7 changes one rule at the ports and is laid out anew. The die,
the core, the 212 pins with their shapes and use, the reserved tracks, the
macro places and both configurations are release 1.6's.

* After a fabric reset alone, ``OVERRUN_COUNT`` reads the core's count in
  the first transfer that the fabric takes, the one whose address phase
  ends at the third ``hclk`` edge after ``hresetn`` rises (*Punata-RDT
  interface*, *When requests meet*). Release 1.6 read 0 there and at the
  fourth edge. A driver that waited for a later read sees no change.
* Every other behaviour at the ports is release 1.6's cycle for cycle. The
  interface now states several rules that it left out or stated loosely:
  the edge that applies a pending load, the set edge of
  ``STATUS.core_reset``, the order of the live status bits, the load
  handshake's length (7 to 8 ``hclk`` cycles at 85 MHz, 6 to 7 at
  100 MHz) and the end of a coefficient access cut by a core reset.
* With ``test_mode`` at 1 and ``scan_en`` at 0, ``out_valid`` is not
  defined (*Punata-RDT specification*, *Modes*), as it was not in release
  1.6; only the register accesses keep their responses.
* Timing of run R81 on the sign-off's parasitics: setup at ss +2.454 ns
  at 85 MHz and +0.690 ns at 100 MHz, hold at ff +0.074 ns in both.
  ``clk`` has 3.464 ns of insertion and 0.441 ns of skew at ss, ``hclk``
  1.990 and 0.285 ns.
* The global routes end 417, 439 and 28 tracks over (release 1.6: 6, 10
  and 24), and detailed routing ends with 0 violations.
* Power on the workload is 178.5 mW at 85 MHz and 210.1 mW at 100 MHz, with
  a static drop of 1.98% and 2.34%.

Changes from release 1.5
------------------------

Release 1.6 is a layout release. The RTL, the testbenches, the interface,
the die, the core, the 212 pins with their shapes and use, the reserved
tracks, the macro places and both configurations are release 1.5's, and
the behaviour at every port is the same cycle for cycle.

* The supply grid meets the kit's average current limits at 100 C
  (*Punata-RDT specification*, *Current density*). Each crossing of a core
  met4 strap with the met5 pair over an SRAM's ring, within 100 um of the
  SRAM, has a via4 array of 2 x 3 cuts, a 2.78 um met4 landing and a
  locally widened met5 strap. These shapes are grid metal, not pin shape,
  and the met4 landings lie between the reserved tracks, so the abstract is
  release 1.1's as before. In release 1.5 those crossings were single cuts
  with up to 4.43 times the limit.
* The clock trees meet the kit's RMS limits on every wire and its average
  limits on every cut at both grades' periods (*Clock nets* below).
* The SRAM's corner margin is measured (*SRAM margin at the corners*
  below). No SRAM path goes negative with the SRAM's delays scaled to the
  corners by the ratios of the kit's flip-flops.
* Timing of run R77 on the sign-off's parasitics: setup at ss +2.102 ns
  at 85 MHz and +0.713 ns at 100 MHz, hold at ff +0.084 ns in both.
  ``clk`` has 3.346 ns of insertion and 0.442 ns of skew at ss, ``hclk``
  1.979 and 0.312 ns.
* The global routes end 6, 10 and 24 tracks over (release 1.5: 19, 21 and
  28), and detailed routing ends with 0 violations.
* The reset trees keep release 1.5's targets, and no tree cell stands in a
  keep-out box (release 1.5 left two in the host pocket's top rows).
* Power on the workload is 179.1 mW at 85 MHz and 210.8 mW at 100 MHz, with
  a static drop of 1.98% and 2.34%.

Changes from release 1.4
------------------------

Release 1.5 is a layout release. The RTL, the testbenches, the interface,
the die, the core, the 212 pins with their shapes and use, the reserved
tracks, the macro places and both configurations are release 1.4's, and
the behaviour at every port is the same cycle for cycle.

* The core and fabric resets are held buffer trees built after global
  placement (*Punata-RDT specification*, *Reset distribution*). At 10.0 ns
  the core reset's release has +5.055 ns of recovery at ss, where release
  1.4 had +0.231 ns, and removal is met at every corner on both trees, at
  least +0.521 ns at ff (R72, ``make clocks`` on the sign-off's
  parasitics). Nothing changes for the integrator: ``rst_n`` and
  ``hresetn`` keep their budgets and their 80 ns least width.
* Timing of run R72 on the sign-off's parasitics: setup at ss +2.531 ns
  at 85 MHz and +0.767 ns at 100 MHz, hold at ff +0.075 ns in both.
  ``clk`` has 3.363 ns of insertion and 0.459 ns of skew at ss, ``hclk``
  1.998 and 0.286 ns.
* The global routes end 19, 21 and 28 tracks over (release 1.4: 12, 10 and
  63), and detailed routing ends with 0 violations.
* The netlist is release 1.4's (37,254 cells in synthesis). The layout puts
  the reset trees' 148 held cells in place of synthesis's 96 reset buffers,
  a tie cell and a scan buffer beside each synchronizer, and a buffer at each of the
  delay buffer's 32 read pins, and ends at 51.0% utilization.
* Power on the workload is 179.3 mW at 85 MHz and 211.0 mW at 100 MHz, with
  a static drop of 2.09% and 2.47%.
* The abstract is compared with release 1.1's as before (R72: 212 pins with
  release 1.1's shapes and use, 207 of 657 reserved tracks open in both).

Corrected in these notes:

* *Common rate rule* told the host to avoid jumps while the input runs at
  the full rate, which was release 1.1's rule. Since release 1.3 a jump
  decided with at least 80 instants of lead takes effect with no stall at
  any input rate (``test=jump_full``, ``test=jump_series``,
  ``test=jump_short``). The jump rules now stand in *Jumps and queued
  loads*.
* *Changes from release 1.1* said that every load decided with less than
  the least lead refills and stalls. Only a jump does, as in release 1.1
  (``test=jump_short``), and a load that continues the running curve finds
  its window held.
* *Jumps and queued loads* gives the 84 instants between the ``K`` of
  queued loads (``test=jump_full``, ``test=jump_catchup``,
  ``test=jump_queue``) and what the runs leave open.
* The coefficient access's 10 and 9 ``hclk`` cycles are measured by the
  host bench in both simulators at 11.764 and 9.95 ns (run R60), where
  release 1.4 had worked them out from the stage depths.

Changes from release 1.3
------------------------

Release 1.4 is a 100 MHz speed grade of the same block. One layout, built
with the 100 MHz constraints, is signed off at 85 MHz and at 100 MHz. The
RTL, the behaviour at the ``clk`` ports cycle for cycle (latency 11), the
die, the core, the 212 pins with their shapes, order and use, the reserved
tracks, the macro places and the supply points are release 1.3's, and the
abstract is compared with release 1.1's as before (R59: 212 pins with
release 1.1's shapes and use, 207 of 657 reserved tracks open in both).

* Each grade has its own constraints and timing views (*Hand-off views*).
  The port budgets are the same in ns in both grades. The crossings and the
  reset inputs are bounded to the grade's functional period.
* A coefficient access takes 10 ``hclk`` cycles at 85 MHz and 9 at 100 MHz
  (*Punata-RDT interface*). Release 1.4 worked these counts out from the
  stage depths, and run R60 measured them (see *Changes from release 1.4*).
  Every other host-port figure is the same.
* The netlist is new: synthesis keeps the kit's full-adder cells out, so it
  has 37,254 cells against release 1.3's 31,070, and the layout holds
  51,458 placed instances at 50.9% utilization (release 1.3: 50.4%).
* Timing and power of run R59, on the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - 85 MHz (``rdt``)
     - 100 MHz (``rdt_100``)
     - release 1.3 (85 MHz)
   * - setup slack at ss
     - +1.668 ns
     - +0.231 ns
     - +0.559 ns
   * - hold slack at ff
     - +0.043 ns
     - +0.043 ns
     - +0.096 ns
   * - ``clk`` insertion / skew at ss
     - 3.235 / 0.389 ns
     - 3.235 / 0.389 ns
     - 3.283 / 0.476 ns
   * - power on the workload
     - 178.0 mW
     - 209.4 mW
     - 174.1 mW
   * - static IR drop
     - 2.09% (37.6 mV)
     - 2.47% (44.4 mV)
     - 2.09%
   * - throughput
     - 170 Msps
     - 200 Msps
     - 170 Msps

The worst setup end at 100 MHz is the core reset's release into the
registers farthest from its synchronizer. The clock tree's figures are the
same in both grades, since they come from one layout.

Changes from release 1.1
------------------------

Release 1.3 adds the prefetch ring to the window unit and runs the whole
flow again at release 1.1's outline. The die, the core, the 212 pins with
their shapes, order and use, the reserved tracks, the macro places and the
supply points are release 1.1's. ``make handoff`` compares the abstract
with release 1.1's, kept in ``handoff/release_1.1/`` with the commands that
wrote it, and fails if a pin, its shapes or use, the die or the line of
open reserved tracks differ (R52: 212 pins with release 1.1's shapes and
use, 207 of 657 reserved tracks open in both). Antenna areas are compared
with the layout, not with release 1.1, since they follow the cells that
each net reaches.

* The host rule of release 1.1 is removed. A load that moves the position
  may be armed at any input rate and takes effect with no stall when the
  core decides it with ``K - N`` of at least 80 instants (specification,
  *Least lead*). A jump decided with less lead, and the first load on an
  invalid model, still refill the window as in release 1.1. A host that
  queues loads keeps their ``K`` at least 84 instants apart (*Jumps and
  queued loads*).
* The timing views, netlist, parasitics and GDS come from release 1.3's
  layout and its own sign-off run. The ``clk`` insertion delay at ss is
  3.283 ns (release 1.1: 3.282) with 0.476 ns of skew, and the views'
  clock tree arcs change with it (*Clocks and resets*). Setup at ss has
  0.559 ns of slack inside the block (release 1.1: 0.942), and hold at ff
  0.096 ns (0.066).
* The scan chains 0 to 6 hold 696 flops each (653 and 654 before), since
  the 295 new flops are spread over all seven ``clk`` chains; chain 7 keeps
  its 424 ``hclk`` flops.

Changes from release 1.0
------------------------

Release 1.1 keeps the outline, the RTL and the port list of release 1.0.

* The four coefficient columns moved 78.2 um east together. The bands where
  the chip's bus is covered are now 631.69 to 1,048.23 um (column 0),
  1,128.49 to 1,545.03 um (column 1), 1,639.09 to 2,055.63 um (column 2)
  and 2,135.89 to 2,552.43 um (column 3); the delay buffer's band (52.09 to
  468.63 um) stays. The table under *Reserved tracks and the abstract* gives
  them as built.
* ``clk`` moved 78.2 um east, to x 1,598.5 um, still in the south row's
  middle channel, and ``rst_n``, ``scan_en`` and ``test_mode`` with it.
  ``hclk`` stays at its place. Within the ranges of their edges, which did
  not change, the pin placer put 62 ``out_data``, 10 ``in_data``, 14 scan
  and 12 AHB pins on other tracks; the pin table lists every pin as built.
* The clock trees are routed and fixed before the signals, and every clock
  trunk keeps 0.6 um from every other net, supply shapes included. The
  clock tree's insertion delays in the timing views change accordingly
  (*Clocks and resets*). Since release 1.1's first release run (R34) the
  ``clk`` tree's first inverter stands above the pin and late banks have
  bypass buffers: ``clk`` insertion delay 3.282 ns at ss on run R40
  (R39: 3.296; R34: 3.600; release 1.0: 3.385). Since R40 the ``hclk``
  tree stands inside the host pocket with its registers: 1.952 ns at ss
  (R39: 2.559).
* The final stage enlarges the buffer of an output port whose slew comes
  within 0.05 ns of the 0.75 ns limit at ss with the constraints' output
  load of 0.010 pF: on run R39 it made ``ahb_hrdata[19]`` and ``ahb_hresp``
  ``buf_2`` in place of ``buf_1`` (R38 also ``ahb_hrdata[5]`` and
  ``ahb_hrdata[7]``); on run R40 no port came that near and it changed
  none. The netlist gives each port's buffer as built.

Hand-off views
--------------

``make handoff`` writes these into ``build/handoff/`` from the final layout,
and fails if a check of the table fails. It needs the parasitics of a whole
sign-off run on that layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - check
   * - layout
     - ``rdt.gds``
     - the sign-off's DRC and LVS (run R83), not repeated here
   * - abstract
     - ``rdt.lef``
     - ``flow/check_abstract.py``
   * - scan-inserted netlist
     - ``rdt.v``
     - read by the constraint check below
   * - constraints, one file a mode and grade
     - ``rdt_func.sdc``, ``rdt_shift.sdc`` (85 MHz);
       ``rdt_100_func.sdc``, ``rdt_100_shift.sdc`` (100 MHz)
     - ``flow/check_sdc.py``
   * - timing, one view a corner and grade
     - ``rdt_ss_100C_1v60.lib``, ``rdt_tt_025C_1v80.lib``,
       ``rdt_ff_n40C_1v95.lib`` (85 MHz); the same with ``rdt_100_``
       (100 MHz)
     - ``flow/check_views.py``: read by the timer, and no looser than the
       views of both modes
   * - parasitics, one file a corner
     - ``rdt_ss_100C_1v60.spef``, ``rdt_tt_025C_1v80.spef``,
       ``rdt_ff_n40C_1v95.spef``
     - ``flow/check_parasitics.py``
   * - manufacturability audit
     - ``audit.txt``
     - none; the report carries its own verdict

Outline and placement
---------------------

.. generated: outline

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 3,022.20 x 2,014.80 um
   * - width in 4.6 um periods
     - 657
   * - height in 4.6 um periods
     - 438

.. end of generated: outline

The block's origin is its lower left corner (``ORIGIN 0 0`` in the
abstract). Both sides are whole multiples of 4.6 um, so with the origin on
the chip's 4.6 um grid the whole outline lies on that grid, and the reserved
met4 tracks of the block fall on the chip's own, at 0.46 um past each grid
line. The block must keep its x sense (orientation N or FS). Mirrored in x
(FN or S), its tracks lie 4.14 um past a grid line, and the origin must then
sit 0.92 um past one. Turned by 90 degrees the tracks run east to west and
serve no bus.

Pins
----

.. generated: pins

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layer
     - centre along the edge (um)
   * - west
     - ``in_data[31:0]``
     - met3
     - 1,057.06 to 1,126.42
   * - west
     - ``in_valid``
     - met3
     - 1,093.78
   * - south
     - ``ahb_htrans[1:0]``
     - met2
     - 22.77 to 406.41
   * - south
     - ``hclk``
     - met4
     - 241.50
   * - south
     - ``hresetn``
     - met2
     - 385.25
   * - south
     - ``ahb_hsize[2:0]``
     - met2
     - 386.17 to 389.85
   * - south
     - ``ahb_hwrite``
     - met2
     - 388.01
   * - south
     - ``ahb_hwdata[31:0]``
     - met2
     - 388.93 to 423.89
   * - south
     - ``ahb_haddr[15:0]``
     - met2
     - 390.77 to 467.13
   * - south
     - ``ahb_hready``
     - met2
     - 407.33
   * - south
     - ``ahb_hreadyout``
     - met2
     - 421.13
   * - south
     - ``ahb_hsel``
     - met2
     - 422.05
   * - south
     - ``ahb_hresp``
     - met2
     - 424.81
   * - south
     - ``ahb_hrdata[31:0]``
     - met2
     - 425.73 to 454.25
   * - south
     - ``clk``
     - met4
     - 1,598.50
   * - south
     - ``rst_n``
     - met2
     - 1,618.97
   * - south
     - ``scan_en``
     - met2
     - 1,619.89
   * - south
     - ``test_mode``
     - met2
     - 1,620.81
   * - south
     - ``scan_out[7:0]``
     - met2
     - 1,907.85 to 1,915.21
   * - south
     - ``scan_in[7:0]``
     - met2
     - 2,990.69 to 2,998.97
   * - east
     - ``out_data[63:0]``
     - met3
     - 836.74 to 1,020.34
   * - east
     - ``out_valid``
     - met3
     - 967.30

.. end of generated: pins

The signal pins are on met2 at the south edge and on met3 at the west and
east edges. ``clk`` and ``hclk`` are on met4, each on the second met4 track
past a reserved one, so that a chip wire reaches them without using a
reserved track. The supply pins ``VDD`` and ``VSS`` are the met5 straps (see
*Supply*). Nothing of the block's own signal routing lies above met4.

Every signal pin of the abstract carries the gate area (``ANTENNAGATEAREA``)
and the diffusion area (``ANTENNADIFFAREA``) of the cells and diodes that its
net reaches inside the block, with the metal area of the block's own part of
the net, so that the chip's router can check antennas on the nets that reach
them. On run R34 every input port but the unread ``ahb_htrans[0]`` drives a
single cell, twelve of them (ten ``in_data`` and two ``ahb_hwdata`` pins)
with an antenna diode beside it, and every output port is driven by a single
cell.

Reserved tracks and the abstract
--------------------------------

Every fifth met4 track, at x = 0.46 + 4.6 k um from the block's origin, is
left free for the chip's sample-distribution bus. The block holds a routing
blockage over each of these tracks outside its SRAMs and no shape of the
block comes within 0.30 um of the 0.30 um wire. The SRAMs' own met4 fills
every track inside their outlines. They are turned by 90 degrees and the
north and south macros share their x ranges, so the bus is closed only in
these bands:

.. generated: bands

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - band
     - SRAMs
     - x from (um)
     - x to (um)
   * - delay buffer
     - 1
     - 52.09
     - 468.63
   * - coefficient column 0
     - 2
     - 631.69
     - 1,048.23
   * - coefficient column 1
     - 2
     - 1,128.49
     - 1,545.03
   * - coefficient column 2
     - 2
     - 1,639.09
     - 2,055.63
   * - coefficient column 3
     - 2
     - 2,135.89
     - 2,552.43

.. end of generated: bands

The abstract covers li1 to met3 and met5 over the whole outline, as usual
for a block. On met4 it leaves a gap 0.90 um wide over every reserved track
outside the bands and covers the rest. The delay buffer's band is closed
over the whole height, though the SRAM fills only its middle. The met4
obstructions between the tracks carry a design rule width of 0.30 um. The
block's met4 there is at most 1.6 um wide (the straps), and without that
width a chip router would hold its wire 0.40 um from the wide obstruction
and find no track free.

``flow/check_abstract.py`` reads the abstract against the routed layout and
fails on a reserved track outside the bands that an obstruction or pin comes
within spacing of, on any shape of the block on met1 to met4 (wire, via,
supply, port, cell or SRAM) that no obstruction or pin covers, on a met4
shape of the block closer to an open track than its own width allows, and
on a pin whose antenna areas differ from the cells that its net reaches. On
run R40 it finds 207 tracks open and every one of 2.12 million shapes
covered. The abstract that covered the whole of met4 fails it with all 207
tracks obstructed.

Netlist
-------

``rdt.v`` is the scan-inserted netlist of the final layout, with the clock
trees, the repair buffers and the buffers of the antenna stage. It leaves
out the cells that have no signal pin. They are in the GDS, so a chip LVS
that flattens the block takes them from there.

.. generated: cells

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - in the layout
     - in the netlist
   * - fill
     - ``fill_1``, ``fill_2``
     - 28,385
     - 0
   * - decap
     - ``decap_12``, ``decap_3``, ``decap_4``, ``decap_6``, ``decap_8``
     - 225,903
     - 0
   * - tap
     - ``tapvpwrvgnd_1``
     - 43,094
     - 0
   * - antenna diode
     - ``diode_2``
     - 375
     - 375
   * - tie
     - ``conb_1``
     - 46
     - 46

.. end of generated: cells

The diodes are kept because they load their nets and appear in the
parasitics. The sign-off's LVS of the block passed on run R40 with the SRAMs
as black boxes.

Timing views and constraints
----------------------------

Each timing view is written in a session that loads only its own corner's
cell library and the SRAM view, on the sign-off's parasitics of that corner,
from the functional constraints without the driving cells of the ports. A
driving cell names a cell of the slow library and would be counted into
every arc of every corner. The parasitics handed off are the sign-off's own
files of its whole run on the final layout, and ``make handoff`` fails if
they are missing or if that run read another layout.

The views model the block's ports. The table lists what the constraints
hold that the timing-model writer leaves out or changes, and whether the view
is tighter or looser for it than the block. Neither mode has a multicycle
path, a clock group or a generated clock.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - constraint
     - in the views
     - effect
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode`` (func)
     - held, so these two ports have no arc
     - same as the block, which times a change of neither in any mode
   * - the shift mode: 40 ns clocks, ``scan_en``, ``test_mode``, ``rst_n``
       and ``hresetn`` held at 1
     - not read; the views come from the functional mode
     - tighter. In shift the early clock-to-output of ``ahb_hrdata`` is up
       to 0.34 ns longer at ss (run R10), and no arc is added. ``flow/check_views.py``
       compares each view with a view of the shift mode and fails where it
       is looser.
   * - ``set_max_delay -ignore_clock_latency`` of the functional period
       (11.764 ns at 85 MHz, 10.0 ns at 100 MHz) between ``clk`` and
       ``hclk``, and ``set_false_path -hold`` both ways
     - left out (an exception with ``-to``)
     - none: every crossing lies inside the block and is met there. No port
       path crosses.
   * - ``set_max_delay -ignore_clock_latency -from`` ``rst_n`` and
       ``hresetn``, of the functional period
     - replaced by a recovery check of each reset pin against the clock of
       its synchronizer (a setup arc in the view)
     - tighter where the chip times the resets against the clocks. The
       block's own part of each reset path meets the bound of its grade.
   * - ``set_false_path -hold -from`` ``rst_n`` and ``hresetn``
     - kept: the resets have no hold arc
     - same
   * - ``set_clock_uncertainty`` (0.35 ns setup and 0.05 ns hold on
       ``clk``, 0.6 ns both ways on ``hclk``)
     - the writer puts it in ``minimum_period`` only. The hand-off adds it
       to every port arc (``flow/add_uncertainty.py``): setup uncertainty to
       the setup checks and the late clock-to-output, hold uncertainty to the
       hold checks and off the early clock-to-output.
     - tighter by the chip's own uncertainty, which comes on top. Without
       the addition the chip would check the interface with its own
       uncertainty alone, which can be looser than the block.
   * - ``set_timing_derate`` (5% on cells and nets, 10% on the SRAMs)
     - in every arc
     - same
   * - ``set_input_delay``, ``set_output_delay``, ``set_load``,
       ``set_driving_cell``
     - not in the arcs, which are tables of the chip's own slew and load
     - same
   * - ``set_max_transition 0.75``
     - the pins' ``max_transition`` and the range of the tables
     - same

Each view also gives the clock trees' insertion delays as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``hclk`` for the chip's tree builder.

The constraints of each mode are written by the timer after it has read the
mode's source files on the routed block with the sign-off's slow-corner
parasitics. The file holds only SDC commands. The sign-off's SDC script,
the common file ``constraints/block.sdc`` that both modes source and every
variable are resolved in it, and the port budgets take as reference pin the
register that the timer finds nearest the mean clock arrival at the slow
corner. ``flow/check_sdc.py`` runs each file in an interpreter that knows
only the SDC commands, then reads it into a fresh timer session with
``rdt.v``, the kit's three cell libraries as three scenes and the SRAM view,
and fails on any warning or error. The source files fail it at their
``source`` line.

The sign-off picks the reference registers again at each corner. Read in
one timer on the sign-off's parasitics, the file and the source constraints
give the same worst slacks at ss. At tt the worst setup slack differs by
0.01 ns, and at ff the worst hold slack reads 0.063 ns with the file against
0.071 ns with the source constraints (run R10).

The SRAM has a typical Liberty view only, which serves every corner, so the
SRAM's figures at ss and ff are estimates. Its delays carry a derate of 10%
against the cells' 5%. The kit's view limits the slew at the SRAM's address
and mask pins to 0.04 ns, which no cell of the kit meets. The flow reads a
copy without that limit, and the constraints hold those pins to the block's
0.75 ns. A chip that times the netlist flat with the kit's view must make
the same exception.

Clocks and resets
-----------------

``clk`` (85 or 100 MHz) and ``hclk`` (50 MHz) are asynchronous to each
other. The insertion delay and skew of each tree, from ``make clocks`` on
the sign-off's parasitics, are given for the chip's balancing. They come
from release 1.8's release run R83 and are the same in both grades.

.. generated: clocks

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - latest (ns)
     - earliest (ns)
     - skew (ns)
   * - ss_100C_1v60
     - ``clk``
     - 4,872
     - 3.346
     - 2.904
     - 0.442
   * - ss_100C_1v60
     - ``hclk``
     - 422
     - 1.980
     - 1.667
     - 0.312
   * - tt_025C_1v80
     - ``clk``
     - 4,872
     - 1.893
     - 1.614
     - 0.279
   * - tt_025C_1v80
     - ``hclk``
     - 422
     - 1.098
     - 0.911
     - 0.187
   * - ff_n40C_1v95
     - ``clk``
     - 4,872
     - 1.282
     - 1.075
     - 0.207
   * - ff_n40C_1v95
     - ``hclk``
     - 422
     - 0.741
     - 0.612
     - 0.129

.. end of generated: clocks

The specification asks for at most 3.5 ns of ``clk`` insertion and 0.6 ns
of skew at ss, which release 1.4 meets with 3.235 ns and 0.389 ns (aim at
100 MHz 0.45 ns).

``rst_n`` and ``hresetn`` are asynchronous and active low, and each must be
held low for at least 80 ns. Either can be asserted alone. Each is released
through a two-flop synchronizer in its own domain, so a domain leaves reset
at the second or third rising edge of its own clock after the release, and
the chip needs no synchronizer of its own for them.

Test
----

In scan shift both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are
1, and ``rst_n`` and ``hresetn`` are held at 1 so that no chain is cleared
while it shifts. ``rdt_shift.sdc`` holds these settings.

``scan_en`` selects the scan input of every scan flop. ``test_mode``
bypasses both reset synchronizers, so that each domain's reset follows its
port directly and a shifted value never resets a domain. Either of them
enables every clock gate of the block, so that each flop sees its clock
while the chains shift. In functional operation both are 0. No mode
times a change of ``scan_en`` or ``test_mode``, so the chip must change them
only while the clocks are stopped or time them in a test mode of its own.

There are eight chains, seven on ``clk`` and one on ``hclk``. No chain
crosses a domain, so none has a lockup latch, and no chain ends on the first
stage of a synchronizer. Each scan output is driven by the chain's last flop
through an output buffer.

.. generated: scan

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - clock
     - flops
     - first flop
     - last flop
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 696
     - ``u_host_if.u_access_handshake.response_held[17]$_DFF_P_``
     - ``u_host_if.u_fabric_reset_sync.stage[1]$_DFF_PP1_``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 696
     - ``u_host_if.overrun_gray[14]$_DFF_PP0_``
     - ``u_freq_shift.step[9]$_DFFE_PP_``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 696
     - ``u_coef_store.coef_macro[4].address1[6]$_DFF_P_``
     - ``u_coef_store.coef_macro[4].address1[4]$_DFF_P_``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 696
     - ``u_core_reset.second$_DFF_PN0_``
     - ``u_coef_store.coef_macro[5].address1[3]$_DFF_P_``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 696
     - ``u_interpolator.filter_lane[0].tap[17].product_sum[11]$_DFF_P_``
     - ``u_coef_store.coef_macro[5].enable1$_DFF_PP0_``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 696
     - ``u_coef_store.coef_macro[6].address1[5]$_DFF_P_``
     - ``u_freq_shift.carry_stage[7].phases[3]$_DFF_P_``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 696
     - ``u_coef_store.coef_macro[7].address1[5]$_DFF_P_``
     - ``u_coef_store.coef_macro[7].address1[1]$_DFF_P_``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``hclk``
     - 422
     - ``u_host_if.staging[6].value[9]$_DFF_PP0_``
     - ``u_host_if.address_held[11]$_DFF_P_``

.. end of generated: scan

Supply
------

``VDD`` and ``VSS`` are the met5 straps, which run across the whole width.
The chip feeds them at the west and east edges. The sign-off took its power
sources at these points:

.. generated: supply

Run R83, written by ``flow/integration_tables.py``.

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - points
     - x (um)
     - y (um)
     - pitch (um)
   * - ``VDD``
     - met5
     - 144
     - 1.00, 3,021.20
     - 34.03 to 1,993.63
     - 27.6
   * - ``VSS``
     - met5
     - 144
     - 1.00, 3,021.20
     - 30.63 to 1,990.23
     - 27.6

The sign-off's static drop of run R83 is 1.98% (35.7 mV) at 179.1 mW.

.. end of generated: supply

The block's static drop limit is 3% of the supply on each rail, with 8 mW
for each SRAM. The chip's grid adds its own drop to the block's, so the chip
must budget the two together.

The current that enters each rail at the sources, from the sign-off's solver
at tt in run R83 (not scaled to ff), over the 144 points of each rail:

.. list-table::
   :header-rows: 1

   * - grade
     - rail
     - total
     - mean a point
     - worst point
   * - 85 MHz
     - ``VDD``
     - 99.50 mA
     - 0.691 mA
     - 3.601 mA at (1.00, 668.83) um
   * - 85 MHz
     - ``VSS``
     - 99.50 mA
     - 0.691 mA
     - 3.622 mA at (1.00, 665.43) um
   * - 100 MHz
     - ``VDD``
     - 117.09 mA
     - 0.813 mA
     - 4.254 mA at (1.00, 668.83) um
   * - 100 MHz
     - ``VSS``
     - 117.09 mA
     - 0.813 mA
     - 4.279 mA at (1.00, 665.43) um

The worst points are the two straps over the delay buffer's ring at the west
edge. Scaled to ff by the workload's power (1.044), a point takes at most
4.47 mA. Within the block every supply segment and via array stays at
or under the kit's average limit at 100 C (``make supply-current``, R83, at
the 100 MHz grade's currents scaled to ff):

.. list-table::
   :header-rows: 1

   * - layer
     - worst ratio
     - where (um)
   * - met1
     - 0.23
     - ``VSS`` rail at (2104.96, 1292.00)
   * - met4
     - 0.78
     - ``VDD`` strap at x 1603.56, y 76.16 to 81.60
   * - met5
     - 0.66
     - ``VDD`` strap over coefficient column 4's ring, x 611.47 to 626.47, y 61.63
   * - via / via2 / via3
     - 0.34 / 0.25 / 0.25
     - ``VSS`` stack at (2104.96, 1292.00)
   * - via4
     - 0.83
     - ``VDD``, one cut at (1603.56, 1276.03), 27.6 um below a ring strap
   * - via4 at the SRAM crossings (2 x 3)
     - 0.74
     - ``VDD`` at (1603.56, 1305.14), between columns 1 and 2

met2, met3 and mcon carry no supply segment. The chip feeds the block at the
same points as before, and its own straps must carry these currents at the
edge.

Clock nets
----------

The ``clk`` and ``hclk`` trees meet the kit's RMS limit on every wire of
met1 to met4 and the average limit, with one direction's current, on every
cut, derated to 100 C (``make clock-current``, R83, ff parasitics and edges,
1.95 V). The worst nets are the ``clkinv_16`` trunk drivers of ``clk``:

.. list-table::
   :header-rows: 1

   * - figure
     - 85 MHz (11.764 ns)
     - 100 MHz (10.0 ns)
   * - highest RMS current (``clk_top_786_net``, 0.389 pF, 0.177 ns edge)
     - 0.858 mA
     - 0.931 mA
   * - its peak current
     - 8.58 mA
     - 8.58 mA
   * - worst ratio on met1 / met2 / met3 / met4
     - 0.79 / 0.74 / 0.28 / 0.28
     - 0.86 / 0.80 / 0.31 / 0.31
   * - worst ratio on mcon / via / via2 / via3
     - 0.26 / 0.33 / 0.20 / 0.20
     - 0.31 / 0.38 / 0.23 / 0.23

SRAM margin at the corners
--------------------------

The SRAM has a typical timing view only, and the sign-off times it at every
corner with its typical delays and a 10% derate. ``make sram-margin`` times
both grades again on the sign-off's parasitics with views scaled by the
ratios of the netlist's flip-flops between the kit's corners: the SRAM's
clock-to-output by 2.03 at ss and 0.63 at ff, its setup by 2.00 at ss, and its
negative hold figures taken as zero at ff. This is what the chip inherits
if the SRAM follows the flip-flops (R83):

.. list-table::
   :header-rows: 1

   * - figure
     - 85 MHz
     - 100 MHz
   * - worst setup into an SRAM at ss, typical / scaled
     - +2.477 / +2.374 ns
     - +0.713 / +0.610 ns
   * - worst setup from an SRAM at ss, typical / scaled
     - +3.864 / +3.438 ns
     - +2.982 / +2.556 ns
   * - worst hold into an SRAM at ff, typical / scaled
     - +0.132 / +0.076 ns
     - +0.132 / +0.076 ns
   * - whole block, setup at ss / hold at ff, scaled
     - +2.102 / +0.068 ns
     - +0.610 / +0.068 ns
   * - scale of the SRAM's clock-to-output at which its worst path reaches zero
     - 10.5 times the typical figure
     - 8.3 times the typical figure

No figure is negative. The thinnest SRAM path is the hold into
``addr0[3]`` of ``coef_macro[3]``, which keeps +0.076 ns only because the
view's negative hold (-0.056 ns) is taken as zero. The scaled views are
estimates, because the kit does not characterise the SRAM at the corners.

Left to the chip
----------------

* Metal fill. The block has none, and the density rules were not checked in
  the block; the sign-off's DRC says so.
* Antennas on the chip's nets that reach the block, from the pins' antenna
  areas.
* Timing of ``scan_en`` and ``test_mode``, and of the reset inputs against
  the chip's own reset source.

Common rate rule
----------------

The block gives at most one pair of output instants a cycle. The host must
choose the array's common rate at or below every dish's rate, so that the
first difference ``d1`` lies in [1.0, 1.5). A load outside that range is
refused. Below 1.0 the latency could not stay constant, and above 1.5 the
window advance would exceed three samples. The host should load a model that
continues the running curve for each 10 ms interval.

Jumps and queued loads
----------------------

Since release 1.3 a load takes effect with no stall, jump or not, when the
core decides it with ``K - N`` of at least 80 instants (specification,
*Least lead*). This holds at any input rate up to the full rate of one beat
every other cycle, and in both grades. The host cannot read ``N``, so it
arms each load well ahead of its ``K``, as it does the 10 ms updates. A
lead of milliseconds does no harm, because the prefetch starts only near
``K``.

* A jump decided with less lead, and the first load on an invalid model,
  refill the window as in release 1.1. The jump's first pair can then leave
  late (specification, *Window*), and no status bit shows it. While the
  input runs at the full rate with ``d1`` of 1.0 the pairs take what
  arrives and no more, so every later pair keeps that delay, as run R41
  saw in ``test=jump_full`` on release 1.1's RTL.
* A load that continues the running curve finds its window held and needs
  no lead (specification, *Window*). A load decided for one of the next
  two pairs still holds the issue for one or two cycles (specification,
  *Loads*).
* A load armed while another is pending waits behind it and is decided zero
  to two pairs after that load is applied. A host that queues loads
  therefore keeps their ``K`` at least 84 instants apart, so that the later
  one still finds 80 instants of lead.
* A load whose ``K`` has passed is refused as late.

These runs show the rules on release 1.3's RTL (run R45) and on release
1.4's and 1.5's, which are the same. Run R59 passed them in both
simulators at 11.764 ns and at 9.95 ns, and the sign-off's bench check of
both configurations passed them again in run R72. On release 1.7's RTL,
whose delay model and window are release 1.6's, they passed in run R81,
and on release 1.8's patched copy in run R83, in the latency check's
simulator runs at both periods and in the sign-off's coverage runs of both
configurations. Each run holds every pair to the
steady schedule, and a pair that leaves late fails it unless the run
expects that refill.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - shows
   * - ``test=jump_full``
     - backward jumps at the full input rate with ``d1`` = 1.0, three
       decided 200 instants ahead and three queued 84 instants behind them
       and decided at 80, then forward jumps queued behind backward ones,
       with no pair late. On release 1.1's RTL the same run fails with every
       pair after the first jump late (runs R41 and R45)
   * - ``test=jump_series``
     - 241 chained loads at the full input rate, backward and forward jumps
       in turn, with no overrun and no change of latency
   * - ``test=jump_lead``
     - loads decided 85,000 cycles, 200 us and 400 us ahead
   * - ``test=jump_short``
     - a jump decided at 78 instants, which refills and leaves late, and one
       at 80, which does not
   * - ``test=jump_catchup``
     - ``d1`` = 1.45 at 160 Msps with a second jump at the least lead during
       the catch-up, and the worst case of the least lead, a load queued
       behind a refill and decided at 80 instants with ``d1`` = 1.49 and a
       seven-word window
   * - ``test=jump_queue``
     - a load queued 80 instants behind a forward jump past the write count,
       decided at the third ``clk`` edge after that jump is applied, while
       pair ``K`` of that jump waits for its samples, and
       prefetched once that pair has issued

One point is not settled by the runs. With beats on consecutive cycles, where
the latency is not constant in any case, the burst testbench decides its
jumps at 86 and 88 instants only, and no run decides a jump at 80 to 85
instants with such bursts.
