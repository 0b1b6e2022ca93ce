set stage 3_global
set stage_input $::env(BUILD)/2_floorplan.odb
source flow/setup.tcl
source $::env(PADDING_TCL)

# PADDING
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# CORNERS OF THE OPENING
# The nets between the pocket and the band pass the opening between the delay
# buffer and coefficient column 0 and turn at its two corners, the buffer's
# south-east one and column 0's north-west one. In run R59 the first global
# route overflowed on met1 within 30 um of both, among the pins of the cells
# placed there. Global placement fills the corners to opening_density only.
# The opening between them keeps its cells. Held sparse as a whole in run R61,
# it lost them to the pocket's edges and the band, more nets crossed it, and
# the second global route ended 296 tracks over. The blockages are removed
# after global placement, because the placement check rejects the taps under
# them.
set buffer_box {}
set column_box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match -nocase *buffer* [$inst getName]]} {
        set buffer_box $box
    } elseif {$column_box eq "" || [$box yMin] < [$column_box yMin] ||
              ([$box yMin] == [$column_box yMin] && [$box xMin] < [$column_box xMin])} {
        set column_box $box
    }
}
set pocket_top [expr {[[lindex [[$block findRegion host_pocket] getBoundaries] 0] yMax] / double($dbu)}]
set x [expr {[$buffer_box xMax] / double($dbu)}]
set y [expr {[$buffer_box yMin] / double($dbu)}]
set corners [list [list [expr {$x - $opening_corner}] $pocket_top [expr {$x + $opening_corner}] [expr {$y + $opening_corner}]]]
set x [expr {[$column_box xMin] / double($dbu)}]
set y [expr {[$column_box yMax] / double($dbu)}]
lappend corners [list [expr {$x - $opening_corner}] [expr {$y - $opening_corner}] \
    [expr {$x + $opening_corner}] [expr {$y + $macro_halo + $opening_corner}]]
set corner_blockages {}
foreach corner $corners {
    lappend corner_blockages [create_blockage -region $corner -max_density $opening_density]
    puts [format "global: cells at most %d%% dense in (%.1f, %.1f) to (%.1f, %.1f)" $opening_density {*}$corner]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $corner_blockages { odb::dbBlockage_destroy $blockage }

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

write_db $build/3_global.odb
write_def $build/3_global.def
write_verilog $build/3_global.v

# CHECKS
source flow/checks.tcl
