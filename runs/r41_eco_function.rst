R41 and R42: release 1.2's patch and its netlist edits
======================================================

Release 1.2 removes design review finding S1 with a prefetch ring in the
window unit (specification, *Prefetch ring*). It is an ECO on release 1.1's
routed database: the change is ``eco/jump_prefetch.patch``, which ``make
eco-copy`` applies to a copy of the sources in ``build/eco``. These two runs
were made on the working tree that became the commit of this record, with
release 1.1's build of run R40 (flow 8574372) as the base.

R41: the patched bench
----------------------

The jump run at the full input rate was first run on release 1.1's RTL with
the patched bench and cases (``make eco-jump-on-base``, now part of CI). It
fails as the plan predicts, with a six-cycle refill at each jump that every
later pair keeps::

    error at 32475.522 ns (clk 2761): entry 201 left at clk 1009, the steady schedule gives 1003
    error at 32475.522 ns (clk 2761): 1273 pairs off the steady schedule
    BENCH FAIL

Entry 201 is pair ``K`` of the first backward jump, decided 200 instants
ahead. The check itself was seen to fail once on a bad input: given the
patched RTL in place of release 1.1's, the run passes and the target says
``CHECK FAIL eco-jump-on-base: jump_full did not fail on release 1.1's
RTL``.

On the patched copy every run passes in both simulators (``make
eco-bench``: the eleven base runs and the ten jump runs), and the patched
model's self-test passes. The ECO configuration's function group
(``make eco-function-checks``, 4 min 13 s) gives:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (base configuration)
     - release 1.2 (patched copy)
   * - lock, design, bench
     - pass
     - pass
   * - coverage, lines and branches
     - pass
     - 99.7% and 99.7%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30 and 20 of 20 with both benches; 90% and 95% by the design's
       own bench alone, which binds at a release

The three survivors are the same as in the base: the lost reset of
``u_window.capture`` (14) and two in the coefficient store (16, 17), whose
reasons are in ``r11_mutants.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - shows
     - cycles
     - Verilator
   * - ``jump_full``
     - six backward jumps at the full rate, ``d1`` = 1.0, three at 200 and
       three at exactly 80 instants of lead; every pair on the steady schedule
     - 2,700
     - 0.10 s
   * - ``jump_series``
     - 241 chained loads at the full rate, backward and forward jumps of 4 to
       64 samples in turn, no overrun (29,036 pairs)
     - 41,700
     - 1.1 s
   * - ``jump_lead``
     - a continuing load and a 1,000-sample backward jump each decided 85,000
       cycles ahead, then leads of 200 us and 400 us
     - 222,800
     - 5.4 s
   * - ``jump_phase``
     - continuing loads with ``x_K`` in each of the four sample phases
     - 1,500
     - 0.05 s
   * - ``jump_400``
     - pairs ``K - 4`` to ``K + 8`` of a 400-sample backward jump, and ``K - 2``
       starting in the word before ``K``'s
     - 1,200
     - 0.03 s
   * - ``jump_queue``
     - a load queued behind a 300-sample forward jump past the write count;
       a four-cycle ingress gap at ``K``
     - 1,400
     - 0.04 s
   * - ``jump_catchup``
     - ``d1`` = 1.45 at 160 Msps, a second backward jump at the least lead
       during catch-up
     - 4,900
     - 0.10 s
   * - ``jump_short``
     - a jump decided at 78 instants refills and stalls six cycles (one late
       refill expected); one at 80 is prefetched
     - 950
     - 0.03 s
   * - ``jump_abort``
     - core reset, fabric reset, enable 0 and a coefficient rewrite during a
       prefetch, a status read after each, and enable 0 one edge after
       ``K`` issues
     - 7,700
     - 0.15 s
   * - ``jump_overrun``
     - a window 2,060 samples behind ``W`` when ``K`` issues: ten overruns and
       the overrun count
     - 2,600
     - 0.10 s

Weaknesses found on the way, and not mended:

* The start of a queued load's prefetch waits for the first pair of the load
  before it, as the plan states, though the rings swap at the apply edge and
  this design would not need the wait. A mutant there would change no output.
* The sweep of enable 0 in ``jump_abort`` lands one edge after ``K``'s issue
  in one of its ten tries, which rests on the bench's fixed phase of ``clk``
  and ``hclk``. If that phase moves the run fails, and does not pass silently.
* The model decides a queued load's prefetch exactly only when the number of
  pairs between the apply and the decision is known, so the generator
  refuses loads queued 80 to 83 instants apart.
* On the worst case of the derivation (a refill, then a queued load at the
  least lead, ``d1`` near 1.5, a seven-word window) ``P`` = 40 leaves about
  two cycles. That case was not run; 64 stress cases in a scratch bench, not
  kept, left six pairs or more.

R42: the netlist edits
----------------------

Synthesis of the patched copy gives 31,074 cells against 30,477. It is
flat, so it restructures far from the change: by form alone 3,021 of 6,706
endpoints differ. ``flow/eco_netlist.py`` maps the change onto the routed
netlist (specification, *ECO for release 1.2*), and ``make
eco-netlist-check`` proves the edited netlist equal to the patched RTL:

.. code-block:: text

    eco: endpoints unchanged 3362
    eco: endpoints restructured 2664
    eco: endpoints substituted 320
    eco: endpoints changed 37
    eco: endpoints new 323
    eco: cells_removed 110
    eco: cells_added 1491
    Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - figure
     - cones copied from the patched synthesis
     - routed rotator kept, 256 selects ahead of it
   * - cells added
     - 2,867
     - 1,491
   * - cells removed
     - 2,184
     - 110
   * - kept pins moved
     - 357
     - 532
   * - nets with a new or lost pin
     - 3,700
     - 2,245

The first column copied the snapshot rotator whole, because the ring select
sits ahead of it in the RTL, and removed the routed rotator with its 686
repair buffers. The substitution in ``eco/leaf_substitutions.json`` keeps the
routed rotator and moves its ring inputs behind 256 ``mux2_1`` selects. A
layout trial of the first column's edits overflowed the first global route
by 9,209 tracks in the corridor at the delay buffer's south-east corner,
which decided the substitution.

Each check was seen to fail on a bad input. With one pin of a new cell
dropped, the simulation screen stops at ``u_window.window_a[0]`` and the
equivalence job alone rejects the netlist (undriven pin, exit 3); with that
pin on a wrong net the job gives NOT-EQUIVALENT at ``out_data[19]`` (exit
1). A substitution with the select's inputs swapped, or with one slot's
second-ring word wrong, is refused at all 320 covered endpoints and no edits
are written.

The random screen that keeps a restructured cone is no proof. The
equivalence job is, and it covers every endpoint. A routed net of the same
name was found inverted by the repair (``_00778_``), so a reused net must
simulate alike as well.
