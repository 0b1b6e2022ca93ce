R57 and R59: release 1.4's release runs
=======================================

R59 is a clean clone of commit 4929605 with ``build/`` linked to an empty
folder, 8 threads, no change in the clone. ``make finish`` took 11 min 34
s and ``make signoff SIGNOFF_ARGS=--record`` (both configurations and the
own checks) 51 min 45 s. ``make handoff`` and ``signoff run
signoff/rdt.toml --release --out build/signoff_release`` ran beside the
100 MHz sign-off once the 85 MHz one had ended, and ``signoff run
signoff/rdt_100.toml --release --out build/signoff_release_100`` after it.

R57, the same run on commit c4ae4f2, stopped after the 85 MHz sign-off,
whose antenna check failed one net::

    FAIL  antenna      0 of 1 items passed, 101 s
            fail nets: 1 nets break an antenna rule: net11125 on met3 at u_delay_buffer.u_macro/addr1[6]
              (ratio 941.47, at most 400.00)

The flow's antenna scan had found that pin, but it kept only the
coefficient SRAMs' pins (``*u_macro.u_macro/*``), and the delay buffer's
SRAM is ``u_delay_buffer.u_macro``. Every macro's pin now counts (commit
4929605), and the antenna stage put a buffer beside ``addr1[6]``. R57's
layout rebuilt from the antenna stage with that change passed the antenna,
slack, clocks and electrical checks, and R59's final DEF
(``6_2_final.def``, md5 b8875ddb7535911faffc68ca0372b31f) is identical to
it, so a clean build repeats the layout exactly.

Sign-off
--------

85 MHz, recorded run::

    PASS  drc          3 of 3 items passed, 1496 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=11 bench_samples_per_cycle=2 synth_cells=37254 die_area_um2=6.0891e+06
      core_area_um2=5.9597e+06 cell_area_um2=4.7439e+05 wire_length_um=3.6429e+06 power_mw=177.97
      period_ns=11.764 setup_slack_ns=1.6678 hold_slack_ns=0.043028 ...
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

100 MHz, recorded run::

    PASS  drc          3 of 3 items passed, 1391 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=209.42 period_ns=10 setup_slack_ns=0.23088 hold_slack_ns=0.043028
      ... max_delays_ns=10 throughput_msps=200
    SIGNOFF PASS rdt_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks after both::

    CHECK PASS audit
    CHECK PASS utilization: 48.5% at the start, 50.9% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 21 runs
    CHECK PASS latency: 11 cycles in all 21 runs
    CHECK PASS xcheck
    CHECK PASS scan

The release run at 85 MHz, exit 0::

    PASS  mutants      2 of 2 items passed, 205 s
            note: survivor 14 (all): rtl/rdt_window.sv:182: u_window.capture is never reset
            note: survivor 16 (all): rtl/rdt_coef_store.sv:77: '!host_go' stuck at 0, in the logic of u_coef_store.refuse
            note: survivor 17 (all): rtl/rdt_coef_store.sv:79: u_coef_store.access_error stuck at 0
            note: survivor 95 (control): rtl/rdt_window.sv:130: 'written_distance == 14'd0' stuck at 0, in the logic of u_window.take_alone
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run at 100 MHz, exit 0, with the same four survivors::

    PASS  drc          3 of 3 items passed, 1388 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdt_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the full-rate jump run in the design's own bench, prefetch mutants 92
and 97 are caught there, and the release counts 19 of 20 control mutants
(release 1.3: 17 of 20). Mutant 95 survives the own bench; the burst bench
catches it, which the release does not count.

Benches
-------

On the head with release 1.4's sources (RTL unchanged since release 1.3),
``make bench`` passed all 21 runs in both simulators at 11.764 ns, ``make
bench-grade`` all 21 in both at 9.95 ns, and ``make bench-burst`` the burst
bench in both at both periods. The sign-off's own bench, gate-level and
mutant runs of ``rdt_100`` ran at 9.95 ns and its power workload at 10.0
ns (``+period_ns=10`` in the activity run's command).

Clocks
------

``make clocks`` on the sign-off's parasitics (the same layout serves both
grades):

.. code-block:: text

   corner         mode   clock registers  max ns  min ns  skew ns  mean ns spread ns
   ss_100C_1v60   func   clk        4872   3.235   2.846    0.389    2.886     0.370
   ss_100C_1v60   func   hclk        424   1.882   1.624    0.259    1.696     0.246
   tt_025C_1v80   func   clk        4872   1.843   1.579    0.264    1.631     0.252
   tt_025C_1v80   func   hclk        424   1.047   0.908    0.140    0.940     0.133
   ff_n40C_1v95   func   clk        4872   1.252   1.049    0.203    1.101     0.193
   ff_n40C_1v95   func   hclk        424   0.707   0.611    0.096    0.634     0.091

Global routes, from the route stage's log (GRT-9010), with no rule
dropped: 12 tracks over on 8 edges, 10 on 8 and 63 on 63 (release 1.3: 4,
8 and 71). Detailed routing ended with 0 violations.

Hand-off
--------

``make handoff`` wrote and checked every view of both grades::

    CHECK PASS abstract
    pins: 212 in the abstract, 212 with release 1.1's shapes and use
    reserved tracks: release 1.1 '... 207 open, 0 obstructed'; abstract '... 207 open, 0 obstructed'
    CHECK PASS abstract against release 1.1
    CHECK PASS parasitics
    CHECK PASS sdc
    build/handoff/rdt_ss_100C_1v60.lib: 210 pins, 1258 tables
    CHECK PASS views
    ...
    CHECK PASS sdc
    build/handoff/rdt_100_ss_100C_1v60.lib: 210 pins, 1258 tables
    CHECK PASS views
    ...
    CHECK PASS audit

``make notes RUN=R59`` wrote the integration notes' tables. The layout
picture is ``runs/r59_layout.png`` (and ``doc/layout.png``).
