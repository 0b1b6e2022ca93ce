Runs
====

One row for each run that reached a stage worth recording. Slacks are in ns,
setup at ss_100C_1v60 and hold at ff_n40C_1v95, with the specification's
uncertainty and 5% derates. Area is standard-cell area over the core,
macros included in the utilization column. A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, utilization
     - record
   * - R01
     - RTL d6a47be
     - synthesis at 14 to 20 taps
     - -3.69 (estimate, 20 taps)
     -
     -
     -
     -
     - 30,427 cells
     - ``r01_synthesis_taps.rst``
   * - R02
     - RTL 36bd463, flow 7bfae7c
     - placement
     - +0.084
     - 0
     -
     -
     -
     - 30,254 cells, 47.9% at floorplan, 50% placed
     - ``r02_first_layout.rst``
   * - R03
     - RTL 36bd463, flow 7bfae7c
     - detailed route
     - +0.016
     - 0
     - -0.166
     - 0
     - 104
     - 49.9% final
     - ``r02_first_layout.rst``
   * - R04
     - RTL 36bd463
     - mutants
     -
     -
     -
     -
     -
     - 24 then 25 of 30 caught
     - ``r04_mutants.rst``
   * - R05
     - layout of R03
     - decks, power, drop
     -
     -
     -
     -
     - 113 (routing check)
     - 0.416 mm2 cells; drop 1.89%, 170.6 mW
     - ``r05_first_decks.rst``
   * - R06
     - RTL 4cd084c, flow d87f78c
     - detailed route
     - +0.424
     - 0
     - +0.063
     - 1,500 to 1,800 edges
     - 0
     -
     - ``r06_closure.rst``
   * - R07
     - RTL 4cd084c, flow d87f78c
     - detailed route
     - +0.351
     - 0
     - +0.065
     - 1,500 to 1,800 edges
     - 0
     -
     - ``r06_closure.rst``
   * - R08
     - RTL 4cd084c, flow d87f78c
     - detailed route, hand-off views
     - +0.339
     - 0
     - +0.053
     - 1,587 edges
     - 0
     - 51.1% routed
     - ``r06_closure.rst``
   * - R09
     - RTL 4cd084c, flow fd72602
     - sign-off, stopped after its antenna check
     -
     -
     -
     -
     - 0
     -
     - ``r09_signoff.rst``
   * - R10
     - RTL 4cd084c, flow a67260b
     - whole sign-off, SIGNOFF OPEN
     - +0.680
     - 0
     - +0.072
     - 3,285 tracks (global route)
     - 0
     - 43,757 cells, 51.0%
     - ``r09_signoff.rst``, ``r10_handoff.rst``
   * - R11
     - RTL 4cd084c, bench f62847e
     - mutants
     -
     -
     -
     -
     -
     - 27 of 30 and 20 of 20 caught
     - ``r11_mutants.rst``
   * - R12
     - layout of R10, flow ab9045a
     - timing correlation with sign-off, no layout change
     - +0.680
     - 0
     - +0.072
     -
     -
     -
     - ``r12_correlation.rst``
   * - R13
     - clock-tree database of R10, flow ecf25b4
     - global routes; one route stage without layer cuts
     -
     -
     -
     - 26 tracks (global route)
     - 0 (stage without cuts)
     -
     - ``r13_overflow.rst``
   * - R14
     - RTL 4cd084c, scripted clock tree
     - detailed route
     - +0.790
     - 0
     - +0.113
     - 32 and 176 tracks (global route)
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R15
     - RTL a6af16d
     - bench, coverage and mutants after the fabric-reset fix
     -
     -
     -
     -
     -
     - 27 of 30 and 20 of 20 caught
     - ``r15_fabric_reset.rst``
   * - R16
     - RTL a6af16d, trunks routed first
     - detailed route
     - +0.850
     - 0
     - +0.030
     - 237 and 242 tracks (global route)
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R17
     - RTL a6af16d, balance on the routed tree
     - detailed route
     - +0.409
     - 0
     -
     -
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R18
     - RTL a6af16d, flow c8ff2b1 with the tree script of f420325 before its
       leaf rules
     - detailed route; sign-off electrical (13 slew misses) and slack
     - +0.273
     - 0
     - +0.111
     -
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R19
     - RTL a6af16d, flow f420325 with the routed repair's layer moves off
     - detailed route, 1 slew miss
     - +0.180
     - 0
     - +0.052
     -
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R20
     - RTL a6af16d, flow 381f500
     - detailed route; sign-off electrical, slack and clocks (11 clock pins
       over 150 ps at tt)
     - +0.180
     - 0
     - +0.052
     -
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R21
     - RTL a6af16d, flow e5db69d
     - detailed route; sign-off electrical, slack and clocks pass
     - +0.382
     - 0
     - +0.115
     - 17 tracks (first global route)
     - 0
     -
     - ``r14_clock_tree.rst``
   * - R22
     - RTL a6af16d, flow 19a952f, clean clone
     - whole sign-off, SIGNOFF PASS; hand-off views
     - +0.382
     - 0
     - +0.115
     - 17 tracks (first global route)
     - 0
     - 30,477 cells, 51.0%
     - ``r22_closing.rst``
   * - R23
     - release 1.0, commit 42c069d, clean clone
     - whole sign-off and release run, SIGNOFF PASS; hand-off views
     - +0.382
     - 0
     - +0.115
     - 17 tracks (first global route)
     - 0
     - 30,477 cells, 51.0%
     - ``r23_release.rst``
   * - R24
     - flow of release 1.0, columns one step east, pocket region
     - layout, audit
     - +0.720
     - 0
     - +0.044
     - 94 tracks (first global route)
     - 0 (router)
     - -
     - ``r24_floorplan.rst``
   * - R25
     - R24, hoisting bounded by load
     - layout, audit
     - +0.620
     - 0
     - +0.037
     - 102 tracks
     - 0 (router)
     - -
     - ``r24_floorplan.rst``
   * - R26
     - clock nets routed first, trunks held
     - stopped by the route stage's trunk check
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r24_floorplan.rst``
   * - R27
     - R26 with the check as a report
     - layout, audit
     - +0.692
     - 0
     - +0.046
     - 309 tracks
     - 0 (router)
     - -
     - ``r24_floorplan.rst``
   * - R28
     - clock stage, fixed trunks, no placement delay cells
     - layout, audit
     - +0.784
     - 0
     - +0.060
     - 404 tracks
     - 0 (router)
     - -
     - ``r24_floorplan.rst``
   * - R29
     - R28, final trunk route
     - layout, audit
     - +0.439
     - 0
     - +0.043
     - 417 tracks
     - 2 (router)
     - -
     - ``r24_floorplan.rst``
   * - R30
     - R29, leaves inside trunk guards, late leaves enlarged
     - layout, audit
     - +0.433
     - 0
     - +0.055
     - 411 tracks
     - 9 (router)
     - -
     - ``r24_floorplan.rst``
   * - R32
     - flow 141f7f7, clean clone
     - whole sign-off: SIGNOFF FAIL (antenna, 13 port nets); own checks
     - +0.744
     - 0
     - +0.065
     - 250 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r32_release.rst``
   * - R33
     - flow d231207, clean clone
     - stopped in the route stage
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r32_release.rst``
   * - R34
     - flow 9f8b76e, clean clone; final stage of 711e058 in the same clone
     - whole sign-off, SIGNOFF PASS with own checks failing (audit, clocks); release run; hand-off views
     - +0.639
     - 0
     - +0.063
     - 363 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r32_release.rst``
   * - R35
     - flow 797c780, clean clone
     - layout; final DEF identical to R34's; sign-off stopped
     - -
     - -
     - -
     - 363 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r35_release.rst``
   * - R36
     - flow ce6e6e4, clean clone; final stage of e4b7e90 in the same clone
     - whole sign-off, SIGNOFF PASS with the audit failing (41)
     - +0.720
     - 0
     - +0.045
     - 335 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r35_release.rst``
   * - R37
     - flow e4b7e90, clean clone
     - layout; antenna and final DEFs identical to R36's
     - -
     - -
     - -
     - 335 tracks
     - 0
     - -
     - ``r35_release.rst``
   * - R38
     - flow e05ff34, clean clone
     - whole sign-off, SIGNOFF PASS with the audit failing (10); release run; hand-off views
     - +0.967
     - 0
     - +0.050
     - 353 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r35_release.rst``
   * - R39
     - flow 273fcf8, clean clone
     - whole sign-off, SIGNOFF PASS with every own check passing (audit 0); release run; hand-off views
     - +0.959
     - 0
     - +0.045
     - 341 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r35_release.rst``
   * - R40
     - flow 8574372, clean clone
     - whole sign-off, SIGNOFF PASS with every own check passing (audit 0); release run; hand-off views
     - +0.942
     - 0
     - +0.066
     - 21 tracks
     - 0
     - 30,477 cells, 50.2%
     - ``r40_release.rst``
   * - R41
     - release 1.2's patch on RTL a6af16d
     - patched bench in both simulators, function checks; the full-rate jump run on release 1.1's RTL fails
     -
     -
     -
     -
     -
     -
     - ``r41_eco_function.rst``
   * - R42
     - release 1.2's patch, R40's routed netlist
     - netlist edits proved equal to the patched RTL
     -
     -
     -
     -
     -
     - 1,491 cells added, 110 removed
     - ``r41_eco_function.rst``
   * - R43
     - release 1.2's ECO stage, trial builds
     - ECO layout in three attempts; whole sign-off of run 14's layout, SIGNOFF FAIL with 22 passed
     - -2.592 (run 14), -3.126 (run 17)
     -
     - +0.067
     - 1,339 tracks (run 17)
     - 5,467 (run 17)
     - 2,144 cells added, 102 removed (run 14)
     - ``r43_eco_layout.rst``
   * - R44
     - commit 6cea493, clean clone
     - release 1.1: SIGNOFF PASS with 29 and every own check, R40's layout byte for byte; release 1.2: SIGNOFF OPEN with 22 passed, clocks own check fails (skew 0.702 ns), release run SIGNOFF FAIL with 23 passed; hand-off views from release 1.2
     - -3.124 (release 1.2)
     -
     - +0.067
     - 1,339 tracks
     - 9,827 router faults, 1,117 DRC
     - 31,064 cells, 50.6%; 2,114 added, 102 removed
     - ``r44_release.rst``
   * - R45
     - release 1.3's sources, commit 9d1093f
     - function group of the sign-off (both benches), model test, the full-rate jump run failing on release 1.1's RTL
     -
     -
     -
     -
     -
     - 31,070 cells in synthesis
     - ``r45_sources.rst``
   * - R46
     - release 1.2's netlist, flow 2bbe69d to fbe4b9d
     - fixed outline, pin table, ring region in seven trials
     - +0.933 placed (trial 5)
     -
     - +0.085 (trial 7)
     - 21 / 22 / 9 (trial 7)
     - 0
     - 31,074 cells, 48.6% to 50.4%
     - ``r46_floorplan.rst``
   * - R47
     - commit c0bbc7e, empty build
     - whole sign-off: 29 passed, record failed on release 1.1's figures; clocks own check fails (3.821 / 0.756 ns)
     - +0.176
     -
     - +0.072
     - 102 / 326 / 170
     - 0
     - 31,060 cells, 48.1% to 50.4%
     - ``r47_first_flow.rst``
   * - R48
     - commit fba1ca5
     - route and antenna stages, clk 3.841 / 0.664 ns
     - +0.223
     -
     - +0.072
     - 10 / 318 / 144
     - 0
     -
     - ``r47_first_flow.rst``
   * - R49
     - R50 trial 2 with the placement repair in three forms
     - placement; route for the kept form
     - +0.705 placed
     -
     -
     - 2 / 68 / 63
     - 0
     -
     - ``r47_first_flow.rst``
   * - R50
     - commits d5e9ff6 to ffb0c28 on R48's placement
     - four clock tree trials, clk 3.841 to 3.204 ns, skew 0.664 to 0.460 ns
     - +0.382 (trial 4)
     -
     - +0.089
     - 3 / 13 / 127 (trial 4)
     - 0
     -
     - ``r50_clock_tree.rst``
   * - R51
     - commit f974612
     - the released flow, clk 3.283 / 0.476 ns
     - +0.387 (route stage)
     -
     - +0.112
     - 4 / 8 / 71
     - 0
     -
     - ``r50_clock_tree.rst``
   * - R52
     - commit f974612, clean clone, empty build
     - release run: SIGNOFF PASS with 29 and every own check, release run SIGNOFF PASS with 30 (exit 0), hand-off views checked; R51's layout byte for byte
     - +0.559
     -
     - +0.096
     - 4 / 8 / 71
     - 0
     - 31,060 cells, 48.1% to 50.4%
     - ``r52_release.rst``
   * - R53
     - commit 956cdfb with clk and the crossing bounds at 10.0 ns
     - first read of the 100 MHz grade: placement and tree, the 200 worst ends by stage and unit; the route stage stopped at the first global route (GRT-0116, 1,806 tracks over at the opening above the host pocket)
     - +0.311 (placed), +0.058 (tree)
     -
     -
     - stopped
     -
     - 32,624 cells (synthesis)
     - ``r53_first_read.rst``
   * - R54
     - R53 with synthesis kept off the full-adder cells, and stand-ins within 0.20 pF
     - whole flow at 10.0 ns; the clock stage first stopped on DRT-0073 with stand-ins within 0.40 pF; clk 3.268 / 0.417 ns; the sign-off's clocks check then missed 157 ps of clock slew at tt on one register
     - +0.658 (placed), +0.449 (route stage and sign-off)
     -
     - +0.073
     - 20 / 18 / 56
     - 0
     - 37,263 cells (synthesis)
     - ``r54_synthesis.rst``
   * - R55
     - R54's stand-ins, full adders kept, synthesis at 9.0 ns
     - placement and the first two global routes; stopped for congestion
     - +1.127 (placed)
     -
     -
     - 155 / 367 / -
     -
     - 33,440 cells (synthesis)
     - ``r54_synthesis.rst``
   * - R56
     - commit 49f49dd, clean clone; final stage again at dfe9a92
     - whole flow at 10.0 ns with leaves within 0.12 pF; clk 3.235 / 0.389 ns at ss; hold -0.003 ns at sign-off before the final stage's hold repair, +0.043 ns after it; sign-off slack, clocks and electrical pass in both configurations
     - +0.231 (100 MHz), +1.668 (85 MHz)
     -
     - +0.043
     - 12 / 10 / 63
     - 0
     - 37,263 cells (synthesis)
     - ``r56_flow.rst``
   * - R58
     - commit c4ae4f2 with the delay cells' share at -0.03
     - through the route stage; clk 3.282 / 0.465 ns at ss, worse than R56's, so the share stays 0.10
     - +0.247 (route stage)
     -
     - +0.091
     - 11 / 12 / 73
     - 0
     -
     - ``r56_flow.rst``
   * - R57
     - commit c4ae4f2, clean clone, empty build
     - release run, stopped after the 85 MHz sign-off: antenna failed on the delay buffer's ``addr1[6]`` (ratio 941 against 400), which the antenna scan had left out; its layout rebuilt from the antenna stage with commit 4929605 passed antenna, slack, clocks and electrical
     - +0.231 (100 MHz)
     -
     - +0.043
     - 12 / 10 / 63
     - 0
     -
     - ``r59_release.rst``
   * - R59
     - commit 4929605, clean clone, empty build
     - release run: SIGNOFF PASS with 29 in both configurations and every own check, both release runs SIGNOFF PASS with 30 (exit 0), hand-off views of both grades checked; R57's rebuilt layout byte for byte
     - +1.668 (85 MHz), +0.231 (100 MHz)
     -
     - +0.043
     - 12 / 10 / 63
     - 0
     - 37,031 cells, 48.5% to 50.9%
     - ``r59_release.rst``
   * - R60
     - commit 243cb35, release 1.4's RTL
     - testbench: the host bench in both simulators at 11.764 and 9.95 ns, every coefficient write and read 10 and 9 ``hclk`` cycles over all eight ``clk`` phase bins, and a failed run on ``+expect_read=11``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r60_host_access.rst``
   * - R61
     - commit efc031f with the opening above the host pocket and both its corners held to 10% at global placement
     - route stage; the second global route 296 tracks over across the emptied opening; clk 3.298 / 0.444 ns at ss
     - +0.494 (route stage), +0.687 placed
     -
     - +0.034
     - 11 / 296 / 42
     - 0
     -
     - ``r61_global_route.rst``
   * - R62
     - commit efc031f with the opening's two corners alone held to 10% at global placement (commit 6ad1449)
     - route stage; clk 3.395 / 0.465 ns at ss; the second global route 1 track above release 1.3's 8
     - +0.271 (route stage), +0.735 placed
     -
     - +0.084
     - 4 / 9 / 15
     - 0
     -
     - ``r61_global_route.rst``
   * - R63
     - R62 with the host's gates in the pocket's group
     - route stage stopped at the second global route (GRT-0116); the first 400 tracks over, most along the delay buffer's north edge
     - +0.641 placed
     -
     -
     - 400 / stopped
     -
     -
     - ``r61_global_route.rst``
   * - R64
     - commit 5398483, release 1.4's RTL, the reset stage
     - route, final and GDS at 10.0 ns; both reset trees built and held, core recovery +3.662 ns, removal +0.605 and +0.519 ns at ff; ``make tree-guard`` stopped on a leaf given ``buf_1``; ``signoff run rdt_100 --only slack,electrical`` passed
     - +0.507
     - 0.000
     - +0.086
     - 7 / 12 / 69
     - 0
     - 52.1% in the route stage's legalization
     - ``r64_reset_trees.rst``
   * - R65
     - commit e1733dd, R64 with wide tree drivers
     - route, final and GDS at 10.0 ns; the delay buffer's read nets behind up to 14 repair buffers
     - +0.347
     - 0.000
     - +0.067
     - 15 / 21 / 72
     - 0
     - \-
     - ``r65_read_pins.rst``
   * - R66
     - R65 with a buffer at each read pin and a 0.6 ns routed margin (commit 954f41c)
     - route, final and GDS at 10.0 ns; the final stage stopped twice before it passed; ``signoff run rdt_100 --only slack,electrical,antenna`` passed
     - +0.577
     - 0.000
     - +0.086
     - 8 / 7 / 79
     - 0
     - \-
     - ``r65_read_pins.rst``
   * - R67
     - commit 92676e4 (R66 with the opening's held corners)
     - route, final and GDS at 10.0 ns
     - +0.909
     - 0.000
     - +0.093
     - 8 / 10 / 33
     - 0
     - \-
     - ``r65_read_pins.rst``
   * - R69
     - R67 with the first flops' tie cells
     - antenna stage, stopped on the core tree net ``core_reset_net_repeat_11`` (0.94 ns), whose repeaters stood on both sides of the delay buffer
     - \-
     - \-
     - \-
     - 11 / 17 / 58
     - \-
     - \-
     - ``r65_read_pins.rst``
   * - R70
     - commit 9176cb6
     - route, final and GDS at 10.0 ns; ``signoff run rdt_100 --only electrical,slack,antenna`` passed
     - +0.767
     - 0.000
     - +0.075
     - 19 / 21 / 28
     - 0
     - \-
     - ``r65_read_pins.rst``
   * - R71
     - clean clone of commit 9176cb6, 8 threads
     - release run: SIGNOFF PASS with 29 in both configurations, both release runs SIGNOFF PASS with 30 (exit 0), hand-off views of both grades checked; every own check passed but clocks, which stopped on the shift mode's reset report and passed on this build with commit 3d95f94; R70's layout byte for byte
     - +2.531 (85 MHz), +0.767 (100 MHz)
     - 0.000
     - +0.075
     - 19 / 21 / 28
     - 0
     - 37,254 cells, 48.5% to 51.0%
     - ``r71_release.rst``
   * - R72
     - clean clone of commit 3d95f94, 8 threads
     - release run of release 1.5: SIGNOFF PASS with 29 in both configurations and every own check, both release runs SIGNOFF PASS with 30 (exit 0), hand-off views of both grades checked; R71's layout byte for byte (``6_2_final.def`` md5 0e4924d8...)
     - +2.531 (85 MHz), +0.767 (100 MHz)
     - 0.000
     - +0.075
     - 19 / 21 / 28
     - 0
     - 37,254 cells, 48.5% to 51.0%
     - ``r71_release.rst``
   * - R73
     - study on R72's sign-off database (not a flow run)
     - the solver on copies of R72's grid with 2 x 2 and 2 x 3 via4 arrays at the SRAM crossings: 2 x 2 leaves 7 crossings over the limit (worst 1.11), 2 x 3 none (worst 0.74)
     -
     -
     -
     -
     -
     -
     - ``r73_sram_feeds.rst``
   * - R74
     - head with the SRAM feeds and keep-outs (5f8351c), 8 threads
     - GDS, sign-off: 85 MHz 29 passed with the record failed (setup moved), 100 MHz power, drop, parasitics and slack passed; supply and clock current checks pass; audit 19 trunk faults from the final stage
     - +2.102 (85 MHz), +0.712 (100 MHz)
     - 0.000
     - +0.084
     - 6 / 10 / 24
     - 0
     - 37,254 cells
     - ``r73_sram_feeds.rst``
   * - R75
     - R74 with trunk guards in the final stage (92fe9df)
     - final stage and GDS: audit 0 faults; the layout that R76 and R77 rebuilt byte for byte (md5 b1179ad3...)
     -
     -
     -
     - 6 / 10 / 24
     - 0
     - 37,254 cells
     - ``r73_sram_feeds.rst``
   * - R76
     - clean clone of commit 46c1b52, 8 threads
     - release run: SIGNOFF PASS with 29 in both configurations and every own check (supply and clock current density, SRAM margin included), both release runs and the hand-off; R75's layout byte for byte; CI of its commit stopped in the floorplan check on rounding
     - +2.102 (85 MHz), +0.713 (100 MHz)
     - 0.000
     - +0.084
     - 6 / 10 / 24
     - 0
     - 37,254 cells, 48.5% to 51.1%
     - ``r76_release.rst``
   * - R77
     - clean clone of commit 9c95032, 8 threads
     - release run of release 1.6: SIGNOFF PASS with 29 in both configurations and every own check, both release runs SIGNOFF PASS with 30 (exit 0), hand-off views of both grades checked; R76's layout byte for byte (``6_2_final.def`` md5 b1179ad3...)
     - +2.102 (85 MHz), +0.713 (100 MHz)
     - 0.000
     - +0.084
     - 6 / 10 / 24
     - 0
     - 37,254 cells, 48.5% to 51.1%
     - ``r76_release.rst``

   * - R78
     - working clone, RTL of a8bff6a (counts' synchronizer out of the fabric reset), documents of 974f32b, 8 threads
     - GDS, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS with 29 in both configurations and every own check; ``make eco`` on its route stage exits 0
     - +2.454 (85 MHz), +0.690 (100 MHz)
     - 0.000
     - +0.074
     - 417 / 439 / 28
     - 0
     - 36,665 cells, 48.4% to 50.9%
     - ``r78_first_read.rst``
   * - R79
     - probes on the RTL of a8bff6a (not a flow run)
     - 96 refill cases and a load-handshake probe in the bench's simulator at both periods: refills 6 or 7 cycles late, ``load_busy`` 7 to 8 ``hclk`` cycles at 85 MHz and 6 to 7 at 9.95 ns
     -
     -
     -
     -
     -
     -
     - ``r79_probes.rst``
   * - R80
     - R78 with the channels' mouths held to 10% cell density in global placement (not committed)
     - reset stage: stopped by its own keep-out check, a core tree cell inside a keep-out box
     -
     -
     -
     -
     -
     - 36,665 cells
     - ``r78_first_read.rst``
   * - R81
     - clean clone of commit 974f32b, 8 threads
     - release run of release 1.7: SIGNOFF PASS with 29 in both configurations and every own check, both release runs SIGNOFF PASS with 30 (exit 0), hand-off views of both grades checked; R78's layout byte for byte (``6_2_final.def`` md5 19849f00...)
     - +2.454 (85 MHz), +0.690 (100 MHz)
     - 0.000
     - +0.074
     - 417 / 439 / 28
     - 0
     - 36,665 cells, 48.4% to 50.9%
     - ``r78_first_read.rst``
   * - R82
     - working clone, commit 11a142d (release 1.6's layout of R77 rebuilt byte for byte, and the count synchronizer's ECO on it), 8 threads
     - ECO stage (6 tie cells added, 9 cells removed, 16 nets routed again), GDS; sign-off of both ECO configurations with ``--record``: SIGNOFF PASS with 30 in each, every own check on the ECO's layout, ECO netlist equivalent to the patched RTL
     - +2.102 (85 MHz), +0.713 (100 MHz)
     - 0.000
     - +0.068
     - 6 / 10 / 24 (R77's), none in the ECO's incremental route
     - 0
     - 37,254 cells (36,665 in the patched copy), 48.5% to 51.1%
     - ``r82_count_sync_eco.rst``
   * - R83
     - clean clone of commit 11a142d, 8 threads
     - release run of release 1.8: release 1.6's layout and the ECO's rebuilt byte for byte; SIGNOFF PASS with 30 in release 1.6's two configurations and 31 in the ECO's two, every own check on both layouts, both ECO release runs SIGNOFF PASS with 31 (exit 0), hand-off views of both grades checked; sign-off steps run by hand, one run stopped for memory and release 1.6's first pair run before its GDS existed, both run again
     - +2.102 (85 MHz), +0.713 (100 MHz)
     - 0.000
     - +0.068
     - 6 / 10 / 24 (R77's), none in the ECO's incremental route
     - 0
     - 37,254 cells (36,665 in the patched copy), 48.5% to 51.1%
     - ``r82_count_sync_eco.rst``
