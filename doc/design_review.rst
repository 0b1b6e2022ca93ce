Punata-RDT design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it, each working concrete cases through it. A second set of cases came later
from a reading of the plan and the requirements. Every finding below is fixed
in *Punata-RDT specification* unless the table says otherwise. Bench runs are
named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At ``d1`` = 1.0 with a beat every other cycle, one beat completed two
       pairs, which left 11 and 12 cycles after the beat. At ``d1`` = 0.97 a
       beat could complete three pairs and legal bursts reached 14 cycles.
     - serious
     - Samples 0 and 1 arrive at the beat's edge and 2 and 3 one edge later,
       latency counts from the last sample's arrival, and ``d1`` is held to
       [1.0, 1.5) at load and for every pair, so each half-beat completes at
       most one pair. A load below 1.0 is refused.
     - ``test=workload`` (every pair at one latency), ``test=rate160``
       (``d1`` = 1.03, bursts), ``test=loads`` (0.97 refused)
   * - R2
     - An NCO that advanced two steps every cycle moved 34 steps for 32
       instants at 160 Msps, a 62.5 kHz residual tone at a 1 MHz offset.
     - serious
     - The NCO advances two steps for each issued pair, and the pair's
       phases travel with it.
     - ``test=rate160``, every output against the model
   * - R3
     - After a load 1,000 samples behind the write count, the first pair
       issued while its window was still being read, so 12 to 16 outputs used
       stale samples.
     - serious
     - A pair issues only when its whole window is held or being read. The
       window is refilled after a jump.
     - ``test=behind``, first 32 outputs against the model
   * - R4
     - A core reset alone restarted the datapath at zero position with the
       host enable still set, and host writes during the reset were taken.
     - serious
     - A core reset clears the core enable and invalidates the model, sets
       sticky ``core_reset``, drops ingress beats, and gives ERROR to host
       writes that cross into the core.
     - ``test=core_reset``
   * - R5
     - ``hresetn`` alone cleared the load toggle while the core's copy was 1,
       and the two synchronizers could replay a load. A 23.5 ns core reset
       could be missed on ``hclk``.
     - serious
     - Each end of a crossing is reset by its own domain and cleared
       synchronously by the other reset through a two-stage synchronizer,
       toggles pass three stages, and each reset lasts at least 80 ns.
     - ``test=reset_sweep``
   * - R6
     - In scan shift, a 0 shifted into the reset synchronizer's output flop
       reset every ``clk`` flop and broke the chains.
     - serious
     - With ``test_mode`` at 1 the reset synchronizer passes the port reset
       through.
     - scan shift simulation through all eight chains with all-zero,
       all-one and alternating patterns (``make scan``)
   * - R7
     - A load armed 1 us late was applied 160 instants late, and at 2 ms
       late the 16-bit distance aliased into a lead.
     - serious
     - A load whose ``K`` has passed is refused, ``late`` is set, and the
       running model continues.
     - ``test=loads``
   * - R8
     - With SRAMs in R0, some of the 107 met4 pins on the long edges always
       fell on a reserved met4 track.
     - serious
     - SRAMs turned by 90 or 270 degrees, x origins that keep both pin
       strips between reserved tracks, north and south macros on shared x
       ranges.
     - floorplan check in CI; the routed-database audit (``make audit``)
   * - R9
     - Port 0's address pins are on the west edge and port 1's on the east
       and south edges, so phase copies placed in the data channels were up
       to 550 um from their pins.
     - minor
     - Phase copies placed beside the address pins they drive, found by
       query, with strips of about 30 um between each row and the core edge.
     - placed timing of the phase-copy paths (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Every load refilled the window, so at full rate each 10 ms load
       slipped about four cycles that were never recovered, and the buffer
       overran after about 250 loads.
     - serious
     - A pair waits for a refill only when its first word is no longer held
       or lies beyond the next word to read. A load that continues the
       running curve causes no stall. In release 1.1 a real jump still
       refills, its backlog at the full input rate is never recovered, and
       the host is told not to jump at full rate. Release 1.2 removes the
       finding with a prefetch ring that fills the new window before ``K``,
       so a load decided with the least lead takes effect with no stall at
       any rate (specification, *Prefetch ring*).
     - ``test=loads`` (load at ``K`` at full rate, constant latency);
       release 1.2: ``test=jump_full`` (must fail on release 1.1's RTL),
       ``test=jump_series``, ``test=jump_short``, ``test=jump_overrun``
   * - S2
     - Stopping the datapath for coefficient writes left a position that,
       after 370 us, aliased 65,536 samples off, with no flag.
     - serious
     - The model becomes invalid and a pending load is dropped whenever the
       core enable is 0, including after a fabric reset. Output restarts only
       from a new load, which sets the output count.
     - ``test=restart``, ``test=fabric_reset``
   * - S3
     - Each reset asynchronously cleared crossing flops that feed running
       logic in the other domain, so its state machine could see a partial
       change.
     - serious
     - The other domain's reset reaches a running domain only through a
       two-stage synchronizer, as a synchronous clear, and handshake toggles
       pass one stage more.
     - ``test=reset_sweep``; the sign-off's crossing check
   * - S4
     - ``d1`` was checked only at load, and ``d2`` could move it out of
       [1.0, 1.5), so the window needed an advance of 1 or 4.
     - serious
     - ``d1 + 2 d2`` is checked for every pair. Outside the range the step
       is held and sticky ``clamp`` is set.
     - ``test=clamp`` (both ends)
   * - S5
     - NCO frequency and phase writes had no defined output instant.
     - serious
     - Both are part of the armed load and apply at instant ``K``, the phase
       being that of instant ``K``.
     - ``test=loads``

Review of the floorplan revision
--------------------------------

The plan's section on the floorplan revision after release 1.0 was read
against the figures of runs R13, R14 and R22, working its widths, routes and
clock distances. Runs R24 to R34 are recorded in ``runs/r24_floorplan.rst``
and ``runs/r32_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - A 300 um column shift moves the south channel nearest the die centre
       to x 1,314 um, so ``clk`` moves 202 um west and the far banks move
       0.5 mm further from it, 0.16 to 0.39 ns against 0.115 ns of margin;
       226 crossing nets need only about 76 um of free vertical tracks.
     - serious
     - One step of 78.2 um; ``clk`` stays in the middle south channel.
       Two steps were tried and rejected (more overflow, later clock).
     - global routes of R24 to R34 (overflow not cleared, open); tree
       budget at placement (R25, 3.889 ns on the placement estimate);
       ``make clocks`` in R34
   * - V2
     - A met4 trunk on the track beside a 1.6 um strap lies 0.43 um from
       it; signal guards do not keep supply shapes away.
     - serious
     - The clock stage routes the trunks inside guards round every supply
       shape on met3 and met4, the strap-to-rail via pads included.
     - ``make audit`` counts supply shapes as other nets: 0 faults against
       a supply shape in R28 to R34
   * - V3
     - The route stage balanced the tree after the first detailed route, so
       new delay cells split trunks among finished signals, and later
       legalization could move tree cells.
     - serious
     - Clock stage of its own before any signal: trunks, leaves, balance,
       changed trunks again, tree cells locked; the route stage keeps the
       trunks as fixed wire and checks that no tree cell changed.
     - clock-stage and route-stage logs of R28 to R34 (0 trunks and 0 tree
       cells changed after the clock stage); ``make audit`` on R34
   * - V4
     - The fallback of the delay buffer in the north row puts the ingress
       bank about 2.9 mm of wire from ``clk``.
     - serious
     - No fallback was needed: one step was kept, and no other arrangement
       was laid out.
     - tree budget at placement of the chosen floorplan (R25)
   * - V5
     - An unrounded shift leaves a channel at 71 um; channels under about
       80 um overflowed at the SRAM pins.
     - minor
     - Whole steps of 78.2 um; the floorplan check holds the step to a
       common multiple of the two pitches and every channel to 80 um.
     - floorplan check in CI (channels 80.3 to 94.1 um); seen to fail on a
       step of 70 um
   * - V6
     - A guard of 0.6 um beside every met4 trunk pushes on-grid signals to
       0.9 um, three tracks a trunk.
     - minor
     - Guards are thin obstructions at the layer spacing (0.30 to 0.31 um):
       on met3 they block the neighbouring track, on met4 they leave
       on-grid neighbours free and act only beside jogs and via pads.
     - signal global routes and ``make audit`` of R28 to R34
   * - V7
     - Host cells spanned y 544 to 908 um and ``hclk_L1_17_net`` ran to
       y 676 um, so the ``hclk`` trunks did not stay in the pocket.
     - minor
     - A placement region holds the host interface and every ``hclk``
       register in the pocket. Since R40 the cells that the repairs and the
       tree builder put inside it join its group before each legalization:
       the placers fence a region for other cells, and up to R39 every
       ``hclk`` tree cell stood at the pocket's edges, its trunks meeting
       at its north-east corner.
     - placement check (``make check-place``: 786 cells on R34, 923 on
       R40, 0 outside; seen to fail with the region cut short); ``make
       audit`` on R34 and R40; ``hclk`` leaves within 11 um of their
       registers' centroid on R40 (up to 160 um on R39)

Found later
-----------

F1 was found while the specification fixed the delay model's formats, F2
by the first crossing check of the routed netlist, and F3 by reading the
interface notes against the frozen RTL, after which a probe and a bench run
showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - A second difference with 32 fraction bits, as a plain 48-bit number
       in the position's format, is rounded by up to 2\ :sup:`-33` per
       instant squared, which over 1.7 million instants moves the position by
       up to 168 samples.
     - serious
     - ``d2`` is scaled by 2\ :sup:`-56`, and ``x`` and ``d1`` carry 56
       fraction bits inside the evaluator.
     - model self-test; ``test=rate160`` and ``test=clamp`` with nonzero
       ``d2``
   * - F2
     - The core's ``load_pending`` status was a gate of two core registers
       feeding the status synchronizer on ``hclk``, so a glitch could be
       sampled there.
     - minor
     - The status is registered in the core before it crosses.
     - the sign-off's crossing check
   * - F3
     - After a fabric reset alone, ``STATUS.clamp`` and ``STATUS.overrun``
       came back set with no new event. The fabric's copies of the Gray
       counts restarted at 0 while the core's kept their values, so the
       first samples read as a change unless a count was a multiple of four.
       A probe read ``STATUS`` as ``0000000c``, set at the sixth ``hclk``
       edge after the release.
     - serious
     - Fixed in the RTL (run R15). At the first edge after the fabric
       reset, the fabric loads the counts as its reference and flags no
       change. Since release 1.7 the counts' synchronizer is not reset by
       the fabric reset, so the counts it holds then are the core's (run
       R78, and in release 1.8 through the ECO's patch, run R82).
     - ``test=fabric_reset``, with 25 overruns and 73 clamps before the
       reset and a clamp after it; ``test=fabric_first_read``

Review of the functional ECO after release 1.1
----------------------------------------------

The plan's section on the functional ECO after release 1.1 (release 1.2)
was read with release 1.1's window unit, delay model and this
specification, and cycles were traced by hand. The runs named for E1 to E6
belong to release 1.2's bench and pass in both simulators on the patched
copy. Those for E7 to E9 are checks on the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - A load armed 85,000 cycles (1 ms) ahead at the full rate, with a
       delay of 1,000 samples. At acceptance ``W`` is 1,072 modulo
       2\ :sup:`16` and the 14-bit word distance to the new first word is
       6,902, so the word counts as written and the prefetch reads one
       about 170,000 samples from the one wanted. About 30 outputs after
       the hand-over use stale samples, and no overrun is counted.
       Continuing 10 ms loads fail the same way.
     - serious
     - The prefetch starts only when ``N`` reaches ``K - 2P``, not at
       acceptance.
     - ``test=jump_lead``
   * - E2
     - Full rate, ``d1`` = 1.0, a continuing load whose pair ``K`` ends in
       sample 0 or 1 of beat m. The running ring, with priority, reads word
       m as it arrives, and the prefetch, which needs it too, is refused, so
       ``K`` and every later pair issue one cycle late, at about half of all
       loads.
     - serious
     - A read of a word that lies in both windows is captured into both
       rings.
     - ``test=jump_phase``
   * - E3
     - A backward jump of 400 samples at the full rate. Three pairs lie
       between issue and snapshot, so one ring select switched at the issue
       of ``K`` gives ``K - 2`` the new ring, and one switched at the
       snapshot of ``K`` sends the captures of the next words into the old
       ring. The enable at 0 just after the switch corrupts ``K``.
     - serious
     - A ring bit travels with each pair through the issue and select
       copies. A separate read-side select steers the captures and the
       held check. Neither is cleared while a pair is in flight.
     - ``test=jump_400``, also with ``K - 2`` starting in the word before
       that of ``K``; ``test=jump_abort`` (enable at 0 one edge after ``K``
       issues)
   * - E4
     - A forward jump at the full rate with the next load queued. Load 1 is
       applied at the issue of ``K - 2``, and load 2 is accepted two edges
       later and starts its prefetch while pair ``K`` still waits about 300
       cycles for its last sample and its window still fills the one
       prefetch ring.
     - serious
     - A queued load's prefetch waits until the first pair of the load
       before it has issued.
     - ``test=jump_queue``, also with a four-cycle ingress gap at ``K``
   * - E5
     - At 160 Msps with ``d1`` = 1.45, a backward jump of 500 samples
       starts a catch-up of about 490 cycles at a pair a cycle. The running
       ring takes 0.725 words a cycle and the prefetch 0.275, so eight
       words take 29 cycles (32 as ``d1`` nears 1.5), and a second jump at
       a lead sized for 16 cycles stalls 4 to 8 cycles.
     - serious
     - ``P`` is derived from the worst case, a quarter of the reads (32
       cycles for eight words), plus the decision edges.
     - ``test=jump_catchup`` (pair ``K`` one cycle after the pair before
       it); ``test=jump_short`` (one instant less refills and stalls)
   * - E6
     - Several hundred backward jumps at the full rate with no overrun are
       possible only with jumps of at most about 6 samples, since each adds
       its size to the lag.
     - minor
     - The long run alternates backward and forward jumps.
     - ``test=jump_series``
   * - E7
     - R40's skew is 0.581 ns against 0.6, and its latest register
       (3.282 ns) is the window's read word, in the unit that changes. The
       plan gave no arrival window for new sinks.
     - minor
     - New sinks arrive within 2.682 to 3.301 ns at ss, and nothing new goes
       on the latest register's bank driver or leaf.
     - release 1.2's ``make eco-own-checks`` (clocks) on the ECO's layout, run R44: the
       new sinks arrive at 2.909 to 3.255 ns and none hangs on that bank
       driver or leaf, insertion 3.403 ns, but the skew is 0.702 ns against
       0.6 because a kept register arrives later (open, ``signoff/pending``)
   * - E8
     - The frozen check's clock tree item keeps each tree cell's sinks, so
       new gates or flops on tree cells outside the changed unit fail it if
       only the unit's cells are excepted.
     - minor
     - Those tree cells are listed as well, each with its reason. The check
       as built counts the new sinks themselves under its clock tree item and
       finds no change on the driving cells, so the generated table lists the
       332 new tree cells and registers and the stage's own list names the 12
       driving cells.
     - the frozen check of the ECO's sign-off configuration, run R44: pass,
       0 unlisted changes
   * - E9
     - The new five-input scan flops need one site of padding, and the
       ECO's steps had no padding before its legalization. About 280 new
       flops in the nearest chains unbalance chains of 653 and 654 flops.
     - minor
     - Padding before every legalization of the ECO. The new flops are
       spread over the ``clk`` chains so that the longest grows only by its
       share.
     - release 1.2's ``make eco-own-checks`` on the ECO's layout, run R44: the audit finds
       0 padding faults on 1,217 padded cells, and the chains hold 693 to
       695 and 424 flops and shift all patterns

Review of release 1.3
---------------------

The plan's section on release 1.3, which builds the prefetch ring from the
RTL through the whole flow, was read with the records of the ECO (runs R43
and R44), its patch, release 1.1's window unit and delay model, this
specification, the Makefile and the die sizing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The worst case of release 1.2's least lead (a refill, then a queued
       load decided at exactly 80 instants, ``d1`` near 1.5, a seven-word
       window) has 38 edges for 36 cycles of reads. A registered start
       costs a whole pair, and a read decided an edge early costs another
       edge, which leaves 36, and any claim on port 1 that cannot be known
       ahead puts pair ``K`` off the strict schedule.
     - serious
     - The start compares ``K - N`` against 2P + 2, so that its register
       costs no edge, and the running ring gives up an edge only when the
       head pair keeps its window, so that no edge is lost to a claim that
       is not known ahead. The prefetch then has 37 edges for 36 cycles of
       reads, and the least lead stays 80 instants (specification,
       *Least lead*).
     - ``test=jump_catchup`` (that worst case at exactly 80 instants, on the
       strict schedule with eleven edges to spare); ``test=jump_short`` (78
       instants, the nearest below, refills and stalls, and 80 does not);
       the prefetch checker's assertion of every edge given up; run R45
   * - T2
     - The flow sized the die from the netlist at every synthesis.
       Release 1.1's core holds only up to 48.000%, the patched netlist
       measures 48.0%, and 48.001% gives a die of 3,026.8 x 2,017.9 um,
       outside the die area goal, with every macro, pin and supply point
       moved.
     - serious
     - Release 1.1's die and core are fixed settings of the floorplan, and
       its ports are placed from a table of release 1.1's own floorplan.
       The die sizing only reports the utilization of that core, and the
       floorplan stops outside 48% +/- 2%.
     - ``make check-floorplan`` in CI, seen failing on the 48.001% die, on
       the rows moved one 4.6 um step and on ports from the pin placer; the
       sign-off's die area goal (run R52); run R46
   * - T3
     - A further column step of 78.2 um moves ``clk``, the test pins east of
       it, all eight coefficient SRAMs and their reserved-track cover,
       which are frozen. R40's trial of two steps gave 397 tracks over and
       2.992 ns on the clock wires alone (about 3.47 ns routed), which a
       budget before signal routing does not catch.
     - serious
     - No column step. A region for the window's two rings, sized from the
       horizontal tracks that their output nets need and lifted above the
       band's edge by the nets from the pocket (specification, *Floorplan
       for release 1.3*).
     - the first and second global routes with no dropped rule (4 and 8
       tracks over against release 1.1's 21 and 50, run R52; the session
       after the routed repair stays open at 71 against 44); the tree
       budget on the routed layout (run R50); runs R46 and R52
   * - T4
     - Eleven base and ten jump runs make 21 runs, and the sign-off takes at
       most twelve a bench, so one merged bench fails the design and bench
       checks on every landing.
     - minor
     - The jump runs form a second bench of the same top in the sign-off
       configuration, with their cases in ``tests/cases/``.
     - CI's lock, design and bench checks, run R45
   * - T5
     - The hand-off wrote release 1.1's abstract from the head's own final
       layout and compared only when the handed-off layout differed, so
       once the ECO left, the comparison with release 1.1 silently did not
       run.
     - minor
     - Release 1.1's abstract is a reference written from commit 21f650d
       and committed with its commands (``handoff/release_1.1/``), and the
       hand-off fails without it.
     - ``make handoff-abstract``, seen failing with the ``clk`` pin moved
       0.92 um and with the reference missing; ``make handoff`` in run R52

