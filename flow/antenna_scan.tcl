read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SCAN_DEF)

# SRAM INPUTS OVER THE RATIO
# This is OpenROAD's antenna rule, which gives an SRAM input no diffusion
# credit, and the pins that it names are the ones that the ECO buffers.
check_antennas -report_file $::env(SCAN_REPORT)

# Any macro's pin counts, the delay buffer's included: run R57 left
# u_delay_buffer.u_macro/addr1[6] at a ratio of 941 against 400 when only
# the coefficient SRAMs' pins were taken.
set pins {}
set report [open $::env(SCAN_REPORT)]
set net ""
set pin ""
set macro 0
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
        set found [[ord::get_db] findMaster $master]
        set macro [expr {$found ne "NULL" && [$found isBlock]}]
        continue
    }
    if {[string match *VIOLATED* $line] && $macro} {
        set name [string map {[ \\[ ] \\]} $pin]
        if {[lsearch -exact $pins $name] < 0} { lappend pins $name }
    }
}
close $report

set out [open $::env(SCAN_PINS) w]
foreach pin $pins { puts $out $pin }
close $out
puts "antenna scan: [llength $pins] SRAM pins over the ratio"
