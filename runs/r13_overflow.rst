R13: global-route overflow
==========================

Run R10 reported 1,773 tracks of overflow at its first global route, 2,205
at the second and up to 3,285 in the incremental routes of the routed
repair, and its detailed routes still ended with no violation. We studied
this on a copy of R10's clock-tree database (``5_cts.odb``). The route
stage's preparation and its two global routes were run alone, on 4 threads,
with the environment of the Makefile. On the flow of commit a647808 this
reproduces R10 exactly: the same congestion report (sha256 ``97e717aa...``)
and 1,773 and 2,205 tracks. Every figure below comes from these runs unless
it names R10's own layout.

Where the overflow lies
-----------------------

The first route's report, binned by 200 um squares (lower left corner of
each bin, rows above 1,400 um empty), was made with
``flow/congestion_map.py``::

    y \ x      0   200   400   600   800  1000  1200  1400  1600  1800  2000  2200  2400
    1200       2     .    82     1     1     .     .    92     7     1     .     .     .
    1000       .     .     1     .     .     .     1     1     1     .     .     .     1
     800       .     .     1    12     .     2     2     .     .    27    24     .    38
     600       .     .  1158     .   132    92     .     1     .    28     3     .    12
     400       .     .     .     .    20    28     .     .     .     .     .     .     .
       0       .     .     .     .     2     .     .     .     .     .     .     .     .

.. figure:: r13_overflow.png
   :width: 600

   Overflow of R10's first global route per gcell (yellow 1 track, red 10
   or more) over the nine SRAMs, drawn by ``flow/congestion_map.py``.

.. list-table::
   :header-rows: 1

   * - region
     - horizontal
     - vertical
   * - channel between the delay buffer and column 0, where both SRAMs face
       each other (x 469 to 553 um, y 663 to 739 um)
     - 129
     - 969
   * - channel between columns 0 and 1, south row
     - 7
     - 262
   * - channels at the foot of the north row, columns 0 to 2
     - 26
     - 149
   * - top corners of the south row, columns 2 and 3
     - 100
     - 32
   * - elsewhere
     - 84
     - 15

Of the 1,773 tracks, 1,341 are on met2, 281 on met1, 86 on met4 and 65 on
met3. Most of it lies in one place. The delay buffer's lower edge
(663.2 um) sits 76 um below the top edge of coefficient column 0 in the
south row (739.1 um), which leaves an opening 85 um wide and 76 um tall
between the two SRAMs. All routes between the host and delay-model logic
south of the delay buffer and the central band pass through it. At
y = 704 um, 226 nets cross it. Of these, 173 only pass through (104 between
the south-west area and the central band) and 53 have a pin in it. Twenty
are clock trunks, because the tree's levels cross the opening back and forth.

What the router counts
----------------------

Each entry of the report gives capacity and usage summed over the layers of
one direction, for example::

    violation type: Horizontal congestion
        comment: capacity:19 usage:30 congestion:11
        bbox = (462.3000, 655.5000) - (469.2000, 662.4000) on Layer -

The capacity is the flow's cut capacity. The route stage cut met1 by 0.45,
met2 by 0.35 and met3 and met4 by 0.10, and the router rounds each edge
down to whole tracks, so met2's 15 tracks a gcell became 9 (a cut of 40%).
The router stops its rounds once every edge fits its uncut tracks (here in
round 23 of 50, with the overflow still falling), and reports what the route
has taken of the cuts as overflow. This is why every
overflowing edge still had free tracks, and why detailed routing found room.
The figures are in ``tools/README.rst``.

Across the opening at y = 704 um (12 gcell columns, x 469 to 552 um) the
resources and their use were as follows. A net is counted once on a layer
if its wire there crosses the line, as the report counts it.

.. list-table::
   :header-rows: 1

   * - 
     - met2
     - met4
   * - tracks
     - about 175
     - 68 on the 0.92 um tracks, 90 on the router's denser grid, after 18
       reserved lines and one strap
   * - capacity after R10's cuts
     - 104
     - 78
   * - R10, first global route
     - 164 nets
     - 57 nets, 11 of them trunks counted as three tracks each
   * - R10, detailed route (``6_final.def``)
     - 159 nets
     - 57 nets

Detailed routing put 10 to 15 nets, most often 14 or 15, across each met2
gcell edge of the opening. The met2 cut therefore held back tracks that
detailed routing used anyway.

Each suspect was also taken out of a copy of the stage, for diagnosis only,
and the first global route repeated:

