set ::clock_tree_built 1
set stage 6_0_clock
set stage_input $::env(BUILD)/5_cts.odb
source flow/setup.tcl
source $::env(PADDING_TCL)
set_placement_padding -masters [concat $padded_wide_masters $padded_other_masters] \
    -left $padding_sites -right $padding_sites

# TRUNK RULE
# Repair may have added buffers to the trees since the rule was given, and
# the global router drops the rule on nets where it runs short of room.
source flow/common.tcl
proc report_trunks {} {
    set lost {}
    dict for {net leaf} [clock_nets [ord::get_db_block]] {
        if {!$leaf && [$net getNonDefaultRule] eq "NULL"} { lappend lost [$net getName] }
    }
    puts "clock route: [llength $lost] clock trunks without the clock_trunk rule: [lrange $lost 0 9]"
    return $lost
}
report_trunks
puts "clock route: [hold_trunks $block] clock trunks under clock_trunk"

# SRAM INPUT DIODES
# The router's antenna check leaves out the gates of the SRAM inputs, so a
# long net into one passed it and broke the rule at sign-off (an SRAM web0 on
# met3). A diode goes beside each SRAM input on a net that spans far, also
# where one driver serves the web0 pins of two SRAMs.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set span 0
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found other_x other_y
            set span [expr {max($span, abs($other_x - $pin_x) + abs($other_y - $pin_y))}]
        }
        if {$span <= $sram_diode_reach * $dbu} continue
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $pin_x $pin_y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "clock route: $diodes diodes beside SRAM inputs"
legalize
check_placement -verbose
global_connect

# CLOCK NETS FIRST
# The double spacing of the trunks holds by construction, not by the
# router's rule alone, which the global router drops in crowded gcells and
# the detailed router narrows where it runs short of room. The clock nets,
# trunks and leaves, are routed while every other net waits: the trunks
# under their rule and inside guards round the supply shapes and SRAMs, so
# that they keep the spacing from those too. Their antennas are cured, the
# tree is balanced on their extracted wires and the changed nets are routed
# again. Then every tree cell is fixed, the trunks are held, guards round
# them keep the signals at the spacing, and only then are the signals
# routed.
source flow/clock_tree.tcl
tree_outlines
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2-met4 0

make_guards supply supply_guards
set waiting {}
set clock_set [clock_nets $block]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_set $net]} continue
    $net setSpecial
    lappend waiting $net
}
puts "clock route: [dict size $clock_set] clock nets routed first, [llength $waiting] signal nets wait"

# Nets of one kind wait (special) while the others route.
proc clock_kind {leaf_wanted} {
    set nets {}
    dict for {net leaf} [clock_nets [ord::get_db_block]] {
        if {$leaf == $leaf_wanted} { lappend nets $net }
    }
    return $nets
}
proc set_waiting {nets on} {
    foreach net $nets { if {$on} { $net setSpecial } else { $net clearSpecial } }
}
proc cure_clock_antennas {rounds route_args} {
    for {set round 1} {$round <= $rounds} {incr round} {
        check_antennas
        set antennas [ant::antenna_violation_count]
        puts "clock route: $antennas antenna violations before cure $round"
        if {$antennas == 0} return
        repair_antennas $::antenna_diode -ratio_margin 30
        check_placement -verbose
        detailed_route {*}$route_args
    }
}
# Trunks keep to met3 and met4 apart from the ways into their pins, which
# the router's range enforces; leaves take any signal layer.
set trunk_route_args [list -output_drc $build/6_0_clock.drc -verbose 0 -no_timing \
    -bottom_routing_layer [lindex $trunk_layers 0] -top_routing_layer [lindex $trunk_layers end] \
    {*}[tool_options detailed_route]]
set leaf_route_args [list -output_drc $build/6_0_clock.drc -verbose 0 -no_timing \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    {*}[tool_options detailed_route]]
proc route_trunks {} {
    set leaves [clock_kind 1]
    set_waiting $leaves 1
    detailed_route {*}$::trunk_route_args
    cure_clock_antennas 3 $::trunk_route_args
    set_waiting $leaves 0
}

# Leaves route while the trunks wait, inside guards round the trunks, so
# that they keep the trunk spacing from them (run R29: a leaf 0.365 um from
# a trunk that it passed).
proc route_leaves {} {
    set trunks [clock_kind 0]
    make_guards trunks leaf_guards [lmap net $trunks { $net getName }]
    set_waiting $trunks 1
    detailed_route {*}$::leaf_route_args
    cure_clock_antennas 3 $::leaf_route_args
    set_waiting $trunks 0
    remove_guards leaf_guards
}

