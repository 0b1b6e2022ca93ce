R47 to R49: release 1.3's netlist through the flow, and the second global route
================================================================================

R47 built release 1.3's sources (commit c0bbc7e, the ring region and the
setup repair at placement of run R46) from an empty ``build/`` at 8
threads, 12 min 48 s with another layout running beside it, and ran the
whole sign-off and the project's own checks on it. R48 is the same flow
with the leaves balanced to the latest arrival itself (commit fba1ca5).
R49 holds three attempts at the second global route's overflow, on the
clock stage of run R50's second trial.

R47: the first whole flow
-------------------------

The sign-off passed every check but ``record``, whose reference figures
were still release 1.1's::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 4.4367e+05, recorded as 4.3164e+05 (within 8.63e+03)
            fail setup_slack_ns: 0.17624, recorded as 0.94216 (within 0.235)
            fail timed_endpoints: 23114, recorded as 21894 (within 438)
            fail wire_length_um: 3.6219e+06, recorded as 3.4854e+06 (within 6.97e+04)
    SIGNOFF FAIL rdt (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Routing, DRC, LVS, antenna and slack passed (setup +0.176 ns at ss, hold
+0.072 ns at ff). Of the own checks, audit (0 faults), utilization (48.1% to
50.4%), latency (11 cycles in all 21 runs), four-state and scan (chains of
694 and 695 flops and 424) passed, and the clock check failed::

    CHECK FAIL clocks: clk insertion delay 3.821 ns at ss_100C_1v60, above 3.5 ns (u_freq_shift.accumulator[3]$_DFF_P_/CLK); clk skew 0.756 ns at ss_100C_1v60, above 0.6 ns

The global routes ended 102, 326 and 170 tracks over. Release 1.2's
netlist had given 14, 21 and 15 with the same flow (run R46, trial 5), so
the placement of the two netlists differs more than their 4 cells suggest.

R48: leaves balanced to the latest arrival
------------------------------------------

The balance change of run R46's trial 7 gave ``clk`` 3.841 / 3.177 / 0.664
ns (max, min, skew at ss on the antenna stage's extraction, which read the
same as ``make clocks`` on the sign-off's parasitics in R47) and global
routes of 10, 318 and 144 tracks. The second route's overflow lies at the
delay buffer's south-east corner (113 tracks in x 400 to 700 um, y 600 to
700 um), at the south mouth of the channel between coefficient columns 0
and 1 (148) and in a vertical line up the band at x 1,100 to 1,400 um
(``runs/r48_congestion_second.png``).

The cells in those places were read from the routed database. In the corner
stand 359 repeaters of the setup repair at placement (``rebuffer*``), 193
hold buffers and 90 slew buffers among 98 delay model and 95 host cells, and
at the channel's mouth 152 such repeaters. The placement repair had removed
2,044 buffers and added 1,482 while it resized 11,613 cells. The first
global route, before the repairs on global routes, ended only 10 tracks
over, and release 1.2's netlist had as many repeaters in the corner with 22
tracks at the second route, so the repeaters alone do not explain the
overflow. They do crowd the two corridors that every net between the
pocket and the band must pass, where the repairs on global routes then
place their buffers.

R49: the second global route
----------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - setup repair at placement
     - placed setup (ns)
     - overflow
   * - before
     - every kind of move
     - +0.838
     - 10 / 318 / 144 (R48)
   * - 1
     - only the cells of failing paths
     - -0.288, the repair taken back as worse than it began
     - not routed
   * - 2
     - no buffering asked for
     - +0.838, it still removed 1,922 buffers and added 1,305
     - not routed
   * - 3
     - sizing and pin swaps only
     - +0.705
     - 2 / 68 / 63

Attempt 3 was kept (commit 33f0c42). Sizing alone reaches +0.661 ns in its
first pass, where the placement estimates had -0.286 ns, so the repeaters
bought little that the aim of +0.5 ns needed. The corner keeps 42 of the
second route's 68 tracks. On the same tree the clock was 3.712 / 3.183 /
0.530 ns at ss, so the placement change moved the insertion delay by 0.13
ns against the clock trial alone.
