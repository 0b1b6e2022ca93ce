set stage 3_reset
set stage_input $::env(BUILD)/3_global.odb
source flow/setup.tcl
source flow/common.tcl
set reset_tree_library [file rootname [file tail $::env(SLOW_LIB)]]

# KEEP-OUTS
# No tree cell stands in the opening above the host pocket, through which the
# host's staging nets reach the band, or in the mouths of the channels
# between macros side by side.
set core [$block getCoreArea]
set reset_tree_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
}
set reset_tree_macros [lmap macro $macros {
    lassign $macro name x0 y0 x1 y1
    list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
set reset_tree_keepouts {}
foreach west $macros {
    lassign $west west_name wx0 wy0 wx1 wy1
    foreach east $macros {
        lassign $east east_name ex0 ey0 ex1 ey1
        set gap [expr {$ex0 - $wx1}]
        if {$gap <= 0 || $gap > $reset_tree_channel} continue
        set y0 [expr {max($wy0, $ey0)}]
        set y1 [expr {min($wy1, $ey1)}]
        if {$y1 <= $y0} continue
        foreach edge [list $y0 $y1] {
            lappend reset_tree_keepouts [list $wx1 [expr {$edge - $reset_tree_mouth}] $ex0 [expr {$edge + $reset_tree_mouth}]]
        }
    }
}
set pocket [lindex [[$block findRegion host_pocket] getBoundaries] 0]
set buffer_box [[$block findInst u_delay_buffer.u_macro] getBBox]
set column_box [[$block findInst {u_coef_store.coef_macro\[4\].u_macro.u_macro}] getBBox]
lappend reset_tree_keepouts [list [expr {[$buffer_box xMax] / double($dbu)}] [expr {[$pocket yMax] / double($dbu)}] \
    [expr {[$column_box xMin] / double($dbu)}] [expr {[$column_box yMax] / double($dbu) + $reset_tree_mouth}]]
foreach box $reset_tree_keepouts { puts [format "reset tree: keep-out (%.1f, %.1f) to (%.1f, %.1f)" {*}$box] }

# TREES
# Synthesis buffered both nets for their fanout. Those buffers are taken out,
# the synchronizer's release flop moves to the median of the loads, and a
# tree is built from the loads upward and placed from the root downward.
set reset_tree_cells {}
foreach {tree sync} $reset_trees {
    lassign [tree_root $sync] flop mux root
    lassign [tree_loads $root] loads buffers
    foreach iterm $loads { $iterm disconnect }
    foreach buffer $buffers {
        set net [[cell_pin $buffer out] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts "reset tree $tree: [llength $buffers] synthesis buffers taken out, [llength $loads] loads"

    set points {}
    set index 0
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        lassign [iterm_point $iterm] x y
        lappend points [list $x $y [input_load [$master getName] [[$iterm getMTerm] getName]] sink$index]
        set node(sink$index) [list $x $y {} {} $iterm]
        incr index
    }
    lassign [point_median $points] root_x root_y
    lassign [keep_out $root_x $root_y] root_x root_y
    place_cell $flop $root_x $root_y
    place_cell $mux [expr {$root_x + 6.0}] $root_y
    # The release flop's other load, the next scan flop's data input, gets a
    # buffer of its own beside it: moved to the median, the flop otherwise
    # drove 0.13 pF of scan wire with a 1.7 ns edge into the multiplexer.
    set scan_loads {}
    foreach iterm [[$block findNet $sync.second] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} { lappend scan_loads $iterm }
    }
    if {[llength $scan_loads]} {
        set scan_buffer [new_cell $reset_scan_buffer ${tree}_sync_scan_buffer [expr {$root_x + 3.0}] [expr {$root_y + 3.0}]]
        set scan_net [new_net ${tree}_sync_scan_net]
        foreach iterm $scan_loads { $iterm disconnect; $iterm connect $scan_net }
        [cell_pin $scan_buffer in] connect [$block findNet $sync.second]
        [cell_pin $scan_buffer out] connect $scan_net
    }
    # The first flop's data input is the constant 1 that synthesis shares
    # with every SRAM's write mask, and sign-off holds that net to the slew
    # limit, while the flow's timer leaves constants alone: with the flops
    # moved, the buffer that fed both first flops and a host register read
    # 0.82 ns (run R67). The first flop takes a tie cell of its own.
    set first_net [$block findNet $sync.first]
    foreach iterm [$first_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set first [$iterm getInst]
        place_cell $first [expr {$root_x - 10.0}] $root_y
        set data [$first findITerm D]
        set constant [$data getNet]
        set tied 0
        foreach source [$constant getITerms] {
            if {[$source isOutputSignal] && [string match *__conb_* [[[$source getInst] getMaster] getName]]
                    && [[$source getMTerm] getName] eq "HI"} { set tied 1 }
        }
        if {!$tied} { error "reset tree $tree: [$first getName]/D is not tied high" }
        set tie [new_cell $reset_tie_cell ${tree}_sync_tie [expr {$root_x - 16.0}] $root_y]
        set tie_net [new_net ${tree}_sync_tie_net]
        $data disconnect
        $data connect $tie_net
        [$tie findITerm HI] connect $tie_net
    }

    # Clusters by level, leaves first.
    set levels {}
    set level 0
    while {[llength $points] > $reset_tree_top_fanout} {
        set fanout [expr {$level == 0 ? $reset_tree_leaf_fanout : $reset_tree_fanout}]
        set bound [expr {$level == 0 ? $reset_tree_leaf_load : $reset_tree_load}]
        set reach [expr {$level == 0 ? 1e9 : $reset_tree_branch}]
        set groups [split_points $points $fanout $bound $reach]
        if {[llength $groups] >= [llength $points]} { error "reset tree $tree: level $level does not reduce within $bound pF" }
        set next {}
        set ids {}
        foreach group $groups {
            set id "${level}_[llength $ids]"
            lassign [point_median $group] x y
            set master [driver_for [group_load $group [list $x $y] $reach]]
            if {$master eq {}} { error "reset tree $tree: no driver for cluster $id" }
            set node($id) [list $x $y $master [lmap point $group { lindex $point 3 }] {}]
            lappend next [list $x $y [input_load $master A] $id]
            lappend ids $id
        }
        lappend levels $ids
        set points $next
        incr level
    }
    set node(top) [list $root_x $root_y {} [lmap point $points { lindex $point 3 }] {}]

    # Each buffer at the median of its cluster and its driver, from the top
    # down, then sized from the leaves up for its own star of wire.
    set order [list top]
    set parent(top) {}
    foreach ids [lreverse $levels] { lappend order {*}$ids }
    foreach id $order {
        foreach child [lindex $node($id) 3] { set parent($child) $id }
    }
    foreach id [lrange $order 1 end] {
        set group [lmap child [lindex $node($id) 3] { lrange $node($child) 0 1 }]
        lappend group [lrange $node($parent($id)) 0 1]
        lset node($id) 0 [lindex [point_median $group] 0]
        lset node($id) 1 [lindex [point_median $group] 1]
    }
    foreach id [lreverse $order] {
        set children {}
        foreach child [lindex $node($id) 3] {
            set child_master [lindex $node($child) 2]
            if {$child_master ne {}} {
                set load [input_load $child_master A]
            } else {
                set iterm [lindex $node($child) 4]
                set load [input_load [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            }
            lappend children [list {*}[lrange $node($child) 0 1] $load $child]
        }
        set master [driver_for [group_load $children [lrange $node($id) 0 1] $reset_tree_branch]]
        if {$master eq {}} { error "reset tree $tree: no driver for $id" }
        # A long branch gets a wide driver, so that its neighbours' edges do
        # not move it far: a buf_8 with 594 um to its repeater read 0.65 of
        # the supply in the router's crosstalk estimate (run R64).
        lassign $node($id) x y
        foreach child $children {
            if {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y) > $reset_tree_wide_reach
                    && [lsearch $reset_tree_drivers $master] < [lsearch $reset_tree_drivers $reset_tree_repeater]} {
                set master $reset_tree_repeater
            }
        }
        lset node($id) 2 $master
    }

    # Cells and nets, from the top down. A branch longer than the bound gets
    # repeaters, so that no wire of the tree carries more metal than that.
    set repeaters 0
    set longest 0.0
    foreach id $order {
        lassign $node($id) x y master children
        set inst [new_cell $master ${tree}_reset_$id $x $y]
        lappend reset_tree_cells $inst
        lset node($id) 4 $inst
        if {$id eq "top"} {
            [cell_pin $inst in] connect $root
        } else {
            [cell_pin $inst in] connect $branch($id)
        }
        set net [new_net ${tree}_reset_net_$id]
        [cell_pin $inst out] connect $net
        foreach child $children {
            lassign $node($child) child_x child_y
            set path [branch_path $x $y $child_x $child_y]
            set length [path_length $path]
            set steps [expr {int(ceil($length / $reset_tree_branch))}]
            set from $net
            for {set step 1} {$step < $steps} {incr step} {
                set repeater [new_cell $reset_tree_repeater ${tree}_reset_repeat_$repeaters \
                    {*}[path_point $path [expr {$length * $step / double($steps)}]]]
                lappend reset_tree_cells $repeater
                [cell_pin $repeater in] connect $from
                set from [new_net ${tree}_reset_net_repeat_$repeaters]
                [cell_pin $repeater out] connect $from
                incr repeaters
            }
            if {[string match sink* $child]} {
                [lindex $node($child) 4] connect $from
            } else {
                set branch($child) $from
            }
        }
    }
    # Keep-outs may move a repeater off its line, so the branches are
    # measured as placed, from each driver to each of its loads.
    dict for {net owner} [reset_tree_nets $block] {
        if {$owner ne $tree} continue
        set driver {}
        set reached {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [iterm_point $iterm] } elseif {[$iterm isInputSignal]} { lappend reached [iterm_point $iterm] }
        }
        if {$driver eq {}} continue
        foreach load $reached {
            set longest [expr {max($longest, abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1]))}]
        }
    }
    puts [format "reset tree %s: %d levels of %s buffers, %d repeaters, longest branch %.0f um, synchronizer at (%.1f, %.1f)" \
        $tree [expr {[llength $levels] + 1}] [join [lmap ids $levels { llength $ids }] /] $repeaters $longest $root_x $root_y]
    set tree_mux($tree) $mux
    set tree_pins($tree) [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    unset node parent
    array unset branch
}

# REMOVAL
# Removal is read on placement estimates with ideal clocks, so each tree
# must leave the leaf skew that the clock tree will add. Delay cells go
# between the bypass multiplexer and the tree's top buffer until it does at
# both corners.
estimate_parasitics -placement
proc worst_slack {pins delay corner} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "reset tree: no timed path to the tree's loads at $corner" }
    return [get_property [lindex $ends 0] slack]
}
foreach {tree sync} $reset_trees {
    set delays 0
    while 1 {
        set removal [expr {min([worst_slack $tree_pins($tree) min fast], [worst_slack $tree_pins($tree) min slow])}]
        if {$removal >= $reset_removal_skew} break
        if {$delays == $reset_delay_limit} { error "reset tree $tree: removal slack $removal ns after $delays delay cells" }
        set mux $tree_mux($tree)
        set head [[cell_pin $mux out] getNet]
        lassign [$mux getLocation] x y
        set delay [new_cell $reset_delay_cell ${tree}_reset_delay_$delays [expr {$x / double($dbu) + 4.0 * ($delays + 1)}] [expr {$y / double($dbu)}]]
        lappend reset_tree_cells $delay
        set net [new_net ${tree}_reset_net_delay_$delays]
        [cell_pin $mux out] disconnect
        [cell_pin $mux out] connect $net
        [cell_pin $delay in] connect $net
        [cell_pin $delay out] connect $head
        incr delays
        estimate_parasitics -placement
    }
    puts [format "reset tree %s: %d delay cells, removal %.3f ns at ff and %.3f at ss, recovery %.3f ns at ss, on placement estimates with ideal clocks" \
        $tree $delays [worst_slack $tree_pins($tree) min fast] [worst_slack $tree_pins($tree) min slow] [worst_slack $tree_pins($tree) max slow]]
}

