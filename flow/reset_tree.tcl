# RESET TREE PROCEDURES
# A point is {x y load name}, in um and pF. Groups split at the median of
# their wider spread until each keeps within the fanout and load bounds, with
# its wire estimated as a star from the group's median.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc point_median {points} {
    return [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
}
# A wire longer than the reach gets repeaters, so it loads its driver with
# the reach alone.
proc group_load {points center {reach 1e9}} {
    lassign $center x y
    set load 0.0
    foreach point $points {
        set length [expr {min($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        set load [expr {$load + $length * $::reset_tree_wire_cap + [lindex $point 2]}]
    }
    return $load
}
proc split_points {points fanout load {reach 1e9}} {
    if {[llength $points] <= 1 || ([llength $points] <= $fanout && [group_load $points [point_median $points] $reach] <= $load)} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $fanout $load $reach] \
                   [split_points [lrange $sorted $half end] $fanout $load $reach]]
}

# A point inside a keep-out box goes to the nearest edge of that box, a row
# beyond it, and the nearest edge that is free of every other box wins. Boxes
# overlap at the pocket's top rows, where one move alone left two tree
# buffers inside the band below the delay buffer (R72).
proc in_keep_out {x y} {
    foreach box [concat $::reset_tree_keepouts $::reset_tree_macros] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return {}
}
proc keep_out {x y} {
    for {set round 0} {$round < 8} {incr round} {
        set box [in_keep_out $x $y]
        if {$box eq {}} { return [list $x $y] }
        lassign $box x0 y0 x1 y1
        set moves [lsort -real -index 2 [list [list [expr {$x0 - 3.0}] $y [expr {$x - $x0}]] [list [expr {$x1 + 3.0}] $y [expr {$x1 - $x}]] \
                        [list $x [expr {$y0 - 3.0}] [expr {$y - $y0}]] [list $x [expr {$y1 + 3.0}] [expr {$y1 - $y}]]]]
        set free [lsearch -inline -index 3 [lmap move $moves { list {*}$move [expr {[in_keep_out {*}[lrange $move 0 1]] eq {}}] }] 1]
        if {$free eq {}} { set free [lindex $moves 0] }
        lassign $free x y
    }
    error "reset tree: no point outside the keep-out boxes near ($x, $y)"
}

# A branch that would cross a macro goes round the corner of its halo that
# makes the path shortest, so that its repeaters stand on one side of it.
proc inside_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}
proc branch_path {x0 y0 x1 y1} {
    foreach box $::reset_tree_macros {
        set crossed 0
        for {set step 1} {$step < 64} {incr step} {
            if {[inside_box [expr {$x0 + ($x1 - $x0) * $step / 64.0}] [expr {$y0 + ($y1 - $y0) * $step / 64.0}] $box]} { set crossed 1; break }
        }
        if {!$crossed} continue
        lassign $box bx0 by0 bx1 by1
        set best {}
        foreach corner [list [list $bx0 $by0] [list $bx0 $by1] [list $bx1 $by0] [list $bx1 $by1]] {
            lassign $corner cx cy
            set length [expr {abs($cx - $x0) + abs($cy - $y0) + abs($x1 - $cx) + abs($y1 - $cy)}]
            if {$best eq {} || $length < [lindex $best 0]} { set best [list $length $cx $cy] }
        }
        lassign $best length cx cy
        return [concat [leg $x0 $y0 $cx $cy] [lrange [leg $cx $cy $x1 $y1] 1 end]]
    }
    return [list [list $x0 $y0] [list $x1 $y1]]
}
# One turn between two points, on the side that keeps out of the macros.
proc leg {x0 y0 x1 y1} {
    foreach turn [list [list $x0 $y1] [list $x1 $y0]] {
        set path [list [list $x0 $y0] $turn [list $x1 $y1]]
        set clear 1
        for {set step 1} {$step < 64} {incr step} {
            lassign [path_point $path [expr {[path_length $path] * $step / 64.0}]] x y
            foreach box $::reset_tree_macros {
                if {[inside_box $x $y $box]} { set clear 0 }
            }
        }
        if {$clear} { return $path }
    }
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
}
proc path_length {path} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}
proc path_point {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set piece [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$distance <= $piece && $piece > 0} {
            set share [expr {$distance / $piece}]
            return [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
                         [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
        }
        set distance [expr {$distance - $piece}]
    }
    return [lindex $path end]
}

proc place_cell {inst x y} {
    lassign [keep_out $x $y] x y
    lassign $::reset_tree_core x0 y0 x1 y1
    set x [expr {min(max($x, $x0 + 2.0), $x1 - 8.0)}]
    set y [expr {min(max($y, $y0 + 2.0), $y1 - 4.0)}]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [expr {min(max($x, [$box xMin] / double($::dbu) + 2.0), [$box xMax] / double($::dbu) - 8.0)}]
        set y [expr {min(max($y, [$box yMin] / double($::dbu) + 2.0), [$box yMax] / double($::dbu) - 4.0)}]
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc input_load {master pin} {
    return [get_property [get_lib_pins $::reset_tree_library/$master/$pin] capacitance]
}

# The smallest driver whose load bound covers the load.
proc driver_for {load} {
    foreach {master bound} $::reset_tree_drivers {
        if {$load <= $bound} { return $master }
    }
    return {}
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    place_cell $inst $x $y
    return $inst
}

proc cell_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
        if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
    }
    error "reset tree: [$inst getName] has no $direction pin"
}

