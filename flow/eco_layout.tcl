set ::clock_tree_built 1
set stage 8_final
set stage_input $::env(ECO_START)
source flow/setup.tcl
source $::env(PADDING_TCL)
source flow/common.tcl
source flow/clock_tree.tcl
source flow/eco_settings.tcl
source flow/eco_clock.tcl
source flow/eco_scan.tcl
source $::env(ECO_EDITS_TCL)
tree_outlines
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set extract_args [list -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]]
set padded [concat $padded_wide_masters $padded_other_masters]

# NAMES
# The netlist's escaped names (hierarchy flattened into one name) keep their
# brackets escaped in the database; a plain bus bit does not.
proc db_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name]} { return $name }
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    foreach form [list [db_name $name] $name] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no instance $name"
}
proc find_net {name} {
    foreach form [list [db_name $name] $name] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} { return $net }
    }
    error "eco: no net $name"
}
proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
    return $iterm
}

# Connects a pin to a net, through the holds on either; the nets whose pins
# change lose their wires later.
set changed_nets {}
proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq $net} return
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object touch} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed_nets $old 1
    }
    $iterm connect $net
    dict set ::changed_nets $net 1
    foreach {object touch} $held { $object setDoNotTouch $touch }
}

# The new cells legalize round the locked cells of the start.
proc legalize_new {label} {
    set_placement_padding -masters $::padded -left $::padding_sites -right $::padding_sites
    legalize
    check_placement -verbose
    puts "eco: $label legalized"
}

# Overflow of the last global route, as its report counts it.
proc overflow {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set tracks 0
    foreach {match count} [regexp -all -inline {congestion:(-?[0-9]+)} [read $handle]] { incr tracks $count }
    close $handle
    return $tracks
}
proc judge_overflow {label report} {
    set tracks [overflow $report]
    puts "eco: global route of $label, $tracks tracks over (limit $::eco_overflow_limit)"
    if {$tracks > $::eco_overflow_limit} {
        # The layout as it stands goes with the congestion report, to find
        # the nets in the crowded gcells.
        write_def $::build/8_overflow.def
        miss "the global route of $label overflows by $tracks tracks (limit $::eco_overflow_limit)"
    }
    return $tracks
}

# A figure out of its limit stops the stage only when ECO_STRICT is set.
# Otherwise it is reported and the stage goes on to its outputs, so that
# the checks and sign-off judge the layout.
proc miss {text} {
    if {[info exists ::env(ECO_STRICT)] && $::env(ECO_STRICT) ne "" && $::env(ECO_STRICT) ne "0"} { error "eco: $text" }
    puts "eco: miss: $text"
}

# THE START
# Release 1.1's tree is read before any edit on each corner's extraction as
# sign-off makes it, which the router's own reads some 0.15 ns early at ss
# and with another latest register. The latest register's leaf and bank
# driver take no new load.
set stage 8_start
set timing_def $::env(ECO_START_DEF)
source flow/corner_timing.tcl
set stage 8_final
set survey [tree_survey clk]
puts [format "eco: clk on this extraction: latest %.3f ns at %s (leaf %s, bank driver %s), earliest %.3f ns" \
    [dict get $survey latest] [dict get $survey register] [dict get $survey leaf] [dict get $survey bank] \
    [dict get $survey earliest]]
puts [format "eco: a gate adds %.3f ns, a bank driver %.3f ns and a leaf %.3f ns on average" \
    [dict get $survey gate_delay] [dict get $survey bank_delay] [dict get $survey leaf_delay]]

foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
set start_places [cell_places $block]

# Every cell of the start is locked until the fill. The antenna cures and
# the repair legalize on their own, and moved 181 cells of the start by a
# site in a trial where only the stage's legalizations locked them.
set start_locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend start_locked [$inst getName]
}
set start_trunks {}
dict for {net leaf} [clock_nets $block] {
    if {!$leaf} { dict set start_trunks [$net getName] [wire_shapes $net $trunk_layers] }
}
set unit {}
foreach inst [$block getInsts] {
    if {[string match $eco_unit_pattern [$inst getName]]} { lappend unit [list {} {*}[point_of [input_pin $inst]] 0] }
}
set unit_centre [centroid $unit]

global_route -start_incremental

# REMOVED CELLS
set removed {}
foreach name $eco_remove {
    set inst [find_inst $name]
    dict set removed [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set changed_nets [$iterm getNet] 1 }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
puts "eco: [dict size $removed] cells removed"

# NEW CELLS AND NETS
# New flops take their scan twins and new gates the tree's gate cell, as
# the floorplan and tree stages do for the rest.
set db [ord::get_db]
set new_cells {}
set hints {}
foreach cell $eco_cells {
    lassign $cell name master kind near
    if {[regexp {^(sky130_fd_sc_hd__)(df\w+)$} $master -> prefix base]} { set master ${prefix}s$base }
    if {[regexp $tree_gate_pattern $master]} { set master $tree_gate_cell }
    set twin [$db findMaster $master]
    if {$twin eq "NULL"} { error "eco: no cell $master for $name" }
    set inst [odb::dbInst_create $block $twin [db_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    dict set new_cells [$inst getName] $kind
    dict set hints [$inst getName] $near
}
foreach name $eco_nets {
    if {[$block findNet [db_name $name]] ne "NULL"} { error "eco: new net $name is in the database already" }
    odb::dbNet_create $block [db_name $name]
}
foreach connection $eco_connect {
    lassign $connection name pin net
    attach [find_pin [find_inst $name] $pin] [find_net $net]
}
foreach port $eco_ports {
    lassign $port name net
    set bterm [$block findBTerm $name]
    dict set changed_nets [$bterm getNet] 1
    $bterm disconnect
    $bterm connect [find_net $net]
    dict set changed_nets [find_net $net] 1
}
puts "eco: [dict size $new_cells] cells and [llength $eco_nets] nets added, [llength $eco_connect] pins connected"

# PLACEMENT
# A new cell starts at the centroid of the kept cells that it connects to,
# as the edits name them, else of its placed neighbours once they stand,
# else of the unit's cells.
set region_boxes {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set full 0
    foreach pattern $eco_full_regions { if {[string match $pattern [$region getName]]} { set full 1 } }
    foreach box [$region getBoundaries] {
        lappend region_boxes [list $group $full [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
# A point inside a region goes to the nearest point 1 um beyond its edge
# that is clear of the macros, unless the region is open and the cell's
# hints lie in its group.
proc out_of_regions {point groups} {
    lassign $point x y
    foreach entry $::region_boxes {
        lassign $entry group full left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        if {!$full && $group in $groups} continue
        set moves [list [list [expr {$x - $left}] [expr {$left - 1.0}] $y] [list [expr {$right - $x}] [expr {$right + 1.0}] $y] \
                        [list [expr {$y - $bottom}] $x [expr {$bottom - 1.0}]] [list [expr {$top - $y}] $x [expr {$top + 1.0}]]]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move gap move_x move_y
            if {[clear_of_macros $move_x $move_y] eq [list $move_x $move_y]} break
        }
        set x $move_x
        set y $move_y
    }
    return [list $x $y]
}
proc place_at {inst point {groups {}}} {
    lassign [out_of_regions [clear_of_macros {*}$point] $groups] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
# The point of a hint is that of its pins on the new cell's nets, else its
# centre.
proc hint_point {inst hint} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [$iterm getNet] 1 }
    }
    set points {}
    foreach iterm [$hint getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $nets [$iterm getNet]]} { lappend points [list {} {*}[point_of $iterm] 0] }
    }
    if {[llength $points]} { return [centroid $points] }
    set box [$hint getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set waiting {}
set hint_groups {}
dict for {name near} $hints {
    set points {}
    set groups {}
    foreach other $near {
        set inst [$block findInst [db_name $other]]
        if {$inst eq "NULL" || [dict exists $new_cells [$inst getName]]} continue
        lappend points [list {} {*}[hint_point [$block findInst $name] $inst] 0]
        lappend groups [$inst getGroup]
    }
    dict set hint_groups $name $groups
    if {[llength $points]} { place_at [$block findInst $name] [centroid $points] $groups } else { lappend waiting $name }
}
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
    set left {}
    foreach name $waiting {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && ![[$cell getMaster] isBlock]} {
                    lappend points [list {} {*}[point_of $other] 0]
                }
            }
        }
        if {[llength $points]} { place_at $inst [centroid $points] } else { lappend left $name }
    }
    set waiting $left
}
foreach name $waiting { place_at [$block findInst $name] $unit_centre }
puts "eco: [llength $waiting] new cells placed at the unit's centroid"

