R43: release 1.2's ECO layout stage
===================================

The ECO stage (``make eco-layout``, ``flow/eco_layout.tcl``) works on release
1.1's final layout of run R40. It removes the 110 cells and adds the 1,491
cells of the netlist edits of run R42, with every start cell locked, hangs
the eight new gates on trunk nets of the top of the ``clk`` tree and the
free-running registers on existing leaves, stitches the 284 new flops into
chains 0 to 6 (692 to 695 flops each, chain 7 keeps 424), routes the new
trunks and the three release 1.1 trunks that take a new gate
(``clk_top_630_net``, ``clk_top_bypass_10_net``, ``clk_top_bypass_14_net``)
whole inside guards after the signals in their gcells are taken up,
repairs, routes and fills. It repeats byte for byte at 8 threads (two runs
of run 14's stage gave the same DEF) and takes about 11 minutes. The runs
below were made on trial builds of the stage as it grew; every figure
names its run.

Global route
------------

R40's global routes ended 21, 50 and 44 tracks over. The stage was judged at
the first global route of the edits, and three different attempts at the
cause left it far above that.

.. list-table::
   :header-rows: 1

   * - attempt
     - first global route of the edits
     - where, and why
   * - 1: the cones of 357 changed endpoints copied whole from the patched
       synthesis (2,867 cells added, 2,184 removed)
     - 9,209 tracks; 9,922 after the repair
     - the corridor between the delay buffer's south-east corner and
       coefficient column 4, where R40's own overflow lay: the whole snapshot
       rotator was new and its 1,632 cells spread from the pocket to the band
   * - 2: the routed rotator kept behind 256 selects (run R42's edits); new
       cells at the medians of their nets, out of the corridor, bins filled to
       0.70, three passes
     - 5,735 as first placed, then 2,240, 1,707, 1,384, and 1,315 to 1,346
       (runs 14 to 17)
     - the ring strip east of the delay buffer's read pins (x 480 to 650 um,
       y 750 to 1,250 um)
   * - 3: the second ring as an array in the band east of the strip
     - 1,532
     - the overflow moved into the crossing (x 550 to 700 um): each slot's
       data and output nets then cross the strip

The strip is about 0.30 to 0.45 full of cells by 25 um bins, as is the band
east of it, so it lacks horizontal tracks rather than sites. Each ring bit's
eight kept flops stand at one height, with the rotator's inputs beside them,
and the second ring's flops and selects must reach both the read data and
those inputs, so moving the cells moves the overflow. What would remove it
is a change of the netlist (fewer new nets a bit) or a wider strip, which is
a floorplan change and no ECO.

Whole layouts
-------------

.. list-table::
   :header-rows: 1

   * - run
     - routing faults at the end
     - antenna nets
     - setup ss / hold ff
     - clk insertion / skew at ss
     - new sinks (window 2.682 to 3.301 ns)
     - audit
   * - 14
     - 5,228
     - 18
     - -2.592 / +0.068 ns
     - 3.493 / 0.792 ns
     - 2.835 to 3.493 ns
     - 0 faults
   * - 16
     - 3,527
     - 12
     - -3.099 / +0.066 ns
     - 3.388 / 0.687 ns
     - 2.837 to 3.320 ns
     - 0 faults
   * - 17
     - 5,467
     - 13
     - -3.126 / +0.067 ns
     - 3.403 / 0.702 ns
     - 2.909 to 3.255 ns
     - not run

Run 14 hung free-running registers on leaves ranked by their sinks'
centroid, one 245 um away. Run 16 ranks leaves by the buffer's place and
expected arrival; it put two registers on a leaf below the latest register's
bank driver (``clk_L1_554``), which then arrived at 3.320 ns. Run 17, which
the committed stage follows, takes only the tree's own leaf cells and none
below that bank driver: every new sink lands in the window, but a kept
register that was not traced arrives later and the skew stays 0.70 ns. The
router's own fault count moved by about 2,000 between runs 16 and 17 for a
change of 28 registers' leaves, so the detailed route does not converge in
the strip, and the two cannot be ranked on routing.

A whole sign-off of run 14's layout (configuration ``signoff/rdt_eco.toml``
with its generated frozen table) gave SIGNOFF FAIL with 22 checks passed:
equiv, rtl, frozen (102 placement and 332 clock tree changes, all listed),
gatesim, bench, coverage, mutants, placement, crossings, power and ir among
them. It failed on:

.. code-block:: text

    FAIL  antenna      18 nets break an antenna rule ... (ratio 414.29, at most 400.00)
    FAIL  electrical   slew/func/ss_100C_1v60: 18 pins over; worst load_slew16695/A 0.8506 ns
    FAIL  slack        setup/func/ss_100C_1v60: -2.5917 ns ... 50 of 11153 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 295.1 ps (at most 150), u_window.prefetch_word[1]
    FAIL  routing      rules/Short/met2: 3575 ... rules/Short/met1: 1530 ...
    FAIL  lvs          shorts: 84 shorts
    FAIL  drc          rule/m1.2: 357 of 'm1.2 : min. m1 spacing : 0.14um' ...
    FAIL  goals        cells_added: 2144 (at most 1900); nets_rerouted: 6857 (at most 5600)
    ERROR record       runs/signoff.csv has no row for rdt-eco

The frozen check counts the new sinks themselves under its clock tree item
and finds no change on the release 1.1 tree cells that gain them, so the
generated table lists the new tree cells and registers and leaves those
driver cells out; the stage's ``frozen_except.txt`` still names them.

Other findings on the way:

* An incremental global route removes the whole fixed wire of a trunk whose
  pins change, and a stub added to the old wire lost shapes. The three
  trunks that take a gate are therefore routed again whole under the rule.
* In the first session the router dropped the rule on those three nets in
  crowded gcells (GRT-0273). They now sit that route out and get a global
  route of their own with every other net waiting, as the clock stage does.
* A final detailed route without the guards left 94 faults but 7,122 trunk
  faults in the audit, so the last route keeps the guards.
* The antenna cures route again with few rounds while the route is not
  clean and raised the fault count (652 to 4,665 in run 13).

The stage now handles the first three. The misses of the sign-off and of
the own checks are listed in ``signoff/pending`` with their cause.
