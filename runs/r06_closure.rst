R06 to R08: layout closure
==========================

The first routed layout (R03) had 104 router violations at SRAM column 1,
clock trunk wire on met2, a clk skew of 0.996 ns at ss by the project's
check, 210 slew misses and a hold miss at ff. Seven layout runs followed on
the frozen RTL (commit 4cd084c), with the flow changes of commit d87f78c.
The table keeps the runs that decided something; R07 stands for the four
intermediate runs, whose figures lay between its neighbours'.

Causes and fixes
----------------

* **Column 1 violations.** All four coefficient columns sat alike against
  the reserved tracks, so the tracks were not the cause. Column 1's x origin
  sat 0.22 um above a met1 track (0.34 um pitch), so its access vias landed
  0.43 um from the SRAM edge and touched the reserved-track blockage; the
  clean columns sat 0.12 to 0.20 um above one. Each column now moves by
  whole 4.6 um periods toward a phase of 0.15 um. The rule rests on these
  four columns only.
* **Trunk layers.** The router's clock layer setting missed trunks that
  reach a register through later buffers. Each trunk net now gets its own
  met3 to met4 range, re-applied after every repair, and the clock pins sit
  on met3.
* **Repair on estimates.** The routed repair and the ECO had timed on
  placement estimates, because extraction did not reach the timer. They now
  time on parasitics extracted with the kit's calibre rules, which is also
  what exposed 150 to 230 scan-enable pins at 1.1 ns that the flow's timer
  had not seen. Those were repaired in a pass with the scan case analysis
  lifted.
* **hresetn lost its port buffer** in one repair. Port nets that hold only
  their buffer are now kept from repair.

.. list-table::
   :header-rows: 1

   * - run
     - setup ss
     - hold ff
     - router violations
     - audit: trunk off layer, below spacing
     - clk insertion / skew at ss (own extraction)
     - slew / cap / antenna nets
   * - R03
     - +0.016
     - -0.166
     - 104
     - 2,178 / 268
     - 2.81 / 0.996
     - 210 / 9 / 2
   * - R06
     - +0.424
     - +0.063
     - 0
     - 12 / 769
     - 2.69 / 0.531
     - 195 / 82 / 1
   * - R07
     - +0.351
     - +0.065
     - 0
     - 23 / 381
     - 2.99 / 0.569
     - 155 / 0 / 2
   * - R08
     - +0.339
     - +0.053
     - 0
     - 15 / 587
     - 2.79 / 0.493
     - 0 / 0 / 2

Setup, hold, slew, capacitance and antennas are the sign-off command's
figures (``--only slack,electrical,antenna,clocks,routing``). Utilization is
50% placed and 51.1% routed.

What remains
------------

* **Insertion delay at ss.** On the sign-off's own parasitics the clk tree
  of R08 has 5.05 ns of insertion at ss (2.80 ns at tt, 1.86 ns at ff),
  against the specification's 3.5 ns, with 0.548 ns of skew. The project's
  clock check read 2.79 ns because its extraction sees the clock nets far
  lighter. The tree has 16 to 20 levels, about 1,600 buffers for 4,577
  sinks, and needs a new structure; two quick trials of the builder's
  settings were worse (5.28 ns, and 1.6 ns of skew).
* **Antennas.** Two SRAM ``web0`` nets on met3 break the ratio (2,894 and
  1,645 against 400) in the sign-off's count, while the router's own check
  counts none.
* **Trunk spacing.** 587 trunk shapes in 12 nets sit closer than 0.6 um to
  another net, mostly in the channel between the delay buffer and column 0,
  where the router tapers the rule.
* **Global route.** The first route reports about 1,600 gcell edges over
  their adjusted capacity while reporting free tracks on all of them; the
  detailed route then has no violation.
