set stage 4_place
set stage_input $::env(BUILD)/3_global.odb
source flow/setup.tcl
source $::env(PADDING_TCL)
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# PORT BUFFERS
buffer_ports

# REPAIR
# The margins leave room for the wires that routing adds.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}[tool_options repair_design]
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
flow_hook timing_report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3 > $build/4_place.paths.txt
report_design_area

write_db $build/4_place.odb
write_def $build/4_place.def
