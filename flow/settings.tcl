# FLOORPLAN
# Release 1.1's outline, frozen with its pins and macro places. The
# netlist's utilization of this core is reported at the floorplan and must
# stay within the tolerance round the planned 48%.
set die_area             {0 0 3022.20 2014.80}
set core_area            {12.42 13.60 3009.78 2001.92}
set utilization          0.48
set utilization_tolerance 0.02
set aspect_ratio         1.5        ;# width over height
set die_width_step       4.6        ;# five met4 tracks
set macro_halo           6.0
set pin_strip_depth      30.0       ;# strip beside an SRAM edge for the flops at its pins
set row_strip            30.0       ;# between a coefficient row and the core edge
set sram_grid            6.9
set sram_grid_offset     0.8        ;# top edge above a multiple of sram_grid
set sram_track_phase     0.15       ;# coefficient SRAM x origin above a met1 track
set sram_phase_tolerance 0.04
set sram_shift_limit     10.0       ;# um; channels under about 80 um overflowed at the SRAM pins
# Region of the window's rings at the band's west end (flow/floorplan.tcl).
set horizontal_tracks    3.09       ;# a um of height: met1 less its 0.45 cut, and met3
set ring_track_share     0.50       ;# of those, for the ring outputs and for the corridor
set ring_density         0.50       ;# as the read pins' strip of release 1.1
set corridor_nets        226        ;# between the pocket and the band through the opening
# The coefficient columns move east together, away from the delay buffer, by
# whole steps of 78.2 um: the least common multiple of the reserved period
# (4.6 um) and the met1 pitch (0.34 um), so that each SRAM keeps both
# alignments and every channel its width.
set column_shift_step    78.2
# The outline and ports are frozen, and a further step would move clk, the
# test pins east of it and every coefficient SRAM, so it stays at one.
set column_shift_steps   1

# RESERVED TRACKS
set reserved_layer       met4
set reserved_offset      0.46
set reserved_pitch       4.6
set reserved_width       0.30
set reserved_clearance   0.30       ;# spacing a pin or strap keeps from a reserved wire

# POWER GRID
set rail_width           0.48
set strap4_width         1.60
set strap4_pitch         55.2
set strap5_width         1.60
set strap5_pitch         27.6
set feed_rows            3          ;# via4 rows at a crossing that feeds an SRAM
set feed_reach           100.0      ;# um along the ring's straps beyond an SRAM's edge

# PINS
set pin_table            flow/release_1_1_pins.csv
set pin_layer_vertical   met2
set pin_layer_horizontal met3
set clock_pin_layer      met4
set clock_pin_size       {0.60 1.00}

# PLACEMENT
set place_density        0.35
set opening_corner       30.0       ;# um round each corner of the opening above the host pocket
set opening_density      10         ;# percent, in those corners
set padding_sites        1

# RESET TREES
# Built after global placement and held from then on (flow/reset_stage.tcl).
# A leaf's load is its star of wire from the cluster's median and its pins.
set reset_trees            {core u_core_reset fabric u_fabric_reset}
set reset_tree_leaf_fanout 16
set reset_tree_leaf_load   0.10       ;# pF
set reset_tree_fanout      8
set reset_tree_load        0.20       ;# pF
set reset_tree_top_fanout  4
set reset_tree_wire_cap    0.00018    ;# pF/um, between met2 and met3
set reset_tree_drivers     {sky130_fd_sc_hd__buf_4 0.06 sky130_fd_sc_hd__buf_6 0.09 sky130_fd_sc_hd__buf_8 0.13
                            sky130_fd_sc_hd__buf_12 0.20 sky130_fd_sc_hd__buf_16 0.27}
set reset_tree_branch      400.0      ;# um of wire between repeaters
set reset_tree_stretch     1.5        ;# most that legalization may lengthen a branch by
set reset_tree_repeater    sky130_fd_sc_hd__buf_12
set reset_tree_wide_reach  200.0      ;# um; a driver with a load further off is a repeater
set reset_tree_channel     200.0      ;# um, widest gap between macros that is a channel
set reset_tree_mouth       60.0       ;# um on each side of a channel's end
set reset_slew_limit       0.75       ;# ns, the design's limit
# The clock trees' leaves spread up to 0.39 ns at ss (release 1.4), so the
# removal slack with ideal clocks must cover that much at both corners.
set reset_removal_skew     0.45       ;# ns
set reset_delay_cell       sky130_fd_sc_hd__dlygate4sd3_1
set reset_delay_limit      8
set reset_scan_buffer      sky130_fd_sc_hd__buf_2
set reset_tie_cell         sky130_fd_sc_hd__conb_1