# LIMITS
# The trees are held against every later repair, so they meet the slew
# limit here with the margin that the routed repairs keep.
set slew_bound [expr {$reset_slew_limit * (1.0 - $routed_slew_margin / 100.0)}]
set trees [reset_tree_nets $block]
set worst 0.0
dict for {net tree} $trees {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_bound} { error "reset tree $tree: [get_full_name $pin] on [$net getName] at $slew ns, over $slew_bound" }
    }
}
puts [format "reset tree: worst slew %.3f ns on %d tree nets, bound %.3f ns" $worst [dict size $trees] $slew_bound]

# KEEP-OUT CHECK
set inside {}
foreach inst $reset_tree_cells {
    lassign [$inst getLocation] x y
    if {[in_keep_out [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] ne {}} { lappend inside [$inst getName] }
}
if {[llength $inside]} { error "reset tree: [join $inside {, }] inside a keep-out box" }
puts "reset tree: none of [llength $reset_tree_cells] cells inside a keep-out box"

# HOLD
dict for {net tree} $trees { $net setDoNotTouch 1 }
foreach inst $reset_tree_cells { $inst setDoNotTouch 1 }
foreach {tree sync} $reset_trees {
    $tree_mux($tree) setDoNotTouch 1
    [$block findNet $sync.second] setDoNotTouch 1
}
puts "reset tree: [dict size $trees] nets and [llength $reset_tree_cells] cells held"

write_db $build/3_reset.odb
write_def $build/3_reset.def
