Runs R24 to R30: floorplan revision and clock trunks by construction
====================================================================

Runs R24 to R30 took the release 1.0 layout (run R22) to the revised
floorplan of the specification's section *Floorplan revision after release
1.0* and to the clock trunks of its section *Clock trunks by construction*.
Each is a whole layout (``make finish``, 8 threads) of the working tree at
the time, with the RTL frozen; figures are the flow's own (route-stage log,
``make audit``, the antenna stage's corner tables at ss, tt and ff on its
extraction). The audit counts a net that drives only clock gates as a trunk
from R24 on; on R22's layout that count is 1,206 faults against 915 before.

Global route overflow is the router's report (GRT-9010) of tracks over the
adjusted capacity: first global route, second global route after repair,
and the largest incremental route of the routed repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks / edges)
     - rules dropped
     - audit: off layer, close
     - clk ss insertion, skew
     - setup ss, hold ff
   * - R22
     - release 1.0 (for reference)
     - 17 / 10, 168 / 117, 1,573 / 956
     - 11
     - 23, 1,183 (915 by the old count)
     - 3.384, 0.538
     - +0.382, +0.115
   * - R24
     - coefficient columns one 78.2 um step east, ``clk`` in the middle
       channel, host and ``hclk`` cells in the pocket region
     - 94 / 71, 101 / 62, 2 / 2
     - 84
     - 69, 46
     - 3.815, 0.545
     - +0.720, +0.044
   * - R25
     - hoisting bounded by the top inverters' load
     - 102 / 66, 114 / 64, 7 / 4
     - 123
     - 34, 155
     - 3.597, 0.605
     - +0.620, +0.037
   * - R26
     - first clock-first route, trunks only held (dont_touch)
     - stopped by the flow's own check: 44 trunks changed after the signal
       route
     -
     -
     -
     -
   * - R27
     - the same, the check turned into a report
     - 309 / 185, 218 / 107, 23 / 23
     - 0
     - 2,028, 212
     - 3.720, 0.646
     - +0.692, +0.046
   * - R28
     - clock stage of its own: trunks on met3 and met4 alone, then leaves;
       trunks fixed for the signal route; no delay cell at placement;
       hoisting again on routed wires
     - 404 / 269, 248 / 125, 23 / 23
     - 0
     - 0, 25
     - 3.580, 0.569
     - +0.784, +0.060
   * - R29
     - every trunk routed again in one pass after the balance
     - 417 / 282, 253 / 138, 37 / 37
     - 0
     - 0, 68
     - 3.571, 0.564
     - +0.439, +0.043
   * - R30
     - guards round the trunks while the leaves route; late leaves enlarged
     - 411 / 271, 254 / 146, 25 / 24
     - 0
     - 0, 58
     - 3.566, 0.555
     - +0.433, +0.055

R24: the floorplan alone
------------------------

The step opened the gap between the delay buffer (east edge x 469 um) and
coefficient column 0 (now x 631.69 um) from 84 to 162 um. The audit fell
from 1,206 to 115 faults, the dropped rules from 11 to 84 nets, and the
first global route's overflow rose from 17 to 94 tracks. The tree slowed:
clk insertion 3.815 ns at ss. Its latest path ran through an inverter that
the hoisting had loaded with eight branches (six clock gates of columns 2
and 3 among them), which slowed every bank below it.

R25: bounded hoisting
---------------------

A bank is hoisted only while the net that takes it stays within the top
inverters' load, the latest bank first. At placement the tree budget's
latest arrival fell from 4.161 to 3.889 ns (``make tree-budget-placed``;
release 1.0's placed tree gives 3.923 ns on the same estimate), and the
routed insertion to 3.597 ns.

R26 and R27: clock nets first, trunks held
------------------------------------------

The trunks and leaves were routed alone (every signal net waiting as a
special net), balanced on their extracted wires and held (dont_touch), and
guards kept the signals 0.61 um from them. The detailed router moved held
wires all the same: 38 trunks changed in the signal route and 47 by the end
(R26 stopped on the flow's check, R27 reported them). The trunks routed
inside the supply guards jogged to met2 at the strap columns, 2,028 shapes
off the trunk layers in 241 nets.

R28 to R30: the clock stage
---------------------------

The clock stage (``flow/clock_route.tcl``) routes the trunks with the
router's layer range set to met3 and met4, which ended the jogs (0 shapes
off the layers in R28 to R30). The route stage marks the trunks' wires
fixed, which the detailed router routes round and keeps: 0 trunks changed
between the clock stage and the end of the route stage in R28, R29 and R30,
and 0 tree cells moved. The remaining faults are clock nets against clock
nets: trunks that the balance added beside others (R28, 25 faults), trunks
against trunks and leaves after the final trunk route (R29, 68), and trunks
against trunks after the leaves got guards (R30, 58). No fault is against a
supply shape.

Insertion delay. On the clock wires alone, before any signal, the clock
stage measures about 3.15 ns at ss; with the signals routed the same tree
gives about 3.57 ns: every stage is 10 to 30% slower, from the load that
the wires on the layers above and below add, which the guards on the
trunks' own layers do not remove. In R28 the latest register hung behind
the window's snapshot gate, whose nine bank drivers and their 200 um wires
to the leaves cost 1.1 ns below the gate.

Trials on the clock stage
-------------------------

Each trial changed one thing on the working tree of its time and was judged
at the clock stage (latest arrival of ``clk`` at ss on the routed clock
wires alone, against about 3.15 ns) or at the first global route:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - verdict
   * - two steps (156.4 um) in place of one
     - clock wires 3.188 ns; first global route 353 tracks over on 287
       edges, more than one step
     - rejected
   * - no step, on the new flow
     - clock wires 3.399 ns
     - rejected
   * - pocket region up to column 0's pin strip
     - global route stopped with congestion (GRT-0116): 663 nets must leave
       the pocket across 735 tracks (GRT-1286)
     - rejected
   * - soft placement blockage where the pocket meets the opening
     - first global route 283 tracks over (411 without), but clock wires
       3.405 ns
     - rejected
   * - clock nets routed on guides of a global route of all nets, together
       with bank drivers at 0.30 pF
     - clock wires 3.443 ns
     - rejected; the bank drivers alone gave 3.454 ns
   * - clock nets routed on guides of a global route of all nets, alone, on
       the flow with the next-but-last trial
     - clock wires 3.113 ns; the signals' first global route 227 tracks
       over on 98 edges, against 411 on 271 in R30; 7 trunks still close
       after two passes of the close-trunk repair
     - taken into R32
   * - bank drivers at 0.30 pF in place of 0.40 pF
     - clock wires 3.454 ns
     - rejected
   * - hoisting up to 0.45 pF in three rounds
     - 14 banks hoisted, clock wires 3.191 ns
     - rejected
   * - the router's own tree repair in the clock stage
     - changed no cell
     - rejected
   * - a buffer in place of an inverter pair, top load 0.40 pF
     - clock wires 3.101 ns, six top levels
     - taken into R32

Runs R32 to R34 (``r32_release.rst``) are clean clones of later commits:
R32 adds to R30's flow the buffer for an inverter pair and the top load of
0.40 pF, the clock nets' guides from a global route of all nets, up to three
passes that route close trunks again inside guards, and a last route of
what the guards left in the antenna stage; R34, the release run, takes the
guides back out and adds the antenna repairs that R32 and R34 showed were
missing.
