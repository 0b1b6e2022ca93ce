
proc tree_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock tree: no cell $name" }
    return $master
}

proc pin_capacitance {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::tree_pin_caps($name)]} {
        set ::tree_pin_caps($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
    }
    return $::tree_pin_caps($name)
}

proc tree_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $iterm [expr {$x / $::dbu_per_um}] [expr {$y / $::dbu_per_um}] [pin_capacitance $iterm]]
}

# Items are {pin x y capacitance}. A group is split at the median of its
# longer side until it holds at most size items and its load, pins and a star
# of wires from its centroid, stays within budget (pF).
proc group_load {items {at {}}} {
    lassign [expr {[llength $at] ? $at : [centroid $items]}] x y
    set load 0.0
    foreach item $items {
        lassign $item pin item_x item_y capacitance
        set load [expr {$load + $capacitance + $::tree_wire_cap * (abs($item_x - $x) + abs($item_y - $y))}]
    }
    return $load
}

proc bisect_items {items size budget {at {}}} {
    if {[llength $items] < 2 || ([llength $items] <= $size && [group_load $items $at] <= $budget)} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_items [lrange $sorted 0 $half-1] $size $budget $at] \
                   [bisect_items [lrange $sorted $half end] $size $budget $at]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A point inside a macro or its halo goes to the nearest edge of the halo,
# so that legalization does not carry the cell across the macro.
proc clear_of_macros {x y} {
    foreach box $::tree_macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    lassign $::tree_core left bottom right top
    set x [expr {min(max($x, $left), $right - 10.0)}]
    set y [expr {min(max($y, $bottom), $top - 3.0)}]
    return [list $x $y]
}

# Rows of macros split the core into zones: the strips between and beside
# the rows, and the channels between the macros of a row. Groups of sinks
# never span two zones, so that no wire of a group crosses a macro.
proc zone_of {x y} {
    set row 0
    foreach band $::tree_rows {
        lassign $band bottom top
        if {$y < $bottom} { return strip_$row }
        if {$y <= $top} {
            set channel 0
            foreach box $::tree_macro_boxes {
                lassign $box left low right high
                if {$low <= $y && $y <= $high && $right < $x} { incr channel }
            }
            return row_${row}_$channel
        }
        incr row
    }
    return strip_$row
}

proc split_by_zone {items} {
    set zones [dict create]
    foreach item $items { dict lappend zones [zone_of [lindex $item 1] [lindex $item 2]] $item }
    return [dict values $zones]
}

