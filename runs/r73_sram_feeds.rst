R73 to R75: the SRAM feeds
==========================

The two current-density checks and the SRAM margin analysis (specification,
*Current density*) were first run on release 1.5's layout, R72, with the
sign-off's own outputs of that run. The supply check failed on the crossings
that feed the SRAMs, and the clock check and the margin analysis passed.

.. code-block:: text

   CHECK FAIL supply-current: 52 over the limit (via4 arrays 26, via4 segments 26), worst VDD via4
     at 1603.56, 1300.16 to 1603.56, 1303.63: 7.50 mA against 1.69 mA (4.43)
   scale ff_n40C_1v95 / tt_025C_1v80: 1.0443
   CHECK PASS clock-current
   CHECK PASS sram-margin

All 26 failures are single via4 cuts where a core met4 strap crosses the
met5 pair over an SRAM's ring, with 1.22 to 4.43 of the limit. The SRAM's
current leaves the ring strap there for the channel's met4 strap, and the
inner channels carry two SRAMs' share each.

R73: a study of the array
-------------------------

R73 is a study, not a flow run. In a copy of R72's sign-off database the
crossings on the ring straps got arrays of two columns and two or three
rows with their landings and widened met5, and the open solver was run on
each copy with the sign-off's instance powers and sources. The scripts of
the study are not kept. The supply check read each copy's currents:

.. list-table::
   :header-rows: 1

   * - crossing
     - worst crossing current
     - worst ratio
     - crossings over
   * - 1 cut (R72)
     - 7.18 mA at tt, 7.50 mA at the ff scale
     - 4.43
     - 26
   * - 2 x 2 cuts
     - 7.52 mA at the ff scale
     - 1.11
     - 7
   * - 2 x 3 cuts
     - 7.52 mA at the ff scale
     - 0.74
     - 0

The current through a crossing hardly moves with its cuts, because the
straps' resistance, not the cut's, sets it. The plan's 2 x 2 array, drawn for
about 4.7 mA, stays over the limit, so the flow draws three rows.

R74: the flow with the feeds
----------------------------

R74 is the head's flow (commit 5f8351c) with the 2 x 3 feeds drawn by the
power grid at the floorplan, and the reset stage's keep-outs moving a cell
out of every box that it stands in.

.. code-block:: text

   grid: 36 SRAM feeds widened
   reset tree core: 5 levels of 57/16/6/2 buffers, 23 repeaters, longest branch 426 um, synchronizer at (546.2, 864.1)
   reset tree fabric: 4 levels of 33/5/1 buffers, 0 repeaters, longest branch 349 um, synchronizer at (501.6, 510.9)
   reset tree: none of 147 cells inside a keep-out box

The global routes ended 6, 10 and 24 tracks over (R72: 19, 21 and 28), and
detailed routing with 0 violations. The audit found 19 trunk shapes of five
clock nets 0.365 to 0.380 um from three nets that the final stage had routed
again (a constant net's slew buffer and two hold fixes near the top edge of
coefficient column 4), where trunks keep 0.60 um. The earlier stages route
with guards round the trunks, and the final stage did not.

The 85 MHz sign-off passed every check but the record, since the setup
slack had moved from the recorded +2.531 ns to +2.102 ns. The make target
stopped there, so the 100 MHz grade ran only its power, drop, parasitics
and slack checks, which passed (setup +0.712 ns, hold +0.084 ns,
210.76 mW). The three new checks passed on those outputs:

.. code-block:: text

   CHECK PASS supply-current (632921 judged, 0 over, 0 over 0.9)
   via4   VDD    0.83    1.400     1.694   1 of 1 cuts  1603.56, 1272.96 to 1603.56, 1276.03
   CHECK PASS clock-current
   CHECK PASS sram-margin

R75: guards in the final stage
------------------------------

R75 reran R74's final stage with the trunk guards of the route stage round
its routing (commit 92fe9df). The audit passed with 0 faults, and the layout
is the one that release runs R76 and R77 rebuilt byte for byte (``6_2_final.def`` md5
b1179ad3...).

.. list-table::
   :header-rows: 1

   * - figure
     - R72 (release 1.5)
     - R74 / R75
   * - worst via4 at the ff scale, 100 MHz
     - 4.43 (a crossing)
     - 0.83 (a single cut 27.6 um below a ring strap)
   * - SRAM crossings over the limit
     - 26
     - 0 (worst 0.74)
   * - reset tree cells in a keep-out box
     - 2
     - 0
   * - global routes, tracks over
     - 19 / 21 / 28
     - 6 / 10 / 24
   * - setup at ss, 85 / 100 MHz
     - +2.531 / +0.767 ns
     - +2.102 / +0.712 ns
   * - audit
     - 0 faults
     - 19 trunk faults (R74), 0 (R75)

The segments of an SRAM ring's 1 x 254 array are not judged on their own,
since the solver's nodes along the array do not follow its cuts. Given the
one cut nearest each, two end segments of a ring array read 1.04 and 1.19
of the limit in R74 (five, up to 1.30, in R72), while the arrays carry at
most 0.13 of theirs. The ring bar is the SRAM's 1.74 um met4 pin, which takes
one row of cuts only.
