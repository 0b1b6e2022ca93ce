foreach name {DEF_FILE TECH_LEF CELL_LEF SRAM_LEF CELL_LIB SRAM_LIB SDC_FILE SPEF_FILE GRADE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "current: $name is not set"
        exit 1
    }
}
set grade $::env(GRADE)

# DESIGN AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF_FILE)

# PARASITICS AND CONSTRAINTS
# The constraints place the port budgets at the tree's mean arrival, so the
# parasitics are read before them and again after them, as for the clocks
# check.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

foreach clock {clk hclk} {
    puts [format "period %s %s %.4f" $grade $clock [get_property [get_clocks $clock] period]]
}

# The shortest edge of the four slews is taken, since a shorter pulse
# carries the same charge at a higher current.
proc shortest_edge {pin} {
    set edges {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
            puts "current: no $property at [get_full_name $pin]"
            exit 1
        }
        lappend edges $slew
    }
    return [tcl::mathfunc::min {*}$edges]
}

# Each net is given with its driver, the driver's edge and every pin with
# its Liberty capacitance. A port is named by itself and has no load.
proc list_net {kind clock net} {
    set name [$net getName]
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [get_ports [$bterm getName]]
            set master port
        }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            puts "current: the timer has no pin $pin_name"
            exit 1
        }
        if {[$iterm isOutputSignal]} {
            set driver $pin
            set master [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            set port [$pin liberty_port]
            if {$port eq "NULL" || $port eq ""} {
                puts "current: no Liberty pin for $pin_name"
                exit 1
            }
            lappend loads [list $pin_name [get_property $port capacitance]]
        }
    }
    if {$driver eq ""} {
        puts "current: net $name has no driver"
        exit 1
    }
    puts [format "net %s %s %s %s %s %.5f" $kind $clock $name [get_full_name $driver] $master [shortest_edge $driver]]
    foreach load $loads {
        puts [format "load %s %s %.6f" $name {*}$load]
    }
}

# CLOCK TREES
# Each tree is followed from its port through buffers, inverters and the
# clock input of each clock gate.
set block [ord::get_db_block]
set tree_count 0
foreach clock {clk hclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        puts "current: no port $clock"
        exit 1
    }
    set frontier [list [$bterm getNet]]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        list_net tree $clock $net
        incr tree_count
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
}

# RESET TREES
set reset_count 0
foreach net [$block getNets] {
    if {[regexp {^(core|fabric)_reset_} [$net getName]]} {
        list_net reset none $net
        incr reset_count
    }
}
if {$reset_count == 0} {
    puts "current: no core_reset_* or fabric_reset_* net"
    exit 1
}
puts "done $grade tree $tree_count reset $reset_count"