Review of release 1.4
---------------------

The plan's section on the 100 MHz grade was read with the requirements, the
grade's limits, this specification, the constraints, the sign-off
configuration, the design file, the locked testbench and the records of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - W1
     - The sign-off holds the longest ``set_max_delay`` of every mode to the
       grade's 10.0 ns. Set only in ``func``, the crossing and reset
       bounds stay 11.764 ns in ``shift``; tied to each mode's clock, they
       become 40 ns there. Either fails both configurations.
     - serious
     - ``FUNC_PERIOD_NS`` bounds the crossings and the reset inputs, and
       ``CLK_PERIOD_NS`` sets ``clk`` in ``func``; each configuration sets
       both in both modes (specification, *Speed grades*). The scan ports
       keep shares of each mode's clock.
     - ``make early`` on both configurations in CI (longest bound 11.764
       and 10 ns), seen failing with the variables unset; the sdc check of
       both configurations in the release run
   * - W2
     - Both configurations would read one design file with ``clk`` at
       11.764 ns, so the grade's power workload runs at 11.764 ns against a
       10.0 ns mode, and its power and IR drop are never measured.
     - serious
     - The grade has its own design file (``design_100.json``), and its
       power workload runs at 10.0 ns.
     - the power and IR checks of ``rdt_100`` in the release run
   * - W3
     - At exactly 10.0 ns the testbench's reset alignment finds every
       candidate release within 2 ns of an ``hclk`` edge, so the reset runs
       never end, and every run sees one phase between the clocks.
     - serious
     - Every run of the grade is at 9.95 ns, so the phase walks 0.1 ns an
       ``hclk`` cycle. The clock-ratio arguments are restated for 10 and
       20 ns, and the four-state check stays at 85 MHz.
     - the bench, gate-level and mutant runs of ``rdt_100``; ``make
       bench-grade`` (21 runs in both simulators at 9.95 ns; until run
       R60 the target ran them at 11.764 ns, because the simulator
       include dropped the period in a nested call, so release 1.4's
       grade rests on the sign-off's own bench runs at 9.95 ns)
   * - W4
     - A grade's layout judged at 85 MHz reads at least 0.88 ns more slack
       than release 1.3's recorded figures, outside the record check's 2%
       of the period, while one set of files must carry both layouts.
     - serious
     - The head builds one layout with the grade's constraints, and both
       configurations read it. Release 1.3 stayed the hand-off until that
       layout passed both (*Release notes*, *Release 1.4*), and both
       configurations' figures are recorded at the release run.
     - the release run, with the record check of both configurations
   * - W5
     - A coefficient access ends in 9 ``hclk`` cycles at 100 MHz against 10
       at 85 MHz, so "the same behaviour cycle for cycle" is false at the
       host port, and the clamp count's reason (two ``clk`` edges in one
       ``hclk`` cycle) no longer holds as written.
     - minor
     - The same behaviour cycle for cycle at the ``clk`` ports. The host
       port's figures are given for each grade (*Punata-RDT interface*),
       and the clamp count's argument is restated for up to three edges.
     - the interface and integration notes; ``test=ahb`` at both periods;
       the host bench counts every access at both periods (run R60)
   * - W6
     - The plan sized the hard paths from the 16-tap plan (48-bit
       positions, 192-bit words to 32 multipliers), where the design has
       72-bit positions and two 240-bit words from eight macros to 40
       multipliers.
     - minor
     - The hard paths are taken from the first read of the placed design,
       sorted by pipeline stage and unit.
     - run R53 (``make timing-read``), runs R54 and R55

