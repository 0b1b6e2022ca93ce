set failures {}

# CONSTRAINTS
# The resets are asynchronous and test_mode is static, so these three have no
# input delay; every other port and every register must be timed.
set untimed_inputs {hresetn rst_n test_mode}
with_output_to_variable setup_report { check_setup -verbose }
foreach {pattern what} {
    {There (?:is|are) (\d+) unconstrained endpoints?} "unconstrained endpoints"
    {There (?:is|are) (\d+) unclocked register/latch pins?} "unclocked register pins"
    {There (?:is|are) (\d+) output ports? missing set_output_delay} "outputs without an output delay"
} {
    if {[regexp $pattern $setup_report -> count] && $count > 0} { lappend failures "$count $what" }
}
if {[regexp {input ports? missing set_input_delay\.\n((?:  \S+\n)+)} $setup_report -> names]} {
    set extra [lmap name $names { if {$name in $untimed_inputs} continue; set name }]
    if {[llength $extra]} { lappend failures "inputs without an input delay: $extra" }
}
if {[llength $failures]} { puts $setup_report }

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R90 R270}} { lappend failures "$name is not turned by 90 or 270 degrees" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend failures "$name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend failures "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
if {$open_supply} { lappend failures "$open_supply supply pins are unconnected" }
# Cells are not yet on their rows, so only the grid itself is judged here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "the $net grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "check: FAIL $failure" }
    exit 1
}
puts "check: constraints, macros and supplies pass"