.. list-table::
   :header-rows: 1

   * - change to the copy
     - overflow (tracks)
   * - none (R10's flow)
     - 1,773
   * - no diodes beside the SRAM inputs
     - 1,947
   * - no padding in the stage's legalization
     - 1,672
   * - reserved-track blockages removed
     - 753
   * - trunk spacing at the default 0.30 um
     - 1,165
   * - met3 and met4 held on their tracks
     - 1,158
   * - no capacity cut on any layer
     - 0

Padding and the diodes change nothing beyond the router's own scatter. The
reserved tracks and the trunks are real users of met4. The router prices
them right on the 0.92 um tracks, where one reserved line and one trunk
each take one track. Once the route falls short, the router moves met3 and
met4 to a 0.615 um grid. There a reserved line takes two tracks, which is
also right, but a trunk is charged three tracks where its least pitch of
0.90 um takes two. This overcharge also pushed 3.4 mm of trunk wire onto
met2 in the global route. The SRAM pin strips are priced right, since a
gcell that holds an SRAM edge keeps only the tracks outside it.

Detailed route without cuts
---------------------------

The stage was run once in full with no cut on any layer and met3 and met4
held on their tracks. Without that hold the global routes are the same,
because the route never falls short. Both global routes ended with no
overflow, the incremental routes of the routed repair showed 60 and 284
tracks against the detailed wires, and every detailed route of the stage
ended with no violation. Setup slack was
+0.402 ns and hold +0.118 ns on the flow's own extraction (R10: +0.456 and
+0.100), with no slew, load or antenna fault. The audit on its
``6_final.def``, however, gave:

.. list-table::
   :header-rows: 1

   * - audit of the routed layout
     - R10
     - R13, no cuts
   * - trunk shapes below double spacing
     - 131
     - 3,509 (3,331 beside supply wires)
   * - trunk shapes off met3 and met4
     - 21
     - 112
   * - met3 and met4 wire off the 0.92 and 0.68 um tracks
     - 96%
     - under 1%

In R10 the overflow had moved met3 and met4 onto the router's denser grid,
and detailed routing kept to that grid (97% of R10's met3 and met4 wire lies
on it). Only 40 of R10's 131 spacing faults are beside supply wires.
Without overflow the wires stay on their own tracks. A trunk on the met4
track next to a 1.6 um strap then lies 0.43 um from it, and the router
writes it as taper. The double spacing
therefore held in R10 only because the route fell short. A flow setting
cannot ask for the denser grid, and the detailed router's spreading option
does not give it (trunks rerouted with it kept 4,328 spacing faults).

Fix
---

The route stage now cuts only met1, by 0.45 as before, and cuts met2, met3
and met4 by nothing (``flow/route.tcl``, global-route settings). Met2 had no
margin in practice, and on met3 and met4 the reserved tracks, straps and
SRAM edges are blockages already. The met1 cut stays because it keeps the
route spread as in R10 and still moves met3 and met4 onto the denser grid
in both global routes. The router's estimate of the die area beyond what
detailed routing can fill stays at 0.3% (R10: 0.2 and 0.3%), against 1.0
to 1.2% with no cut at all.

.. list-table::
   :header-rows: 1

   * - overflow (tracks)
     - R10, first route
     - R10, second route
     - R13, first route
     - R13, second route
     - no cuts, both routes
   * - met1
     - 281
     - 445
     - 26
     - 26
     - 0
   * - met2
     - 1,341
     - 1,550
     - 0
     - 0
     - 0
   * - met3
     - 65
     - 79
     - 0
     - 0
     - 0
   * - met4
     - 86
     - 131
     - 0
     - 0
     - 0
   * - total
     - 1,773
     - 2,205
     - 26
     - 26
     - 0
   * - met3 and met4 on the denser grid
     - yes
     - yes
     - yes
     - yes
     - no

Open and unchecked
------------------

* Detailed routing does not yet start with no overflow. Each route leaves
  26 tracks on met1 in 20 edges, one to four tracks each, 14 of them in
  and around the opening beside column 0. Met1 cuts from 0.30 to 0.45 left
  1 to 32 tracks. Below 0.30 the denser grid was no longer used.
* The fixed stage has not been routed in detail. Only one detailed route of
  the whole block was allowed, and it went to the run without cuts. The
  route stage and ``make audit`` must be run once on the merged flow, and
  the trunk faults compared with R10's 152.
* The trunks' double spacing beside the met4 straps rests on a mode that the
  router enters only when its route falls short. A clock tree that relieves
  the opening can switch the mode off, and then about 3,300 spacing faults
  are to be expected. A blockage on the met4 tracks next to each strap, or
  router support for the grid, was not tried.
* The opening itself is left as it is. The router still puts it at 138% of
  what detailed routing can fill. Raising the delay buffer until its lower
  edge clears column 0, or widening that channel, needs a new floorplan and
  placement.
* The incremental routes of the routed repair, which reached 3,285 tracks
  in R10, were not measured with the fix.
* The flow gives the trunk rule to the 98 clock nets that drive only clock
  gates, which the audit counts as leaf nets. This was left unchanged.
