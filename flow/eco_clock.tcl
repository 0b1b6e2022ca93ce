# CLOCK TREE OF THE ROUTED DATABASE
# Procedures of the ECO stage that read the fixed tree of release 1.1 and
# hang new sinks on it.

# The clock input of a tree cell or gate.
proc clock_input {inst} {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} { return $pin }
    return [input_pin $inst]
}

# Tree cells from inst up to the port, inst first, and the port's name.
proc clock_path {inst} {
    set path {}
    while {$inst ne "NULL"} {
        lappend path $inst
        set net [[clock_input $inst] getNet]
        if {$net eq "NULL"} break
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list $path [[lindex $bterms 0] getName]] }
        set inst [driver_of $net]
    }
    return [list $path {}]
}

proc is_gate {inst} { regexp $::tree_gate_pattern [[$inst getMaster] getName] }

proc timer_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [timer_pin $iterm] arrival_max_rise
}

proc point_of {iterm} {
    lassign [tree_item $iterm] pin x y
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Shapes of a net's wire as {layer x0 y0 x1 y1}, in database units.
proc wire_shapes {net {layers {}}} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[llength $layers] && $layer ni $layers} continue
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $shapes
}

# The point of a net's wire on the given layers nearest to (x, y), in um.
proc nearest_wire_point {net x y layers} {
    set best {}
    set best_distance 1e18
    foreach shape [wire_shapes $net $layers] {
        lassign $shape layer x0 y0 x1 y1
        set px [expr {min(max($x * $::dbu, $x0), $x1)}]
        set py [expr {min(max($y * $::dbu, $y0), $y1)}]
        set gap [expr {abs($px - $x * $::dbu) + abs($py - $y * $::dbu)}]
        if {$gap < $best_distance} {
            set best_distance $gap
            set best [list [expr {double($px) / $::dbu}] [expr {double($py) / $::dbu}] \
                [expr {$x1 - $x0 >= $y1 - $y0 ? "horizontal" : "vertical"}]]
        }
    }
    return $best
}

# THE TREE AS IT STANDS
# Arrivals on the session's own extraction: the latest and earliest
# register of the port, the cells on the latest one's clock path, the nets
# of the top tree that feed gates or stand-ins with their arrival, and the
# free-running leaves with their latest arrival. The delays of a gate and
# of a leaf are read off the existing ones.
proc tree_survey {port} {
    set block [ord::get_db_block]
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -rise_clock $port -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set late [get_property $pin arrival_max_rise]
        if {$late > $latest} { set latest $late; set latest_pin $pin }
        if {$late < $earliest} { set earliest $late }
    }
    set register [sta::sta_to_db_pin $latest_pin]
    set leaf [driver_of [$register getNet]]
    set bank [driver_of [[input_pin $leaf] getNet]]
    lassign [clock_path $leaf] path root
    set survey [dict create latest $latest earliest $earliest register [[$register getInst] getName] \
        leaf [$leaf getName] bank [$bank getName]]
    # No new load goes on the latest register's leaf or bank driver, and no
    # new gate on any net of its path, which would make it later still.
    set barred {}
    foreach inst $path { dict set barred [[output_pin $inst] getNet] 1 }
    dict set survey barred $barred
    dict set survey closed [list [[output_pin $leaf] getNet] [[output_pin $bank] getNet]]

    set gate_delays {}
    set bank_delays {}
    set leaf_delays {}
    set trunks {}
    set leaves {}
    dict for {net leaf_net} [clock_nets $block] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [clock_path $driver] path root
        if {$root ne $port} continue
        set gated 0
        set inversions 0
        foreach inst $path {
            if {[is_gate $inst]} { incr gated }
            if {[string match *inv* [[$inst getMaster] getName]]} { incr inversions }
        }
        if {[is_gate $driver]} {
            lappend gate_delays [expr {[arrival [output_pin $driver]] - [arrival [$driver findITerm CLK]]}]
        }
        if {[string match ${port}_L1_* [$driver getName]]} {
            lappend bank_delays [expr {[arrival [output_pin $driver]] - [arrival [input_pin $driver]]}]
        }
        if {$leaf_net} {
            set sinks {}
            set late -1e9
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend sinks [tree_item $iterm]
                set late [expr {max($late, [arrival $iterm])}]
            }
            if {[[$driver getMaster] getName] eq $::tree_leaf_cell} {
                lappend leaf_delays [expr {$late - [arrival [input_pin $driver]]}]
            }
            if {![dict exists $barred $net]} {
                set gate {}
                foreach inst $path { if {[is_gate $inst]} { set gate [$inst getName]; break } }
                lappend leaves [list $net [llength $sinks] $late [centroid $sinks] $gate]
            }
            continue
        }
        if {![string match ${port}_top_* [$driver getName]]} continue
        if {$inversions % 2 || [dict exists $barred $net]} continue
        set feeds 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_gate $load] || [string match ${port}_free_* [$load getName]]} { incr feeds }
        }
        if {$feeds} { lappend trunks [list $net [arrival [output_pin $driver]]] }
    }
    set mean_gate [expr {[tcl::mathop::+ {*}$gate_delays] / [llength $gate_delays]}]
    set mean_leaf [expr {[tcl::mathop::+ {*}$leaf_delays] / [llength $leaf_delays]}]
    set mean_bank [expr {[tcl::mathop::+ {*}$bank_delays] / [llength $bank_delays]}]
    dict set survey gate_delay $mean_gate
    dict set survey bank_delay $mean_bank
    dict set survey leaf_delay $mean_leaf
    dict set survey trunks $trunks
    dict set survey leaves $leaves
    return $survey
}
