set ::clock_tree_built 1
set stage 6_route
set stage_input $::env(BUILD)/6_0_clock.odb
source flow/setup.tcl
source $::env(PADDING_TCL)
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites
source flow/common.tcl
source flow/clock_tree.tcl
proc report_trunks {} {
    set lost {}
    dict for {net leaf} [clock_nets [ord::get_db_block]] {
        if {!$leaf && [$net getNonDefaultRule] eq "NULL"} { lappend lost [$net getName] }
    }
    puts "route: [llength $lost] clock trunks without the clock_trunk rule: [lrange $lost 0 9]"
    return $lost
}
report_trunks
puts "route: [hold_trunks $block] clock trunks under clock_trunk"
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set extract_args [list -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]]

# SIGNALS AROUND THE FIXED TREE
# The clock stage routed, balanced and fixed the tree. Guards round the
# trunks keep the signals at the trunk spacing; the trunks and the tree cells
# must come out of this stage as they went in.
set clock_set [clock_nets $block]
set tree_names {}
dict for {net leaf} $clock_set {
    set driver [driver_of $net]
    if {$driver ne "NULL"} { dict set tree_names [$driver getName] 1 }
}
foreach inst [$block getInsts] {
    if {[regexp $tree_gate_pattern [[$inst getMaster] getName]]} { dict set tree_names [$inst getName] 1 }
}
set fixed_trunks {}
dict for {net leaf} $clock_set {
    if {$leaf} continue
    if {[$net getWire] eq "NULL"} { error "route: the trunk [$net getName] has no wire after the clock stage" }
    lappend fixed_trunks [$net getName]
}
proc trunk_signature {names} {
    set signature {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        set wire [$net getWire]
        lappend signature [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return $signature
}
set trunk_wires [trunk_signature $fixed_trunks]
# The trunks' wires are marked fixed: the detailed router routes round them
# and keeps them as they are, while the timer still sees them (a held net
# alone was rerouted: 38 trunks in run R27).
foreach name $fixed_trunks { [$block findNet $name] setWireType FIXED }
# Trunks whose wire changed since the tree was fixed, by name.
proc changed_trunks {label} {
    set changed {}
    foreach name $::fixed_trunks now [trunk_signature $::fixed_trunks] then $::trunk_wires {
        if {$now != $then} { lappend changed "$name ($then to $now)" }
    }
    puts "route: [llength $changed] trunks changed $label: [lrange $changed 0 5]"
    return [llength $changed]
}
set tree_places [dict filter [cell_places $block] script {name place} {
    dict exists $tree_names $name
}]
puts "route: [dict size $tree_names] tree cells, [llength $fixed_trunks] trunks held"
make_guards trunks trunk_guards $fixed_trunks

# GLOBAL ROUTE
# The router writes each later route's congestion report to the file named
# last, so each report of a global route or incremental session that the
# stage judges is kept under its own number as soon as it is written: 1 and
# 2 for the two global routes, 3 for the session after the repair of limits
# on the routed wires. The routed repair's sessions start from routes read
# off the detailed wires, which the met1 cut makes overfull (GRT-1276); the
# router warns of any overflow that they add (GRT-1288).
proc keep_congestion_report {index} {
    set live $::build/6_congestion_later.rpt
    set kept $::build/6_congestion_$index.rpt
    if {[file exists $live]} {
        file rename -force $live $kept
    } else {
        set handle [open $kept w]
        puts $handle "route: the router wrote no congestion report in this route"
        close $handle
    }
}
file delete -force $build/6_congestion_later.rpt
# The router stops once every gcell edge fits its whole tracks, and reports
# what the route takes of a layer's cut as overflow, so a cut is no margin.
# Detailed routing fills met2 to its last track beside the SRAMs, and the
# reserved tracks, straps and SRAM edges on met3 and met4 are blockages
# already. Only met1 keeps its cut, because it is what moves met3 and met4 to
# the router's denser grid. On their own tracks the trunks pass 0.43 um from
# the met4 straps (run R13).
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2-met4 0
global_route -congestion_iterations 50 -congestion_report_file $build/6_congestion_1.rpt
report_trunks
changed_trunks "after the first global route"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -hold -hold_margin $hold_margin
legalize
check_placement -verbose
global_connect
hold_trunks $block
global_route -congestion_iterations 50 -congestion_report_file $build/6_congestion_later.rpt
keep_congestion_report 2
report_trunks

changed_trunks "after the repair on global routes"
# ANTENNAS
repair_antennas $antenna_diode -ratio_margin 30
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
        set freed [free_port_nets $::block]
        repair_antennas $::antenna_diode -ratio_margin 30
        check_placement -verbose
        detailed_route -output_drc $::build/6_route.drc -verbose 0 {*}[tool_options detailed_route]
        hold_port_nets $freed
    }
}
# The clock stage left the trunks' layer range set in the design; the
# signals take the whole signal range again.
set layer_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $build/6_route.drc -verbose 0 {*}$layer_args {*}[tool_options detailed_route]
cure_antennas 3
changed_trunks "after the signal route"

