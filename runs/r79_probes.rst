Run R79: refill stall and load handshake probes
===============================================

Two probes on the RTL of commit a8bff6a, in the simulator of the bench
(``make bench``), at 11.764 ns and at 9.95 ns. Neither adds a bench run or
changes a source; both read what the bench prints. Their files are in
``runs/r79_probes/``.

Refill stall
------------

``refill_probe.py`` writes 96 cases with the case generator's operations:
each starts at the full input rate with ``d1`` of 1.0, 1.1, 1.25, 1.4, 1.45,
1.48, 1.49 or 1.499, and arms three jumps on the running curve shifted by
-150 to +61 samples, each decided 2 or 10 instants short of the least lead,
so that every jump refills the window. The bench reports each refill that
leaves after its steady slot. The cases expect no late refill, so every run
ends in BENCH FAIL, and only the refill lines were read.

.. list-table::
   :header-rows: 1

   * - ``d1``
     - refills 6 cycles late
     - refills 7 cycles late
   * - 1.0
     - 48
     - 0
   * - 1.1
     - 48
     - 0
   * - 1.25
     - 42
     - 6
   * - 1.4
     - 46
     - 2
   * - 1.45, 1.48, 1.49, 1.499
     - 44 each
     - 4 each

All 384 refills (192 at each period, the same at both) left 6 or 7 cycles
after their steady slot. A pair's windows span 21 or 22 samples, and 22
starting in the fourth sample of a word take a seventh word, which the
window reads one a cycle; with ``d1`` of 1.0 a pair never spans 22. The
specification, *Window*, gives the figure.

Load handshake
--------------

``load_probe.sv`` is bound into ``rdt_host_if`` beside the bench of all 22
runs at both periods, and prints, for each ``ARM`` taken, the ``hclk``
cycles from the edge that takes its address phase to the edge at which
``load_busy`` falls, whether the core held a pending load at the ``ARM``,
and whether a reset of either domain came while the load was busy.

.. list-table::
   :header-rows: 1

   * - period
     - loads behind none, with no reset while busy
     - loads cut by a reset
   * - 11.764 ns
     - 224 of 7 cycles, 58 of 8
     - 44 of 1 to 8 cycles
   * - 9.95 ns
     - 10 of 6 cycles, 273 of 7
     - 43 of 1 to 7 cycles

By the RTL, the request passes three ``clk`` stages from the first ``clk``
edge after the ``ARM`` edge, the core captures, checks and decides at the
next three edges and toggles the acknowledge at the one after, six ``clk``
periods after the first. The acknowledge passes three ``hclk`` stages from
the first ``hclk`` edge after it, and ``load_busy`` falls at the edge
after the third. The count is therefore the ``hclk`` edges up to that
first one, 6 to 7 ``clk`` periods rounded up, plus three: 7 or 8 at 85 MHz
and 6 or 7 at 9.95 ns (7 at exactly 10.0 ns). A synchronizer that resolves late in silicon can add one cycle.
Loads armed behind a pending one took 10 to 68 cycles. The interface,
*Status timing*, gives the figures.
