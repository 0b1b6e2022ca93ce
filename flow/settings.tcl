# FLOORPLAN
set utilization          0.48
set aspect_ratio         1.5        ;# width over height
set die_width_step       4.6        ;# five met4 tracks
set core_margin          12.0
set macro_halo           6.0
set pin_strip_depth      30.0       ;# strip beside an SRAM edge for the flops at its pins
set row_strip            30.0       ;# between a coefficient row and the core edge
set sram_grid            6.9
set sram_grid_offset     0.8        ;# top edge above a multiple of sram_grid
set sram_track_phase     0.15       ;# coefficient SRAM x origin above a met1 track
set sram_phase_tolerance 0.04
set sram_shift_limit     10.0       ;# um; channels under about 80 um overflowed at the SRAM pins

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

# PINS
set pin_layer_vertical   met2
set pin_layer_horizontal met3
set clock_pin_layer      met4
set clock_pin_size       {0.60 1.00}

# PLACEMENT
set place_density        0.35
set padding_sites        1

# REPAIR
set hold_margin          0.10
set routed_slew_margin   20         ;# percent, for sign-off's higher wire RC
set routed_setup_margin  0.20       ;# ns, for the same
set constant_ports       {scan_en test_mode}

# CLOCK TREE
set trunk_layers         {met3 met4}
set trunk_spacing        0.60
set trunk_width          0.30
set cts_cluster_diameter 60.0       ;# um; smaller leaf clusters gave the shortest insertion delay
set routed_skew_aim      0.40       ;# ns, below the specification's 0.6 ns for sign-off's extraction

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