Review of release 1.5
---------------------

The plan's section on the reset trees, the global route and the short
README was read with the route stage of release 1.4 (R59), its sign-off
reports and the flow's late stages.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - X1
     - ``hclk`` has 0.6 ns of hold uncertainty, which the timer applies to
       removal. A compact fabric tree gives its ends about 0.4 ns from the
       synchronizer's clock pin at ff, where removal time, leaf skew and
       uncertainty ask for about 0.9 ns, while the trees are held out of
       the hold repairs and the final stage's one delay cell gives about
       0.11 ns. The core tree's nearest clusters are marginal for the same
       reason.
     - serious
     - The reset stage reads removal on placement estimates before any
       repair and adds delay cells at each tree's root until both corners
       leave 0.45 ns for the leaf skew (specification, *Reset
       distribution*).
     - the reset stage's log; the route stage's corner sessions and ``make
       clocks`` give recovery and removal of each tree at each corner
       (R64: removal +0.605 ns core, +0.519 ns fabric at ff; release run
       R71 on the sign-off's parasitics: +0.533 and +0.521 ns at ff, every
       corner met)
   * - X2
     - The router leaves antenna violations on held nets, and the cures of
       the route and antenna stages freed only port nets, so a long met3
       or met4 reset branch would reach the final stage, which repairs
       once, and fail the sign-off's antenna check.
     - serious
     - The antenna cures free the tree nets with the port nets (diodes
       only) and hold them again. The reset stage bounds each tree net to
       400 um of wire with repeaters.
     - the route stage's antenna count (R64: 0 before the first cure);
       the sign-off's antenna check passes in release run R71; R69's
       antenna stage stopped on a tree branch that legalization had split
       round the delay buffer, which the placement stage now refuses
   * - X3
     - Both trees pass ``test_mode``'s bypass in the synchronizers, so the
       final stage's constant-net pass counted every reset net in
       ``test_mode``'s cone and would buffer any reset pin over the limit,
       and its hold fix would put delay cells on removal ends. Both run
       after the last routed repair, would become the trees' only repair,
       and keep out of neither the opening nor the channel mouths.
     - serious
     - The reset stage meets the slew limit with the routed margin itself.
       The final stage's constant-net pass leaves the trees out, and its
       slew and hold fixes, and the antenna stage's slew fix, stop with an
       error that names a tree net they would touch.
     - ``make tree-guard``: the final stage on a copy of the antenna
       stage's layout with one core leaf on ``buf_1`` stops and names
       ``core_reset_net_0_0``; the final stage's log on R64 (148 tree nets
       left out, none over the limit) and R71 (150); the sign-off's
       electrical check in release run R71, after R67 had failed it on the
       constant net that synthesis shared with the moved synchronizers

