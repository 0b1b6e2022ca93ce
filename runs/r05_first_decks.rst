R05: decks, power and drop on the first routed layout
=====================================================

The routed layout of R03 (DEF of 02:34, flow of commit 7bfae7c) was streamed
to GDS with the flow's merge script and given to the sign-off command with
``--only drc,lvs,grid,macros,placement``, to learn early whether the decks
accept the merged GDS. The synthesized netlist given with it was one RTL
change newer than the layout, which these checks do not read.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - grid
     - PASS, 7 of 7 items
     - 72 s
   * - macros
     - PASS, 7 of 7 items
     - 83 s
   * - placement
     - PASS, 4 of 4 items
     - 104 s
   * - lvs
     - PASS, 10 of 10 items
     - 767 s
   * - drc
     - PASS, 3 of 3 items
     - 1,478 s

Notes from the run: the SRAMs are the kit's black boxes and were not checked
inside, and density was not checked (no metal fill is drawn). The router's
104 spacing violations of R03 lie against the reserved-track blockages,
which are routing obstructions and not drawn metal, so the DRC deck does not
see them. The sign-off's routing check does, and it remains open.

Figures: die 6.089 mm2, core 5.960 mm2, cell area 0.416 mm2 with fill and
taps left out.

Power, drop, antennas and routing
---------------------------------

A second run on the same layout took ``--only power,ir,antenna,routing``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power
     - PASS: 170.6 mW on the workload run, of which 115.0 mW is the nine
       SRAMs at the specification's 8 mW each plus their Liberty power, and
       15.0 mW the clock
   * - ir
     - PASS: 1.89% (34.0 mV) worst static drop, with the supply fed at the
       144 met5 points along the west and east edges
   * - antenna
     - FAIL: 2 nets, ``net7462`` on met4 at a window address register
       (ratio 11,352 against 3,669) and ``net903`` on met3 at an SRAM
       ``web0`` (1,929 against 400)
   * - routing
     - FAIL: 113 met4 spacing markers against the reserved-track
       obstruction at x = 1,476.8 um, the east edge of SRAM column 1

The SRAM power is an estimate, since the macro has only a typical view and
the sign-off adds the specification's 8 mW to each. The activity comes from
a simulation without cell delays, so glitch power is left out.
