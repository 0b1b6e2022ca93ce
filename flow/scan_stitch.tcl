# Chains are stitched by location after the first global placement: chains
# 0 to 6 take the clk flops and chain 7 the hclk flops, so no chain crosses a
# domain and none needs a lockup latch. The written list of chains feeds the
# floorplan check.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {none {}}
}

# The clock port that a flop's clock pin traces back to, through clock
# gates, buffers and inverters.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "cell"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan: the clock of [$flop getName] traces to no clock port"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain_of {}
foreach flop $flops { dict set domain_of $flop [clock_root $flop] }

# A flop is taken for the first stage of a synchronizer where a flop of the
# other domain or a constant (a reset synchronizer) reaches its data input
# through a few gates. A chain must not end there, or the scan output would
# carry a metastable value.
proc first_stage {flop domain_of} {
    set domain [dict get $domain_of $flop]
    set nets [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            lassign [driver_of $net] kind driver
            if {$kind ne "cell"} continue
            set source [$driver getInst]
            if {[string match *conb* [[$source getMaster] getName]]} { return 1 }
            if {[dict exists $domain_of $source]} {
                if {[dict get $domain_of $source] ne $domain} { return 1 }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A slab of flops is walked north on its west half and back south on its
# east half, so that both ends of the chain lie near the scan pins.
proc order_slab {slab} {
    set by_x [lsort -integer -index 1 [lmap flop $slab { list $flop {*}[centre $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

set chains {}
foreach {domain count first} [list clk $scan_chains_core 0 hclk $scan_chains_host $scan_chains_core] {
    set members [lsort -integer -index 1 [lmap flop [dict keys $domain_of] {
        if {[dict get $domain_of $flop] ne $domain} continue
        list $flop {*}[centre $flop]
    }]]
    set total [llength $members]
    if {$total < $count} { error "scan: $total $domain flops for $count chains" }
    for {set index 0} {$index < $count} {incr index} {
        set low [expr {$index * $total / $count}]
        set high [expr {($index + 1) * $total / $count - 1}]
        set chain [order_slab [lmap entry [lrange $members $low $high] { lindex $entry 0 }]]
        for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
            if {![first_stage [lindex $chain $tail] $domain_of]} break
        }
        if {$tail < 0} { error "scan: chain [expr {$first + $index}] holds only synchronizer stages" }
        set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
        dict set chains [expr {$first + $index}] $chain
    }
}

# STITCHING
set listing {}
dict for {index chain} $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        set previous [$output getNet]
        lappend listing "$index [$flop getName]"
    }

    # The RTL ties each scan output low, through a buffer or straight from a
    # tie cell. A buffer stays as the port's driver; a tie is cut loose.
    set port [$block findBTerm "scan_out\[$index\]"]
    lassign [driver_of [$port getNet]] kind driver
    if {$kind eq "cell" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    puts "scan: chain $index has [llength $chain] flops"
}
set handle [open $build/scan_chains.txt w]
puts $handle [join $listing \n]
close $handle
