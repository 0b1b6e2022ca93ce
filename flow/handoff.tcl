source flow/settings.tcl
set step $::env(HANDOFF_STEP)
set ::clock_tree_built 1
source flow/hooks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# ABSTRACT AND NETLIST
if {$step eq "design"} {
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lef $::env(HANDOFF_LEF)
    write_abstract_lef -bloat_occupied_layers $lef

    # RESERVED TRACKS
    # The writer closes met4 over the whole die. Each reserved track that
    # passes no SRAM is opened again, as wide as a wire on it with the
    # clearance that the block keeps. The strips between the tracks carry the
    # layer's minimum width as their rule width, since the block's met4 there
    # is narrow and a wide strip would ask the chip for wide-metal spacing.
    set die [$block getDieArea]
    set x_low [expr {[$die xMin] / double($dbu)}]
    set x_high [expr {[$die xMax] / double($dbu)}]
    set y_low [expr {[$die yMin] / double($dbu)}]
    set y_high [expr {[$die yMax] / double($dbu)}]
    set layer [[$block getTech] findLayer $reserved_layer]
    set rule_width [expr {[$layer getWidth] / double($dbu)}]

    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    set bands [lsort -unique -real -index 0 $bands]
    set half [expr {$reserved_width / 2}]
    set open {}
    for {set centre [expr {$x_low + $reserved_offset}]} {$centre + $half <= $x_high + 1e-6} \
        {set centre [expr {$centre + $reserved_pitch}]} {
        set crossed 0
        foreach band $bands {
            lassign $band low high
            if {$centre + $half > $low && $centre - $half < $high} { set crossed 1 }
        }
        if {!$crossed} {
            lappend open [list [expr {$centre - $half - $reserved_clearance}] [expr {$centre + $half + $reserved_clearance}]]
        }
    }

    set text "    LAYER $reserved_layer DESIGNRULEWIDTH [format %.3f $rule_width] ;\n"
    set cursor $x_low
    foreach gap [concat $open [list [list $x_high $x_high]]] {
        lassign $gap low high
        if {$low - $cursor >= $rule_width} {
            append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" $cursor $y_low $low $y_high]
        }
        set cursor $high
    }
    append text "    LAYER $reserved_layer ;\n"
    foreach band $bands {
        lassign $band low high
        append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" $low $y_low $high $y_high]
    }

    set handle [open $lef]
    set abstract [read $handle]
    close $handle
    set obs [string first "\n  OBS\n" $abstract]
    if {$obs < 0 || ![regexp -indices -start $obs "\n    LAYER $reserved_layer ;\n(\[ \t\]+RECT\[^\n\]*\n)+" $abstract found]} {
        error "handoff: the abstract has no $reserved_layer obstruction to open"
    }
    set abstract [string replace $abstract [expr {[lindex $found 0] + 1}] [lindex $found 1] $text]
    set handle [open $lef w]
    puts -nonewline $handle $abstract
    close $handle
    puts [format "handoff: %d reserved tracks left open on %s, %d SRAM x ranges closed" \
        [llength $open] $reserved_layer [llength $bands]]

    # NETLIST
    write_verilog -remove_cells $handoff_netlist_skip $::env(HANDOFF_NETLIST)
    exit
}

# CONSTRAINTS
# A mode is written as the timer reads it on the routed block at the slow
# corner, so that the file stands alone: helpers and variables are resolved
# and the port budgets name the register nearest the mean clock arrival.
if {$step eq "mode"} {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -digits 4 $::env(HANDOFF_OUT)
    exit
}

# TIMING VIEW
# One corner's Liberty only. With several corners loaded the fast view took
# the slow clock-to-output, which hides hold misses at the top.
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
if {[llength [get_libs *]] != 2} {
    error "handoff: [llength [get_libs *]] libraries loaded, where a view takes one corner's cells and the SRAM"
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
