R23: release run of release 1.0
===============================

Run R23 checks release 1.0, commit 42c069d, from a clean clone with an
empty ``build/`` (a link to a new folder under ``/var/cache``). Commit
42c069d adds only documents, the record of run R22 and its recorded figures
(``runs/signoff.csv``) to commit 19a952f, which run R22 built. In order:

1. ``make signoff THREADS=8``: synthesis to GDS, the whole sign-off, and the
   project's own checks.
2. ``signoff run signoff/rdt.toml --release``.
3. ``make handoff THREADS=8``: the hand-off views from the release run's
   report and parasitics, each checked.

The layout of R23 is the same as R22's: the final DEF files are equal byte
for byte, and the route stage prints the same clock figures.

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS rdt: 30 passed; not applicable: frozen,
rebuilt, levels, faults``; its ``record`` check compared the 17 figures with
``runs/signoff.csv`` and passed. The own checks after it::

    CHECK FAIL audit: 915 clock trunks violations
    CHECK PASS utilization: 47.9% at the start, 50.1% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

The release run, excerpt of its summary::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.38185 hold_slack_ns=0.11527 ...
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

It exited 0. The report marks it as a release run (``"release": true``).
The project's own open rows in ``signoff/pending`` (the trunk audit and the
global-route overflow) are not checks of the sign-off command, so its
release verdict does not count them. Both stayed open at release 1.0
(*Release notes*, *Release 1.0*).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
     - checked by
   * - ``rdt.gds``
     - 96,811,188
     - layout, GDS
     - the sign-off's DRC and LVS
   * - ``rdt.lef``
     - 108,979
     - abstract: pins with antenna areas, obstructions, reserved tracks open
     - ``flow/check_abstract.py``: 207 tracks open, 0 obstructed, every shape covered
   * - ``rdt.v``
     - 5,689,989
     - scan-inserted netlist of the final layout
     - the sign-off's equiv and gatesim checks
   * - ``rdt_func.sdc``
     - 99,545
     - constraints, mode func
     - ``flow/check_sdc.py``
   * - ``rdt_shift.sdc``
     - 99,645
     - constraints, mode shift
     - ``flow/check_sdc.py``
   * - ``rdt_ss_100C_1v60.lib``
     - 528,661
     - timing view, ss
     - ``flow/check_views.py``: 0 tables looser than the block
   * - ``rdt_tt_025C_1v80.lib``
     - 587,777
     - timing view, tt
     - ``flow/check_views.py``: 0 looser
   * - ``rdt_ff_n40C_1v95.lib``
     - 598,213
     - timing view, ff
     - ``flow/check_views.py``: 0 looser
   * - ``rdt_ss_100C_1v60.spef``
     - 66,575,096
     - parasitics, ss (the sign-off's)
     - ``flow/check_parasitics.py``
   * - ``rdt_tt_025C_1v80.spef``
     - 65,366,238
     - parasitics, tt
     - ``flow/check_parasitics.py``
   * - ``rdt_ff_n40C_1v95.spef``
     - 64,285,036
     - parasitics, ff
     - ``flow/check_parasitics.py``
   * - ``audit.txt``
     - 2,556
     - manufacturability audit
     - ``make audit``: fails, 915 trunk faults

The views are in ``build/handoff/`` of the release run; they are built, not
committed. ``make handoff`` ended with exit 0; the audit's failure is in its
report, which goes with the views.
