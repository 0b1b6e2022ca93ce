set ::clock_tree_built 1
set stage 7_eco
set stage_input $::env(BUILD)/6_route.odb
source flow/setup.tcl
source flow/common.tcl
source $::env(PADDING_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# PARASITICS
# Sign-off's own extraction is read where it exists, so that the repair sees
# the slack that sign-off reports; else the routed wires are extracted here.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# The filler and decap cells of the route stage go; decaps are no spacers,
# so the fill command's own removal leaves them.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
set before [cell_places $block]
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin {*}[tool_options eco_repair_timing]
legalize
check_placement -verbose
global_connect
global_route -end_incremental

puts "eco: wires of [free_changed_nets $block $before] nets taken up"

# ROUTE AND FILL
detailed_route -output_drc $build/7_eco.drc -verbose 0
check_antennas -report_file $build/7_eco.antenna.rpt
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/7_eco.odb
write_def $build/7_eco.def
