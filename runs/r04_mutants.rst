R04: mutants
============

The sign-off's mutant check drew 30 mutants over all modules and 20 more in
control logic, on the RTL of commit d6a47be and then 36bd463. The control
draw passed both times. The general draw caught 24 of 30, against the bar of
26.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test shows it
   * - ``rdt_sram``: port-1 select of coefficient macro 7 stuck on
     - The macro then reads in every cycle, but its capture register loads
       only with a valid pair, so no output changes. Power only.
   * - ``rdt``: ``test_mode`` stuck at 0 in the clock gates' test enable
     - Functional mode holds ``test_mode`` at 0.
   * - ``rdt_window``: capture flag without its reset
     - The flag follows a read strobe that is 0 throughout a reset, so it
       clears at the first clock edge of the reset.
   * - ``rdt_coef_store``: refusal path stuck (two mutants)
     - The host refuses a coefficient access while its enable is 1, and the
       enable reaches the core in two stages while the access request takes
       three, so no access reaches an enabled core.
   * - ``rdt_delay_model``: carry-select sum of the lead of K over N
     - Caught after the bench was improved (below).
   * - ``rdt_delay_model``: increment constant of the output count
       (control draw)
     - Caught after the bench was improved (below).

Two bench changes followed. The restart run now starts the output count 20
pairs below its 48-bit wrap and makes a later load take effect past it, and
the race of loads against the issuing pair tries each of eight offsets eight
times with idle cycles in the input. The lead mutant was then caught, for 25
of 30. The five that remain are listed in ``signoff/pending``.