# RING ARRAY
# With a box in the settings, the second ring's flops stand as an array
# east of the ring strip, one band of rows per bit in the order of the
# kept ring's bits, two rows of four slots each. A select stands beside
# the rotator inputs that it drives and the running flop that feeds it,
# so that only the shared data net and the second flop's output of each
# slot cross the strip. Without a box the ring is placed as other cells.
set ring_cells {}
set bit_heights {}
for {set bit 0} {[llength $eco_ring_box] && $bit < $eco_ring_bits} {incr bit} {
    set heights {}
    for {set slot 0} {$slot < $eco_ring_slots} {incr slot} {
        lappend heights [lindex [point_of [[find_inst [format $eco_ring_kept $slot $bit]] findITerm Q]] 1]
    }
    lappend bit_heights [list $bit [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
}
lassign [concat $eco_ring_box 0 0 0 0] ring_x0 ring_y0 ring_x1 ring_y1
set band [expr {($ring_y1 - $ring_y0) / $eco_ring_bits}]
set pitch [expr {($ring_x1 - $ring_x0) / 4.0}]
set rank 0
foreach entry [lsort -real -index 1 $bit_heights] {
    set bit [lindex $entry 0]
    set band_y [expr {$ring_y0 + ($rank + 0.5) * $band}]
    for {set slot 0} {$slot < $eco_ring_slots} {incr slot} {
        set flop [find_inst [format $eco_ring_flop $slot $bit]]
        set mux [find_inst [format $eco_ring_mux $slot $bit]]
        set x [expr {$ring_x0 + ($slot % 4) * $pitch}]
        set y [expr {$band_y + ($slot / 4 - 0.5) * 2.72}]
        if {$eco_ring_mux_side eq "array"} {
            place_at $mux [list $x $y]
            place_at $flop [list [expr {$x + 6.0}] $y]
        } else {
            place_at $flop [list $x $y]
            set points [list [list {} {*}[point_of [[find_inst [format $eco_ring_kept $slot $bit]] findITerm Q]] 0]]
            foreach iterm [[[$mux findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
                    lappend points [list {} {*}[point_of $iterm] 0]
                }
            }
            place_at $mux [centroid $points]
        }
        dict set ring_cells [$flop getName] 1
        dict set ring_cells [$mux getName] 1
    }
    incr rank
}
if {[llength $eco_ring_box]} {
    puts "eco: [dict size $ring_cells] cells of the second ring placed, flops in ($ring_x0, $ring_y0) to ($ring_x1, $ring_y1), selects beside the $eco_ring_mux_side"
}

# NET MEDIANS
# A hint two or more cells away named kept cells far from where a new cell's
# nets lead: in the first trial 112 new nets crossed from the south-west
# pocket into the band beside the delay buffer, most of them two-pin nets of
# 600 um that the repair then buffered (511 buffers), and the global route
# overflowed by 5735 tracks in the corridor south-east of the delay buffer.
# Each new cell except the gates therefore moves, in rounds, to the median
# of the ends of its nets' boxes without it, which shortens those nets
# most. Nets with many pins (the ring selects) and clock nets are left out.
set movable {}
foreach name [dict keys $new_cells] {
    if {[dict get $new_cells $name] ne "clock_gate" && ![dict exists $ring_cells $name]} { dict set movable $name 1 }
}
set cell_nets {}
set net_pins {}
foreach name [dict keys $movable] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $eco_median_fanout} continue
        dict lappend cell_nets $name $net
        if {[dict exists $net_pins $net]} continue
        set pins {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[dict exists $movable [$inst getName]]} {
                lappend pins [list cell [$inst getName]]
            } elseif {[$inst getPlacementStatus] ne "NONE"} {
                lappend pins [list fixed {*}[point_of $other]]
            }
        }
        dict set net_pins $net $pins
    }
}
proc median_of {values} {
    set sorted [lsort -real $values]
    set half [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} { return [lindex $sorted $half] }
    return [expr {([lindex $sorted $half-1] + [lindex $sorted $half]) / 2.0}]
}
proc place_at_medians {} {
    global block dbu movable cell_nets net_pins hint_groups eco_median_rounds
    array set at_x {}
    array set at_y {}
    foreach name [dict keys $movable] {
        lassign [[$block findInst $name] getLocation] x y
        set at_x($name) [expr {double($x) / $dbu}]
        set at_y($name) [expr {double($y) / $dbu}]
    }
    for {set round 0} {$round < $eco_median_rounds} {incr round} {
        set shift 0.0
        foreach name [lsort [dict keys $cell_nets]] {
            set ends_x {}
            set ends_y {}
            foreach net [dict get $cell_nets $name] {
                set xs {}
                set ys {}
                foreach pin [dict get $net_pins $net] {
                    if {[lindex $pin 0] eq "fixed"} {
                        lappend xs [lindex $pin 1]
                        lappend ys [lindex $pin 2]
                    } elseif {[lindex $pin 1] ne $name} {
                        lappend xs $at_x([lindex $pin 1])
                        lappend ys $at_y([lindex $pin 1])
                    }
                }
                if {![llength $xs]} continue
                lappend ends_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
                lappend ends_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
            }
            if {![llength $ends_x]} continue
            set x [median_of $ends_x]
            set y [median_of $ends_y]
            set shift [expr {$shift + abs($x - $at_x($name)) + abs($y - $at_y($name))}]
            set at_x($name) $x
            set at_y($name) $y
        }
        if {$shift < 1.0} break
    }
    foreach name [dict keys $cell_nets] {
        place_at [$block findInst $name] [list $at_x($name) $at_y($name)] [dict get $hint_groups $name]
    }
    puts [format "eco: %d new cells at the median of their nets after %d rounds, last round moved them %.0f um in all" \
        [dict size $cell_nets] $round $shift]
}
place_at_medians

