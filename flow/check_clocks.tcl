foreach name {CORNER MODE DEF_FILE CELL_LIB SRAM_LIB SDC_FILE TECH_LEF CELL_LEF SRAM_LEF SPEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clocks: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)

# DESIGN AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF_FILE)

# PARASITICS AND CONSTRAINTS
# The port budgets follow the tree's mean arrival, so the parasitics go in
# ahead of the constraints. They are read again afterwards, because a load
# set after the first arrival was asked for reaches the timer only then.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)
puts "parasitics $::env(SPEF_FILE)"

# CLOCK TREE NETS
# The tree is followed from the clock ports through buffers, inverters and
# the clock input of each clock gate.
set block [ord::get_db_block]
set frontier {}
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "clocks: no port $port"
        exit 1
    }
    lappend frontier [$bterm getNet]
}
set tree_nets {}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $tree_nets $net]} continue
    dict set tree_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [[$iterm getMTerm] getName]
        if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf|clkdlyinv)} $master]
            || ([regexp {__s?dlclkp} $master] && $input eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
            }
        }
    }
}

# A tree net that the file leaves out would be timed without its wire, so
# the check stops on it.
close [file tempfile listing /tmp/clocks_unannotated]
report_parasitic_annotation -report_unannotated > $listing
set bare {}
set handle [open $listing]
foreach line [split [read $handle] \n] { dict set bare [string map {\\ {}} [string trim $line]] 1 }
close $handle
file delete $listing
set missing {}
foreach port {clk hclk} {
    if {[dict exists $bare $port]} { lappend missing $port }
}
foreach net [dict keys $tree_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $bare [string map {\\ {}} [$iterm getName]]]} {
            lappend missing [$net getName]
        }
    }
}
if {[llength $missing]} {
    puts "clocks: [llength $missing] clock tree nets have no parasitics: [lrange $missing 0 4]"
    exit 1
}

# INSERTION DELAY AND SKEW
# A sink is a rising-edge register, neither an SRAM nor a clock gate. The
# latest late arrival, with the SDC's derates, is the insertion delay held to
# the limit. Midway between the early and the late arrival is the latency
# that sign-off averages into its mean and spreads into its skew.
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set latest -1e9
    set earliest 1e9
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
            puts "clocks: no arrival at [get_full_name $pin]"
            exit 1
        }
        incr count
        set middle [expr {($early + $late) / 2.0}]
        set sum [expr {$sum + $middle}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        puts "clocks: no register on $name"
        exit 1
    }
    puts [format "latency %s %s %s registers %d max %.4f min %.4f skew %.4f latest %s earliest %s mean %.4f spread %.4f" \
        $corner $mode $name $count $latest $earliest [expr {$latest - $earliest}] $latest_pin $earliest_pin \
        [expr {$sum / $count}] [expr {$high - $low}]]

    # SRAM clock pins are no sinks of the tree; their late arrivals are
    # listed for the hold and setup paths that meet there.
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals]} {
        puts [format "macros %s %s %s pins %d max %.4f min %.4f" $corner $mode $name [llength $arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
    }
}

# SLACK
# Worst of all path groups, recovery and removal included.
puts [format "slack %s %s setup %.4f hold %.4f" $corner $mode [sta::worst_slack -max] [sta::worst_slack -min]]

# RESET TREES
# A tree's ends are the asynchronous set and reset pins below its
# synchronizer's release flop, through buffers, delay cells and the bypass
# multiplexer, and their worst recovery and removal slacks are given.
foreach {tree sync} {core u_core_reset fabric u_fabric_reset} {
    set flop_net [$block findNet $sync.second]
    if {$flop_net eq "NULL"} {
        puts "clocks: no net $sync.second"
        exit 1
    }
    set frontier [list $flop_net]
    set ends {}
    set nets 0
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        incr nets
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set input [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|bufbuf|clkbuf)_|__(dlygate|dlymetal|clkdlybuf)[0-9a-z]*_} $master] || ([regexp {__mux2_} $master] && $input in {A0 A1})} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
                }
            } elseif {$input in {RESET_B SET_B}} {
                lappend ends [get_pins "[$inst getName]/$input"]
            }
        }
    }
    if {![llength $ends]} {
        puts "clocks: no reset pin below $sync"
        exit 1
    }
    # In shift mode test_mode selects the bypass, so no release is timed.
    # A path end is read before the next search, which frees it.
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -to $ends -group_path_count 1]
        if {[llength $paths]} { lappend slacks [get_property [lindex $paths 0] slack] }
    }
    if {[llength $slacks] < 2} {
        puts [format "reset %s %s %s nets %d ends %d untimed" $corner $mode $tree $nets [llength $ends]]
        continue
    }
    lassign $slacks recovery removal

    # The release is the rising edge; the tree's delay counts from the
    # synchronizer's clock pin, so clock-to-output and the bypass are in it.
    foreach iterm [$flop_net getITerms] {
        if {[$iterm isOutputSignal]} { set clock_pin [get_pins "[[$iterm getInst] getName]/CLK"] }
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $ends { get_property $pin arrival_max_rise }]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $ends { get_property $pin arrival_min_rise }]]
    set latest [expr {$latest - [get_property $clock_pin arrival_max_rise]}]
    set earliest [expr {$earliest - [get_property $clock_pin arrival_min_rise]}]
    puts [format "reset %s %s %s nets %d ends %d recovery %.4f removal %.4f latest %.4f earliest %.4f" \
        $corner $mode $tree $nets [llength $ends] $recovery $removal $latest $earliest]
}

# CLOCK TREE PINS
set worst 0.0
set worst_pin none
set count 0
foreach port {clk hclk} {
    set slew [get_property [get_ports $port] slew_max]
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $port
    }
}
foreach net [dict keys $tree_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "clocks: the timer has no pin $name"
            exit 1
        }
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
puts [format "slew %s %s nets %d pins %d worst %.4f at %s" $corner $mode [dict size $tree_nets] $count $worst $worst_pin]
puts "done $corner $mode"
