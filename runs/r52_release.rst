R52: release 1.3's release run
==============================

A clean clone of commit f974612 with ``build/`` linked to an empty folder,
8 threads, no change in the clone. ``make finish`` took 14 min 45 s with a
CI run beside it, and ``make signoff SIGNOFF_ARGS=--record`` (sign-off and
own checks) 26 min 46 s. Then ``signoff run signoff/rdt.toml --release
--out build/signoff_release`` and ``make handoff`` ran side by side on the
same layout.

The final DEF (``6_2_final.def``, md5 2c7aab682f3d6d35d1ff33b995a8f1db) is
identical to the one that run R51 built in another clone, so a clean build
repeats the layout exactly.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1465 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=11 bench_samples_per_cycle=2 synth_cells=31070 die_area_um2=6.0891e+06
      core_area_um2=5.9597e+06 cell_area_um2=4.4356e+05 wire_length_um=3.5616e+06 power_mw=174.12
      period_ns=11.764 setup_slack_ns=0.55866 hold_slack_ns=0.096296 timed_endpoints=23114 ...
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, with its own output folder after the recorded run, exit 0::

    PASS  mutants      2 of 2 items passed, 205 s
            note: survivor 92 (control): rtl/rdt_window.sv:164: u_delay_model.prefetch_start stuck at 0 in 'end else if (prefetch_start) begin', in the logic of u_window.prefetch_on
            note: survivor 95 (control): rtl/rdt_window.sv:130: 'written_distance == 14'd0' stuck at 0, in the logic of u_window.take_alone
            note: survivor 97 (control): rtl/rdt_window.sv:160: '!model_active || handover' stuck at 0 as the condition of 'if (!model_active || handover) begin', in the logic of u_window.prefetch_owns
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the mutants check counts the design's own bench alone, so the
two prefetch mutants that only the jump bench catches (92 and 97) are
listed beside 95, which no bench catches (run R45). The check passes with
17 of 20 control mutants (85%) and 27 of 30 in all.

Own checks, all passing::

    CHECK PASS audit
    CHECK PASS utilization: 48.1% at the start, 50.4% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 21 runs
    CHECK PASS xcheck
    CHECK PASS scan

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R40)
     - release 1.3 (R52)
   * - setup at ss, hold at ff (ns)
     - +0.942, +0.066
     - +0.559, +0.096
   * - ``clk`` at ss, insertion / skew (ns)
     - 3.282 / 0.581
     - 3.283 / 0.476
   * - ``clk`` at tt and ff
     - 1.905 / 0.407, 1.304 / 0.300
     - 1.877 / 0.317, 1.273 / 0.230
   * - ``hclk`` at ss
     - 1.952 / 0.378
     - 1.903 / 0.280
   * - ``clk`` on the clock wires alone
     - 2.833
     - 2.808 / 2.516 / 0.292
   * - global routes (tracks over)
     - 21 / 50 / 44
     - 4 / 8 / 71
   * - placed setup at ss (ns)
     - -0.043
     - +0.705
   * - cells, utilization
     - 30,467; 47.9% to 50.2%
     - 31,060; 48.1% to 50.4%
   * - scan chains
     - 653, 654 and 424
     - 696 and 424
   * - IR drop, power
     - 2.09%, 172.6 mW
     - 2.09%, 174.1 mW

The global route's third figure, 71 tracks in the session after the repair
of limits on the routed wires, stays open (``signoff/pending``). 70 of
them lie in the opening above the host pocket, where release 1.1's lay.

Hand-off
--------

``make handoff`` (exit 0) wrote the GDS, abstract, netlist, both modes'
constraints and a timing view and the sign-off's parasitics for each
corner, and checked each::

    reserved tracks: 657 on met4, 450 in 5 SRAM x ranges, 207 open, 0 obstructed
    CHECK PASS abstract
    pins: 212 in the abstract, 212 with release 1.1's shapes and use
    CHECK PASS abstract against release 1.1
    CHECK PASS parasitics
    CHECK PASS sdc
    CHECK PASS views
    CHECK PASS audit

``make notes RUN=R52`` then wrote the integration notes' tables.

The layout picture of this run is ``doc/layout.png`` and
``runs/r52_layout.png``.