# TRUNKS, THEN LEAVES
# The clock nets take guides of their own. Guides from a global route of
# all nets cut the signals' overflow (250 tracks against 411) but led the
# trunks through the gcells that the signals crowd, and the routed tree
# came out 0.11 ns later with 0.74 ns of skew at ss (run R32).
set leaves [clock_kind 1]
set_waiting $leaves 1
global_route -congestion_iterations 50 -congestion_report_file $build/6_0_clock_congestion.rpt
set_waiting $leaves 0
route_trunks
set trunks [clock_kind 0]
set_waiting $trunks 1
global_route -congestion_iterations 50 -congestion_report_file $build/6_0_clock_congestion.rpt
set_waiting $trunks 0
route_leaves

# HOISTING ON ROUTED WIRES
# The banks latest on the extracted clock wires hang two inverters higher,
# as far as the load of the net that takes them allows; the placement
# estimate had ranked the banks otherwise (run R28: the window's snapshot
# bank was latest once routed). The changed trunks are routed again.
# A second round, on the wires that the first left, takes the banks that
# the first refused for the bypasses on one net or that stood outside its
# window behind later banks (the prefetch ring's layout: the frequency
# shifter's issue bank, latest by 0.08 ns, was refused, and two address
# banks 0.08 ns behind it stood outside the window).
set round 0
foreach window $tree_routed_hoist_windows {
    incr round
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
    set before [cell_places $block]
    global_route -start_incremental
    set hoisted 0
    foreach port $tree_clock_ports {
        set count [hoist_banks $port $window 1 {} $tree_routed_bypass]
        puts "clock route: hoisting round $round, $count banks of $port hoisted, $::tree_bypasses of them by a bypass, $::tree_hoists_refused refused for load"
        incr hoisted $count
    }
    legalize
    check_placement -verbose
    global_connect
    global_route -end_incremental
    puts "clock route: wires of [free_changed_nets $block $before] nets taken up after hoisting"
    puts "clock route: [hold_trunks $block] clock trunks under clock_trunk"
    route_trunks
    if {$hoisted == 0} break
}

# LATE LEAVES
# Leaves within the trim step of the latest arrival take the largest leaf
# cell (run R29: the latest register hung on a lone clkbuf_8 leaf).
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
foreach port $tree_clock_ports {
    puts "clock route: [speed_late_leaves $port $tree_trim_step] late leaves of $port made larger"
}

