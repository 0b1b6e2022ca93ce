# Every flip-flop becomes its scan twin (df* to sdf*), keeping its name and
# nets. Scan enable is wired now; the scan inputs are stitched by location
# after the first global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(df\w+)$} $master -> prefix base]} continue
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
        lappend missing $master
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    error "scan: no scan twin for [lsort -unique $missing]"
}
puts "scan: $swapped flip-flops swapped for their scan twins"