# SPREADING
# Beside the delay buffer's read pins the rows already hold about 40% of
# cells, and the new cells that legalization packed into the nearest free
# sites filled a 50 um column to 70 to 80% (the global route of a trial
# overflowed by 255 tracks there). Each new cell therefore takes the
# nearest bin, from its start, whose cells stay within the fill of the
# settings; the cells of the start count where they stand, macros as full.
# A cell keeps to its side of each corridor, whose macros stand between
# the two sides along the rest of its length.
proc across_barrier {barriers x y to_x to_y} {
    foreach barrier $barriers {
        lassign $barrier vertical low high middle
        if {!$vertical} { lassign [list $y $x $to_y $to_x] x y to_x to_y }
        if {$x < $low || $x > $high || $to_x < $low || $to_x > $high} continue
        if {($y - $middle) * ($to_y - $middle) < 0} { return 1 }
    }
    return 0
}
proc spread_new_cells {cells} {
    set size $::eco_bin_size
    lassign $::tree_core core_x0 core_y0 core_x1 core_y1
    set columns [expr {int(ceil(($core_x1 - $core_x0) / $size))}]
    set rows [expr {int(ceil(($core_y1 - $core_y0) / $size))}]
    set room [expr {$::eco_bin_fill * $size * $size}]
    array set used {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::new_cells [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set x0 [expr {max(0, int(([$box xMin] / double($::dbu) - $core_x0) / $size))}]
            set x1 [expr {min($columns - 1, int(([$box xMax] / double($::dbu) - $core_x0) / $size))}]
            set y0 [expr {max(0, int(([$box yMin] / double($::dbu) - $core_y0) / $size))}]
            set y1 [expr {min($rows - 1, int(([$box yMax] / double($::dbu) - $core_y0) / $size))}]
            for {set column $x0} {$column <= $x1} {incr column} {
                for {set row $y0} {$row <= $y1} {incr row} { set used($column,$row) $room }
            }
            continue
        }
        set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $::dbu - $core_x0) / $size)}]
        set row [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $::dbu - $core_y0) / $size)}]
        set area [expr {double([$box getDX]) * [$box getDY] / $::dbu / $::dbu}]
        set used($column,$row) [expr {([info exists used($column,$row)] ? $used($column,$row) : 0) + $area}]
    }
    set barriers {}
    foreach pair $::eco_corridors {
        lassign [lmap name $pair { [find_inst $name] getBBox }] first second
        # The box between the macros, longer by the margin at both mouths.
        set x0 [expr {min([$first xMax], [$second xMax])}]
        set x1 [expr {max([$first xMin], [$second xMin])}]
        set y0 [expr {min([$first yMax], [$second yMax])}]
        set y1 [expr {max([$first yMin], [$second yMin])}]
        lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] x0 x1 y0 y1
        set margin [expr {round($::eco_corridor_margin * $::dbu)}]
        if {[$first xMax] < [$second xMin] || [$second xMax] < [$first xMin]} {
            set y0 [expr {$y0 - $margin}]
            set y1 [expr {$y1 + $margin}]
        } else {
            set x0 [expr {$x0 - $margin}]
            set x1 [expr {$x1 + $margin}]
        }
        set span_x0 [expr {min([$first xMin], [$second xMin]) / double($::dbu)}]
        set span_x1 [expr {max([$first xMax], [$second xMax]) / double($::dbu)}]
        set middle [expr {($y0 + $y1) / 2.0 / $::dbu}]
        if {!([$first xMax] < [$second xMin] || [$second xMax] < [$first xMin])} {
            set span_x0 [expr {min([$first yMin], [$second yMin]) / double($::dbu)}]
            set span_x1 [expr {max([$first yMax], [$second yMax]) / double($::dbu)}]
            set middle [expr {($x0 + $x1) / 2.0 / $::dbu}]
        }
        lappend barriers [list [expr {[$first xMax] < [$second xMin] || [$second xMax] < [$first xMin]}] $span_x0 $span_x1 $middle]
        for {set column [expr {max(0, int(($x0 / double($::dbu) - $core_x0) / $size))}]} \
            {$column <= min($columns - 1, int(($x1 / double($::dbu) - $core_x0) / $size))} {incr column} {
            for {set row [expr {max(0, int(($y0 / double($::dbu) - $core_y0) / $size))}]} \
                {$row <= min($rows - 1, int(($y1 / double($::dbu) - $core_y0) / $size))} {incr row} {
                set used($column,$row) $room
            }
        }
    }
    set moved 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $::dbu}]
        set y [expr {double($y) / $::dbu}]
        set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $::dbu / $::dbu}]
        set home_column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $size)))}]
        set home_row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $size)))}]
        # Bins are ranked by the distance from the cell to their nearest
        # point, over one more ring than the first that has room: ranked by
        # ring alone, ties went to the south-west, and ring flops beside the
        # delay buffer's read pins crossed the corridor below it.
        set found {}
        set best_gap 1e18
        set last_reach [expr {max($columns, $rows)}]
        for {set reach 0} {$reach <= $last_reach} {incr reach} {
            for {set column [expr {$home_column - $reach}]} {$column <= $home_column + $reach} {incr column} {
                foreach row [lsort -unique [list [expr {$home_row - $reach + abs($column - $home_column)}] \
                                                 [expr {$home_row + $reach - abs($column - $home_column)}]]] {
                    if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
                    set taken [expr {[info exists used($column,$row)] ? $used($column,$row) : 0}]
                    if {$taken + $area > $room} continue
                    set bin_x [expr {$core_x0 + $column * $size}]
                    set bin_y [expr {$core_y0 + $row * $size}]
                    if {[across_barrier $barriers $x $y [expr {$bin_x + $size / 2.0}] [expr {$bin_y + $size / 2.0}]]} continue
                    set gap [expr {abs(min(max($x, $bin_x + 1.0), $bin_x + $size - 1.0) - $x)
                                   + abs(min(max($y, $bin_y + 1.0), $bin_y + $size - 1.0) - $y)}]
                    if {$gap < $best_gap} { set best_gap $gap; set found [list $column $row] }
                }
            }
            if {[llength $found] && $last_reach > $reach + 1} { set last_reach [expr {$reach + 1}] }
        }
        if {![llength $found]} { error "eco: no room for [$inst getName]" }
        lassign $found column row
        set used($column,$row) [expr {([info exists used($column,$row)] ? $used($column,$row) : 0) + $area}]
        if {$column == $home_column && $row == $home_row} continue
        set bin_x [expr {$core_x0 + $column * $size}]
        set bin_y [expr {$core_y0 + $row * $size}]
        set x [expr {min(max($x, $bin_x + 1.0), $bin_x + $size - 1.0)}]
        set y [expr {min(max($y, $bin_y + 1.0), $bin_y + $size - 1.0)}]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        incr moved
    }
    return $moved
}
# Cells that the spreading took far from their nets' medians, such as the
# cells of a long chain of new logic beside the full rows of the window,
# left the chain's nets hundreds of um long (9 ns of wire and buffers on
# one path in a trial, against 7.2 ns for its cells on ideal wires). The
# medians are therefore taken again from the spread places, and the cells
# spread again, so that a chain gathers in the free bins nearest to it.
set spread [lsort [lmap name [dict keys $new_cells] { $block findInst $name }]]
for {set pass 1} {$pass < $eco_place_passes} {incr pass} {
    spread_new_cells $spread
    place_at_medians
}
puts "eco: [spread_new_cells $spread] new cells moved to bins with room"
legalize_new "new cells"

