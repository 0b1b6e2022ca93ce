set stage 5_cts
set stage_input $::env(BUILD)/4_place.odb
source flow/setup.tcl
source $::env(PADDING_TCL)
source flow/common.tcl
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# CLOCK TREES
# Delay cells are set only roughly here, on estimated wires; the route stage
# sets the rest on extracted ones.
source flow/clock_tree.tcl
tree_outlines
foreach port $tree_clock_ports {
    puts "clock tree $port: [build_clock_tree $port]"
    puts "clock tree $port: [center_top_cells $port $tree_center_sweeps] top cells moved"
}
set_propagated_clock [all_clocks]
foreach port $tree_clock_ports {
    puts "clock tree $port: [hoist_banks $port $tree_hoist_window $tree_hoist_rounds {estimate_parasitics -placement} $tree_bypass] banks hoisted, $::tree_bypasses of them by a bypass, $::tree_hoists_refused refused for load"
    puts "clock tree $port: [balance_tree $port pad $tree_skew_aim $tree_balance_rounds {estimate_parasitics -placement}] delay cells"
}
legalize
check_placement -verbose
global_connect
foreach name $tree_cells { set_dont_touch [get_cells $name] }
set gates {}
foreach inst [$block getInsts] {
    if {[regexp $tree_gate_pattern [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
set_dont_touch [get_cells $gates]
set_propagated_clock [all_clocks]

# REPAIR
# Port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
legalize
check_placement -verbose
global_connect

# TRUNK NETS
# A clock net is a trunk if no register or SRAM clock pin hangs on it. The
# trunks route on met3 and met4 at double spacing; leaf nets are free. The
# rule goes on after repair, which may add buffers to the tree.
set trunk_range [lindex $trunk_layers 0]:[lindex $trunk_layers end]
create_ndr -name clock_trunk -spacing [list $trunk_range $trunk_spacing] -width [list $trunk_range $trunk_width]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
puts "cts: [hold_trunks $block] clock trunks under clock_trunk"

# TIMING
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
flow_hook timing_report
report_checks -path_delay max -digits 3 > $build/5_cts.paths.txt
report_checks -path_delay min -digits 3 >> $build/5_cts.paths.txt

write_db $build/5_cts.odb
write_def $build/5_cts.def
