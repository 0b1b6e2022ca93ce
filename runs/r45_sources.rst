R45: release 1.3's sources and their function checks
====================================================

Release 1.3 puts release 1.2's prefetch ring into ``rtl/``, ``tb/``,
``model/`` and ``tests/cases/`` and reworks it so that no subtract or
compare of the prefetch reaches port 1's address, its enable or the running
read pointer in the cycle that computes it (specification, *Prefetch ring*).
The reasons for changing release 1.1's frozen RTL are design review finding
S1, the full-rate jump run failing on release 1.1's RTL (run R41) and
release 1.2's setup miss of -3.124 ns at ss through the prefetch compare in
front of the read address (run R44).

The checks ran on commit 9d1093f, whose sources are those of the release.

Function group
--------------

``make function-checks`` (lock, design, bench, coverage and mutants of
``signoff/rdt.toml``, 4 jobs, 6 min 30 s) passes. The jump runs form a
second bench of the same top, since a bench takes at most twelve runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 254 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 95 (control): rtl/rdt_window.sv:130: 'written_distance == 14'd0' stuck at 0, in the logic of u_window.take_alone
    figures: bench_latency_cycles=11 bench_samples_per_cycle=2

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (R40)
     - release 1.3 (R45)
   * - bench runs
     - 11, both simulators
     - 11 base and 10 jump runs, both simulators
   * - latency
     - 11 in every run
     - 11 in every run
   * - line and branch coverage
     - 99.7% and 99.7%
     - 99.7% (1,565 of 1,569) and 99.8% (1,216 of 1,219)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20 (90% and 85% by the design's own bench)

``make model-test`` passes its 22 tests and regenerates ``tests/cases/``
unchanged. ``make jump-on-release-1.1`` takes release 1.1's RTL from commit
21f650d and runs ``test=jump_full`` on it::

    error at 82460.758 ns (clk 7010): 3683 pairs off the steady schedule
    BENCH FAIL
    CHECK PASS jump-on-release-1.1: jump_full fails on the RTL of 21f650d

Given the head's RTL in place of release 1.1's, the same target prints
``CHECK FAIL``. It needs the repository's history, so CI does not run it.

Least lead
----------

The worst case of the least lead (``test=jump_catchup``: a refill, then a
queued load decided at exactly 80 instants, ``d1`` = 1.49, a seven-word
window) holds pair ``K``'s six words eleven edges before the hand-over. With
the rule that lets the running ring give up an edge at seven words and a
read taken out, pair ``K`` of the same case leaves two cycles late, and with
that rule loosened to five words the prefetch checker
(``tb/rdt_prefetch_check.sv``) and the strict schedule both fail.
``test=jump_short`` decides a jump at 78 instants, which refills and
stalls, and one at 80, which does not.

Synthesis
---------

``make synth`` at ``TAPS`` = 20 gives 31,070 cells, against 31,074 for
release 1.2's patched RTL (R42) and 30,477 for release 1.1. The prefetch
adds 295 flops (5,296 against 5,001): 256 in the second ring behind eight
clock gates, 37 in the window and two in the delay model. On ideal wires at
ss, port 1's address arrives at 1.80 ns (release 1.2: 6.20 ns) and its
enable at 5.61 ns (release 1.1: 5.79 ns).

What is not covered
-------------------

* Control mutant 95 survives. With the idle-input term of ``take_alone``
  stuck at 0, the prefetch loses the second of two idle input cycles at the
  input's front, which no output shows while ``P`` covers the loss. No
  test was found that kills it.
* The bench never reaches the pass-over of a word that port 0 may write
  during a prefetch, which happens only in overrun.
* A second draw of mutants (``--seed 2``) gave 28 of 30 and 17 of 20; its
  survivors all lie in release 1.1's logic. That draw is not part of the
  sign-off.