# The synchronizer's release flop and its bypass multiplexer, whose output
# net is the tree's root.
proc tree_root {sync} {
    set flop_net [$::block findNet $sync.second]
    if {$flop_net eq "NULL"} { error "reset tree: no net $sync.second" }
    set mux {}
    set flop {}
    foreach iterm [$flop_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} { set flop [$iterm getInst] }
        if {[$iterm isInputSignal] && [string match *__mux2_* [$master getName]]} { set mux [$iterm getInst] }
    }
    if {$mux eq {} || $flop eq {}} { error "reset tree: $sync.second has no flop or no bypass multiplexer" }
    return [list $flop $mux [[cell_pin $mux out] getNet]]
}

# Every input below the root through non-inverting buffers, and the buffers.
proc tree_loads {root} {
    set loads {}
    set buffers {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?inv_} $master]} { error "reset tree: inverter [$inst getName] on [$net getName]" }
            if {[regexp {__(clk)?buf_|__bufbuf_|__dlygate|__clkdlybuf} $master]} {
                lappend buffers $inst
                lappend frontier [[cell_pin $inst out] getNet]
                continue
            }
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

# Nets of both trees, from each root through the held tree cells.
proc reset_tree_nets {block} {
    set nets {}
    foreach {tree sync} $::reset_trees {
        set flop_net [$block findNet $sync.second]
        if {$flop_net eq "NULL"} continue
        set frontier {}
        foreach iterm [$flop_net getITerms] {
            if {[$iterm isInputSignal] && [string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
                set frontier [list [[cell_pin [$iterm getInst] out] getNet]]
            }
        }
        if {![llength $frontier]} { error "reset tree $tree: no bypass multiplexer on $sync.second" }
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            dict set nets $net $tree
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match ${tree}_reset_* [$inst getName]]} {
                    lappend frontier [[cell_pin $inst out] getNet]
                }
            }
        }
    }
    return $nets
}

# A late fix that would touch a tree stops the stage instead: the trees meet
# their limits and removal by construction.
proc refuse_tree_pins {block pins what} {
    set trees [reset_tree_nets $block]
    foreach pin $pins {
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $trees $net]} {
            error "reset tree: net [$net getName] of the [dict get $trees $net] tree would need $what at [get_full_name $pin]"
        }
    }
}