# One buffer at (x, y) that drives the given input pins from the net in. Its
# output net takes another name than the cell, since a parasitics file reads
# NAME:NODE as a pin of the cell NAME.
proc tree_buffer {master_name name x y in loads} {
    set block [ord::get_db_block]
    set master [tree_master $master_name]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "clock tree: cannot create $name" }
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x * $::dbu_per_um)}] [expr {round($y * $::dbu_per_um)}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    foreach iterm [$inst getITerms] {
        set signal [$iterm getSigType]
        if {$signal eq "POWER" || $signal eq "GROUND"} continue
        if {[$iterm isInputSignal]} { $iterm connect $in } elseif {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    lappend ::tree_cells $name
    return $inst
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { return $iterm }
    }
}

# Groups items of one bank, or free items, into buffers at one level. The
# buffers take their input from the net that the items were on.
proc tree_level {port level items size budget master net {at {}}} {
    set groups {}
    foreach zone [expr {$level == 0 ? [split_by_zone $items] : [list $items]}] {
        set groups [concat $groups [bisect_items $zone $size $budget $at]]
    }
    if {$level > 0 && [llength $groups] == [llength $items] && [llength $items] > 1} {
        # Items too far apart for the budget are joined all the same, so that
        # the top of the tree still narrows to one cell. Leaves never join
        # sinks of two zones: a sink alone in its zone gets a leaf of its own.
        set groups [bisect_items $items $size 1e9 $at]
    }
    set next {}
    foreach group $groups {
        lassign [expr {[llength $at] ? $at : [centroid $group]}] x y
        set cell $master
        if {$level == 0 && [llength $group] <= $::tree_leaf_small
            && [group_load $group [list $x $y]] <= [dict get $::tree_sharp_load $::tree_leaf_small_cell]} {
            set cell $::tree_leaf_small_cell
        }
        set name ${port}_L${level}_[incr ::tree_index]
        set buffer [tree_buffer $cell $name $x $y $net [lmap item $group { lindex $item 0 }]]
        lappend next [tree_item [input_pin $buffer]]
    }
    return $next
}

# Splits a region of items into parts by medians: eight, four or two, the
# most whose star of wires from the region's centroid stays within budget.
proc split_region {items} {
    foreach count {8 4 2} {
        set parts [list $items]
        while {[llength $parts] < min($count, [llength $items])} {
            set next {}
            foreach part $parts {
                if {[llength $part] < 2} { lappend next $part; continue }
                set xs [lmap item $part { lindex $item 1 }]
                set ys [lmap item $part { lindex $item 2 }]
                set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
                set sorted [lsort -real -index $axis $part]
                set half [expr {[llength $sorted] / 2}]
                lappend next [lrange $sorted 0 $half-1] [lrange $sorted $half end]
            }
            set parts $next
        }
        set heads [lmap part $parts { list {} {*}[centroid $part] $::tree_top_pin_cap }]
        if {$count == 2 || [group_load $heads] <= $::tree_top_load} { return $parts }
    }
}

# One inverter at the centroid of a region (or at the given point), which
# drives its items once they fit its budget and else the inverters of its
# parts. Inversions are counted from the root; items are driven after an
# even number, so a region that fits after an odd number gets a second
# inverter beside the first.
proc build_region {port items net inversions {at {}}} {
    lassign [expr {[llength $at] ? $at : [centroid $items]}] x y
    set fits [expr {[llength $items] <= $::tree_fanout && [group_load $items [list $x $y]] <= $::tree_top_load}]
    if {$fits && $inversions % 2 == 0} {
        # Items reached after an even number of inversions would need an
        # inverter pair; one buffer keeps the sense with one stage less.
        set cell [tree_buffer $::tree_cell ${port}_top_[incr ::tree_index] $x $y $net {}]
    } else {
        set cell [tree_buffer $::tree_top_cell ${port}_top_[incr ::tree_index] $x $y $net {}]
        incr inversions
    }
    set out [[output_pin $cell] getNet]
    if {$fits || [llength $items] == 1} {
        foreach item $items {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $out
        }
        return $inversions
    }
    set deepest 0
    foreach part [split_region $items] {
        set deepest [expr {max($deepest, [build_region $port $part $out $inversions])}]
    }
    return $deepest
}

# Builds the tree of one clock. Below each clock gate, and below a stand-in
# buffer for each group of free-running sinks, every bank has the same
# number of buffer levels. Above them an inverter tree splits the block by
# medians, with the same number of inverters to every gate.
proc build_clock_tree {port} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $port] getNet]
    set ::tree_index 0

    # BANKS
    set banks [dict create]
    set free {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $::tree_gate_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            $inst swapMaster [tree_master $::tree_gate_cell]
            dict set banks $inst {}
        } else {
            lappend free [tree_item $iterm]
        }
    }
    set counts [dict create gates [dict size $banks] free [llength $free]]
    set standins 0
    set groups {}
    foreach zone [split_by_zone $free] { set groups [concat $groups [bisect_items $zone $::tree_free_bank $::tree_free_load]] }
    foreach group $groups {
        lassign [centroid $group] x y
        set standin [tree_buffer $::tree_standin_cell ${port}_free_[incr standins] $x $y $root_net \
            [lmap item $group { lindex $item 0 }]]
        dict set banks $standin {}
    }
    dict set counts standins $standins
    dict for {head unused} $banks {
        set output [output_pin $head]
        set sinks {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend sinks [tree_item $load] }
        }
        dict set banks $head [list [$output getNet] $sinks]
    }

    # BANK LEVELS
    # A compact bank's gate drives its leaves. A wide bank gets a level of
    # bank drivers beside its gate, so that the gate itself drives no more
    # than a few short wires; such banks are hoisted in the top tree later.
    dict for {head bank} $banks {
        lassign $bank net sinks
        set leaves [tree_level $port 0 $sinks $::tree_leaf_size $::tree_leaf_load $::tree_leaf_cell $net]
        set at [clear_of_macros {*}[centroid $leaves]]
        if {[llength $leaves] <= $::tree_gate_leaves && [group_load $leaves $at] <= $::tree_gate_load} {
            dict set banks $head [list $net $leaves]
        } else {
            dict set banks $head [list $net [tree_level $port 1 $leaves $::tree_fanout $::tree_load $::tree_cell $net $at]]
        }
    }

    # GATES
    set heads {}
    dict for {head bank} $banks {
        lassign $bank net items
        lassign [clear_of_macros {*}[centroid $items]] x y
        $head setLocation [expr {round($x * $::dbu_per_um)}] [expr {round($y * $::dbu_per_um)}]
        set clock_pin [$head findITerm CLK]
        lappend heads [tree_item [expr {$clock_pin eq "NULL" ? [input_pin $head] : $clock_pin}]]
    }

    # TOP
    set pin [lindex [[lindex [$root_net getBTerms] 0] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu_per_um}]
    set y [expr {[lindex $::tree_core 1] + 2.0}]
    set root [tree_buffer $::tree_top_cell ${port}_root $x $y $root_net {}]
    # For the ports named in tree_spine_ports the spine runs straight from
    # the root to the height of the heads' centroid, and the first inverter
    # stands there, above the pin: at the centroid itself (307 um west of the
    # pin in run R34) the spine of clk ran slantwise and the branches of the
    # far half came back across it.
    set first {}
    if {$port in $::tree_spine_ports} { set first [list $x [lindex [centroid $heads] 1]] }
    dict set counts top_levels [build_region $port $heads [[output_pin $root] getNet] 1 $first]
    dict set counts cells [llength $::tree_cells]
    return $counts
}

