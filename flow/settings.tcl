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

# PLACEMENT
set place_density        0.35
set padding_sites        1

# REPAIR
set hold_margin          0.10

# CLOCK TREE
set trunk_layers         {met3 met4}
set trunk_spacing        0.60
set cts_cluster_diameter 60.0       ;# um; smaller leaf clusters gave the shortest insertion delay

# ROUTING
set signal_layers        {met1 met4}  ;# li1 is kept for pin access
set supply_layers        {met4 met5}

# SCAN
set scan_chains_core     7
set scan_chains_host     1