# NEW NETS
# The edits come from the synthesized netlist, without the buffers that the
# flow's repairs gave release 1.1, so nets that gain many loads (the select
# of the two rings ahead of the snapshot, some 200) are repaired as the
# placement stage does. Every cell and net of the start that the edits left
# alone is held, so that only new and changed nets take buffers.
proc hold_start {on} {
    if {$on} {
        set ::holds {}
        foreach inst [$::block getInsts] {
            if {[dict exists $::new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            lappend ::holds $inst
        }
        foreach net [$::block getNets] {
            if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $::changed_nets $net]} continue
            set fresh 0
            foreach iterm [$net getITerms] {
                if {[dict exists $::new_cells [[$iterm getInst] getName]]} { set fresh 1; break }
            }
            if {$fresh} continue
            $net setDoNotTouch 1
            lappend ::holds $net
        }
    } else {
        foreach object $::holds { $object setDoNotTouch 0 }
        set ::holds {}
    }
}
set before_repair [cell_places $block]

# FANOUT TREES
# The repair strung the ring select's 256 loads on a chain of twelve
# buffers in a trial (9 ns from the select register to the last mux). A new
# net with many loads gets a tree instead, its loads grouped by place as
# the clock tree groups its sinks, one buffer at each group.
proc fanout_tree {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [tree_item $iterm] }
    }
    if {[llength $loads] <= $::eco_fanout_group} return
    set master [[ord::get_db] findMaster $::eco_fanout_cell]
    foreach group [bisect_items $loads $::eco_fanout_group 1e9] {
        set name eco_fanout_[incr ::fanout_index]
        set buffer [odb::dbInst_create $::block $master $name]
        place_at $buffer [centroid $group]
        set out [odb::dbNet_create $::block ${name}_net]
        foreach item $group { attach [lindex $item 0] $out }
        attach [input_pin $buffer] $net
        attach [output_pin $buffer] $out
        dict set ::new_cells $name logic
    }
    fanout_tree $net
}
set fanout_index 0
set fanout_nets {}
foreach net [dict keys $changed_nets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $new_cells [$driver getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > $eco_fanout_limit} { lappend fanout_nets $net }
}
foreach net $fanout_nets { fanout_tree $net }
puts "eco: [llength $fanout_nets] nets with more than $eco_fanout_limit loads take $fanout_index buffers in trees: [lmap net $fanout_nets { $net getName }]"

hold_start 1
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}[tool_options repair_design]
hold_start 0
set repaired {}
dict for {name place} [cell_places $block] {
    if {[dict exists $before_repair $name]} continue
    dict set new_cells $name logic
    lappend repaired [$block findInst $name]
}
puts "eco: [llength $repaired] buffers added on new and changed nets, [spread_new_cells $repaired] moved to bins with room"
legalize_new "buffers of the new nets"

# CLOCK TREE
# Each new gate gets its bank as the tree stage builds one: leaves by
# location within the leaf size and load, and a level of bank drivers where
# the leaves are too many or too far apart for the gate alone. The ring's
# registers lie along the delay buffer's read pins, over some 450 um, and
# one leaf at the centroid of a gate's 32 registers ran the strip's length:
# with eight such leaves and their scan enables, the first global route of
# a trial overflowed by 572 tracks beside the strip.
proc new_bank {gate gated sinks} {
    set leaves {}
    foreach group [bisect_items $sinks $::tree_leaf_size $::tree_leaf_load] {
        lassign [centroid $group] x y
        set cell $::tree_leaf_cell
        if {[llength $group] <= $::tree_leaf_small
            && [group_load $group [list $x $y]] <= [dict get $::tree_sharp_load $::tree_leaf_small_cell]} {
            set cell $::tree_leaf_small_cell
        }
        set leaf [tree_buffer $cell clk_L0_eco_[incr ::eco_tree_index] $x $y $gated [lmap item $group { lindex $item 0 }]]
        lappend leaves [tree_item [input_pin $leaf]]
        lappend ::eco_leaves $leaf
        dict set ::new_tree [$leaf getName] "leaf below [$gate getName]"
    }
    set at [clear_of_macros {*}[centroid $leaves]]
    if {[llength $leaves] <= $::tree_gate_leaves && [group_load $leaves $at] <= $::tree_gate_load} { return 0 }
    foreach group [bisect_items $leaves $::tree_fanout $::tree_load $at] {
        lassign [centroid $group] x y
        set driver [tree_buffer $::tree_cell clk_L1_eco_[incr ::eco_tree_index] $x $y $gated [lmap item $group { lindex $item 0 }]]
        dict set ::new_tree [$driver getName] "bank driver below [$gate getName]"
        lappend ::new_trunks [[output_pin $driver] getNet]
    }
    return 1
}

