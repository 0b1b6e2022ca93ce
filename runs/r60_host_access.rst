R60: the host port's coefficient access measured
================================================

The interface gave a coefficient access as 10 ``hclk`` cycles at 85 MHz and 9
at 100 MHz, worked out from the stage depths of the handshake. The design's
testbench only fails an access above 16 cycles, so no run had counted it.
R60 counts every access with the new host bench (``tb/rdt_host_access_tb.sv``,
``make bench-host``) on commit 243cb35, with release 1.4's RTL.

The bench drives ``hclk`` at 20 ns from 7.301 ns and ``clk`` at
``+period_ns``, with the reset and release of the other benches. It writes 64
coefficient words and reads them back. The count is the data phase as the
interface's table gives it: the ``hclk`` edges after the one that ends the
address phase, up to the edge at which ``ahb_hreadyout`` is 1. Accesses go
alone or two and three back to back, after zero to nine idle cycles. Ten
``hclk`` cycles are 17 ``clk`` cycles less 12 ps at 85 MHz, so evenly spaced
accesses would all meet ``clk`` at one phase. A run fails unless every
access takes the expected count, returns OKAY and, for a read, the word
written, and unless writes and reads have ended their address phase in each
of eight bins of the ``clk`` period. The register reads before the
accesses must take 1 cycle each, which anchors the count.

Counts
------

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - simulator
     - writes
     - reads
     - phase bins
     - verdict
   * - 11.764 ns
     - Verilator
     - 64 of 10 cycles
     - 64 of 10 cycles
     - 8 of 8
     - pass
   * - 11.764 ns
     - the project's simulator
     - 64 of 10 cycles
     - 64 of 10 cycles
     - 8 of 8
     - pass
   * - 9.95 ns
     - Verilator
     - 64 of 9 cycles
     - 64 of 9 cycles
     - 8 of 8
     - pass
   * - 9.95 ns
     - the project's simulator
     - 64 of 9 cycles
     - 64 of 9 cycles
     - 8 of 8
     - pass

The two simulators gave the same log line for line. From the 11.764 ns run::

    write  clk phase  0.00 to  1.47 ns   9 accesses  10 to 10 cycles
    write  clk phase  1.47 to  2.94 ns   8 accesses  10 to 10 cycles
    ...
    64 writes: 64 x 10 hclk cycles, 8 of 8 clk phase bins
    FIGURE host_write_cycles 10
    64 reads: 64 x 10 hclk cycles, 8 of 8 clk phase bins
    FIGURE host_read_cycles 10
    BENCH PASS

and from ``make bench-host``::

    pass  access  FIGURE host_write_cycles 10 FIGURE host_read_cycles 10
    pass  access  FIGURE host_write_cycles 10 FIGURE host_read_cycles 10
    pass  access  FIGURE host_write_cycles 9 FIGURE host_read_cycles 9
    pass  access  FIGURE host_write_cycles 9 FIGURE host_read_cycles 9

The counts are the interface's, and the interface now cites this run. They
do not vary with the phase, as the depths predict: the acknowledge toggles
82.3 to 94.1 ns after the request leaves at 85 MHz and 69.7 to 79.6 ns at
9.95 ns, each inside one ``hclk`` cycle. We also moved the first ``hclk``
edge to 0.5, 3.3, 9.9, 15.0 and 19.1 ns (``+hclk_offset_ns``). All 20 runs,
both periods in both simulators, passed with the same counts.

At exactly 10.0 ns the phase does not walk, so the bin check fails there as
it should, and the counts read:

.. list-table::
   :header-rows: 1

   * - first ``hclk`` edge
     - writes and reads
     - note
   * - 5.0 ns
     - 10 cycles each
     - ``hclk`` and ``clk`` rise together
   * - 4.999 and 5.001 ns
     - 9 cycles each
     -
   * - 7.0 and 7.301 ns
     - none
     - no release 2 ns clear of ``hclk``, the run fails at the reset

With the edges aligned the acknowledge toggles at an ``hclk`` edge and is
taken one edge later, as a late synchronizer would be. The interface now
says that a 100 MHz access can also take 10 cycles.

A wrong expected count
----------------------

``make -i bench-host BENCH_PLUSARGS=+expect_read=11 BENCH_DIR=build/bench_wrong``
failed all four runs, at 11.764 ns on the reads alone. The Verilator runs at
both periods::

    FAIL  access  (build/bench_wrong/host/verilator/access.log)
    FAIL  access  (build/bench_wrong/host_grade/verilator/access.log)

and the log of 11.764 ns, the same in both simulators::

    clk 11.764 ns, hclk 20.000 ns from 7.301 ns, expected write 10 and read 11 hclk cycles
    error at 19658.301 ns: read at 4000 takes 10 hclk cycles, expected 11 (clk phase 5.527 ns)
    error at 19958.301 ns: read at 4064 takes 10 hclk cycles, expected 11 (clk phase 11.427 ns)
    ...
    64 errors
    BENCH FAIL

Both simulators exit 0 on a failed run, so the verdict is read from the
log's last line, as for the other benches. A run at a period with no default
count and no plusargs fails at once ("no expected count at a clk period of
10.000 ns"). A copy of the RTL with four acknowledge stages in place of three
failed in Verilator with 11 cycles at 11.764 ns and 10 at 9.95 ns.

The grade's make targets
------------------------

``make bench-grade`` and the second half of ``make bench-burst`` ran at
11.764 ns, not 9.95 ns. The macro that runs both simulators did not pass the
period on, and an argument that a nested call does not give is empty inside
it. R59's record of ``make bench-grade`` at 9.95 ns therefore holds for the
sign-off's own runs of ``rdt_100`` only. With the period passed on (commit
cf3d157), all 21 runs of ``make bench-grade`` passed at 9.95 ns in both
simulators in 93 s, and ``make bench-burst`` passed at both periods in 45 s.

Time
----

``make bench-host`` takes 24 s, nearly all of it the two Verilator builds,
and runs first in ``make function-checks``. The whole group took 9 min 6 s
on commit 243cb35 and passed: the host bench's four runs, then the
sign-off's lock, design, bench, coverage and mutants checks of both
configurations (5 passed in each, with the rest not run as the group asks).
Coverage (lines 99.7%, branches 99.8%) and mutants (90.0% of all, 95.0% of
control) were as before. Survivors 16 and 17 sit in the core's refusal of an
access, which the host bench does not reach either.

What was not measured
---------------------

- The count with a synchronizer that resolves late. The simulation has no
  metastability, and only the aligned edges at 10.0 ns stand in for it.
- The synthesized or routed netlist. The host bench runs on the RTL only.
- The refused access (11 cycles at 85 MHz in the interface's table), the
  ERROR responses and the accesses cut by a reset. The host bench makes
  served accesses only.
- ``ahb_hready`` held low by another slave. The bench ties it to
  ``ahb_hreadyout``.
- The host bench is not one of the sign-off's benches, so its runs count
  in neither coverage nor mutants.
