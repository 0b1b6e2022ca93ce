R50 and R51: release 1.3's clock tree, and the flow that was released
=====================================================================

R47 and R48 missed the ``clk`` limits (3.821 / 0.756 ns and 3.841 / 0.664
ns at ss). R50 is four trials on the clock tree, each on R48's placement
(with the setup repair at placement that still added buffers), commits
d5e9ff6 to ffb0c28. R51 joins them with run R49's placement repair (commit
f974612) and is the flow of the release run.

Cause
-----

The balance pads every leaf up to the latest natural branch on the clock
wires, and routing the signals then adds 16 to 20% to every path, most to
the longest. In R48 that branch was the frequency shifter's issue bank, 88
registers in two clusters 1,000 um apart (``make tree-budget``: gate stage
0.803 ns, bank driver 0.647 ns, 3.246 ns on the clock wires). Three things
kept it late:

* The single hoisting round on the routed clock wires spent the two
  bypasses of its net on two wide delay model banks, and refused it.
* Each top inverter stood at the centroid of its part's gates, so the top
  branches ran 2.1 times the straight distance from the pin to the gates
  (the latest address bank 3,633 um for 1,639 um).
* A stand-in served four host registers in the pocket and an SRAM clock pin
  500 um east, within its 0.50 pF.

None of the late registers is in the window unit, whose 903 registers
arrive at 2.745 to 3.155 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` at ss, max / min / skew
     - on the clock wires
     - overflow
   * - R48
     - (base)
     - 3.841 / 3.177 / 0.664
     - 3.210 / 2.875 / 0.335
     - 10 / 318 / 144
   * - 1
     - hoisting in two rounds, within 0.40 and then 0.20 ns of the latest
     - 3.715 / 3.099 / 0.616
     - 3.092 / 0.339 skew
     - 59 / 285 / 88
   * - 2
     - every hoist on the clock wires takes a bypass, delay cells aimed
       0.10 of a leaf's lead past the latest
     - 3.579 / 3.068 / 0.512
     - 3.037 / 0.303 skew
     - 11 / 297 / 115
   * - 3
     - top cells at the median of their driver and loads
     - 3.404 / 2.863 / 0.541
     - 2.885 / 2.578 / 0.307
     - 5 / 254 / 92
   * - 4
     - stand-ins within a bank driver's load (0.40 pF)
     - 3.204 / 2.744 / 0.460
     - 2.750 / 2.446 / 0.304
     - 3 / 13 / 127
   * - R51
     - trial 4 with run R49's placement repair
     - 3.283 / 2.807 / 0.476
     - 2.808 / 2.516 / 0.292
     - 4 / 8 / 71

The figures are the antenna stage's corner timing on its extraction, which
reads the same as ``make clocks`` on the sign-off's parasitics (run R47).
Every trial routed with 0 detailed-route violations, 0 antenna violations
and 0 trunks or tree cells changed after the tree was fixed, and the audit
and scan checks passed. Trial 4's tree budget has the latest register
``u_coef_store.coef_macro[6].enable0`` at 3.205 ns, where only the top
inverters pass their share of the specification's budget, by 0.032 ns
(1.832 against 1.80 ns).

The route stage of trial 4 and of R51 printed global-route figures beyond
the stage's three: the incremental routes after the hold repair on routed
wires (trial 4: 21 endpoints at -0.130 ns at ``u_host_if.staging``, 674
hold buffers) start from routes read off the detailed wires, which the met1
cut makes overfull by about 3,000 tracks in every run, and ended 606 and
435 tracks over (R51: 580). Earlier builds printed no such figure there,
so there is nothing to compare it with. The detailed route after them has 0
violations.
