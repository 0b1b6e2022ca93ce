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
# pin. The hold is lifted from the signal port nets while antennas are
# repaired, so that they can take a diode, and put back after; the clock
# ports' nets, which are fixed trunks, stay held.
proc free_port_nets {block} {
    set clock [clock_nets $block]
    set freed {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [dict exists $clock $net] || ![$net isDoNotTouch]} continue
        $net setDoNotTouch 0
        lappend freed $net
    }
    return $freed
}
proc hold_port_nets {nets} {
    foreach net $nets { $net setDoNotTouch 1 }
}
