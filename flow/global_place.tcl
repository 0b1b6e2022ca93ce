set stage 3_global
set stage_input $::env(BUILD)/2_floorplan.odb
source flow/setup.tcl
source $::env(PADDING_TCL)

# PADDING
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

write_db $build/3_global.odb
write_def $build/3_global.def
write_verilog $build/3_global.v

# CHECKS
source flow/checks.tcl
