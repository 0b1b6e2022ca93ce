# CORNER SESSIONS
# The router's own extraction reads short nets about a fifth heavier than
# sign-off's, and this session times the fast corner on the slow corner's
# wires. Each corner is extracted with its own rules and timed in a session of
# its own by the open extractor and timer that sign-off runs, from the DEF in
# timing_def, and the figures are printed as sign-off counts them.
set corner_dir $build/$stage.corners
set corners {}
set corner_rules {}
foreach name [lsort [array names ::env CORNER_LIB_*]] {
    set corner [string range $name [string length CORNER_LIB_] end]
    lappend corners $corner=$::env($name)
    lappend corner_rules $corner=$::env(RC_RULES_$corner)
}
if {![llength $corners]} { error "$stage: no CORNER_LIB_* in the environment" }
if {[catch {exec $::env(PYTHON) flow/check_clocks.py --report --def $timing_def --corner {*}$corners \
        --mode func=$::env(FUNC_SDC) --tech-lef $::env(TECH_LEF) --cell-lef $::env(CELL_LEF) \
        --sram-lef $::env(SRAM_LEF) --sram-lib $::env(SRAM_LIB) --rcx-rules {*}$corner_rules \
        --script flow/check_clocks.tcl --extract-script flow/extract.tcl --out $corner_dir --jobs 3 2>@1} report]} {
    puts $report
    error "$stage: the corner sessions stopped"
}
puts $report

# SLOW AND FAST PARASITICS
# The slow and fast files replace this session's extraction for the reports
# below, and the port budgets are set again on them.
set found {}
foreach entry $corners {
    lassign [split $entry =] corner library
    foreach {scene scene_library} [list slow $::env(SLOW_LIB) fast $::env(FAST_LIB)] {
        if {$library ne $scene_library} continue
        read_spef -corner $scene $corner_dir/$corner.spef
        lappend found $scene
    }
}
if {[lsort $found] ne {fast slow}} { error "$stage: the slow and fast libraries are not among the corners" }
read_sdc $::env(FUNC_SDC)