# Each inverter and parity buffer of the top tree moves to the median of
# its driver and its loads, which is the shortest star of wires for that
# cell, in a few sweeps. At the centroid of its part's gates a cell stood off
# the way between its driver and its loads, and the top branches ran 2.1
# times the straight distance from the pin to the gates on the prefetch
# ring's layout. The root, the cells that it drives and the bypasses stay.
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set half [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $half] }
    return [expr {([lindex $values $half-1] + [lindex $values $half]) / 2.0}]
}

proc center_top_cells {port sweeps} {
    set block [ord::get_db_block]
    set root [$block findInst ${port}_root]
    set fixed {}
    foreach iterm [[[output_pin $root] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend fixed [[$iterm getInst] getName] }
    }
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp "^${port}_top_\\d+\$" $name] && $name ni $fixed} { lappend cells $inst }
    }
    set moved 0
    for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [list {*}[[[input_pin $inst] getNet] getITerms] {*}[[[output_pin $inst] getNet] getITerms]] {
                if {[$iterm getInst] eq $inst} continue
                if {[$iterm isOutputSignal] || [$iterm getNet] eq [[output_pin $inst] getNet]} {
                    lassign [tree_item $iterm] pin x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            lassign [clear_of_macros [median $xs] [median $ys]] x y
            lassign [tree_item [output_pin $inst]] pin old_x old_y
            set dx [expr {$x - $old_x}]
            set dy [expr {$y - $old_y}]
            lassign [$inst getLocation] left bottom
            $inst setLocation [expr {$left + round($dx * $::dbu_per_um)}] [expr {$bottom + round($dy * $::dbu_per_um)}]
            if {abs($dx) + abs($dy) > 1.0} { incr moved }
        }
    }
    return $moved
}

