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
