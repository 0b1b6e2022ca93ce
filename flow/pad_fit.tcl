foreach name {DEF_FILE CELL_LIB SRAM_LIB SDC_FILE TECH_LEF CELL_LEF SRAM_LEF SPEF_FILE OUT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "pad fit: $name is not set"
        exit 1
    }
}
foreach name {DEF_FILE CELL_LIB SRAM_LIB SDC_FILE TECH_LEF CELL_LEF SRAM_LEF SPEF_FILE} {
    if {![file readable $::env($name)]} {
        puts "pad fit: $name $::env($name) is missing"
        exit 1
    }
}
source flow/settings.tcl

# DESIGN AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF_FILE)

# PARASITICS AND CONSTRAINTS
# Read before and after the constraints, as flow/check_clocks.tcl does: the
# port budgets follow the tree's mean arrival.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)

# CLOCK PATHS
# A delay cell is a master of tree_pad_cells under the name that the balance
# gives it (clk_trim2_14, or clk_pad_3 from a balance at placement). The hold
# repair takes the same masters for its own buffers, so the master alone
# would count those too.
set pad_masters [dict keys $tree_pad_cells]
set pad_pattern {^clk_(trim[0-9]+|pad)_[0-9]+$}
set tree_pattern {__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf|clkdlyinv)}

proc driver_of {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}

# Each net of a clock path maps to {pad_ns pads from_port}, for the edge
# that the registers below need there, so paths share their upper nets.
set path_cache {}
set clock_drivers {}
proc path_above {pin edge} {
    global path_cache clock_drivers pad_masters pad_pattern tree_pattern
    set walked {}
    set found {0.0 0 0}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set key "[get_full_name $net] $edge"
        if {[dict exists $path_cache $key]} {
            set found [dict get $path_cache $key]
            break
        }
        set driver [driver_of $net]
        lappend walked [list $key 0.0]
        if {$driver eq ""} {
            set from_port [expr {[llength [get_ports -quiet -of_objects $net]] > 0}]
            set found [list 0.0 0 $from_port]
            break
        }
        dict set clock_drivers [get_full_name $driver] 1
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set input ""
        if {[regexp {__s?dlclkp} $master]} {
            set input [get_pins -quiet [get_full_name $cell]/CLK]
        } elseif {[regexp $tree_pattern $master]} {
            foreach other [get_pins -of_objects $cell] {
                if {[get_property $other direction] eq "input"} { set input $other }
            }
        }
        if {$input eq ""} break
        set out_time [get_property $driver arrival_max_$edge]
        if {[regexp {inv} $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
        if {$master in $pad_masters && [regexp $pad_pattern [get_full_name $cell]]} {
            set in_time [get_property $input arrival_max_$edge]
            lset walked end 1 [expr {$out_time - $in_time}]
        }
        set pin $input
    }

    # Fill the cache from the top down.
    lassign $found pad_ns pads from_port
    foreach step [lreverse $walked] {
        lassign $step key delay
        if {$delay > 0.0} {
            set pad_ns [expr {$pad_ns + $delay}]
            incr pads
        }
        dict set path_cache $key [list $pad_ns $pads $from_port]
    }
    return [list $pad_ns $pads $from_port]
}

# REGISTERS OF CLK
# Rising-edge flops, and the clock pins of the SRAMs, which take their inputs
# on the rising edge. Clock gates are part of the tree, not its sinks.
set rising {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] { dict set rising [get_full_name $pin] 1 }
set rows {}
set counts {flop 0 sram 0 left 0}
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "sram" : "flop"}]
    if {$kind eq "flop" && ![dict exists $rising $name]} {
        puts "pad fit: $name is not a rising-edge flop, left out"
        dict incr counts left
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lassign [path_above $pin rise] pad_ns pads from_port
    if {!$from_port || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "pad fit: $name is not reached from the clk port, left out"
        dict incr counts left
        continue
    }
    set leaf [get_full_name [get_cells -of_objects [driver_of [get_nets -of_objects $pin]]]]
    lappend rows [format "%s %s %.4f %.4f %d %s" $name $kind $arrival $pad_ns $pads $leaf]
    dict incr counts $kind
}

# UNANNOTATED CLOCK NETS
# A clock net that the SPEF leaves out would be timed without its wire, so
# the run stops on it.
close [file tempfile listing /tmp/pad_fit_unannotated]
report_parasitic_annotation -report_unannotated > $listing
set bare {}
set handle [open $listing]
foreach line [split [read $handle] \n] { dict set bare [string map {\\ {}} [string trim $line]] 1 }
close $handle
file delete $listing
set missing {}
foreach driver [list clk {*}[dict keys $clock_drivers]] {
    if {[dict exists $bare [string map {\\ {}} $driver]]} { lappend missing $driver }
}
if {[llength $missing]} {
    puts "pad fit: [llength $missing] clock nets have no parasitics, driven from [lrange $missing 0 4]"
    exit 1
}

# TABLE
set out [open $::env(OUT_FILE).tmp w]
puts $out "# pin kind arrival_ns pad_ns pads leaf"
puts $out "# $::env(DEF_FILE) with $::env(SPEF_FILE) at [file tail $::env(CELL_LIB)]"
puts $out [join $rows \n]
close $out
file rename -force $::env(OUT_FILE).tmp $::env(OUT_FILE)
puts "pad fit: [dict get $counts flop] flop and [dict get $counts sram] SRAM clock pins of clk on\
    [dict size $clock_drivers] clock nets into $::env(OUT_FILE), [dict get $counts left] pins left out"