# REPAIR
set read_buffer_cell     sky130_fd_sc_hd__buf_6
set read_buffer_offset   8.0        ;# um east of the delay buffer's read pin
set hold_margin          0.10
set placed_setup_margin  0.50       ;# ns at ss on placement estimates
set routed_slew_margin   20         ;# percent, for sign-off's higher wire RC
# The routed repairs work every end below the grade's aim of +0.5 ns at
# sign-off, with room for the last rounds; the corner sessions read the
# sign-off's setup to the picosecond (run R64).
set routed_setup_margin  0.60       ;# ns
set constant_ports       {scan_en test_mode}

# CLOCK TREE
set trunk_layers         {met3 met4}
set trunk_spacing        0.60
set trunk_width          0.30
# Guards: thin routing obstructions round the trunks (for the signals) and
# round the supply shapes and SRAMs (for the trunks), at the layer spacing,
# so that a wire beyond one keeps at least 0.61 um from what it guards.
set guard_gap            0.30
set guard_width          0.01
# A signal's via pad reaches up to 0.385 um beyond an SRAM pin (run R34: the
# pads under the north row's pins, 0.365 um from trunks along its edge), so
# the guards round those pins stand this much further out while the trunks
# route.
set guard_pin_reach      0.40
# The SRAMs' obstructions get guards on met3 while the trunks route, so that
# trunk vias keep the spacing from them (run R36: 31 via pads 0.54 to 0.565
# um from an SRAM's obstruction). On met4 such a guard closed the corridor
# along an SRAM's side by which a leaf reached its clock pin, and the leaf
# crossed a reserved track instead (a trial on R36's placed tree).
set guard_obstruction_layers met3
# Guards round other trunks stand open this far round the pins of a trunk
# that waits to be routed (flow/trunk_guards.py).
set guard_open_reach     0.80
# Round the pins of a trunk that takes a turn handed to it by a close trunk,
# the guards stand open only this far (flow/clock_route.tcl).
set guard_narrow_reach   0.0
set routed_skew_aim      0.40       ;# ns, below the specification's 0.6 ns for sign-off's extraction
set tree_clock_ports     {clk hclk}
set tree_gate_pattern    {__s?dlclkp_}
set tree_gate_cell       sky130_fd_sc_hd__sdlclkp_4
set tree_top_cell        sky130_fd_sc_hd__clkinv_16
set tree_cell            sky130_fd_sc_hd__clkbuf_16
set tree_leaf_cell       sky130_fd_sc_hd__clkbuf_16
set tree_leaf_small_cell sky130_fd_sc_hd__clkbuf_8
set tree_standin_cell    sky130_fd_sc_hd__clkbuf_8
set tree_leaf_small      12         ;# sinks at most under the smaller leaf
set tree_leaf_size       24         ;# sinks
# A leaf's load is estimated from a star of wires before routing. A leaf of
# 0.13 pF that joined an SRAM clock pin and a register 565 um apart read
# 157 ps of slew at tt once routed with the SRAM pin's antenna diodes
# (run R54), above the 150 ps that sign-off allows.
set tree_leaf_load       0.12       ;# pF
set tree_fanout          8
set tree_load            0.40       ;# pF, bank drivers
set tree_gate_leaves     4          ;# leaves that a gate drives without bank drivers
set tree_gate_load       0.10       ;# pF, the same
set tree_top_load        0.40       ;# pF, inverters above the gates; 0.30 gave 8 levels and 3.144 ns on the clock wires (run R30's flow), 0.40 6 levels and 3.101 ns
# The first inverter of these ports' trees stands above the pin, at the
# height of the gates' centroid (flow/clock_tree.tcl). On the clock wires of
# a trial from run R35's placement: clk 3.052 ns against 3.097; hclk, whose
# pin lies below its gates, 2.385 ns against 2.322, so it keeps the centroid.
set tree_spine_ports     {clk}
set tree_center_sweeps   4          ;# passes that move each top cell to the median of its driver and loads
set tree_top_pin_cap     0.009      ;# pF, input of the top inverter
set tree_wire_cap        0.000215   ;# pF/um, the clock layer's estimate
set tree_free_bank       64         ;# free-running sinks under one stand-in
# A stand-in's sinks span no more than half a bank driver's load. At 0.50 pF
# four host registers in the pocket shared one with coef_macro[4]'s SRAM
# clock 500 um east, and at 0.40 pF two lone SRAM enable registers 1,170 um
# of star wire apart shared one, whose two leaves were 0.2 ns later than any
# other on the clock wires, so 555 leaves took delay cells (run R54).
set tree_free_load       0.20       ;# pF
set tree_halo            8.0        ;# um kept from a macro
set tree_hoist_window    0.40       ;# ns below the latest arrival at placement
set tree_hoist_rounds    1
set tree_routed_hoist_windows {0.40 0.20}  ;# ns below the latest arrival, one round each on the clock stage's wires
# On the clock wires every hoist takes a bypass: a bank's pin moved onto a net
# near its load slowed every bank below that net (0.12 ns under clk_top_689
# on the prefetch ring's layout).
set tree_routed_bypass   2
# A late bank that the load keeps from hanging higher, or that sits below a
# parity buffer, takes a bypass buffer instead (flow/clock_tree.tcl), at most
# this many on one net. In a trial from run R35's placement, with the spine
# above: latest register 3.513 ns at ss on placement estimates against
# 3.808, and 2.850 ns against 3.097 on the clock stage's wires.
set tree_bypass          1
set tree_bypass_per_net  2
set tree_skew_aim        0.40       ;# ns at placement, before delay cells
# No delay cell is set on placement estimates: in run R27 the latest register
# sat behind two delay cells that the placement estimate had called early.
# The clock stage sets them all on the routed clock wires instead.
set tree_balance_rounds  0
# A leaf early by the shortest delay cell (about 0.3 ns) or more gets one on
# the clock wires. The skew left there grows by about half when the signals
# are routed: with an aim of 0.10 ns the prefetch ring's layout kept 0.455 ns
# on the clock wires and read 0.663 ns once routed, with 0 ns 0.337 and 0.530.
set tree_routed_skew_aim 0.00       ;# ns on the clock stage's extracted clock wires
# Routing the signals added 0.33 ns a ns of clock path without delay cells and
# 0.20 a ns of delay cell (fit over the prefetch ring's 4,881 registers, rms
# 0.06 ns), so a leaf early by a lead is padded to 0.10 of that lead beyond
# the latest arrival on the clock wires.
set tree_pad_growth      0.10
set tree_routed_rounds   3
set tree_trim_step       0.08       ;# ns, least lateness that a smaller leaf makes up
# Most load (pF) on a leaf of the smaller cells, so that its registers see
# sharp edges: at most 0.15 ns of slew at tt, as sign-off asks. A clkbuf_4
# with 0.045 pF gave 0.146 ns and a clkbuf_8 with 0.08 pF 0.15 ns (run R20).
set tree_sharp_load      {sky130_fd_sc_hd__clkbuf_8 0.055 sky130_fd_sc_hd__clkbuf_4 0.030}
set tree_leaf_steps      {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
                          sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set tree_pad_cells       {sky130_fd_sc_hd__clkbuf_2 0.32 sky130_fd_sc_hd__clkdlybuf4s15_1 0.58
                          sky130_fd_sc_hd__clkdlybuf4s25_1 0.72 sky130_fd_sc_hd__clkdlybuf4s50_1 1.02}

# ROUTING
set antenna_diode        sky130_fd_sc_hd__diode_2
set sram_diode_reach     60.0       ;# um; an SRAM input on a net that spans further gets a diode
set signal_layers        {met1 met4}  ;# li1 is kept for pin access
set supply_layers        {met4 met5}

# SCAN
set scan_chains_core     7
set scan_chains_host     1

# HANDOFF
set handoff_netlist_skip {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