# Latest arrival at the sinks of each leaf of a clock, on the parasitics
# that the timer holds.
proc leaf_arrivals {port} {
    set arrivals {}
    foreach leaf [[ord::get_db_block] getInsts] {
        if {![string match ${port}_L0_* [$leaf getName]]} continue
        set latest -1e9
        foreach iterm [[[output_pin $leaf] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        lappend arrivals [list $leaf $latest]
    }
    return $arrivals
}

# A leaf that is early by more than the aim gets a delay cell ahead of its
# input, the longest that does not overshoot. The latest arrival before any
# delay cell is the reference of every round, so that rounds cannot push the
# insertion delay up. The parasitics are updated by the given command. A
# leaf's target lies tree_pad_growth of its first lead beyond the reference,
# since delay cells slow less than wire once the signals are routed.
proc balance_tree {port prefix aim rounds update {reference {}}} {
    set pads 0
    set latest $reference
    for {set round 0} {$round < $rounds} {incr round} {
        uplevel #0 $update
        set arrivals [leaf_arrivals $port]
        if {$latest eq {}} { set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]] }
        set ::balance_reference($port) $latest
        set added 0
        foreach arrival $arrivals {
            lassign $arrival leaf time
            set key $port/[$leaf getName]
            if {![info exists ::balance_first($key)]} { set ::balance_first($key) $time }
            set need [expr {$latest + $::tree_pad_growth * ($latest - $::balance_first($key)) - $aim - $time}]
            set cell {}
            foreach {pad delay} $::tree_pad_cells {
                if {$delay <= $need} { set cell $pad }
            }
            if {$cell eq {}} {
                # Below the shortest delay cell, a smaller leaf is the step,
                # only where the smaller cell still gives its registers sharp
                # edges.
                set master [[$leaf getMaster] getName]
                set sinks {}
                foreach iterm [[[output_pin $leaf] getNet] getITerms] {
                    if {[$iterm isInputSignal]} { lappend sinks [tree_item $iterm] }
                }
                lassign [tree_item [output_pin $leaf]] pin leaf_x leaf_y
                if {$need >= $::tree_trim_step && [dict exists $::tree_leaf_steps $master]
                    && [group_load $sinks [list $leaf_x $leaf_y]]
                       <= [dict get $::tree_sharp_load [dict get $::tree_leaf_steps $master]]} {
                    set held [get_cells [$leaf getName]]
                    unset_dont_touch $held
                    $leaf swapMaster [tree_master [dict get $::tree_leaf_steps $master]]
                    set_dont_touch $held
                    incr added
                }
                continue
            }
            set input [input_pin $leaf]
            lassign [tree_item $input] pin x y
            set held [get_cells [$leaf getName]]
            unset_dont_touch $held
            set_dont_touch [get_cells [[tree_buffer $cell ${port}_${prefix}_[incr pads] $x $y [$input getNet] [list $input]] getName]]
            set_dont_touch $held
            incr added
        }
        if {$added == 0} break
    }
    return $pads
}

# Leaves within the window of the latest arrival take the largest leaf
# cell: a smaller leaf chosen for a light load (or by an earlier balance)
# there only adds to the insertion delay. Returns the count resized.
proc speed_late_leaves {port window} {
    set arrivals [leaf_arrivals $port]
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
    set resized 0
    foreach arrival $arrivals {
        lassign $arrival leaf time
        if {$time < $latest - $window || [[$leaf getMaster] getName] eq $::tree_leaf_cell} continue
        set held [$leaf isDoNotTouch]
        if {$held} { $leaf setDoNotTouch 0 }
        $leaf swapMaster [tree_master $::tree_leaf_cell]
        if {$held} { $leaf setDoNotTouch 1 }
        incr resized
    }
    return $resized
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Removes cells of the top tree left without a load, upward from inst.
proc prune_tree {inst} {
    while {$inst ne "NULL" && [string match *_top_* [$inst getName]]} {
        set out [[output_pin $inst] getNet]
        set loads 0
        foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads} return
        set up [driver_of [[input_pin $inst] getNet]]
        set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells [$inst getName]]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set inst $up
    }
}

# Star load of a net from its driver, with one more pin if given.
proc net_load {net {extra {}}} {
    set items {}
    set at {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set at [lrange [tree_item $iterm] 1 2]
        } elseif {[$iterm isInputSignal]} {
            lappend items [tree_item $iterm]
        }
    }
    if {[llength $extra]} { lappend items [tree_item $extra] }
    if {![llength $at]} { set at [centroid $items] }
    return [group_load $items $at]
}