# The gate stands beside the nearest point of the trunk net of the top
# tree that takes it. That net is chosen among the nets of the right sense that already feed gates
# or stand-ins, off the latest register's path, whose arrival puts the new
# registers inside the window, and whose load allows one more gate.
# Free-running registers join the nearest free-running leaf with room,
# away from the latest register.
set gate_sinks {}
set free_sinks {}
set net_sinks {}
set domains {}
foreach entry $eco_clocks {
    lassign $entry name pin kind source
    set iterm [find_pin [find_inst $name] $pin]
    switch $kind {
        port {
            if {![is_gate [$iterm getInst]]} { dict lappend free_sinks $source $iterm }
            dict set domains [[$iterm getInst] getName] $source
        }
        gate { dict lappend gate_sinks [[find_inst $source] getName] $iterm }
        net { dict lappend net_sinks [[find_net $source] getName] $iterm }
    }
}
dict for {gate iterms} $gate_sinks {
    foreach iterm $iterms { dict set domains [[$iterm getInst] getName] [dict get $domains $gate] }
}
set window_low [expr {[dict get $survey latest] - $eco_max_skew + $eco_arrival_margin}]
set window_high [expr {[dict get $survey earliest] + $eco_max_skew - $eco_arrival_margin}]
set tree_gains {}
set new_trunks {}
set new_tree {}
set eco_leaves {}
set gate_count {}
set gate_points {}
set eco_tree_index 0
foreach entry $eco_gated {
    lassign $entry name gated
    set gate [find_inst $name]
    set gated [find_net $gated]
    $gated setSigType CLOCK
    lappend new_trunks $gated
    set sinks [lmap iterm [dict get $gate_sinks [$gate getName]] { tree_item $iterm }]
    set banked [new_bank $gate $gated $sinks]
    set drop [expr {[dict get $survey gate_delay] + [dict get $survey leaf_delay] + $banked * [dict get $survey bank_delay]}]
    set items {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend items [tree_item $iterm] }
    }
    set at [centroid $items]
    set best {}
    set best_distance 1e18
    # The wire from the trunk to the bank counts too: the registers of a
    # gate 172 um from its bank drivers came 0.38 ns later than the mean
    # delays alone gave (3.61 ns against 3.23 in a trial).
    foreach trunk [dict get $survey trunks] {
        lassign $trunk net time
        if {[dict exists $gate_count $net] && [dict get $gate_count $net] >= $eco_gates_per_net} continue
        if {[net_load $net [$gate findITerm CLK]] > $tree_top_load} continue
        set point [nearest_wire_point $net {*}$at $trunk_layers]
        if {![llength $point]} continue
        set gap [distance $point $at]
        set expected [expr {$time + $drop + $gap * $eco_gate_wire_delay}]
        if {$expected < $window_low || $expected > $window_high} continue
        if {$gap < $best_distance} { set best_distance $gap; set best [list $net $point $expected] }
    }
    if {![llength $best]} {
        foreach trunk [lsort -real -index 1 [dict get $survey trunks]] {
            lassign $trunk net time
            set point [nearest_wire_point $net {*}$at $trunk_layers]
            if {![llength $point]} continue
            puts [format "eco: %s at %.3f ns, %.0f um from the bank, %d gates" [$net getName] $time [distance $point $at] \
                [expr {[dict exists $gate_count $net] ? [dict get $gate_count $net] : 0}]]
        }
        error [format "eco: no trunk net of the top tree can take %s (bank at %.0f, %.0f, %.3f ns below the trunk, window %.3f to %.3f)" \
            [$gate getName] {*}$at $drop $window_low $window_high]
    }
    # The gate stands a little aside from the wire, towards its bank, so
    # that its clock pin does not sit under the trunk's old track.
    # Gates on nets that run side by side stood within 30 um of each other in
    # a trial, and their trunks' guards shut the signals out of that spot
    # (38 of the signal route's 837 violations). A gate therefore slides
    # along the wire until it keeps the gate spacing from those placed.
    lassign $best net point expected
    lassign $point wire_x wire_y direction
    set reach [expr {round((4 * $eco_gate_spacing + 20.0) * $dbu)}]
    set nearby {}
    dict for {name shapes} $start_trunks {
        if {$name eq [$net getName]} continue
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 < $wire_x * $dbu - $reach || $x0 > $wire_x * $dbu + $reach
                || $y1 < $wire_y * $dbu - $reach || $y0 > $wire_y * $dbu + $reach} continue
            lappend nearby [list $x0 $y0 $x1 $y1]
        }
    }
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
        set slide [expr {$step * $eco_gate_spacing}]
        if {$direction eq "vertical"} {
            set point [list [expr {$wire_x + ([lindex $at 0] >= $wire_x ? 1 : -1) * $eco_gate_offset}] [expr {$wire_y + $slide}]]
        } else {
            set point [list [expr {$wire_x + $slide}] [expr {$wire_y + ([lindex $at 1] >= $wire_y ? 1 : -1) * $eco_gate_offset}]]
        }
        set clear 1
        foreach other $gate_points {
            if {[distance $other $point] < $eco_gate_spacing} { set clear 0 }
        }
        # The gate's clock pin keeps clear of the other trunks' wire, or the
        # via of its own trunk lands beside them (clk_top_631_net stayed
        # close to a fixed trunk through four passes in a trial).
        place_at $gate $point
        lassign [point_of [$gate findITerm CLK]] pin_x pin_y
        set margin [expr {round($eco_gate_clearance * $dbu)}]
        foreach box $nearby {
            lassign $box x0 y0 x1 y1
            if {$pin_x * $dbu > $x0 - $margin && $pin_x * $dbu < $x1 + $margin
                && $pin_y * $dbu > $y0 - $margin && $pin_y * $dbu < $y1 + $margin} { set clear 0; break }
        }
        if {$clear} break
    }
    lappend gate_points $point
    place_at $gate $point
    dict incr gate_count $net
    attach [$gate findITerm CLK] $net
    dict set new_tree [$gate getName] "new clock gate"
    dict set tree_gains [[driver_of $net] getName] "drives the new clock gate [$gate getName]"
    puts [format "eco: %s on %s at (%.1f, %.1f), %.0f um from its %s, registers expected at %.3f ns" \
        [$gate getName] [$net getName] {*}[lrange $point 0 1] $best_distance [expr {$banked ? "bank drivers" : "leaves"}] $expected]
}

