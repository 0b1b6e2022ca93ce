set ::clock_tree_built 1
set stage 7_final
set stage_input $::env(ECO_START)
source flow/setup.tcl
source flow/common.tcl
source $::env(PADDING_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "count sync eco: no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "count sync eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# Nets whose pins change lose their wires below, and are routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    puts "count sync eco: [$inst getName]/$pin to [$net getName]"
}

# START
# Fillers go, the trunks stand in guards as in the final stage, and the
# edits are made inside an incremental global route.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
set before [cell_places $block]
set ports [lmap net [free_port_nets $block] { $net getName }]
set guarded {}
dict for {net leaf} [clock_nets $block] {
    if {!$leaf} { lappend guarded [$net getName] }
}
make_guards trunks trunk_guards $guarded
global_route -start_incremental

# SYNCHRONIZER RESETS
# The count synchronizer's flops leave the fabric reset tree. Their reset
# pins are tied high by one tie cell for each leaf net that reached them,
# placed at the median of that leaf's synchronizer flops.
set sync_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_host_if.u_count_sync.stage*} [$inst getName]]} { lappend sync_flops $inst }
}
if {[llength $sync_flops] != 36} { error "count sync eco: [llength $sync_flops] synchronizer flops, 36 expected" }
set leaves {}
foreach flop $sync_flops {
    dict lappend leaves [[pin_net $flop RESET_B] getName] $flop
}
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set ties {}
set index 0
foreach leaf [lsort [dict keys $leaves]] {
    set flops [dict get $leaves $leaf]
    set points [lmap flop $flops { $flop getLocation }]
    lassign [point_median $points] x y
    set net [odb::dbNet_create $block count_sync_tie_net_$index]
    set tie [odb::dbInst_create $block $tie_master count_sync_tie_$index]
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    [$tie findITerm HI] connect $net
    touch $net
    lappend ties [list $tie $net [expr {round($x)}] [expr {round($y)}]]
    foreach flop $flops { reconnect $flop RESET_B $net }
    puts "count sync eco: [llength $flops] synchronizer flops of $leaf on count_sync_tie_$index"
    incr index
}

# SETTLE REGISTER
# The last of the three settle flops is kept as the one settle flop, with a
# constant 1 at its data input from the nearest new tie. The scan chain
# passes from the first flop's scan input to the register that followed the
# second.
set settle [find_inst {u_host_if.count_settle\[2\]$_DFF_PP0_}]
set first [find_inst {u_host_if.count_settle\[0\]$_DFF_PP0_}]
set second [find_inst {u_host_if.count_settle\[1\]$_DFF_PP0_}]
lassign [$settle getLocation] settle_x settle_y
set nearest {}
foreach item $ties {
    lassign $item tie net x y
    set distance [expr {abs($x - $settle_x) + abs($y - $settle_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
}
reconnect $settle D [lindex $nearest 1]

set chain_in [pin_net $first SCD]
set chain_out [pin_net $second Q]
set next {}
set frontier [list $chain_out]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$inst ne $settle} { lappend next $inst }
        } elseif {[string match hold* [$inst getName]]} {
            lappend frontier [pin_net $inst X]
        }
    }
}
if {[llength $next] != 1} { error "count sync eco: [llength $next] scan loads after [$second getName]" }
reconnect [lindex $next 0] SCD $chain_in

# REMOVAL
# The two settle flops go, and then every cell that drives nothing but
# diodes, back along their inputs: their hold buffers, and the buffer and tie
# that fed the first flop's constant. A leaf of the fabric tree that reached
# only synchronizer flops goes the same way.
set removed {}
set frontier [dict keys $touched]
proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        touch $net
        lappend ::frontier [$net getName]
    }
    lappend ::removed [$inst getName]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
