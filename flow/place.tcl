set stage 4_place
set stage_input $::env(BUILD)/3_reset.odb
source flow/setup.tcl
source $::env(PADDING_TCL)
source flow/common.tcl
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# PORT BUFFERS
# A port net that holds only its buffer is kept so, since a later repair
# moved a register onto hresetn and left that port without a buffer.
buffer_ports
set held_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {![string match *__buf_* [$master getName]]} continue
    set_dont_touch [get_nets [$net getName]]
    incr held_ports
}
puts "place: $held_ports port nets kept to their buffers"

# DELAY BUFFER READ PINS
# The window's ring region stands against the delay buffer's read pins and is
# full, so the repairs put each pin's first buffer beyond it, 88 um off, where
# the SRAM's 0.028 pF limit less the routed margin cannot be met, and the
# route stage strung up to 12 more buffers on each read net (run R65: 3.2 ns
# of the window's read paths, the worst setup ends). Each read pin gets a
# buffer beside it that drives all its loads, and the pin's net is held.
set read_buffers 0
foreach iterm [[$block findInst u_delay_buffer.u_macro] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![string match dout1* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $read_buffer_cell] read_buffer_$read_buffers]
    $buffer setLocation [expr {$pin_x + round($read_buffer_offset * $dbu)}] [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set loads_net [odb::dbNet_create $block read_net_$read_buffers]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { $load disconnect; $load connect $loads_net }
    }
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $net }
        if {[$pin isOutputSignal]} { $pin connect $loads_net }
    }
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    incr read_buffers
}
puts "place: $read_buffers read pins of the delay buffer with a buffer beside them"

# REPAIR
# The margins leave room for the wires that routing adds.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}[tool_options repair_design]
# Setup is repaired here to the placement's aim, so that the tree is built
# for the cells that the long arithmetic paths of the delay model and the
# interpolator need. Without it release 1.1's placement stood at -0.043 ns
# at ss on these estimates. The repair adds no buffers: those that it added
# stood in chains in the opening above the pocket and at the mouths of the
# channel between coefficient columns 0 and 1, and the second global route
# then ended 318 tracks over.
repair_timing -setup -setup_margin $placed_setup_margin {*}[tool_options placed_repair_timing]
global_connect

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose

# RESET TREE BRANCHES
# A tree cell that legalization moved far, or that stood in a macro, leaves
# a branch over its bound: in run R69 two repeaters placed inside the delay
# buffer went to opposite sides of it, and their net took 1,913 um of wire.
set longest 0.0
set longest_net {}
dict for {net tree} [reset_tree_nets $block] {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [iterm_point $iterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_point $iterm] x y
        set length [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
        if {$length > $longest} { set longest $length; set longest_net [$net getName] }
    }
}
puts [format "place: longest reset tree branch %.0f um (%s)" $longest $longest_net]
if {$longest > $reset_tree_branch * $reset_tree_stretch} {
    error "place: reset tree branch $longest_net spans [format %.0f $longest] um after legalization"
}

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