# The banks whose sinks arrive last, mostly wide banks behind far branches,
# hang two inverters higher in the top tree, on the net of the same sense.
# Each round hoists the banks within the window of the latest arrival, the
# latest first, and only while the net that takes a bank stays within the
# top inverters' load: a bank that would overload it slows every branch
# below that inverter, the others of the window among them. Where the load
# forbids it, or where a parity buffer stands between the bank and the
# inverter pair, a bank may instead take a bypass: one buffer beside the
# upper inverter of the pair, on that inverter's input net, that drives the
# bank alone, in place of the two or three cells and all that they drive.
# The net gains one input pin beside one that it has, not the wire to the
# bank. With bypass 2 every hoist takes a bypass.
proc hoist_banks {port window rounds {update {estimate_parasitics -placement}} {bypass 0}} {
    set hoisted 0
    set ::tree_hoists_refused 0
    set ::tree_bypasses 0
    set bypassed [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        uplevel #0 $update
        set heads [dict create]
        foreach arrival [leaf_arrivals $port] {
            lassign $arrival leaf time
            set inst $leaf
            while {$inst ne "NULL" && ![regexp "$::tree_gate_pattern|^${port}_free_" [[$inst getMaster] getName]/[$inst getName]]} {
                set inst [driver_of [[input_pin $inst] getNet]]
            }
            if {$inst eq "NULL"} continue
            if {![dict exists $heads $inst] || [dict get $heads $inst] < $time} { dict set heads $inst $time }
        }
        set latest [tcl::mathfunc::max {*}[dict values $heads]]
        set moved 0
        set ordered [lsort -real -decreasing -stride 2 -index 1 $heads]
        foreach {head time} $ordered {
            if {$time < $latest - $window} continue
            set pin [$head findITerm CLK]
            if {$pin eq "NULL"} { set pin [input_pin $head] }
            # Only a pair of inverters can be passed over without turning
            # the clock's sense; a bypass passes over the pair, or over a
            # parity buffer and the pair above it.
            set parent [driver_of [$pin getNet]]
            if {$parent eq "NULL" || ![string match ${port}_top_* [$parent getName]]} continue
            set passed [list $parent]
            if {[[$parent getMaster] getName] eq $::tree_cell} {
                if {!$bypass} continue
                set parent [driver_of [[input_pin $parent] getNet]]
                if {$parent eq "NULL" || ![string match ${port}_top_* [$parent getName]]} continue
                lappend passed $parent
            }
            if {[[$parent getMaster] getName] ne $::tree_top_cell} continue
            set grandparent [driver_of [[input_pin $parent] getNet]]
            if {$grandparent eq "NULL" || ![string match ${port}_top_* [$grandparent getName]]
                || [[$grandparent getMaster] getName] ne $::tree_top_cell} continue
            set net [[input_pin $grandparent] getNet]
            if {[driver_of $net] eq "NULL"} continue
            set through [expr {[llength $passed] > 1 || $bypass == 2}]
            if {$through || [net_load $net $pin] > $::tree_top_load} {
                if {!$bypass || ([dict exists $bypassed $net] && [dict get $bypassed $net] >= $::tree_bypass_per_net)} {
                    incr ::tree_hoists_refused
                    continue
                }
                set through 1
            }
            # After the tree stage the gates and tree cells are held.
            set held [$head isDoNotTouch]
            if {$held} { $head setDoNotTouch 0 }
            if {$through} {
                lassign [$grandparent getLocation] grand_x grand_y
                # Names go on from the bypasses of an earlier stage.
                while {[[ord::get_db_block] findInst ${port}_top_bypass_[incr ::tree_bypass_index]] ne "NULL"} {}
                set buffer [tree_buffer $::tree_cell ${port}_top_bypass_$::tree_bypass_index \
                    [expr {$grand_x / $::dbu_per_um}] [expr {$grand_y / $::dbu_per_um}] $net [list $pin]]
                if {$held} { $buffer setDoNotTouch 1 }
                dict incr bypassed $net
                incr ::tree_bypasses
            } else {
                $pin disconnect
                $pin connect $net
            }
            if {$held} { $head setDoNotTouch 1 }
            prune_tree [lindex $passed 0]
            incr moved
        }
        incr hoisted $moved
        if {$moved == 0} break
    }
    return $hoisted
}

# Die, core and macro outlines that the tree keeps to.
proc tree_outlines {} {
    set block [ord::get_db_block]
    set ::dbu_per_um [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set ::tree_core [list [expr {[$core xMin] / $::dbu_per_um}] [expr {[$core yMin] / $::dbu_per_um}] \
                          [expr {[$core xMax] / $::dbu_per_um}] [expr {[$core yMax] / $::dbu_per_um}]]
    set ::tree_macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::tree_macro_boxes [list [expr {[$box xMin] / $::dbu_per_um - $::tree_halo}] \
            [expr {[$box yMin] / $::dbu_per_um - $::tree_halo}] [expr {[$box xMax] / $::dbu_per_um + $::tree_halo}] \
            [expr {[$box yMax] / $::dbu_per_um + $::tree_halo}]]
    }
    set ::tree_rows {}
    foreach box [lsort -real -index 1 $::tree_macro_boxes] {
        lassign $box left bottom right top
        if {[llength $::tree_rows] && $bottom <= [lindex $::tree_rows end 1]} {
            lset ::tree_rows end 1 [expr {max([lindex $::tree_rows end 1], $top)}]
        } else {
            lappend ::tree_rows [list $bottom $top]
        }
    }
    set ::tree_cells {}
    if {![info exists ::tree_bypass_index]} { set ::tree_bypass_index 0 }
}