# ROUTED REPAIR
# The antenna cures load and split nets after the last repair on global
# routes. Slews, loads, hold and setup are repaired once more on the
# extracted wires, and the changed nets are routed again. The tree was
# balanced before the signals were routed and stays as it is.
set route_args [list -output_drc $build/6_route.drc -verbose 0 {*}$layer_args {*}[tool_options detailed_route]]
extract_parasitics {*}$extract_args
report_clock_skew -corner slow

# Sign-off holds the nets of scan_en and test_mode to the slew limit, although
# the modes keep them constant, and the timer leaves limits on constant nets
# unchecked (SCE pins at 1.1 ns at sign-off, none here). Their case analysis
# is lifted for this repair, and the constraints are read again after it.
set before [cell_places $block]
unset_case_analysis [get_ports $constant_ports]
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin {*}[tool_options repair_design]
read_sdc $::env(FUNC_SDC)
legalize
check_placement -verbose
global_connect
global_route -end_incremental
keep_congestion_report 3
puts "route: wires of [free_changed_nets $block $before] nets taken up after the repair of limits"
detailed_route {*}$route_args
cure_antennas 2
extract_parasitics {*}$extract_args

if {![flow_hook routed_repair]} {
    set before [cell_places $block]
    global_route -start_incremental
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
    repair_timing -setup -hold -hold_margin $hold_margin
    legalize
    check_placement -verbose
    global_connect
    global_route -end_incremental
    puts "route: wires of [free_changed_nets $block $before] nets taken up after repair"
    detailed_route {*}$route_args
    cure_antennas 2
}
check_antennas -report_file $build/6_antenna.rpt
puts "route: [ant::antenna_violation_count] antenna violations at the end"

# The tree and the trunks are the same as when they were fixed.
set moved_cells 0
set places_now [cell_places $block]
dict for {name place} $tree_places {
    if {![dict exists $places_now $name] || [dict get $places_now $name] ne $place} { incr moved_cells }
}
set changed_trunks [changed_trunks "since the tree was fixed"]
puts "route: $moved_cells tree cells changed since the tree was fixed"
if {$moved_cells} { error "route: cells of the fixed tree changed after the signals were routed" }

# FILLER
# Padding keeps logic cells apart; filler and decap cells may take the padded
# sites, so the padding is lifted once the logic has passed its check.
check_placement -verbose
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# The database is written before the last extraction, which drops the
# router's patches.
write_db $build/6_route.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# TIMING
# The clock figures come from the corner sessions. report_clock_skew is left
# out, because it pairs registers with clock gate pins, which sign-off does
# not count as sinks of the tree.
extract_parasitics {*}$extract_args
set timing_def $build/6_final.def
source flow/corner_timing.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > $build/6_route.limits.txt
puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
flow_hook timing_report
report_checks -path_delay max -digits 3 > $build/6_route.paths.txt
report_checks -path_delay min -digits 3 >> $build/6_route.paths.txt
