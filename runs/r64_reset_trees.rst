R64: the reset trees
====================

R64 is the head's flow with the reset stage (specification, *Reset
distribution*) on release 1.4's netlist and floorplan, at 8 threads. The
stage took 50 buffers of synthesis off the core reset and 29 off the fabric
reset and built both trees before the placement repairs.

.. code-block:: text

   reset tree core: 50 synthesis buffers taken out, 206 loads
   reset tree core: 5 levels of 52/14/6/2 buffers, 27 repeaters, longest branch 397 um, synchronizer at (505.9, 861.6)
   reset tree fabric: 29 synthesis buffers taken out, 356 loads
   reset tree fabric: 4 levels of 34/6/1 buffers, 0 repeaters, longest branch 254 um, synchronizer at (430.5, 560.0)
   reset tree core: 0 delay cells, removal 0.749 ns at ff and 2.132 at ss, recovery 4.307 ns at ss, on placement estimates with ideal clocks
   reset tree fabric: 2 delay cells, removal 0.605 ns at ff and 2.736 at ss, recovery 15.227 ns at ss, on placement estimates with ideal clocks
   reset tree: worst slew 0.426 ns on 148 tree nets, bound 0.600 ns

Most core loads lie west of x 600 um (the host interface's core side, the
ingress, the window and most of the delay model), so the median put the
core synchronizer in the channel between the delay buffer and coefficient
column 0, just above the opening. The first try of the stage left the
release flop driving the next scan flop's input 0.13 pF away, a 1.7 ns edge
into the multiplexer that cost 1.7 ns of recovery; that load now has a
buffer of its own beside the flop.

Before and after
----------------

Release 1.4's figures are ``make clocks`` on R59's layout with the
sign-off's parasitics; R64's are the route stage's corner sessions, whose
setup and hold equal the sign-off's slack check on R64 (``signoff run
rdt_100 --only slack,electrical``: setup +0.50724 ns, hold +0.086444 ns,
both checks pass).

.. list-table::
   :header-rows: 1

   * - figure at 10.0 ns
     - R59 (release 1.4)
     - R64
   * - core reset recovery at ss
     - +0.231 ns (worst setup end)
     - +3.662 ns
   * - core removal at ss / tt / ff
     - +0.614 / +0.305 / +0.189 ns
     - +1.960 / +0.990 / +0.605 ns
   * - fabric removal at ss / tt / ff
     - +1.749 / +0.633 / +0.253 ns
     - +2.535 / +1.037 / +0.519 ns
   * - worst setup at ss
     - +0.231 ns
     - +0.507 ns (the window's read data from the delay buffer)
   * - hold at ff
     - +0.043 ns
     - +0.086 ns
   * - ``clk`` insertion and skew at ss
     - 3.235 and 0.389 ns
     - 3.229 and 0.383 ns
   * - global routes, tracks over
     - 12 / 10 / 63
     - 7 / 12 / 69
   * - antenna violations before the first cure, final stage
     - 0, 0
     - 0, 0 (148 tree nets left out of the constant-net pass)

No reset end is left among the worst setup ends: the first is the delay
buffer's read data into the window's ring words, 15 buffers of the
placement repairs over 85 um.

What was not right
------------------

* The router's repairs warned that a neighbour's switching could move the
  core tree net ``core_reset_net_1_13`` by 0.65 of the supply (RSZ-9971), a
  ``buf_8`` with 594 um of wire to its repeater. The held trees keep the
  repairs from curing it, and no sign-off check reads crosstalk, so the
  stage now gives every driver with a load beyond 200 um, and every
  repeater, a ``buf_12``.
* The first try of ``make tree-guard`` rebuilt the layout from the
  floorplan, since every stage depends on the tree procedures.
