R44: release 1.2's release run
==============================

A clean clone of commit 6cea493 with an empty ``build/``, at 8 threads,
with no change to the flow in the clone: ``make -j2 signoff
SIGNOFF_ARGS=--record``, then the ECO configuration's release run
(``signoff run signoff/rdt_eco.toml --release``) beside ``make handoff``.
The run took from 03:17 to 04:13 for ``make signoff``.

Release 1.1
-----------

The base flow rebuilt R40's final layout byte for byte (``6_2_final.def``
with the same checksum), and its sign-off and own checks gave the same
verdicts:

.. code-block:: text

    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK PASS audit
    CHECK PASS utilization: 47.9% at the start, 50.2% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

Release 1.2
-----------

The ECO chain ran beside release 1.1's sign-off: the patched copy, its
synthesis (31,074 cells), the netlist edits of R42 and the ECO stage of R43,
whose layout is byte for byte the one of the stage's trial in the working
tree. The committed frozen table equalled the stage's list. The ECO
configuration's run and the own checks gave:

.. code-block:: text

    SIGNOFF OPEN rdt-eco (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: rebuilt, levels, faults, record
    CHECK PASS audit
    CHECK PASS utilization: 48.0% at the start, 50.6% at the end
    CHECK FAIL clocks: clk skew 0.702 ns at ss_100C_1v60, above 0.6 ns
    CHECK PASS latency: 11 cycles in all 21 runs
    CHECK PASS xcheck
    CHECK PASS scan

``make signoff`` therefore ended with exit 2. Every open item has its row in
``signoff/pending``. The release run of the ECO configuration, where nothing
may be open, failed on the same items, with the record check passing on the
figures that the run above had recorded:

.. code-block:: text

    SIGNOFF FAIL rdt-eco (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: rebuilt, levels, faults

It took from 04:13 to 04:35, beside ``make handoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R40, R44)
     - release 1.2 (R44)
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - not applicable
     - pass, 0 unlisted changes
   * - cells added, removed, moved, resized; nets rerouted (goals 1,900,
       140, 0; 5,600)
     -
     - 2,114, 102, 0, 0; 6,697
   * - equiv, rtl, gatesim, coverage, mutants
     - pass
     - pass (lines 99.7%, branches 99.8%, mutants 90% and 100%)
   * - setup ss / hold ff
     - +0.942 / +0.066 ns
     - -3.124 ns (53 endpoints) / +0.067 ns
   * - ``clk`` insertion / skew at ss
     - 3.282 / 0.581 ns
     - 3.403 / 0.702 ns
   * - ``clk`` at tt and ff
     - 1.905 / 0.407, 1.304 / 0.300 ns
     - 1.978 / 0.480, 1.347 / 0.343 ns
   * - ``hclk`` insertion / skew at ss
     - 1.952 / 0.378 ns
     - 1.953 / 0.377 ns
   * - clock slew at the registers, tt
     - 121.5 ps
     - 196.4 ps on 36 pins (limit 150)
   * - router faults, DRC, LVS shorts, antenna nets
     - 0, 0, 0, 0
     - 9,827, 1,117, 99, 13
   * - power, IR drop
     - 172.6 mW, 2.09%
     - 173.5 mW, 2.09%
   * - audit
     - 0 faults
     - 0 faults (478 trunks, 1,217 padded cells)
   * - scan chains
     - 653, 654 and 424 flops
     - 693 to 695 and 424 flops, all patterns pass
   * - utilization
     - 47.9% to 50.2%
     - 48.0% to 50.6%

The new registers arrive at 2.909 to 3.255 ns at ss, inside their window of
2.682 to 3.301 ns, and nothing new hangs on the bank driver or leaf of R40's
latest register. The skew comes from a kept register that arrives later
than before, which the stage did not trace.

The hand-off views come from the ECO's layout. The abstract check passes
(212 pins, 207 of 657 reserved tracks open, every shape covered), and the
comparison with release 1.1's abstract, written beside it, gives:

.. code-block:: text

    pins: 212 in the ECO's abstract, 212 with release 1.1's shapes and use
    reserved tracks: release 1.1 'reserved tracks: 657 on met4, 450 in 5 SRAM x ranges, 207 open, 0 obstructed'; ECO '... 207 open, 0 obstructed'
    antenna areas: 7 pins differ from release 1.1 ahb_hwdata[18] ahb_hwdata[30] ahb_hwdata[31] in_data[10] in_data[27] in_data[28] in_data[9]
    CHECK PASS abstract against release 1.1

The comparison was seen to fail on a bad input: with one shape of
``ahb_haddr[3]`` moved by 0.46 um it reports that pin and ``CHECK FAIL``.

``make handoff`` ended with exit 0: the abstract, parasitics, SDC, audit and
the three corners' views passed their checks. ``make notes RUN=R44`` then
stopped with ``KeyError: 'power'``, because the table writer read the supply
points from the ECO configuration's own file, which takes them from an
include. The writer now follows the includes, and the tables of the
integration notes were written with it in the clone from the same build.

The layout picture is ``r44_eco_layout.png``.