# Registers of an existing gate join a leaf below it, and free-running
# ones a leaf below no gate. A leaf is ranked by the place of its buffer,
# not by its sinks' centroid, and its registers are expected at its latest
# sink's arrival plus the wire from the buffer: a free register hung on a
# small leaf 245 um away, ranked by centroid, came at 3.493 ns (run 14).
# Only the tree's own leaf cells take registers, and none below the latest
# register's bank driver. Two registers on a clkbuf_4 leaf there, expected
# at 3.20 ns, came at 3.320 and made the latest register of the tree later
# (3.388 ns, run 16).
set leaf_cells [list $tree_leaf_cell $tree_leaf_small_cell]
set latest_bank [find_inst [dict get $survey bank]]
set leaf_load {}
proc nearest_leaf {iterm gate} {
    set at [point_of $iterm]
    set best {}
    set best_distance 1e18
    foreach leaf [dict get $::survey leaves] {
        lassign $leaf net count late centre leaf_gate
        if {$leaf_gate ne $gate || $net in [dict get $::survey closed] || $late > [dict get $::survey latest] - $::eco_arrival_margin} continue
        set added [expr {[dict exists $::leaf_load $net] ? [dict get $::leaf_load $net] : 0}]
        if {$added >= $::eco_free_per_leaf || $count + $added >= $::tree_leaf_size} continue
        set buffer [driver_of $net]
        if {[[$buffer getMaster] getName] ni $::leaf_cells || [driver_of [[input_pin $buffer] getNet]] eq $::latest_bank} continue
        set gap [distance [point_of [output_pin $buffer]] $at]
        set expected [expr {$late + $gap * $::eco_leaf_wire_delay}]
        if {$expected < $::window_low || $expected > $::window_high} {
            set outside [expr {max($::window_low - $expected, $expected - $::window_high)}]
            if {![info exists closest] || $outside < [lindex $closest 3]} { set closest [list $net $expected $gap $outside] }
            continue
        }
        if {$gap < $best_distance} { set best_distance $gap; set best [list $net $expected] }
    }
    if {$best eq {} && [info exists closest]} {
        lassign $closest net expected best_distance
        set best [list $net $expected]
        miss [format "no leaf %s within the window takes %s, %s expected at %.3f ns" [expr {$gate eq {} ? {below no gate} : "below $gate"}] \
            [[$iterm getInst] getName] [$net getName] $expected]
    }
    if {$best eq {}} { error "eco: no leaf [expr {$gate eq {} ? {below no gate} : "below $gate"}] can take [[$iterm getInst] getName]" }
    lassign $best net expected
    attach $iterm $net
    dict incr ::leaf_load $net
    dict set ::tree_gains [[driver_of $net] getName] "drives new registers"
    puts [format "eco: %s on %s, %.0f um from its buffer, expected at %.3f ns" [[$iterm getInst] getName] [$net getName] $best_distance $expected]
}
foreach port [dict keys $free_sinks] {
    if {$port ne "clk"} { error "eco: free-running registers on $port are not handled" }
    foreach iterm [dict get $free_sinks $port] { nearest_leaf $iterm {} }
}
dict for {net iterms} $net_sinks {
    set gate [driver_of [find_net $net]]
    foreach iterm $iterms {
        nearest_leaf $iterm [$gate getName]
        dict set domains [[$iterm getInst] getName] [lindex [clock_path $gate] 1]
    }
}
puts "eco: [llength $new_trunks] new trunks from gates, [dict size $gate_count] trunk nets take new gates, [dict size $leaf_load] leaves take [tcl::mathop::+ 0 {*}[dict values $leaf_load]] free-running registers"

# SCAN
# The new flops of each new leaf take their scan enable through one new
# buffer beside the leaf, fed from the scan enable net of the nearest kept
# flop; the free-running ones take that net directly.
set kept_scan {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    lappend kept_scan [list $inst {*}[point_of [$inst findITerm SCE]]]
}
proc nearest_scan_enable {point} {
    set best {}
    set best_distance 1e18
    foreach entry $::kept_scan {
        lassign $entry inst x y
        set gap [distance [list $x $y] $point]
        if {$gap < $best_distance} { set best_distance $gap; set best $inst }
    }
    return [[$best findITerm SCE] getNet]
}
set new_flops [lmap name $eco_flops { find_inst $name }]
set enable_index 0
set by_leaf {}
foreach flop $new_flops {
    set leaf [driver_of [[$flop findITerm CLK] getNet]]
    if {$leaf in $eco_leaves} {
        dict lappend by_leaf $leaf $flop
    } else {
        attach [$flop findITerm SCE] [nearest_scan_enable [point_of [$flop findITerm SCE]]]
    }
}
dict for {leaf flops} $by_leaf {
    set at [point_of [output_pin $leaf]]
    set name eco_scan_enable_[incr enable_index]
    set buffer [odb::dbInst_create $block [$db findMaster $eco_scan_enable_cell] $name]
    place_at $buffer $at
    set out [odb::dbNet_create $block ${name}_net]
    attach [input_pin $buffer] [nearest_scan_enable $at]
    attach [output_pin $buffer] $out
    foreach flop $flops { attach [$flop findITerm SCE] $out }
    dict set new_cells $name logic
}
set chains [read_chains $::env(ECO_CHAINS) $removed]
set chains [stitch_new_flops $chains $new_flops $domains [list clk {0 1 2 3 4 5 6} hclk {7}]]
write_chains $chains $build/scan_chains.txt
foreach index [lsort -integer [dict keys $chains]] { puts "eco: chain $index has [llength [dict get $chains $index]] flops" }

foreach name [dict keys $new_tree] { dict set new_cells $name clock }
legalize_new "tree cells and scan enable buffers"
foreach name [dict keys $new_tree] { [$block findInst $name] setPlacementStatus LOCKED }
global_connect
# The trunks wait while the session routes the signals, and take a global
# route of their own below. In the session the router dropped the rule of
# the three rerouted clk_top nets in crowded gcells (GRT-0273, run 14).
set session_trunks $new_trunks
dict for {name shapes} $start_trunks {
    set net [$block findNet $name]
    if {[dict exists $changed_nets $net]} { lappend session_trunks $net }
}
foreach net $session_trunks { $net setSpecial }
file delete -force $build/8_congestion_1.rpt
global_route -end_incremental -congestion_report_file $build/8_congestion_1.rpt
foreach net $session_trunks { $net clearSpecial }
set overflow_edits [judge_overflow "the edits" $build/8_congestion_1.rpt]
set emptied 0
foreach net [dict keys $changed_nets] {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    dict unset changed_nets $net
    odb::dbNet_destroy $net
    incr emptied
}
set freed 0
foreach net [dict keys $changed_nets] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr freed
}
puts "eco: $emptied nets left without pins removed; wires of [free_changed_nets $block $start_places] nets on new cells and $freed changed nets taken up"

# TRUNKS THAT CHANGE
# A trunk of release 1.1 whose pins change (a new gate on a clk_top net)
# lost its whole wire above with the other changed nets, and is routed again
# with the new trunks, inside the guards and through the close passes, as
# the clock stage routes trunks. Adding a stub to the old wire instead lost
# shapes of three trunks in a trial, where the router moved the routed part.
set changed_trunk_nets {}
dict for {name shapes} $start_trunks {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: the trunk $name of release 1.1 is gone" }
    if {[dict exists $changed_nets $net]} { lappend changed_trunk_nets $net }
}
set handle [open $build/8_final.trunks.txt w]
foreach net $changed_trunk_nets {
    set reason "pins changed"
    set gains [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $new_tree [[$iterm getInst] getName]]} continue
        [$iterm getInst] getName
    }]
    if {[llength $gains]} { set reason "gains [join $gains {, }]" }
    puts $handle "rerouted [$net getName]  ;# $reason"
}
foreach net $new_trunks { puts $handle "new [$net getName]" }
close $handle
puts "eco: [llength $changed_trunk_nets] trunks of release 1.1 routed again: [lmap net $changed_trunk_nets { $net getName }]"
puts "eco: [hold_trunks $block] clock trunks under clock_trunk"
set routed_trunks [concat $new_trunks $changed_trunk_nets]

