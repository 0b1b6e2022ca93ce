set ::clock_tree_built 1
set stage 6_2_final
set stage_input $::env(BUILD)/6_1_antenna.odb
source flow/setup.tcl
source flow/common.tcl
source $::env(PADDING_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# TRUNK ANTENNAS AND CONSTANT NETS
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

# Fillers leave the rows so that diodes and buffers find sites; only new
# cells move in legalization.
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

# GUARDS
# The repaired nets are routed with guards round the trunks, as in the route
# stage. Without them the router left three nets 0.365 um from trunks on
# met3 (run R74), where the trunks keep 0.60 um. A trunk freed for its
# antenna gets no guard.
set guarded {}
dict for {net leaf} [clock_nets $block] {
    if {!$leaf && [$net getName] ni $names} { lappend guarded [$net getName] }
}
make_guards trunks trunk_guards $guarded
global_route -start_incremental

# CONSTANT NETS
# Sign-off holds scan_en and test_mode to the slew limit, and one clock
# gate's SCE pin read 0.787 ns against 0.75 at ss on run R34's layout,
# which the earlier stages, timing those nets as constants there, did not
# see. Their case analysis is lifted for one more repair on the extracted
# wires, with the margin of the routed repairs.
# A repair of the whole design there added a buffer that broke another
# pin's limit (a trial on R34's database), so only the inputs on those nets
# that the timer finds over the limit get a buffer midway from their driver,
# as the antenna stage does for other inputs. The nets are those of the two
# ports' forward cone up to registers and clock gates.
# Both reset trees pass test_mode's bypass in the synchronizers, so they
# would count as part of that cone. They are held and meet their limits by
# construction, so the pass leaves them out and stops on any of their pins
# over the limit.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
unset_case_analysis [get_ports $constant_ports]
set trees [reset_tree_nets $block]
set constant_nets {}
set frontier [lmap port $constant_ports { [$block findBTerm $port] getNet }]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $constant_nets $net] || [dict exists $trees $net]} continue
    dict set constant_nets $net 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {__(s?df|s?dlclkp|dl|s?edf)} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
        }
    }
}
set slew_limit 0.75
set slow_pins {}
dict for {net unused} $constant_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        if {[get_property $pin slew_max] > $slew_limit} { lappend slow_pins [list $iterm $pin] }
    }
}
set tree_pins {}
dict for {net tree} $trees {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $slew_limit} { lappend tree_pins $pin }
    }
}
refuse_tree_pins $block $tree_pins "a slew buffer"
puts "trunk antenna: [dict size $constant_nets] nets under scan_en and test_mode, [llength $slow_pins] inputs over $slew_limit ns, [dict size $trees] reset tree nets left out"
foreach item $slow_pins {
    lassign $item iterm pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { lassign [$driver getAvgXY] found driver_x driver_y }
    }
    set location [list [expr {($pin_x + $driver_x) / 2.0 / $dbu}] [expr {($pin_y + $driver_y) / 2.0 / $dbu}]]
    # The load may be a held clock gate; its data pin's net is not the tree.
    set load [$iterm getInst]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin -location $location \
        -buffer_name constant_slew_buf -net_name constant_slew_net
    $load setDoNotTouch $touch
    puts "trunk antenna: [get_full_name $pin] over its slew limit, a buffer at $location"
}
read_sdc $::env(FUNC_SDC)

# HOLD AT FF
# The routed repairs extract both corners with the slow corner's rules,
# where sign-off reads the fast corner with its own: run R56 ended with a
# scan input at -0.003 ns of hold at ff, which the repairs had read at
# +0.035 ns. Ends within the margin below on the fast corner's rules get a
# delay cell at their pin, where setup at ss leaves it room.
set hold_final_margin 0.05
set hold_final_room   1.0
set hold_final_cell   sky130_fd_sc_hd__dlygate4sd1_1
extract_parasitics -ext_model_file $::env(RC_RULES_ff_n40C_1v95) {*}[tool_options extract_parasitics]
set hold_pins [lmap end [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_final_margin] { get_property $end endpoint }]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
refuse_tree_pins $block $hold_pins "a hold delay cell"
foreach pin $hold_pins {
    set name [get_full_name $pin]
    if {[get_property $pin slack_max] < $hold_final_room} {
        puts "trunk antenna: $name within $hold_final_margin ns of a hold miss, left for its setup"
        continue
    }
    # The timer's names of SRAM pins lack the escapes of the database's.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        puts "trunk antenna: $name within $hold_final_margin ns of a hold miss at ff, a port, left as it is"
        continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $hold_final_cell -load_pins $pin -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name hold_final_buf -net_name hold_final_net
    $inst setDoNotTouch $touch
    puts "trunk antenna: $name within $hold_final_margin ns of a hold miss at ff, a delay cell at its pin"
}

# OUTPUT PORTS
# The port buffers are held, so no repair resizes them, and the antenna
# stage's slew ECO buffers inputs only: run R36 ended the antenna stage with
# ahb_hresp at 0.77 ns against 0.75 at ss, behind a buf_1 136 um from its
# pin. An output port within the margin below of the limit gets its buffer
# one step larger (with the limit alone, ahb_hrdata[19] read 0.75 ns at the
# end of the stage, after the reroute).
set port_slew_margin 0.05
set port_steps {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
                sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew <= $slew_limit - $port_slew_margin} continue
    set driver {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [expr {$driver eq {} ? {} : [[$driver getMaster] getName]}]
    if {![dict exists $port_steps $master]} {
        puts "trunk antenna: output [$bterm getName] at [format %.3f $slew] ns, its driver $master has no larger step"
        continue
    }
    set touch [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster [dict get $port_steps $master]]
    $driver setDoNotTouch $touch
    # Legalization places the larger cell; its nets are routed again.
    $driver setPlacementStatus PLACED
    puts "trunk antenna: output [$bterm getName] at [format %.3f $slew] ns, [$driver getName] from $master to [dict get $port_steps $master]"
}

if {[llength $names]} { repair_antennas $antenna_diode -ratio_margin 30 }
legalize
foreach inst $held { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
check_placement -verbose
global_connect
global_route -end_incremental
puts "trunk antenna: wires of [free_changed_nets $block $before] nets taken up"
detailed_route -output_drc $build/6_2_final.drc -verbose 0 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    {*}[tool_options detailed_route]
remove_guards trunk_guards
detailed_route -check_only -output_drc $build/6_2_final.check.drc
set handle [open $build/6_2_final.check.drc]
set left [regexp -all {violation type} [read $handle]]
close $handle
puts "trunk antenna: $left routing violations without the guards"
if {$left} {
    detailed_route -output_drc $build/6_2_final.drc -verbose 0 \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        {*}[tool_options detailed_route]
}
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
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

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
unset_case_analysis [get_ports $constant_ports]
report_check_types -max_slew -max_capacitance -violators > $build/6_2_final.limits.txt
puts "trunk antenna: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations with scan_en and test_mode free"
read_sdc $::env(FUNC_SDC)

write_db $build/6_2_final.odb
write_def $build/6_2_final.def
write_verilog $build/6_2_final.v
