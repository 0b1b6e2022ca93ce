R12: timing correlation of the flow with sign-off
=================================================

The clock tree is to be rebuilt, and the flow must see it as sign-off
does. On run R08 the project's clock check read 2.79 ns of clk insertion at
ss on its own extraction, against 5.05 ns on sign-off's parasitics. On the
final layout of run R10 the same check gives 2.83 against 4.725 ns. We
compared the two on
the R10 databases (``6_1_antenna`` and ``6_route``) net by net, cell by cell
and corner by corner, in timing sessions only. No cell or wire of the layout
was changed.

All figures are for ``clk`` in the functional mode. Sign-off's own figures
come from the R10 run (``report.json`` and ``timing/func/*/sta.tsv``). Its
clock figures are the mean and the spread of the sink latencies, each taken
midway between the early and the late arrival. "Latest" is what
``make clocks`` holds to the 3.5 ns limit, the latest late arrival with the
5% derate (4.725 = 1.05 x 4.500 ns at ss).

Causes
------

**The clock check timed the tree without wire.** OpenROAD's
``extract_parasitics`` keeps its result in the database, and the timer sees
it only through ``write_spef`` and ``read_spef``. Without sign-off's files,
``make clocks`` extracted, printed "parasitics extracted", and timed a tree
loaded by its pins alone::

    extract_parasitics ...        Found 46727 unannotated drivers.
    write_spef, read_spef         Found 133 unannotated drivers.

That gave 2.83 ns of insertion at ss, 40% short, and 0.80 ns of skew. The
record of R08 put the 2.79 ns down to a lighter extraction. In fact the
check had no wire at all. It also read the constraints before any
parasitics, so its port budgets counted from an ideal clock.

**The route and antenna stages time on the router's own extraction.** They
extract once with the maximum rules and time both the slow and the fast
corner on that, with no typical corner. With the same rules file the
router's extraction differs from the open extractor that sign-off runs:

* Short nets read heavier. The median net under 2 fF reads 31% more
  capacitance, nets of 2 to 5 fF 20% more, and nets over 50 fF 2% more.
  The median clock leaf net reads 22% more, with 43% more to ground and
  28% less coupling.
* The technology LEF gives the cut layers no resistance. Clock trunks,
  which climb between met3 and met4, read 18% less resistance (median).
  Sign-off sets the kit's contact values (9.3, 4.5, 3.41, 3.41 and 0.38 ohm
  from mcon to via4).

The tree itself came out close, because the two errors partly cancel
(mean 4.246 against 4.334 ns at ss). The data paths did not. The full-adder
chains in the interpolator read 0.22 ns slower, so setup at ss read +0.457
against sign-off's +0.680. At ff, maximum RC made the tree 6% slow and
hold 0.028 ns optimistic (+0.100 against +0.072).

**The stage's skew report counted other pins.** ``report_clock_skew`` in
the route log paired a register (4.55 ns late) with the clock pin of a clock
gate (2.59 ns), and added uncertainty and CRPR, giving 2.15 ns of "setup
skew". Sign-off counts neither clock gates nor SRAM clock pins as sinks, and
its spread at ss is 0.405 ns.

The following were ruled out. Both sides time couplings as grounded
capacitance at a factor of 1, with no crosstalk. The double-spaced trunk
wires are extracted alike (median trunk capacitance within 2%). Both read
the same SDC, derates and propagated clocks, and neither has a source
latency (the clk port's driving cell and its 69 fF load count in both). The
flow's SRAM view differs from the kit's only by the 0.04 ns transition limit
on three pin groups.

Fix
---

* ``flow/extract.tcl`` extracts a DEF the way sign-off does, with the
  corner's rules (maximum at ss, nominal at tt, minimum at ff) and the kit's
  via resistance, and writes a SPEF.
* ``flow/check_clocks.tcl`` times one corner and mode on a SPEF, which it
  reads before and after the constraints, with the tree taken as built. It
  stops when a tree net has no parasitics. Besides the latest arrival it
  prints sign-off's mean and spread, the SRAM clock pins, and the worst setup
  and hold slack. ``flow/check_clocks.py`` extracts each corner that has no
  sign-off file, and ``--report`` prints without judging.
* ``flow/corner_timing.tcl`` is sourced by the route and antenna stages after
  they write their DEF. It runs those sessions for ss, tt and ff, prints the
  table, and reads the ss and ff files into the stage's own session for its
  path reports. The route stage no longer prints ``report_clock_skew``.
* The Makefile carries the per-corner rules and passes each corner's library
  and rules to the stages. ``make clocks CLOCK_SPEF_DIR=`` forces the check's
  own extraction where sign-off's files exist.

The three SPEF files that the flow now writes equal sign-off's line for line
after the header, so the figures agree exactly. The router's extraction
still drives the repairs inside the stages.

Results
-------

Route stage before is the R10 session, re-timed with sign-off's counting on
the router's extraction with the maximum rules at both corners. It gives
the logged slacks to within 1 ps (+0.456 and +0.100 ns).
``make clocks`` before printed only the latest arrival. After is the corner
table of the route and antenna stages and ``make clocks`` with its own
extraction, all three alike.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - corner
     - sign-off
     - route stage before
     - ``make clocks`` before
     - flow after
   * - mean arrival
     - ss / tt / ff
     - 4.334 / 2.366 / 1.560
     - 4.246 / not timed / 1.649
     - not printed
     - 4.334 / 2.366 / 1.560
   * - latest arrival
     - ss / tt / ff
     - 4.725 / 2.603 / 1.711
     - 4.622 / not timed / 1.806
     - 2.829 / 1.554 / 1.044
     - 4.725 / 2.603 / 1.711
   * - spread (skew)
     - ss / tt / ff
     - 0.405 / 0.276 / 0.190
     - 0.385 / not timed / 0.181
     - 0.803 / 0.453 / 0.306 (late)
     - 0.405 / 0.276 / 0.190
   * - worst setup
     - ss / tt / ff
     - 0.680 / 4.130 / 4.607
     - 0.457 / not timed / 4.591
     - not printed
     - 0.680 / 4.130 / 4.607
   * - worst hold
     - ss / tt / ff
     - 0.316 / 0.158 / 0.072
     - 0.287 / not timed / 0.100
     - not printed
     - 0.316 / 0.158 / 0.072

The shift mode agrees as well (setup 5.584, 8.473 and 9.716 ns). On
``6_route``, before the antenna ECO, setup at tt reads 4.131 ns and all else
is the same.

Each cause alone, timed like sign-off on the final layout:

.. list-table::
   :header-rows: 1

   * - parasitics (ns)
     - ss mean
     - ss setup
     - ss hold
     - tt mean
     - tt hold
     - ff mean
     - ff hold
   * - sign-off's
     - 4.334
     - 0.680
     - 0.316
     - 2.366
     - 0.158
     - 1.560
     - 0.072
   * - open extractor, no via resistance
     - 4.323
     - 0.680
     - 0.315
     - 2.352
     - 0.158
     - 1.546
     - 0.076
   * - open extractor, maximum RC at every corner
     - 4.334
     - 0.680
     - 0.316
     - 2.459
     - 0.151
     - 1.691
     - 0.077
   * - router's extraction, corner rules, via resistance
     - 4.255
     - 0.455
     - 0.287
     - 2.291
     - 0.145
     - 1.508
     - 0.087
   * - router's extraction, corner rules
     - 4.246
     - 0.457
     - 0.287
     - 2.283
     - 0.145
     - 1.501
     - 0.090
   * - router's extraction, maximum RC (route stage of R10)
     - 4.246
     - 0.457
     - 0.287
     - 2.404
     - 0.139
     - 1.649
     - 0.100
   * - no wire (``make clocks`` of R10)
     - 2.424
     - 1.017
     - 0.092
     - 1.332
     - -0.028
     - 0.898
     - -0.199

Nets
----

Resistance in ohm and capacitance in fF at ss, with the maximum rules.
The flow after has sign-off's values. The nets lie on the path to
``u_coef_store.write_data[17]``, the latest sink, apart from the last two
leaves, which carry the most wire.

.. list-table::
   :header-rows: 1

   * - net
     - role
     - flow before R / Cg / Cc
     - sign-off R / Cg / Cc
   * - ``clk``
     - port to root
     - 134.6 / 44.3 / 7.0
     - 154.1 / 42.6 / 11.6
   * - ``clknet_0_clk``
     - trunk, root inverter
     - 176.7 / 67.8 / 21.8
     - 216.3 / 69.1 / 30.2
   * - ``clknet_7_13_0_clk``
     - trunk, level 8
     - 228.4 / 90.1 / 37.8
     - 293.1 / 94.2 / 43.3
   * - ``clknet_leaf_8_clk``
     - trunk, nine clock gates
     - 280.4 / 71.0 / 17.2
     - 356.4 / 74.2 / 19.6
   * - ``_00600_``
     - trunk, gate output
     - 38.5 / 2.5 / 0.9
     - 46.5 / 1.9 / 0.9
   * - ``clknet_leaf_1__00600_``
     - leaf, one register
     - 101.6 / 8.3 / 1.2
     - 103.0 / 6.2 / 1.9
   * - ``clknet_leaf_2__00647_``
     - leaf, nine registers
     - 450.2 / 26.6 / 7.7
     - 461.9 / 19.6 / 9.5
   * - ``clknet_leaf_180_clk``
     - leaf, one register
     - 121.1 / 15.3 / 9.3
     - 135.5 / 14.0 / 12.4
   * - all 913 trunk nets
     - sum
     - 81,094 / 15,270 / 5,124
     - 99,870 / 15,246 / 6,276
   * - all 1,201 leaf nets
     - sum
     - 180,785 / 9,154 / 2,086
     - 186,591 / 6,466 / 2,847

With the kit's via resistance the router's trunks read 97,320 ohm in all,
so the resistance gap is the vias. The capacitance gap is the router's own.

Cells
-----

Stage delay and output slew in ns on the same path. The flow before used
the maximum RC at ff too.

.. list-table::
   :header-rows: 1

   * - cell
     - flow before, ss
     - sign-off, ss
     - flow before, ff
     - sign-off, ff
   * - ``clkbuf_0_clk`` (inv_6)
     - 0.218 / 0.168
     - 0.230 / 0.177
     - 0.073 / 0.075
     - 0.071 / 0.071
   * - ``clkbuf_7_13_0_clk`` (clkinv_16)
     - 0.179 / 0.144
     - 0.186 / 0.154
     - 0.089 / 0.075
     - 0.081 / 0.068
   * - ``clkbuf_leaf_8_clk`` (clkbuf_16)
     - 0.404 / 0.193
     - 0.416 / 0.200
     - 0.163 / 0.099
     - 0.155 / 0.091
   * - ``u_coef_store.u_write_data_gate.u_cell`` (sdlclkp_4)
     - 0.389 / 0.101
     - 0.392 / 0.099
     - 0.122 / 0.041
     - 0.118 / 0.039
   * - ``clkbuf_leaf_1__00600_`` (inv_1)
     - 0.176 / 0.152
     - 0.171 / 0.137
     - 0.086 / 0.076
     - 0.073 / 0.059
   * - late arrival at ``u_coef_store.write_data[17]``
     - 4.548
     - 4.725
     - 1.806
     - 1.711

The delay calculation of ``clkbuf_leaf_8_clk`` shows the trunk's missing via
resistance, on the router's parasitics and then on sign-off's::

    Pi model C2=0.0034 Rpi=0.0339 C1=0.1084, Ceff=0.1097    Delay = 0.3816
    Pi model C2=0.0043 Rpi=0.0476 C1=0.1131, Ceff=0.1143    Delay = 0.3922

Open and unchecked
------------------

* The clk insertion delay stays at 4.725 ns against the 3.5 ns limit. That
  is the tree's, and ``make clocks`` now fails on it with either set of
  parasitics.
* No stage was rerun, since placement and routing were not to be run here.
  ``corner_timing.tcl`` was run from a session that repeats the TIMING
  section of the route stage on ``6_route.odb`` and ``6_1_antenna.odb``. The
  stages' new lines themselves are untested.
* The repairs and the tree balance inside the route stage still time on the
  router's extraction. The routed setup margin (0.20 ns) and slew margin
  (20%) were set for a higher wire RC at sign-off, but sign-off reads less
  capacitance on short nets, so they now double the pessimism. They were
  left as they are.
* The hand-off SPEF files and timing models are still written from the
  router's extraction, which reads 7% more capacitance than sign-off's over
  all nets of the final layout at ss.
* On the same files, the stage's own two-corner session reads setup at ff
  1.8% low (4.522 against 4.607 ns). Such a session picks one port reference
  pin for both corners. The corner table is the figure of record.
* The corner sessions add about a minute and 200 MB of SPEF files to each of
  the two stages.
* The new check was seen to fail on a SPEF without ``clknet_0_clk``
  ("1 clock tree nets have no parasitics"), and on the 3.5 ns limit.