# The new and changed trunks take their global route alone, with every
# other net waiting, as in the clock stage. That route clears the guides
# of the waiting nets (2589 unrouted nets lost theirs in a trial), so
# their guides from the session are put back after it.
set saved_guides {}
set trunk_waiting {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed_trunks} continue
    set guides [lmap guide [$net getGuides] { list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] }]
    if {[llength $guides]} { dict set saved_guides $net $guides }
    $net setSpecial
    lappend trunk_waiting $net
}
global_route -congestion_iterations 50 -congestion_report_file $build/8_congestion_trunks.rpt
foreach net $trunk_waiting { $net clearSpecial }
set restored 0
dict for {net guides} $saved_guides {
    if {[llength [$net getGuides]]} continue
    foreach guide $guides { odb::dbGuide_create $net {*}$guide }
    incr restored
}
set unguided 0
foreach net $routed_trunks { if {![llength [$net getGuides]]} { incr unguided } }
puts "eco: [llength $routed_trunks] trunks routed globally alone, $unguided without guides; guides of $restored waiting nets put back"

# SIGNALS IN THE WAY
# The signal and leaf wires in every gcell that a routed trunk will touch
# are taken up first: the global routes of the new and changed trunks, and
# the old wire of the changed ones.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set touched {}
proc touch_box {x0 y0 x1 y1} {
    for {set x [expr {$x0 / $::gcell_x}]} {$x <= $x1 / $::gcell_x} {incr x} {
        for {set y [expr {$y0 / $::gcell_y}]} {$y <= $y1 / $::gcell_y} {incr y} { dict set ::touched $x,$y 1 }
    }
}
foreach net $routed_trunks {
    if {![llength [$net getGuides]]} { error "eco: the trunk [$net getName] has no global route" }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        touch_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach net $changed_trunk_nets {
    foreach shape [dict get $start_trunks [$net getName]] {
        lassign $shape layer x0 y0 x1 y1
        touch_box $x0 $y0 $x1 $y1
    }
}
set trunk_set {}
dict for {net leaf} [clock_nets $block] { if {!$leaf} { dict set trunk_set $net 1 } }
set ripped {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk_set $net] || [$net getWire] eq "NULL"} continue
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator next $shape]} {
        for {set x [expr {[$shape xMin] / $gcell_x}]} {!$hit && $x <= [$shape xMax] / $gcell_x} {incr x} {
            for {set y [expr {[$shape yMin] / $gcell_y}]} {$y <= [$shape yMax] / $gcell_y} {incr y} {
                if {[dict exists $touched $x,$y]} { set hit 1; break }
            }
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    if {$hit} { lappend ripped $net }
}
foreach net $ripped { odb::dbWire_destroy [$net getWire] }
puts "eco: [dict size $touched] gcells touched by routed trunks, wires of [llength $ripped] signal and leaf nets taken up there"

# TRUNKS
# The new and changed trunks route alone, on the trunk layers, inside
# guards round the supply shapes and SRAMs and round every other trunk, and
# the close check of the clock stage follows.
make_guards supply supply_guards
proc route_new_trunks {pass routed {narrow {}}} {
    set others {}
    dict for {net leaf} [clock_nets $::block] {
        if {!$leaf} { lappend others [$net getName] }
    }
    set extra [list --skip-unrouted]
    if {[llength $narrow]} { lappend extra --narrow-nets $narrow --narrow-reach $::guard_narrow_reach }
    make_guards trunks route_guards $others $extra
    set waiting {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || $net in $routed} continue
        $net setSpecial
        lappend waiting $net
    }
    detailed_route -output_drc $::build/8_final.trunks.drc -verbose 0 -no_timing \
        -bottom_routing_layer [lindex $::trunk_layers 0] -top_routing_layer [lindex $::trunk_layers end] \
        {*}[tool_options detailed_route]
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas
        set antennas [ant::antenna_violation_count]
        puts "eco: trunk pass $pass, $antennas antenna violations before cure $round"
        if {$antennas == 0} break
        repair_antennas $::antenna_diode -ratio_margin 30
        check_placement -verbose
        detailed_route -output_drc $::build/8_final.trunks.drc -verbose 0 -no_timing \
            -bottom_routing_layer [lindex $::trunk_layers 0] -top_routing_layer [lindex $::trunk_layers end] \
            {*}[tool_options detailed_route]
    }
    foreach net $waiting { $net clearSpecial }
    remove_guards route_guards
}
proc close_new_trunks {} {
    set def $::build/8_close.def
    write_def $def
    set trunks [open $::build/8_close.trunks w]
    set clock [open $::build/8_close.clock w]
    dict for {net leaf} [clock_nets $::block] {
        puts $clock [$net getName]
        if {!$leaf} { puts $trunks [$net getName] }
    }
    close $trunks
    close $clock
    # A fixed trunk of release 1.1 found close to a routed one hands its
    # turn to it.
    set kept [open $::build/8_close.kept w]
    foreach name [dict keys $::start_trunks] {
        if {$name ni $::routed_names} { puts $kept $name }
    }
    close $kept
    puts [exec $::env(PYTHON) flow/trunk_guards.py --def $def --lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) \
        --settings flow/settings.tcl --kind close --nets $::build/8_close.trunks --clock-nets $::build/8_close.clock \
        --list-file $::build/8_close.list --tcl $::build/8_close.tcl --taken $::build/8_close.kept \
        --partners-file $::build/8_close.partners]
    file delete $def
    set handle [open $::build/8_close.list]
    set names [lsearch -all -inline -not -exact [split [string trim [read $handle]] "\n"] {}]
    close $handle
    return $names
}
set routed_names [lmap net $routed_trunks { $net getName }]
# A trunk that takes a turn handed to it is routed with the guards of the
# others closed round its pins, as in the clock stage.
set routing $routed_trunks
set narrow {}
for {set pass 1} {$pass <= 4} {incr pass} {
    route_new_trunks $pass $routing $narrow
    set close [close_new_trunks]
    puts "eco: trunk pass $pass, [llength $close] trunks close to another trunk or off the trunk layers: $close"
    if {![llength $close]} break
    if {$pass == 4} { error "eco: new trunks still close after $pass passes: $close" }
    set routing {}
    foreach name $close {
        if {$name ni $routed_names} { error "eco: the fixed trunk $name is close to a routed trunk or off its layers" }
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        lappend routing $net
    }
    set narrow [expr {[file size $build/8_close.partners] > 0 ? "$build/8_close.partners" : ""}]
}

# The trunks of release 1.1 that were not routed again keep every shape.
set changed_trunks {}
dict for {name shapes} $start_trunks {
    if {$name in $routed_names} continue
    if {[wire_shapes [$block findNet $name] $trunk_layers] ne $shapes} { lappend changed_trunks $name }
}
if {[llength $changed_trunks]} { error "eco: fixed trunks of release 1.1 changed: $changed_trunks" }
foreach net $routed_trunks {
    if {[$net getWire] eq "NULL"} { error "eco: the trunk [$net getName] has no wire" }
    $net setWireType FIXED
    set_dont_touch [get_nets [$net getName]]
}
remove_guards supply_guards
puts "eco: [llength $new_trunks] new and [llength $changed_trunk_nets] changed trunks routed and fixed; the other trunks unchanged"

