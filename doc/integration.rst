Punata-RDT integration notes
============================

``rdt`` is one hardened block with nine SRAMs (``TAPS`` = 20). The station
processor carries eight of them, one for each polarization stream. This note
gives what the chip needs to place, feed and drive the block. The behaviour
at the ports is in *Punata-RDT interface*.

Hand-off views
--------------

``make handoff`` writes these into ``build/handoff/``. Each Liberty view is
written in a session with only its own corner loaded, from constraints
without the driving-cell lines. The timing-model writer leaves out
exceptions given with ``-through`` or ``-to``, so the views can be tighter
than the block. The SRAMs have a typical view only, which serves every
corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rdt.gds``
   * - abstract
     - ``rdt.lef``
   * - timing, per corner
     - ``rdt_ss_100C_1v60.lib``, ``rdt_tt_025C_1v80.lib``,
       ``rdt_ff_n40C_1v95.lib``
   * - scan-inserted netlist
     - ``rdt.v``
   * - parasitics, per corner
     - ``rdt_CORNER.spef``
   * - constraints
     - ``rdt_func.sdc``, ``rdt_shift.sdc``
   * - manufacturability audit
     - ``audit.txt``

Outline and pins
----------------

The die is 3,022.2 x 2,014.8 um, a 3:2 rectangle whose width is a multiple
of 4.6 um, so the reserved met4 pattern lines up with the chip's grid when
the block's origin sits on that grid. The ingress pins are on the west edge
at mid height, the egress pins on the east edge at mid height, and the host,
clock, reset and test pins on the south edge. Signal pins are on met2 and
met3, the clock pins on met3. The supply pins are the met5 straps. Nothing of
the block's own signal routing lies above met4.

Reserved met4 tracks
--------------------

Every fifth met4 track, at x = 0.46 + 4.6 k um from the block's origin, is
left free for the chip's sample-distribution bus. The block holds a routing
blockage over each of those tracks outside its SRAMs. Inside an SRAM's
outline the macro's own met4 fills every track, so the bus cannot cross
there. The SRAMs are turned by 90 degrees and north and south macros share
their x ranges, so only these bands are closed to the bus:

.. list-table::
   :header-rows: 1

   * - band
     - x from (um)
     - x to (um)
   * - delay buffer
     - 52.09
     - 468.63
   * - coefficient column 0
     - 553.49
     - 970.03
   * - coefficient column 1
     - 1,050.29
     - 1,466.83
   * - coefficient column 2
     - 1,560.89
     - 1,977.43
   * - coefficient column 3
     - 2,057.69
     - 2,474.23

The figures come from the routed layout of run R10 (``runs/``). Each
coefficient column sits on a whole number of 4.6 um periods, with its x
origin 0.15 um above a met1 track, which the router's pin access needs.

Supply
------

VPWR and VGND are fed by the chip on the met5 straps at the west and east
die edges. The sign-off takes its power sources at those points. The block's
static drop limit is 3% of the supply on each rail with 8 mW for each SRAM;
a chip-level grid adds its own drop to that, so the chip must budget the two
together.

Clocks and resets
-----------------

* ``clk`` (85 MHz) and ``hclk`` (50 MHz) are asynchronous to each other.
* ``rst_n`` and ``hresetn`` are asynchronous, active low, and must be held
  low for at least 80 ns. Either can be asserted alone.
* In scan shift both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are
  1 and both resets are held high.

Common rate rule
----------------

The block gives at most one pair of output instants a cycle. The host must
choose the array's common rate at or below every dish's rate, so that the
first difference ``d1`` lies in [1.0, 1.5). A load outside that range is
refused. Below 1.0 the latency could not stay constant, and above 1.5 the
window advance would exceed three samples. The host should load a model that
continues the running curve for each 10 ms interval, and avoid jumps of the
position while the input runs at the full rate, because the backlog of a
jump is then never recovered.
