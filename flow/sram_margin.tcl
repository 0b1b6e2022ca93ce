foreach name {GRADE CORNER VIEW LAYOUT CELL_LIB SRAM_LIB SRAM SDC_FILE SPEF_FILE SRAM_DERATE PATH_COUNT DERATE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sram margin: $name is not set"
        exit 1
    }
}
set tag "$::env(GRADE) $::env(CORNER) $::env(VIEW)"

# DESIGN AND LIBRARIES
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(LAYOUT)

# PARASITICS AND CONSTRAINTS
# As in the clocks check, the parasitics go in ahead of the constraints,
# whose port budgets follow the tree's mean arrival, and again afterwards
# for the loads that the constraints set.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)
puts "parasitics $::env(SPEF_FILE)"
report_parasitic_annotation

# DERATES
# The timer's own record of the derates is read back, since a derate of
# exactly 1 is left out of it and counts as 1.
write_sdc -no_timestamp -digits 6 $::env(DERATE_SDC)
set handle [open $::env(DERATE_SDC)]
set design {early 1.0 late 1.0}
set sram {}
foreach line [split [read $handle] \n] {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> words]} continue
    if {![regexp -- {-(early|late)\M} $words -> side] || ![regexp {\s(\d+(\.\d+)?)\s*(\[.*)?$} $words -> value]} {
        puts "sram margin: cannot read the derate '$line'"
        exit 1
    }
    set cell_delay [regexp -- {-cell_delay\M} $words]
    if {[string match "*get_lib_cells*$::env(SRAM)*" $words]} {
        if {$cell_delay} { dict set sram $side $value }
    } elseif {![string match {*\[get_*} $words] && ($cell_delay || ![regexp -- {-(net_delay|cell_check)\M} $words])} {
        dict set design $side $value
    }
}
close $handle
set sram_cells [get_lib_cells */$::env(SRAM)]
if {[llength $sram_cells] != 1} {
    puts "sram margin: [llength $sram_cells] library cells named $::env(SRAM)"
    exit 1
}

# The scaled view stands for the corner, so the SRAM takes the cells' own
# derate in place of the doubled one of the typical view.
if {$::env(SRAM_DERATE) eq "cells"} {
    set_timing_derate -early -cell_delay [dict get $design early] $sram_cells
    set_timing_derate -late -cell_delay [dict get $design late] $sram_cells
    set sram $design
} elseif {$::env(SRAM_DERATE) ne "sdc"} {
    puts "sram margin: SRAM_DERATE must be sdc or cells"
    exit 1
}
foreach side {early late} {
    if {![dict exists $sram $side]} { dict set sram $side [dict get $design $side] }
}
puts [format "derate cells early %s late %s" [dict get $design early] [dict get $design late]]
puts [format "derate sram early %s late %s" [dict get $sram early] [dict get $sram late]]

# SRAM PINS
set srams [get_cells -filter "ref_name == $::env(SRAM)"]
if {![llength $srams]} {
    puts "sram margin: no instance of $::env(SRAM)"
    exit 1
}
puts "srams [llength $srams] [get_full_name [get_lib_cells -of_objects [lindex $srams 0]]]"
set inputs {}
set outputs {}
set clock_pins {}
foreach pin [get_pins -of_objects $srams] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[get_property [$pin liberty_port] is_register_clock]} {
        lappend clock_pins $pin
        puts [format "pin clock %s %.6f %.6f %.6f %.6f %.6f %.6f %.6f %.6f" $name \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
            [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
    } elseif {$direction eq "input"} {
        lappend inputs $pin
        puts [format "pin input %s %.6f %.6f %.6f %.6f" $name \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
            [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
    } elseif {$direction eq "output"} {
        lappend outputs $pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        puts [format "pin output %s %.6f" $name [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]]
    }
}
if {![llength $clock_pins] || ![llength $inputs] || ![llength $outputs]} {
    puts "sram margin: the SRAM pins were not found ([llength $clock_pins] clock, [llength $inputs] input, [llength $outputs] output)"
    exit 1
}

# WHOLE BLOCK
puts [format "worst setup %.6f hold %.6f" [sta::worst_slack -max] [sta::worst_slack -min]]

# PATHS AT THE SRAMS
# A path from an SRAM starts at its output pin. The pin ahead of it in the
# full path is the SRAM clock pin that launched it.
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $outputs -group_path_count $::env(PATH_COUNT) \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$::env(PATH_COUNT) - 1}]] {
        set path [$end path]
        set first [lindex [get_property $end points] 0]
        set out [get_full_name [$first pin]]
        set pins [lmap pin [$path pins] { get_full_name $pin }]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $out] + 1}]]
        puts [format "path from %s %.6f %s %s %s %s %.6f %s" $check [expr {[$end slack] * 1e9}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            $out [$first edge] [expr {[$first arrival] * 1e9}] $clock_pin]
    }
    set ends [find_timing_paths -path_delay $side -to $inputs -group_path_count $::env(PATH_COUNT) \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$::env(PATH_COUNT) - 1}]] {
        puts [format "path into %s %.6f %s %s %s %.6f" $check [expr {[$end slack] * 1e9}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [$end end_transition] [expr {[$end margin] * 1e9}]]
    }
}
report_checks -path_delay max -through $outputs -format full_clock_expanded -digits 4
report_checks -path_delay max -to $inputs -format full_clock_expanded -digits 4
report_checks -path_delay min -through $outputs -format full_clock_expanded -digits 4
report_checks -path_delay min -to $inputs -format full_clock_expanded -digits 4
puts "done $tag"
