foreach name {CORNER MODE DEF_FILE CELL_LIB SRAM_LIB SDC_FILE TECH_LEF CELL_LEF SRAM_LEF} {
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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    puts "parasitics read $::env(SPEF_FILE)"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    puts "parasitics extracted with $::env(RCX_RULES)"
}

# INSERTION DELAY AND SKEW
# Arrivals are the late ones of the rising edge, with the SDC's derates.
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set latest -1e9
    set earliest 1e9
    set count 0
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "clocks: no arrival at [get_full_name $pin]"
            exit 1
        }
        incr count
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        puts "clocks: no register on $name"
        exit 1
    }
    puts [format "latency %s %s %s registers %d max %.4f min %.4f skew %.4f latest %s earliest %s" \
        $corner $mode $name $count $latest $earliest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
}

# CLOCK TREE PINS
# The tree is followed from the clock ports through buffers, inverters and
# the clock input of each clock gate; every pin on a net found so is read.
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
