set ::clock_tree_built 1
set stage 6_2_final
set stage_input $::env(BUILD)/6_1_antenna.odb
source flow/setup.tcl
source flow/common.tcl
source $::env(PADDING_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# TRUNK ANTENNAS
# The trunks are fixed wire and held, and the router's antenna cure leaves
# such nets as they are (ANT-9406): three trunks kept their violations to
# the end of the antenna stage in run R34, each ending on a small leaf or a
# clock gate. Each trunk that still breaks the rule is freed, gets a diode
# from the repair and is routed again, and is fixed and held once more.
proc violating_nets {report} {
    check_antennas -report_file $report
    set handle [open $report]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} { lappend names $name }
    }
    close $handle
    return [lsort -unique $names]
}
set names [violating_nets $build/6_2_final.before.rpt]
puts "trunk antenna: [llength $names] nets break an antenna rule: $names"
set freed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunk antenna: no net $name" }
    lappend freed [list $net [$net getWireType] [$net isDoNotTouch]]
    $net setWireType ROUTED
    $net setDoNotTouch 0
}
set ports [free_port_nets $block]

if {[llength $names]} {
    # Fillers leave the rows so that the diodes find sites; only new cells
    # move in legalization.
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    set before [cell_places $block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
    }
    set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
        -left $padding_sites -right $padding_sites
    repair_antennas $antenna_diode -ratio_margin 30
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build/6_2_final.drc -verbose 0 \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        {*}[tool_options detailed_route]
    set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
}
hold_port_nets $ports
foreach item $freed {
    lassign $item net type touch
    $net setWireType $type
    $net setDoNotTouch $touch
}
set left [violating_nets $build/6_2_final.antenna.rpt]
puts "trunk antenna: [llength $left] nets break an antenna rule at the end: $left"
detailed_route -check_only -output_drc $build/6_2_final.check.drc
set handle [open $build/6_2_final.check.drc]
puts "trunk antenna: [regexp -all {violation type} [read $handle]] routing violations at the end"
close $handle

write_db $build/6_2_final.odb
write_def $build/6_2_final.def
write_verilog $build/6_2_final.v
