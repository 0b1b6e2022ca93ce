R02 and R03: first layout at 20 taps
====================================

The first layout of the whole RTL at 20 taps ran the flow of commit 7bfae7c
on the RTL of commit 36bd463, from synthesis to detailed route. Figures come
from the flow's own reports and, for the routed layout, from the sign-off
command run with ``--only slack,electrical,antenna,clocks`` on its DEF.

Floorplan and placement
-----------------------

Synthesis gave 30,254 cells (292,534 um2) and the nine SRAMs 2,560,846 um2.
At 48% the die came to 3,022.2 x 2,014.8 um (657 reserved-track pitches
wide), with 47.9% utilization at the floorplan. All SRAMs are turned, with
every met4 pin at least 0.88 um clear of the reserved tracks. Eight scan
chains hold 653 or 654 ``clk`` flops each (chains 0 to 6) and 421 ``hclk``
flops (chain 7).

Placement met the period at the slow corner with scan flops, clock gates,
derates and uncertainty: WNS +0.084 ns, TNS 0. A placement density of 0.62
piled the logic into the central band and left 17,000 router violations, so
the density was set to 0.35 with routability-driven placement. Capture and
address registers first landed 600 to 900 um from their SRAM pins, and are
now held to 30 um strips beside the matching SRAM edge.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup, func, ss
     - +0.016 ns
   * - hold, ff
     - -0.166 ns on 3 endpoints (``ahb_hwdata`` to staging registers)
   * - global route overflow
     - 0
   * - router violations
     - 104, spacing to the reserved-track blockage along the east edge of
       SRAM column 1
   * - slew and capacitance
     - 210 pins over 0.75 ns (worst 2.18 ns), 9 over capacitance
   * - antennas (sign-off)
     - 2 nets
   * - clk insertion and skew, ss (own check)
     - 2.81 ns, 0.996 ns
   * - manufacturability audit
     - 0 reserved-track uses, 0 padding faults, 2,178 trunk shapes on met2
       in 465 clock nets and 268 trunk shapes below double spacing

Sign-off's own clock check passed on this layout (insertion 3.39 ns, skew
0.48 ns by its measure), but the project's check, which takes the spread of
late arrivals over every ``clk`` flop with derates, read 0.996 ns against
the specification's 0.6 ns. The router did not keep the trunk nets on met3
and met4, although each carried the double-spacing rule.

What follows: trunk layer limits in global and detailed routing, a tree
balanced at the slow corner, the column 1 access fault, and slew, antenna
and hold repair. IR drop, power, DRC, LVS and a whole sign-off run were not
made on this layout.
