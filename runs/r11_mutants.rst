R11: mutants
============

Run R10 left the sign-off's mutants check open at 25 of 30 in the general
draw, against a bar of 26. The RTL is unchanged since, so R11 draws the same
50 mutants, and we answered the five survivors with better tests or with a
reason. Every check was run with two jobs, on the RTL of the freeze and the
netlists of run R10.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - run R10
     - run R11
   * - general
     - 26 of 30
     - 25 of 30 (83.3%), open
     - 27 of 30 (90.0%), pass
   * - control
     - 14 of 20
     - 20 of 20
     - 20 of 20

Each draw also has one mutant proved equivalent, which the check replaces.
The R11 figures come from
``signoff run signoff/rdt.toml --only mutants -j 2 --out build/signoff/mutants``::

    PASS  mutants      2 of 2 items passed, 246 s
            note: survivor 14 (all): rtl/rdt_window.sv:81: u_window.capture is never reset
            note: survivor 16 (all): rtl/rdt_coef_store.sv:77: '!host_go' stuck at 0, in the logic of u_coef_store.refuse
            note: survivor 17 (all): rtl/rdt_coef_store.sv:79: u_coef_store.access_error stuck at 0

Survivors of R10
----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - R11
     - test or reason
   * - 13, ``rdt``: ``test_mode`` stuck at 0 in the clock gates' test enable
     - caught by ``test=test_mode``
     - The specification now says that test mode opens every clock gate and
       what that shows at the ports. The new run sets ``test_mode`` to 1 with
       ``scan_en`` at 0, and every staging word must then read back the write
       data of the last transfer, whichever register it named. It then
       returns to functional mode through both resets and checks 211 pairs
       against the model.
   * - 10, ``rdt_sram``: port-1 select of coefficient macro 7 held on
     - caught by ``test=restart``
     - The specification now tables the edges at which each SRAM port is
       selected. The SRAM model reports, as the kit's model warns, a port-1
       read of the word that port 0 writes at the same edge. The restart run
       rewrites coefficients while stopped, including the phase still held
       on port 1, and the mutant then reads it. A new check on the macros'
       pins holds every port of the nine SRAMs to the table, in both
       simulators.
   * - 14, ``rdt_window``: capture flag without its reset
     - survives
     - No port sequence shows it (below).
   * - 16 and 17, ``rdt_coef_store``: refusal path stuck
     - survive
     - No port sequence reaches the refusal with the specified clocks
       (below).

The new mutant 10 log ends with::

    %Error: sky130_sram_2kbyte_1rw1r_32x512_8.v:56: Assertion failed in rdt_tb.dut.u_coef_store.coef_macro[7].u_macro.u_macro: ... port 1 reads word 0 while port 0 writes it

and the mutant 13 log with::

    error at 26738.301 ns (clk 2273): read of 0010 gives 11111111, expected aaaaaaaa under mask ffffffff

Capture flag
~~~~~~~~~~~~

The flag ``capture`` only opens the clock gates of the eight window slots.
We found no sequence at the ports that shows its lost reset, and none can
exist, for three reasons:

* In functional mode the core reset is released two ``clk`` edges after
  ``rst_n`` rises, and ``model_active`` is 0 throughout, so those edges load
  the flag with ``read_now`` at 0 before the core runs. A reset in mid-read,
  with the strobe high, can therefore load one slot at most.
* That slot is never used before it is read again. A reset clears
  ``held_words`` and the model, and after the next load the window reads
  each word again before a pair uses its slot.
* In test mode, where the reset synchronizer is bypassed and a reset can
  pass with no ``clk`` edge, every gate is open whatever the flag holds.

A four-state check after such a reset would see the flag unknown only on a
hierarchical signal, which the sign-off's bench may not read.

Refusal path
~~~~~~~~~~~~

The specification, *Coefficient access*, gives the ordering argument. The
enable reaches the core in two stages and the last pair's coefficient read
ends two edges later, while the request needs three stages plus the
decision edge and starts one ``hclk`` cycle after the enable's last change.
That holds because the ``hclk`` period is longer than the ``clk`` period. The
coverage check agrees. Lines 92, 93, 107 and 108 of ``rdt_coef_store.sv``
are the only lines never reached, and the core's ERROR arm at line 205 of
``rdt_host_if.sv`` is one of the three branches never taken.

To test the argument, a scratch copy of the bench took the ``hclk`` period
and phase from plusargs and counted refusals at ``u_coef_store.refuse``
during the restart run's stop and coefficient write, with pairs issuing at
every cycle. At 20 ns, 80 phases in steps of 0.25 ns gave 0 refusals, and at
11.764 ns, 47 phases gave 0. At 8 ns, 31 of 32 phases gave a refusal and
ERROR on the bus. The copy was not kept, since a fabric clock faster than
the core clock lies outside the specification. The path stays, as a guard
for the clock ratio and the synchronizer depths that the core cannot see,
and so do mutants 16 and 17.

Other changes
-------------

* ``make bench`` now passes a run only if the simulator exits 0. One
  simulator reports an ``$error`` and still prints the bench's last line, so
  a run that failed only on an ``$error`` would have passed.
* The scan shift check turns the SRAM model's new check off, since the
  selects shift too. With it on, the shift run reported 1,838 such reads
  and still passed.
* ``make bench`` is defined in the simulator's include, beside the targets
  it runs.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff ... --only bench,coverage -j 2 --out build/signoff/bench``
     - bench 15 of 15 items (11 runs), coverage lines 99.735%, branches
       99.749% (1,191 of 1,195 in R10, the bypass of the reset synchronizer
       now reached)
   * - ``signoff ... --only gatesim -j 2 --out build/signoff/gatesim``, on
       the synthesized and final netlists of run R10
     - 22 of 22 items
   * - ``signoff ... --only lock,design -j 2 --out build/signoff/design``
     - design 14 of 14 items, 11 runs, no place that reaches inside the
       design; lock N/A (no locked files here)
   * - ``make bench``, ``make model-test``
     - all 11 runs pass in both simulators, cases unchanged
   * - ``make xcheck``, ``make scan``, ``make latency``
     - pass, latency 11 cycles in all 11 runs

Each new check was seen to fail on a bad input. In scratch copies of the
project, test mode's effect removed from the gates' test enable failed
``test=test_mode`` in both simulators, and port 1 of coefficient macro 7
held selected failed the pin check in every run and the SRAM model's check
in ``test=restart``, in both simulators. The sign-off's own runs of mutants
10 and 13 show the same failures.

Open
----

* Mutants 14, 16 and 17 survive, for the reasons above.
* The pin check of the SRAM selects runs only in ``make bench``, not in the
  sign-off.
* Test mode's effect on ``out_data`` is stated but not checked, because its
  value is not defined there.
* Neither SDC times the capture state (``test_mode`` 1, ``scan_en`` 0).
* Scan shift can write any SRAM word, found by reading the RTL and not
  simulated.
* No whole sign-off was run. Gate-level simulation used the netlists of run
  R10, which the freeze leaves valid.