# SIGNALS
# Guards round every trunk keep the signals and leaves at the trunk
# spacing, as in the route stage.
set all_trunks {}
dict for {net leaf} [clock_nets $block] { if {!$leaf} { lappend all_trunks [$net getName] } }
make_guards trunks trunk_guards $all_trunks
set route_args [list -output_drc $build/8_final.drc -verbose 0 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    {*}[tool_options detailed_route]]
proc cure_antennas {rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        check_antennas
        set antennas [ant::antenna_violation_count]
        puts "eco: $antennas antenna violations before cure $round"
        if {$antennas == 0} return
        set freed [free_port_nets $::block]
        repair_antennas $::antenna_diode -ratio_margin 30
        check_placement -verbose
        detailed_route {*}$::route_args
        hold_port_nets $freed
    }
}
detailed_route {*}$route_args
cure_antennas 3

# REPAIR
# Setup, hold and limits are repaired on the extracted wires with the
# cells and nets of the start held, so that only new cells change and only
# new buffers go in.
extract_parasitics {*}$extract_args
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before [cell_places $block]
hold_start 1
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin {*}[tool_options repair_design]
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin -skip_cell_moves \
    {*}[tool_options eco_repair_timing]
hold_start 0
dict for {name place} [cell_places $block] {
    if {![dict exists $before $name]} { dict set new_cells $name logic }
}
legalize_new "repair buffers"
global_connect
file delete -force $build/8_congestion_2.rpt
global_route -end_incremental -congestion_report_file $build/8_congestion_2.rpt
set overflow_repair [judge_overflow "the repair" $build/8_congestion_2.rpt]
puts "eco: wires of [free_changed_nets $block $before] nets taken up after the repair"
detailed_route {*}$route_args
cure_antennas 3

# GUARDS
# A last route inside the guards takes up what the antenna cures left; the
# guards then go, and what is left is counted. A route without them put
# signals beside the trunks in a trial (7122 audit faults in 77 trunks).
detailed_route {*}$route_args
remove_guards trunk_guards
proc count_violations {file} {
    set handle [open $file]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}
detailed_route -check_only -output_drc $build/8_final.check.drc
puts "eco: [count_violations $build/8_final.check.drc] routing violations at the end"
check_antennas -report_file $build/8_final.antenna.rpt
puts "eco: [ant::antenna_violation_count] antenna violations at the end"

# The cells of the start stand where they stood. The repair may have given
# some another size, which the frozen check is told of.
set moved {}
set resized {}
set places [cell_places $block]
dict for {name place} $start_places {
    if {[dict exists $removed $name] || [string match FILLER_* $name]} continue
    if {![dict exists $places $name]} { lappend moved "$name (gone)"; continue }
    lassign $place master x y
    lassign [dict get $places $name] now_master now_x now_y
    if {$now_x != $x || $now_y != $y} {
        lappend moved "$name ($x $y to $now_x $now_y)"
    } elseif {$now_master ne $master} {
        dict set resized $name "$master to $now_master"
    }
}
if {[llength $moved]} { error "eco: [llength $moved] cells of the start moved, first [lrange $moved 0 4]" }
puts "eco: [dict size $resized] cells of the start resized by the repair"

# FILLER
foreach name $start_locked {
    if {![dict exists $removed $name]} { [$block findInst $name] setPlacementStatus PLACED }
}
check_placement -verbose
set_placement_padding -masters $padded -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# FROZEN EXCEPTIONS
# Sign-off compares the layout with release 1.1's; each start cell that
# the ECO changes on purpose is listed with its reason, by group.
# The names are written as sign-off prints them, without the database's
# escapes.
proc plain {name} { string map {\\ {}} $name }
set handle [open $build/frozen_except.txt w]
# Removed diodes are left out, since the frozen check does not count them.
puts $handle "# placement: removed by the change of the window unit's logic"
set removed_logic [dict filter $removed script {name master} { expr {![string match *__diode_* $master]} }]
foreach name [lsort [dict keys $removed_logic]] { puts $handle [plain $name] }
puts $handle "# clock_tree: tree cells of release 1.1 that gain the new gates or registers as sinks"
foreach name [lsort [dict keys $tree_gains]] { puts $handle "[plain $name]  ;# [dict get $tree_gains $name]" }
puts $handle "# clock_tree: new gates, tree cells and registers of the prefetch ring and its control"
foreach name [lsort [concat [dict keys $new_tree] [lmap flop $new_flops { $flop getName }]]] { puts $handle [plain $name] }
puts $handle "# placement: resized by the repair of setup and hold on the changed paths"
foreach name [lsort [dict keys $resized]] { puts $handle "[plain $name]  ;# [dict get $resized $name]" }
close $handle
puts "eco: [dict size $removed_logic] removed cells, [dict size $tree_gains] tree cells that gain sinks, [expr {[dict size $new_tree] + [llength $new_flops]}] new tree cells and registers and [dict size $resized] resized cells listed for the frozen check"

# TIMING
# The corner sessions time the final layout as sign-off does; every new
# register must arrive inside the window, and the tree keep its limits.
extract_parasitics {*}$extract_args
set stage 8_final
set timing_def $build/8_final.def
source flow/corner_timing.tcl
set late -1e9
set early 1e9
foreach flop $new_flops {
    set time [arrival [$flop findITerm CLK]]
    set late [expr {max($late, $time)}]
    set early [expr {min($early, $time)}]
}
set tree [tree_survey clk]
puts [format "eco: new registers arrive at %.3f to %.3f ns, window %.3f to %.3f; clk latest %.3f, earliest %.3f, skew %.3f ns" \
    $early $late {*}$eco_arrival_window [dict get $tree latest] [dict get $tree earliest] \
    [expr {[dict get $tree latest] - [dict get $tree earliest]}]]
if {$early < [lindex $eco_arrival_window 0] || $late > [lindex $eco_arrival_window 1]} {
    miss [format "new registers arrive at %.3f to %.3f ns, outside the window %.3f to %.3f" $early $late {*}$eco_arrival_window]
}
if {[dict get $tree latest] > $eco_max_insertion || [dict get $tree latest] - [dict get $tree earliest] > $eco_max_skew} {
    miss [format "clk insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" [dict get $tree latest] $eco_max_insertion \
        [expr {[dict get $tree latest] - [dict get $tree earliest]}] $eco_max_skew]
}
foreach flop $new_flops {
    set time [arrival [$flop findITerm CLK]]
    if {$time < [lindex $eco_arrival_window 0] || $time > [lindex $eco_arrival_window 1]} {
        puts [format "eco: %s at %.3f ns, clock %s" [$flop getName] $time [[[$flop findITerm CLK] getNet] getName]]
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > $build/8_final.limits.txt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -digits 3 > $build/8_final.paths.txt
report_checks -path_delay min -digits 3 >> $build/8_final.paths.txt
