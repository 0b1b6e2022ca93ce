read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SCAN_DEF)

# SRAM INPUTS OVER THE RATIO
# This is OpenROAD's antenna rule, which gives an SRAM input no diffusion
# credit, and the pins that it names are the ones that the ECO buffers.
check_antennas -report_file $::env(SCAN_REPORT)

set pins {}
set report [open $::env(SCAN_REPORT)]
set net ""
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [string match *u_macro.u_macro/* $pin]} {
        if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    }
}
close $report

set out [open $::env(SCAN_PINS) w]
foreach pin $pins { puts $out $pin }
close $out
puts "antenna scan: [llength $pins] SRAM pins over the ratio"
