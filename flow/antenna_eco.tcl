set ::clock_tree_built 1
set stage 6_1_antenna
set stage_input $::env(BUILD)/6_route.odb
source flow/setup.tcl
source flow/common.tcl
source $::env(PADDING_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# SRAM INPUT BUFFERS
# Sign-off's antenna check charges the metal on an SRAM input to that pin's
# own 0.06 um2 gate and gives it no credit for the diffusion of the driver or
# of a diode, while the router's check shares them across the net. A long net
# into such a pin passes here and fails there, so each pin that sign-off named
# on the routed layout gets a buffer beside it and keeps a short leg of its own.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
set before [cell_places $block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
}

# Every coefficient SRAM's write enable gets a buffer at its pin. The sign-off
# antenna check gives an SRAM input no diffusion credit, so the met3 leg of
# the shared write enable broke the ratio at two of these pins, while the
# router's own check passed it.
set eco_pins {}
foreach pin [get_pins -hierarchical *coef_macro*/web0] {
    lappend eco_pins [string map {[ \\[ ] \\]} [get_full_name $pin]]
}

# Every other SRAM input that the antenna scan of the routed layout named.
set scanned [open $::env(SCAN_PINS)]
foreach pin_name [split [string trim [read $scanned]] "\n"] {
    if {$pin_name ne "" && [lsearch -exact $eco_pins $pin_name] < 0} { lappend eco_pins $pin_name }
}
close $scanned
set eco_buffer sky130_fd_sc_hd__buf_2
set eco_offset 7.0      ;# um above the pin, the first row clear of the SRAM halo

global_route -start_incremental
set buffers {}
foreach pin_name $eco_pins {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + $eco_offset}]]
    insert_buffer -buffer_cell $eco_buffer -load_pins $pin -location $location \
        -buffer_name sram_antenna_buf -net_name sram_antenna_net
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { lappend buffers [[$driver getInst] getName] }
    }
    puts "antenna eco: $pin_name behind [lindex $buffers end] at $location"
}

# SLEW ECO
# An input that the route stage left over its slew limit gets a buffer
# midway between its driver and itself, and both halves are routed again.
# In run R19 the one such pin sat at the end of a two-pin net that the router
# had led round the crowded opening west of coefficient column 0: 2,292 um of
# wire for 530 um between the pins.
set slew_buffer sky130_fd_sc_hd__buf_8
set slew_pins {}
set limits [open $build/6_route.limits.txt]
set section {}
foreach line [split [read $limits] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} { set section $kind; continue }
    if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        lappend slew_pins $pin_name
    }
}
close $limits
refuse_tree_pins $block [lmap pin_name $slew_pins { get_pins -quiet $pin_name }] "a slew buffer"
foreach pin_name $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        puts "antenna eco: slew pin $pin_name is no input; left to the report"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        puts "antenna eco: slew pin $pin_name is on the clock tree; left to the report"
        continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lassign [$driver getAvgXY] found driver_x driver_y }
    }
    set location [list [expr {($pin_x + $driver_x) / 2.0 / $dbu}] [expr {($pin_y + $driver_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location $location \
        -buffer_name slew_eco_buf -net_name slew_eco_net
    puts "antenna eco: $pin_name over its slew limit after the route stage, a buffer at $location"
}

# Only the new cells move in legalization.
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites
legalize
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
puts "antenna eco: wires of [free_changed_nets $block $before] nets taken up"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/6_1_antenna.drc -verbose 0 {*}[tool_options detailed_route]
for {set round 1} {$round <= 4} {incr round} {
    set antennas [check_antennas]
    puts "antenna eco: $antennas antenna violations after route $round"
    if {$antennas == 0 || $round == 4} break
    set freed [free_port_nets $block]
    repair_antennas $antenna_diode -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $build/6_1_antenna.drc -verbose 0 {*}[tool_options detailed_route]
    hold_port_nets $freed
}
check_antennas -report_file $build/6_1_antenna.antenna.rpt

# PIN LEGS
foreach pin_name $eco_pins {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} { set length [expr {double([$wire getLength]) / $dbu}] }
    puts "antenna eco: [$net getName] to $pin_name has [format %.1f $length] um of wire"
}

# FILLER
check_placement -verbose
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# GUARDS
# The guards round the trunks served the routes only: every obstruction on
# the trunk layers that is thinner than a reserved track leaves the
# database before it is written.
set reserved_size [expr {round($reserved_width * $dbu)}]
set guards 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $trunk_layers} continue
    if {min([$box getDX], [$box getDY]) >= $reserved_size} continue
    odb::dbObstruction_destroy $obstruction
    incr guards
}
puts "antenna eco: $guards guards taken away"

# Violations that the guards left (run R30 ended with 9, three of them
# shorts at the delay buffer's south-east corner) are routed away once more
# without them; the trunks stay fixed.
proc count_violations {file} {
    set handle [open $file]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}
detailed_route -check_only -output_drc $build/6_1_antenna.check.drc
set left [count_violations $build/6_1_antenna.check.drc]
puts "antenna eco: $left violations without the guards"
if {$left} {
    detailed_route -output_drc $build/6_1_antenna.drc -verbose 0 {*}[tool_options detailed_route]
    detailed_route -check_only -output_drc $build/6_1_antenna.check.drc
    puts "antenna eco: [count_violations $build/6_1_antenna.check.drc] violations after the last route"
    puts "antenna eco: [check_antennas] antenna violations after the last route"
}

write_db $build/6_1_antenna.odb
write_def $build/6_1_antenna.def
write_verilog $build/6_1_antenna.v

# TIMING
# Setup is judged at the slow corner and hold at the fast one.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
set timing_def $build/6_1_antenna.def
source flow/corner_timing.tcl
report_checks -path_delay max -corner slow -format slack_only -digits 3
report_checks -path_delay min -corner fast -format slack_only -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $build/6_1_antenna.limits.txt
puts "antenna eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -corner slow -digits 3 > $build/6_1_antenna.paths.txt
report_checks -path_delay min -corner fast -digits 3 >> $build/6_1_antenna.paths.txt
foreach buffer $buffers {
    report_checks -through [get_pins $buffer/X] -path_delay max -corner slow -digits 3 >> $build/6_1_antenna.paths.txt
    report_checks -through [get_pins $buffer/X] -path_delay min -corner fast -digits 3 >> $build/6_1_antenna.paths.txt
}
