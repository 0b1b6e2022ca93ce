# Clock nets from the clk and hclk ports through buffers, inverters and clock
# gates, as {net leaf}: a leaf net drives a register or SRAM clock pin, and
# every other clock net is a trunk.
proc clock_nets {block} {
    set found {}
    set frontier {}
    foreach port {clk hclk} { lappend frontier [[$block findBTerm $port] getNet] }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $found $net]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [string match sky130_fd_sc_hd__*df* $master]} {
                set leaf 1
            } elseif {[regexp {__(clk)?(buf|inv|dlybuf)|dlclkp} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
                }
            }
        }
        dict set found $net $leaf
    }
    return $found
}

# Master and place of every cell, to find what a repair changed.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Nets on cells that were added, resized or moved since the given places lose
# their wires, so that the router takes them up again from their new guides.
proc free_changed_nets {block before} {
    set touched {}
    dict for {name place} [cell_places $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set touched $net 1 }
        }
    }
    foreach net [dict keys $touched] { odb::dbWire_destroy [$net getWire] }
    return [dict size $touched]
}

# Every trunk net gets the clock_trunk rule. The clock range of
# set_routing_layers misses trunks that reach a register through later
# buffers, so the trunk names go to the trunk_routing hook, which holds each
# to the trunk layers where the router can. Returns the number of trunks.
proc hold_trunks {block} {
    set ::trunk_nets {}
    dict for {net leaf} [clock_nets $block] {
        if {$leaf} continue
        if {[$net getNonDefaultRule] eq "NULL"} { assign_ndr -ndr clock_trunk -net [$net getName] }
        lappend ::trunk_nets [$net getName]
    }
    flow_hook trunk_routing
    return [llength $::trunk_nets]
}

# GUARDS
# Guards (flow/trunk_guards.py) are computed from the database as it stands,
# written as DEF; remove_guards takes a list of them away again.
proc make_guards {kind list {nets {}} {extra {}}} {
    set def $::build/6_guards_$kind.def
    write_def $def
    set args [list --def $def --lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) \
        --settings flow/settings.tcl --kind $kind --tcl $::build/6_guards_$kind.tcl --list $list {*}$extra]
    if {[llength $nets]} {
        set handle [open $::build/6_guards_$kind.nets w]
        puts $handle [join $nets \n]
        close $handle
        lappend args --nets $::build/6_guards_$kind.nets
    }
    puts [exec $::env(PYTHON) flow/trunk_guards.py {*}$args]
    source $::build/6_guards_$kind.tcl
    file delete $def
    puts "route: [llength [set ::$list]] $kind guards"
}
proc remove_guards {list} {
    foreach obstruction [set ::$list] { odb::dbObstruction_destroy $obstruction }
    puts "route: [llength [set ::$list]] guards taken away"
    set ::$list {}
}


# PORT NETS AND ANTENNAS
# A port net that holds only its buffer is held (dont_touch), and the router
# leaves the antenna violations of held nets as they are, apart from bridges
# (ANT-9406); 13 such nets failed sign-off's antenna check in run R32, with
# up to 150 um of met4 to a buffer that legalization had moved away from its
# pin. The hold is lifted from the signal port nets and the reset trees'
# nets while antennas are repaired with diodes, so that they can take one,
# and put back after; the clock ports' nets, which are fixed trunks, stay
# held.
source flow/reset_tree.tcl
proc free_port_nets {block} {
    set clock [clock_nets $block]
    set freed {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [dict exists $clock $net] || ![$net isDoNotTouch]} continue
        $net setDoNotTouch 0
        lappend freed $net
    }
    foreach net [dict keys [reset_tree_nets $block]] {
        if {![$net isDoNotTouch]} continue
        $net setDoNotTouch 0
        lappend freed $net
    }
    return $freed
}
proc hold_port_nets {nets} {
    foreach net $nets { $net setDoNotTouch 1 }
}


# REGIONS
# The placers keep a cell of no group out of every region, as a fence, so the
# cells that the repairs and the tree builder put inside a region were moved
# out to its edges. In run R39, 607 such cells stood in bands along the host
# pocket's north and east edges after the clock stage and none inside it:
# every cell of the hclk tree was among them, its leaves up to 160 um from
# their registers, and its trunks met at the pocket's north-east corner,
# where 318 of the first global route's 341 tracks of overflow lay. Before
# each legalization, a movable cell of no group that stands inside a region
# joins that region's group, so that it is legalized where it was put.
proc adopt_region_cells {block} {
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    return $adopted
}

# Legalization, after the cells that stand in a region have joined it.
proc legalize {args} {
    puts "legalize: [adopt_region_cells [ord::get_db_block]] cells joined the group of the region they stand in"
    detailed_placement {*}$args
}
