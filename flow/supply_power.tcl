foreach name {CORNER CELL_LIB SRAM_LIB ODB_FILE SPEF_FILE PORTS_SDC ACTIVITY_TCL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "supply power: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)

# DESIGN AND LIBRARIES
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)

# PARASITICS
# The reader takes the file's own hierarchy divider, and the default one is
# put back for the names in the port and activity files.
set handle [open $::env(SPEF_FILE)]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[regexp {^\*D_NET} $line]} break
}
close $handle
sta::set_path_divider $divider
read_spef $::env(SPEF_FILE)
sta::set_path_divider /

# PORTS AND ACTIVITY
# The port file is in the sign-off's units and is sourced, not read, as the
# sign-off applies it. The activity file keeps its table in the sign-off's
# namespace, which must exist before it is sourced.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY_TCL)

# MACRO COUNT
# Sign-off adds its own estimate for each instance of these masters.
foreach master [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}] {
    puts "macro $master [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]"
}

# POWER
report_power
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts [format "power %s internal %.6e switching %.6e leakage %.6e total %.6e" $corner $internal $switching $leakage $total]
puts "done $corner"