remove_cell $first
remove_cell $second
while {[llength $frontier]} {
    set net [$block findNet [lindex $frontier 0]]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {[[$inst getMaster] getName] eq $antenna_diode} {
            lappend diodes $inst
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach diode $diodes { remove_cell $diode }
    foreach driver $drivers {
        if {[[$driver getMaster] isBlock] || [string match *df* [[$driver getMaster] getName]]} {
            error "count sync eco: [$driver getName] would be removed"
        }
        remove_cell $driver
    }
    dict unset touched [$net getName]
    set ports [lsearch -all -inline -not -exact $ports [$net getName]]
    odb::dbNet_destroy $net
}
puts "count sync eco: [llength $removed] cells removed: [lsort $removed]"

# SCAN CHAINS
# The chains lose the two settle flops; the list is rewritten for the
# layout's own checks and hand-off.
set source [open $::env(ECO_CHAINS)]
set target [open $build/scan_chains.txt w]
set dropped 0
set removed_plain [lmap name $removed { string map {\\ {}} $name }]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    set name [string map {\\ {}} [lindex [split $line] 1]]
    if {[lsearch -exact $removed_plain $name] >= 0} { incr dropped; continue }
    puts $target $line
}
close $source
close $target
if {$dropped != 2} { error "count sync eco: $dropped chain entries dropped, 2 expected" }

# PLACEMENT
# Every cell of the start is held where it stands, so that only the new tie
# cells are legalized.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match count_sync_tie_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites
legalize
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach item $ties {
    set tie [lindex $item 0]
    lassign [$tie getLocation] x y
    puts "count sync eco: [$tie getName] at [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
}

# ROUTE
# Only the nets whose pins changed are routed again.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "count sync eco: wires of [dict size $touched] nets taken up, [free_changed_nets $block $before] more on moved cells"
global_connect
global_route -end_incremental -verbose -congestion_report_file $build/7_final_congestion.rpt
detailed_route -output_drc $build/7_final.drc -verbose 0 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    {*}[tool_options detailed_route]
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "count sync eco: $antennas antenna violations after route $round"
    if {$antennas == 0} break
    repair_antennas $antenna_diode -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $build/7_final.drc -verbose 0 \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        {*}[tool_options detailed_route]
}
set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "count sync eco: nets left without wires: $unrouted" }
puts "count sync eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
remove_guards trunk_guards
detailed_route -check_only -output_drc $build/7_final.check.drc
set handle [open $build/7_final.check.drc]
set left [regexp -all {violation type} [read $handle]]
close $handle
puts "count sync eco: $left routing violations without the guards"
if {$left} {
    detailed_route -output_drc $build/7_final.drc -verbose 0 \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        {*}[tool_options detailed_route]
}

# FILL
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
hold_port_nets [lmap name $ports { $block findNet $name }]
check_antennas -report_file $build/7_final.antenna.rpt
puts "count sync eco: [check_antennas] antenna violations at the end"
detailed_route -check_only -output_drc $build/7_final.check.drc
set handle [open $build/7_final.check.drc]
puts "count sync eco: [regexp -all {violation type} [read $handle]] routing violations at the end"
close $handle

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v

# TIMING
# Hold at the fast corner's rules and setup at the slow corner's, overall
# and into the changed data and scan pins.
set changed_pins [list "[$settle getName]/D" "[[lindex $next 0] getName]/SCD"]
extract_parasitics -ext_model_file $::env(RC_RULES_ff_n40C_1v95) {*}[tool_options extract_parasitics]
report_checks -path_delay min -corner fast -format slack_only -digits 3
foreach pin $changed_pins {
    report_checks -to [get_pins $pin] -path_delay min -corner fast -digits 3
}
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_checks -path_delay max -corner slow -format slack_only -digits 3
report_tns -max -digits 3
foreach pin $changed_pins {
    report_checks -to [get_pins $pin] -path_delay max -corner slow -digits 3
}
unset_case_analysis [get_ports $constant_ports]
report_check_types -max_slew -max_capacitance -violators > $build/7_final.limits.txt
puts "count sync eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations with scan_en and test_mode free"
