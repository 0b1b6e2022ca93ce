R08 to R10: whole sign-off runs
===============================

Three whole runs of the sign-off command were made on routed layouts of
the frozen RTL (commit 4cd084c). Each took about 30 minutes on 6 to 8
cores, the DRC deck being the longest check (about 25 minutes).

R08, before the antenna stage
-----------------------------

The layout of R08 (flow of commit d87f78c) gave SIGNOFF FAIL with 26 checks
passing. The failures and their fixes:

* ``crossings``: the entry for the resets in shift mode matched nothing,
  because the sign-off does not search a mode that only shifts. The entry
  was dropped.
* ``antenna``: two SRAM ``web0`` nets over the ratio (2,894 and 1,645
  against 400). The antenna stage was added after routing.
* ``record``: ``runs/signoff.csv`` did not exist yet.

R09, with the write-enable buffers
----------------------------------

The layout was rebuilt from global placement with the clock pins on met4
(commit fd72602) and the antenna stage. The run was stopped after its
antenna check, which found one more SRAM input over the ratio::

    fail nets: 1 nets break an antenna rule: u_coef_store.coef_macro[7].address0[2]
    on met3 at u_coef_store.coef_macro[7].u_macro.u_macro/addr0[2]
    (ratio 1770.13, at most 400.00)

The stage now scans the routed DEF with OpenROAD's antenna rule first and
buffers every SRAM input that it names. On this layout it named three pins,
and after the stage it names none.

R10, the final layout
---------------------

``make finish`` on commit a67260b rebuilt only the antenna stage and the
GDS. The whole run with ``--record`` gave::

    SIGNOFF OPEN rdt (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R10
   * - setup slack, worst mode and corner (ns)
     - +0.339
     - +0.680
   * - hold slack, worst mode and corner (ns)
     - +0.053
     - +0.072
   * - antenna nets
     - 2
     - 0
   * - router violations
     - 0
     - 0
   * - power on the workload (mW)
     - 168.6
     - 169.4
   * - static drop
     - not read
     - 1.90% (34.2 mV)
   * - placed cells, utilization
     - 42,693, 50.8%
     - 43,757, 51.0%
   * - clk latency and skew by the sign-off's clock check (ns)
     - 4.43 and 0.52
     - 4.33 and 0.41

The project's own checks on R10:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make audit``
     - FAIL: 0 reserved-track uses, 0 padding faults, 152 clock trunk faults
   * - ``make utilization``
     - PASS: 47.9% at the start, 50.1% at the end
   * - ``make clocks``
     - FAIL: clk insertion 4.725 ns at ss against 3.5 ns; skew 0.425 ns at
       ss, 0.289 at tt, 0.199 at ff
   * - ``make latency``
     - PASS: 11 cycles in every run
   * - ``make xcheck``
     - PASS
   * - ``make scan``
     - PASS: 8 chains, all three patterns

``make clocks`` reads the sign-off's parasitics when they are present, and
then fails; with the flow's own extraction it had read 2.79 ns. The
mutants check is open at 25 of 30. Metal fill is not drawn, and the density
rules were not checked.