Review of release 1.6
---------------------

The plan's section on current density and the SRAM's margin at the corners
was read with release 1.5's layout (R72), the kit's technology LEF and
Liberty files. The figures in the second column are estimates from those
files and a resistor model of the straps, made before any run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Y1
     - Every clock net reaches its pins through mcon cuts onto li1, which
       has no limit in the kit, and the cut layers have an average limit
       only. Held to that limit with the RMS current, every tree net
       fails: 0.71 to 0.89 mA RMS on ``clkbuf_16`` and ``clkinv_16`` nets
       of 0.40 pF at ff and 100 MHz, against 0.33 mA for a via3 cut and
       0.245 mA for an mcon at 100 C.
     - serious
     - Wires on met1 to met4 are held to the RMS limit, and each cut to
       the average limit with the current of one direction (C V f, about
       0.08 mA). li1 is reported and not judged.
     - ``make clock-current`` in the release run R77, and ``make
       clock-current-fail`` (a net's parasitics taken 50 times, a leaf cut
       off its driver)
   * - Y2
     - Each SRAM draws about 5.3 mA at 100 MHz, and its current reaches
       the met5 strap over its ring through the channels' met4 straps, one
       via4 cut at each crossing: about 4.3 to 4.7 mA a cut at typical
       currents, against 1.69 mA at 100 C. A wider met4 landing fits two
       cuts, and a second met5 pair from the core grid would become pin
       shape and change the abstract.
     - serious
     - The crossings get a via4 array with a 2.78 um met4 landing between
       the reserved tracks and the met5 strap widened away from its
       partner, as grid metal. The solver gave 7.2 mA, not 4.7, at the
       worst crossing, so the plan's 2 x 2 array stays over the limit
       (study R73: 7.52 mA against 6.77 mA), and the flow draws 2 x 3.
     - ``make supply-current`` on R72 (26 crossings over, up to 4.43 of
       the limit) and in the release run R77, with the hand-off's
       abstract check
   * - Y3
     - The largest ss-to-tt ratio over the kit's flip-flops (3.19 to 3.30)
       comes from one falling-edge setup of 0.051 ns at tt, where no
       clock-to-output ratio exceeds 2.29. Applied to the SRAM's 0.48 ns
       clock-to-output it would add 0.48 ns too much to every path from an
       SRAM, and a path into an SRAM has no SRAM delay to scale.
     - minor
     - Clock-to-output is scaled by the flip-flops' clock-to-output ratio
       and setup by their setup ratio, over the netlist's flip-flop cells
       at points inside the tables near the SRAM's slews and loads.
       Entries under 0.1 ns at tt are left out with the reason, and each
       path's scale to zero slack is taken on the SRAM figure it holds.
     - ``make sram-margin`` in both grades (R72 and the release run R77)
   * - Y4
     - The plan's trunk example (1 pF, 0.1 ns edge at 1.95 V) gives
       3.18 mA RMS, over the derated 3.04 mA, though no tree cell makes
       that edge. Black's equation covers the average limit, not the RMS
       one, and a met4 trunk widened past 0.34 um would lose its 0.6 um
       gap to the unguarded tracks beside it.
     - minor
     - The example is the tree's worst net. The RMS derate to 100 C is
       stated as a chosen margin, and a clock net over its limit would be
       split at its driver, not widened.
     - the clock current check's report in the release run R77
