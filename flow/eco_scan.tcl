# SCAN CHAINS OF THE ROUTED DATABASE
# The chains are read from the listing of the stitching script, in order
# from scan_in to scan_out, and checked against the database.

proc read_chains {path removed} {
    set block [ord::get_db_block]
    set chains [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^([0-9]+) (\S+)$} $line -> index name]} { error "scan: cannot read '$line' in $path" }
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            if {[dict exists $removed $name]} continue
            error "scan: $name of chain $index is not in the database"
        }
        dict lappend chains $index $flop
    }
    close $handle
    dict for {index chain} $chains {
        foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
            if {[scan_source $flop] ne $previous} {
                error "scan: [$flop getName] of chain $index does not follow [$previous getName]"
            }
        }
    }
    return $chains
}

# The flop whose output reaches a flop's scan input, through the buffers
# and inverter pairs that repairs put on the way.
proc scan_source {flop} {
    set net [[$flop findITerm SCD] getNet]
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        if {[$driver findITerm SCD] ne "NULL"} { return [expr {$inversions % 2 ? "NULL" : $driver}] }
        set master [[$driver getMaster] getName]
        if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)} $master]} { return NULL }
        if {[string match *inv* $master]} { incr inversions }
        set net [[input_pin $driver] getNet]
    }
    return NULL
}

proc scan_output {flop} {
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $output connect $net
    }
    return [$output getNet]
}

# A path through the flops, each next one the nearest left.
proc nearest_path {flops} {
    set items [lmap flop $flops { list $flop {*}[centre $flop] }]
    set items [lsort -integer -index 2 [lsort -integer -index 1 $items]]
    set path [list [lindex $items 0]]
    set left [lrange $items 1 end]
    while {[llength $left]} {
        lassign [lindex $path end] flop x y
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] other other_x other_y
            set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$gap < $best_distance} { set best_distance $gap; set best $index }
        }
        lappend path [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return [lmap item $path { lindex $item 0 }]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splices the flops into the chain ahead of the member where the detour is
# shortest. The chain's first member may be passed, its last never, so
# that every chain keeps the end that the stitching gave it.
proc splice_chain {chain flops} {
    set path [nearest_path $flops]
    set best {}
    set best_cost 1e18
    foreach order [list $path [lreverse $path]] {
        set head [centre [lindex $order 0]]
        set tail [centre [lindex $order end]]
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set before [centre [lindex $chain $index-1]]
            set after [centre [lindex $chain $index]]
            set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
            if {$cost < $best_cost} { set best_cost $cost; set best [list $index $order] }
        }
    }
    lassign $best index order
    set next [lindex $chain $index]
    set previous [[$next findITerm SCD] getNet]
    foreach flop $order {
        attach [$flop findITerm SCD] $previous
        set previous [scan_output $flop]
    }
    attach [$next findITerm SCD] $previous
    return [concat [lrange $chain 0 $index-1] $order [lrange $chain $index end]]
}

# New flops of each domain are cut into slabs by x, one for each chain of
# that domain, which lie side by side as slabs too.
proc stitch_new_flops {chains flops domain_of domains} {
    foreach {port indices} $domains {
        set members [lsort -integer -index 1 [lmap flop $flops {
            if {[dict get $domain_of [$flop getName]] ne $port} continue
            list $flop {*}[centre $flop]
        }]]
        set total [llength $members]
        set count [llength $indices]
        set ordered [lsort -real -index 1 [lmap index $indices {
            set xs [lmap flop [dict get $chains $index] { lindex [centre $flop] 0 }]
            list $index [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        }]]
        for {set slab 0} {$slab < $count} {incr slab} {
            set group [lmap entry [lrange $members [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]] {
                lindex $entry 0
            }]
            if {![llength $group]} continue
            set index [lindex $ordered $slab 0]
            dict set chains $index [splice_chain [dict get $chains $index] $group]
            puts "eco: [llength $group] new $port flops into chain $index, now [llength [dict get $chains $index]] flops"
        }
    }
    return $chains
}

proc write_chains {chains path} {
    set handle [open $path w]
    foreach index [lsort -integer [dict keys $chains]] {
        foreach flop [dict get $chains $index] { puts $handle "$index [$flop getName]" }
    }
    close $handle
}
