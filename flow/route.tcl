set ::clock_tree_built 1
set stage 6_route
set stage_input $::env(BUILD)/5_cts.odb
source flow/setup.tcl
source $::env(PADDING_TCL)
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# TRUNK RULE
# Repair may have added buffers to the trees since the rule was given, and
# the global router drops the rule on nets where it runs short of room.
source flow/common.tcl
proc report_trunks {} {
    set lost {}
    dict for {net leaf} [clock_nets [ord::get_db_block]] {
        if {!$leaf && [$net getNonDefaultRule] eq "NULL"} { lappend lost [$net getName] }
    }
    puts "route: [llength $lost] clock trunks without the clock_trunk rule: [lrange $lost 0 9]"
    return $lost
}
foreach name [report_trunks] { assign_ndr -ndr clock_trunk -net $name }

# GLOBAL ROUTE
# The trunk nets keep the clock_trunk rule given with the tree; the layer
# range below holds them to met3 and met4.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_iterations 50 -congestion_report_file $build/6_congestion.rpt
report_trunks

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
foreach name [report_trunks] { assign_ndr -ndr clock_trunk -net $name }
global_route -congestion_iterations 50 -congestion_report_file $build/6_congestion.rpt
report_trunks

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# DETAILED ROUTE
# Antenna ratios are known only on the detailed wires, so repair and reroute
# follow each other until the wires are clean or the rounds are spent. The
# margin covers sign-off's own reading of the ratios, which is stricter.
proc cure_antennas {rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        check_antennas
        set antennas [ant::antenna_violation_count]
        puts "route: $antennas antenna violations before cure $round"
        if {$antennas == 0} return
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        check_placement -verbose
        detailed_route -output_drc $::build/6_route.drc -verbose 0
    }
}
detailed_route -output_drc $build/6_route.drc -verbose 0
cure_antennas 3

# ELECTRICAL REPAIR
# The antenna cures load and split nets after the last repair, so slews and
# loads are repaired once more on the extracted wires, the changed nets are
# routed again, and their antennas cured.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set before [cell_places $block]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "route: wires of [free_changed_nets $block $before] nets taken up after repair"
detailed_route -output_drc $build/6_route.drc -verbose 0
cure_antennas 2
check_antennas -report_file $build/6_antenna.rpt
puts "route: [ant::antenna_violation_count] antenna violations at the end"

# FILLER
# Padding keeps logic cells apart; filler and decap cells may take the padded
# sites, so the padding is lifted once the logic has passed its check.
check_placement -verbose
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
flow_hook timing_report
report_checks -path_delay max -digits 3 > $build/6_route.paths.txt
report_checks -path_delay min -digits 3 >> $build/6_route.paths.txt

write_db $build/6_route.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