# CLOCK BALANCE
# Leaves still early on the extracted clock wires get their delay cells now,
# in rounds, each on the wires that the last one left; the latest arrival of
# the first round is the reference of all, so no round pushes it up. The
# changed trunks are routed again before any signal.
set extract_args [list -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]]
for {set round 1} {$round <= $tree_routed_rounds} {incr round} {
    extract_parasitics {*}$extract_args
    set before [cell_places $block]
    global_route -start_incremental
    set added 0
    foreach port $tree_clock_ports {
        set reference [expr {[info exists ::balance_reference($port)] ? $::balance_reference($port) : {}}]
        set pads [balance_tree $port trim$round $tree_routed_skew_aim 1 {} $reference]
        puts "clock route: round $round, $pads delay cells on $port"
        incr added $pads
    }
    legalize
    check_placement -verbose
    global_connect
    global_route -end_incremental
    puts "clock route: wires of [free_changed_nets $block $before] nets taken up after round $round"
    # A delay cell stands beside its leaf, whose wires would shut in the
    # cell's pins while the trunks route; the leaf's own net is taken up and
    # routed again after them.
    set freed 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match *_trim${round}_* [$inst getName]]} continue
        set load ""
        foreach iterm [[[output_pin $inst] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst]; break }
        }
        if {$load eq ""} continue
        set net [[output_pin $load] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr freed }
    }
    puts "clock route: wires of $freed leaf nets taken up beside new delay cells"
    puts "clock route: [hold_trunks $block] clock trunks under clock_trunk"
    route_trunks
    route_leaves
    if {$added == 0} break
}
# FINAL TRUNK ROUTE
# The trunks that the rounds changed were routed beside the others, and the
# router narrowed the rule between old and new at some places (25 audit
# faults in run R28). Every trunk is taken up and routed again in one pass.
set taken 0
foreach net [clock_kind 0] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr taken }
}
puts "clock route: wires of $taken trunks taken up for the final trunk route"
route_trunks
# TRUNKS TOO CLOSE
# Where the router still narrowed the rule between two trunks (58 audit
# faults in run R30; 10 in one pair in run R38), or jogged down to met2 away
# from a pin (10 audit faults in two trunks in run R36), the trunks
# concerned are taken up and routed again inside guards round every other
# trunk, in up to five passes; the sixth count is reported. A trunk that is
# close again after the pass that took it up hands its turn to the trunks
# beside it (a trial on run R39's flow with the region fix: a stand-in's
# wire ended 0.43 um from the via at the output of the delay cell whose
# input it drives, in four passes alike).
proc close_trunks {taken} {
    set def $::build/6_close.def
    write_def $def
    set trunks [open $::build/6_close.trunks w]
    set clock [open $::build/6_close.clock w]
    dict for {net leaf} [clock_nets [ord::get_db_block]] {
        puts $clock [$net getName]
        if {!$leaf} { puts $trunks [$net getName] }
    }
    close $trunks
    close $clock
    puts [exec $::env(PYTHON) flow/trunk_guards.py --def $def --lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) \
        --settings flow/settings.tcl --kind close --nets $::build/6_close.trunks --clock-nets $::build/6_close.clock \
        --list-file $::build/6_close.list --tcl $::build/6_close.tcl \
        {*}[expr {[file exists $taken] ? [list --taken $taken] : {}}] --partners-file $::build/6_close.partners]
    file delete $def
    set handle [open $::build/6_close.list]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $names {}]
}
set taken_file $build/6_close.taken
file delete -force $taken_file
for {set pass 1} {$pass <= 6} {incr pass} {
    set close [close_trunks $taken_file]
    puts "clock route: pass $pass, [llength $close] trunks closer than the trunk spacing to another trunk or off the trunk layers"
    if {![llength $close] || $pass == 6} break
    foreach name $close {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set handle [open $taken_file w]
    puts $handle [join $close \n]
    close $handle
    # A trunk that takes a turn handed to it routes with the guards of the
    # others closed round its pins, so that its via keeps off the wire that
    # ends at the next pin.
    set narrow {}
    if {[file size $build/6_close.partners] > 0} {
        set narrow [list --narrow-nets $build/6_close.partners --narrow-reach $guard_narrow_reach]
    }
    make_guards trunks repair_guards [lmap net [clock_kind 0] { $net getName }] [list --skip-unrouted {*}$narrow]
    route_trunks
    remove_guards repair_guards
}

extract_parasitics {*}$extract_args
report_clock_skew -corner slow

# FIXING THE TREE
# Every cell of the tree and every clock gate is locked in place, and the
# trunks are held as routed (dont_touch, kept in the database).
set clock_set [clock_nets $block]
set tree_names {}
dict for {net leaf} $clock_set {
    set driver [driver_of $net]
    if {$driver ne "NULL"} { dict set tree_names [$driver getName] 1 }
}
foreach inst [$block getInsts] {
    if {[regexp $tree_gate_pattern [[$inst getMaster] getName]]} { dict set tree_names [$inst getName] 1 }
}
foreach name [dict keys $tree_names] { [$block findInst $name] setPlacementStatus LOCKED }
set held 0
dict for {net leaf} $clock_set {
    if {$leaf} continue
    if {[$net getWire] eq "NULL"} { error "clock route: the trunk [$net getName] has no wire" }
    set_dont_touch [get_nets [$net getName]]
    incr held
}
puts "clock route: [dict size $tree_names] tree cells and clock gates locked, $held trunks held"
remove_guards supply_guards
foreach net $waiting { $net clearSpecial }

# CLOCK ARRIVALS
# Latest and earliest arrival at the registers of each clock at the slow
# corner, on the extracted clock wires alone: the judge of a tree before any
# signal is routed.
foreach port $tree_clock_ports {
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -rise_clock $port -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set late [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $late)}]
    }
    puts [format "clock route: %s at the slow corner on the clock wires: latest %.3f ns, earliest %.3f ns, skew %.3f ns" \
        $port $latest $earliest [expr {$latest - $earliest}]]
}

write_db $build/6_0_clock.odb
write_def $build/6_0_clock.def
