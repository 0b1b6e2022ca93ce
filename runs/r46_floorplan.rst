R46: release 1.3's outline and floorplan, trials on release 1.2's netlist
========================================================================

The outline, pins and floorplan of release 1.3 were worked out on release
1.2's patched RTL (31,074 cells), which differs from release 1.3's only in
the pipelining of the prefetch, while those sources were being written.
Commits 2bbe69d to fbe4b9d of the flow, 8 threads, each trial through the
route stage at least. Placed setup is the worst slack at ss in the
placement stage's report (ideal clocks, 0.35 ns uncertainty, 5% derates,
scan flops and clock gates in). Overflow is the router's count of tracks
over the adjusted capacity at the first global route, the second (after the
repair on global routes) and the session after the repair on routed wires.

Outline
-------

The flow sized the die from the netlist at every synthesis. Release 1.1's
core held only up to 48.000%, and the patched netlist measures 48.047% of
it, so the die would have grown and every macro, pin and supply point moved
(design review, T2). Release 1.1's die (3,022.20 x 2,014.80 um) and core
(12.42, 13.60 to 3,009.78, 2,001.92 um) are now fixed settings, and the die
sizing only reports the utilization of that core and stops the floorplan
outside 46% to 50%.

With the outline fixed, the pin placer still spread each edge's ports by
the netlist and moved 112 of the 210 signal ports. The ports are therefore
placed from a table written from release 1.1's own floorplan
(``flow/release_1_1_pins.csv``, by ``make pin-table``), and release 1.1's
sources rebuild release 1.1's floorplan with the same pins, macros, grid,
blockages, regions and groups.

``make check-floorplan`` (in CI) compares die, core and every port with the
frozen values. It was seen to fail on each bad input::

    FAIL die (0.00, 0.00, 3026.80, 2017.90) um is not the frozen die (0.00, 0.00, 3022.20, 2014.80) um
    FAIL core (17.02, 13.60, 3014.38, 2001.92) um is not the frozen core (12.42, 13.60, 3009.78, 2001.92) um
    FAIL 112 ports differ from flow/release_1_1_pins.csv, first ['ahb_hready', 'ahb_hreadyout', 'ahb_hresp']

and the utilization report on a settings copy with a smaller core::

    utilization 57.893% of the frozen core is outside 46% to 50%

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed setup
     - overflow
     - clk at ss, insertion / skew
   * - 1
     - release 1.1's flow
     - global placement stops: the 512 ring flops fill the read pins'
       30 um strip to 100.3% (GPL-0301)
     -
     -
   * - 1b
     - rings free
     - -0.406
     - 37 / 45 / 67
     - 3.660 / 0.797
   * - 2
     - region for the rings and rotator
     - -0.129
     - 147 / 345 / 83
     - 3.605 / 0.505
   * - 3
     - region for rings, rotator and window registers, on the band's edge
     - -0.097
     - 566 / second route stopped
     -
   * - 4
     - the same region lifted 146 um
     - -0.521
     - 278 / second route stopped
     -
   * - 5
     - region for the rings alone, setup repair at placement
     - +0.933
     - 14 / 21 / 15
     - 3.450 / 0.663
   * - 6
     - trial 5 with three bypasses a net
     - +0.933
     - 16 / 25 / 27
     - 3.509 / 0.714
   * - 7
     - trial 5 with the leaves balanced to the latest arrival itself
     - +0.933
     - 21 / 22 / 9
     - 3.459 / 0.530

The clock figures are the route and antenna stages' own corner timing on
extracted wires. No route dropped a rule, and every detailed route that ran
ended with 0 violations.

* Left free, the rings drift 400 um east into the interpolator and stretch
  its product paths from 303 to 776 um.
* With the rotator or the window registers in the region, they take the
  delay model's place at the band's west end, and the model's registers
  spill into the channel between coefficient columns 0 and 1, whose mouths
  overflow. On the band's edge the region also blocks the mouth of the
  opening that the 226 nets from the pocket come up through.
* The region that was kept holds the rings only. It is 331 um tall, from
  their 512 output nets at half of the 3.09 horizontal tracks a um, and
  lifted 146 um above the band's edge, from the 226 corridor nets at the
  same share, at (474.6, 891.4) to (555.8, 1,222.8) um
  (``runs/r46_congestion_first.png``: trial 7's first global route).
* Release 1.1's own placement reads -0.043 ns at ss, because the flow
  repaired only slews at placement. The setup repair there takes trial 5
  from -0.051 to +0.933 ns.
* In trial 5 the latest registers were two coefficient enable flops on one
  free-running stand-in 700 um apart and ``u_core_reset.first`` on a leaf
  230 um away. Signal routing adds 0.29 to 0.53 ns to every register after
  the clock stage balances on the clock wires alone, and the balance had
  aimed 0.1 ns below the latest arrival. Aiming at the arrival itself
  (trial 7) took the skew to 0.530 ns.

These trials were not repeated on release 1.3's own netlist, which gave
other figures with the same flow (runs R47 and R48).
