R15: sticky status across a fabric reset
========================================

After a fabric reset alone, with the core running, ``STATUS.clamp`` and
``STATUS.overrun`` could come back set although no clamp or overrun had
happened. The core's Gray counts (``clamp_gray``, ``overrun_gray``) keep their
values across ``hresetn``, but the fabric side of the crossing restarts from
0, the synchronizer as well as ``clamp_previous`` and ``overrun_count``. When
the synchronizer delivers the core's count, the fabric compares it with 0 and
flags a change, unless the count is a multiple of four. This breaks the rule
of the specification, *Resets*, that every fabric register is reset. The
interface notes had listed it with a workaround for the host.

The RTL freeze was broken for this fault. The reason is the failing bench run
below. Only ``rtl/rdt_host_if.sv`` changed.

Test
----

The old ``test=fabric_reset`` passed only because it counted no clamp or
overrun before its reset. It now counts 25 overruns (a load 2,100 samples
behind the write count) and 73 clamps (a load at the upper end of ``d1``,
ended by a load with a plain step), and the generator stops if either count
is a multiple of four. After the reset it reads ``STATUS`` six ``hclk``
cycles after the release and again before and after the restart load, reads ``OVERRUN_COUNT`` as the
core's 25, and finally checks that a new clamp after the reset still sets
``STATUS.clamp``. The cases were written again with ``make cases``.

On the frozen RTL (main at 50d3d69), with ``make bench BENCH_JOBS=2``, both
simulators fail the run with the same five errors, and every other run
passes::

    error at 187078.301 ns (clk 15903): read of 0004 gives 0000000c, expected 00000000 under mask 0000001f
    error at 195978.301 ns (clk 16659): 0004 stays 0000000c, waiting for 00000000 under mask 0000ffff
    error at 200158.301 ns (clk 17014): read of 0004 gives 0000080c, expected 00000800 under mask 0000ffff
    error at 204818.301 ns (clk 17411): read of 0004 gives 00000c0c, expected 00000000 under mask 0000001f
    error at 206918.301 ns (clk 17589): read of 0004 gives 00000c0c, expected 00000004 under mask 0000001f
    5 errors
    BENCH FAIL

The generator's own check was seen to fail once. With the second load one
pair earlier the run counted 72 clamps, and the generator stopped with
``fabric_reset: 25 overruns and 72 clamps, a multiple of four``.

Fix
---

A three-bit register (``count_settle``) is cleared by ``hresetn`` and shifts
in ones on ``hclk``. Until its top bit is set, for the synchronizer's two
stages plus one edge, ``clamp_previous`` and ``overrun_count`` are loaded
from the synchronizer and ``clamp_change`` and ``overrun_change`` stay 0.
The fabric thus takes the core's counts as its reference at the third edge
after the release and compares from the fourth. The branch for
``core_in_reset`` keeps its priority, and normal running, the clear bits and
the core reset behave as before. An event that the core counts during the
fabric reset, or within about one ``hclk`` cycle after it, sets no sticky bit
but is still in ``OVERRUN_COUNT``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - R15
   * - ``test=fabric_reset``, both simulators
     - FAIL, 5 errors
     - pass, 2,333 pairs checked
   * - the other ten bench runs, both simulators
     - pass
     - pass
   * - sign-off design and bench
     -
     - pass
   * - sign-off coverage, lines and branches
     - 1506 of 1510, 1191 of 1195 (run R10)
     - 1515 of 1519, 1195 of 1198
   * - sign-off mutants, general and control draw
     - 27 of 30, 20 of 20 (run R11)
     - 27 of 30, 20 of 20
   * - ``make model-test``
     - pass
     - pass

The R15 figures come from ``make -k bench BENCH_JOBS=2`` (logs in
``build/bench``), ``make model-test``, and
``signoff run signoff/rdt.toml --only design,bench,coverage,mutants -j 2 --out build/signoff/function``.
The three mutant survivors are those of run R11. The bench's eleven runs take
7.4 s together in Verilator.

Not checked
-----------

* Synthesis, layout, the equivalence proof, the gate-level runs and the whole
  sign-off were not run on the new RTL. The layout of run R10 no longer
  matches the RTL and must be built again. The change adds three flops.
* The lock check was not run.
* The project's own scan shift and four-state runs were not run again.
