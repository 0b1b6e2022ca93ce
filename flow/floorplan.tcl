set stage 2_floorplan
source flow/setup.tcl

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
set met1_track_offset 0.17
set met1_track_pitch 0.34
make_tracks met1 -x_offset $met1_track_offset -x_pitch $met1_track_pitch -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $die_area die_x0 die_y0 die_x1 die_y1

# SRAMS
set buffer_srams {}
set coef_srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match -nocase *buffer* [$inst getName]]} {
        lappend buffer_srams $inst
    } elseif {[string match -nocase *coef* [$inst getName]]} {
        lappend coef_srams $inst
    } else {
        error "floorplan: SRAM [$inst getName] is neither the delay buffer nor in the coefficient store"
    }
}
if {[llength $buffer_srams] != 1 || [llength $coef_srams] < 5} {
    error "floorplan: expected one delay-buffer SRAM and five or more coefficient SRAMs"
}
set coef_srams [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $coef_srams]

# Rotated, the SRAM's long edges run north to south, and each carries a strip
# of met4 pins that the router reaches from outside the SRAM. The x origin is
# chosen so that both strips lie as far as they can from the blocked tracks on
# either side, which leaves the router room for its vias there.
proc reserved_gap {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {round($::reserved_pitch * $dbu)}]
    set offset [expr {round($::reserved_offset * $dbu)}]
    set half [expr {round($::reserved_width / 2 * $dbu)}]
    set gap $pitch
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set on_layer 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $::reserved_layer} { set on_layer 1 }
            }
        }
        if {!$on_layer} continue
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $offset - $half}]
        set x1 [expr {[$box xMax] - $offset + $half}]
        set low [expr {$x0 - $pitch * floor(double($x0) / $pitch)}]
        set high [expr {$low + $x1 - $x0}]
        if {$high > $pitch} { return -1 }
        set gap [expr {min($gap, $low, $pitch - $high)}]
    }
    return $gap
}

# The SRAM is placed with its lower left corner near (x, y). Its x moves by
# up to one reserved-track period to the widest gap; its lower edge goes on
# the met5 strap grid, offset so that the straps land on its ring, and its
# top edge then lies sram_grid_offset above a multiple of sram_grid as well,
# since the SRAM is a whole number of sram_grid tall.
proc place_sram {inst orient x y {phase_to_tracks 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    foreach length [list $height $::strap5_pitch] {
        set count [expr {$length / $::sram_grid}]
        if {abs($count - round($count)) > 1e-6} {
            error "floorplan: $length um is no multiple of the $::sram_grid um SRAM grid"
        }
    }
    set grid $::strap5_pitch
    set y [expr {$::sram_grid_offset + $grid * round(($y - $::sram_grid_offset) / $grid)}]
    $inst setOrient $orient
    set best_gap -1
    set step 0.01
    set start [expr {$::reserved_pitch * floor($x / $::reserved_pitch)}]
    for {set candidate $start} {$candidate < $start + $::reserved_pitch} {set candidate [expr {$candidate + $step}]} {
        $inst setLocation [expr {round($candidate * $dbu)}] [expr {round($y * $dbu)}]
        set gap [reserved_gap $inst]
        if {$gap > $best_gap + 1} {
            set best_gap $gap
            set best_x $candidate
        }
    }
    # The router sets the access vias beside a met4 pin strip off the met1
    # track grid, so their distance from the SRAM edge follows the x origin
    # against that grid. At a phase of 0.22 um they came 0.43 um from the
    # east edge and touched the reserved band, so a coefficient SRAM moves by
    # whole reserved periods to the phase nearest sram_track_phase.
    if {$phase_to_tracks} {
        set best_shift 0.0
        set best_error [sram_phase_error $best_x]
        if {$best_error > $::sram_phase_tolerance} {
            set periods [expr {int($::sram_shift_limit / $::reserved_pitch)}]
            for {set k 1} {$k <= $periods} {incr k} {
                foreach shift [list [expr {-$k * $::reserved_pitch}] [expr {$k * $::reserved_pitch}]] {
                    set error [sram_phase_error [expr {$best_x + $shift}]]
                    if {$error < $best_error - 0.001} {
                        set best_error $error
                        set best_shift $shift
                    }
                }
            }
        }
        set best_x [expr {$best_x + $best_shift}]
    }
    set clearance [expr {round($::reserved_clearance * $dbu)}]
    if {$best_gap < $clearance} {
        error "floorplan: the pins of [$inst getName] cannot keep $::reserved_clearance um from the reserved tracks"
    }
    $inst setLocation [expr {round($best_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at (%.2f, %.2f), pins %.2f um from the reserved tracks, x %.2f um above a met1 track" \
        [$inst getName] $orient $best_x $y [expr {$best_gap / double($dbu)}] [sram_phase $best_x]]
}

proc sram_phase {x} {
    set offset [expr {$x - $::met1_track_offset}]
    return [expr {$offset - $::met1_track_pitch * floor($offset / $::met1_track_pitch)}]
}

proc sram_phase_error {x} {
    set error [expr {abs([sram_phase $x] - $::sram_track_phase)}]
    return [expr {min($error, $::met1_track_pitch - $error)}]
}

set master [[lindex $coef_srams 0] getMaster]
set sram_w [expr {[$master getHeight] / double($dbu)}]
set sram_h [expr {[$master getWidth] / double($dbu)}]
set columns [expr {([llength $coef_srams] + 1) / 2}]

# The width left beside the SRAM columns is shared as the plan draws it:
# 520 um west strip, four 100 um channels and a 500 um east strip.
set spare [expr {$core_x1 - $core_x0 - $columns * $sram_w}]
set scale [expr {$spare / (520.0 + ($columns + 1) * 100.0 + 500.0)}]
set west_strip [expr {520.0 * $scale}]
set channel [expr {100.0 * $scale}]

# Coefficient SRAMs: a north row and a south row that share their x ranges.
# Port 0 of an R90 SRAM faces south and port 1 north; R270 is the reverse.
set north_y [expr {$core_y1 - $row_strip - $sram_h}]
set south_y [expr {$core_y0 + $row_strip}]
set column_shift [expr {$column_shift_steps * $column_shift_step}]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [expr {$core_x0 + $west_strip + $channel + $column_shift + $column * ($sram_w + $channel)}]
}
puts [format "floorplan: coefficient columns %.1f um east of the first-cut plan" $column_shift]
foreach inst $coef_srams index [lsearch -all $coef_srams *] {
    if {$index < $columns} {
        place_sram $inst R90 [lindex $column_x $index] $north_y 1
    } else {
        place_sram $inst R270 [lindex $column_x [expr {$index - $columns}]] $south_y 1
    }
}

# Delay buffer: west strip at mid height, against its east side so that the
# ingress registers have room between the pins and the SRAM. R270 puts the
# write port's data on the west edge and the read data on the east edge.
set buffer [lindex $buffer_srams 0]
place_sram $buffer R270 [expr {$core_x0 + $west_strip - $sram_w}] [expr {($core_y0 + $core_y1 - $sram_h) / 2}]

foreach inst [concat $coef_srams $buffer_srams] {
    set box [$inst getBBox]
    foreach edge [list [$box yMin] [$box yMax]] limit [list $core_y0 $core_y1] {
        set gap [expr {abs($edge / double($dbu) - $limit)}]
        if {$gap > 0.01 && $gap < 14.0} {
            error "floorplan: [$inst getName] leaves a $gap um strip to the core edge, too narrow for taps"
        }
    }
}

# RESERVED TRACKS
# Every fifth met4 track is kept free for a bus of the chip that passes over
# the block. Each gets a routing blockage over the die, except over the SRAMs,
# whose own met4 already covers those tracks.
set layer [[$block getTech] findLayer $reserved_layer]
set half [expr {round($reserved_width / 2 * $dbu)}]
set macro_boxes {}
foreach inst [concat $coef_srams $buffer_srams] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_top [expr {round($die_y1 * $dbu)}]
set reserved_count 0
for {set track [expr {round($reserved_offset * $dbu)}]} {$track < round($die_x1 * $dbu)} \
    {incr track [expr {round($reserved_pitch * $dbu)}]} {
    set spans [list [list 0 $die_top]]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$track + $half <= $x0 || $track - $half >= $x1} continue
        set cut {}
        foreach span $spans {
            lassign $span low high
            if {$y0 > $low} { lappend cut [list $low [expr {min($high, $y0)}]] }
            if {$y1 < $high} { lappend cut [list [expr {max($low, $y1)}] $high] }
        }
        set spans $cut
    }
    foreach span $spans {
        lassign $span low high
        if {$high > $low} {
            odb::dbObstruction_create $block $layer [expr {$track - $half}] $low [expr {$track + $half}] $high
        }
    }
    incr reserved_count
}
puts "floorplan: $reserved_count reserved met4 tracks blocked"

# PINS
# Every port keeps release 1.1's layer and shape. The pin placer spreads the
# ports of an edge by the netlist, so a changed netlist would move them; they
# are made from the table written from release 1.1's floorplan instead.
set tech [$block getTech]
set handle [open $pin_table]
set placed 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match name,* $line]} continue
    lassign [split $line ,] name layer x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: port $name of $pin_table is not in the netlist" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    # The database calls a fixed place FIRM.
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
}
close $handle
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] is not in $pin_table"
    }
}
puts "floorplan: $placed ports placed from $pin_table"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source flow/scan_swap.tcl

# WINDOW RINGS
# The window's two rings (512 flops) take more than the strip at the delay
# buffer's read pins holds, so they get a region of their own at the west
# end of the band, beside the read pins. The region is as tall as the ring
# outputs need of the horizontal tracks at the share that they may take, and
# as wide as the flops need at the region's density. The nets between the
# pocket and the band come up through the opening between the delay buffer
# and coefficient column 0 and turn east at the band's lower edge, so the
# region stands as high above that edge as those nets need of the
# horizontal tracks at the same share. A region on that edge ended the first
# global route 566 tracks over at the opening's mouth.
# The snapshot rotator and the window registers stay free. Held in the
# region with the rings (2,502 cells), they took the delay model's place at
# the band's west end, its phase registers moved into the channel between
# coefficient columns 0 and 1, and the first global route ended 278 tracks
# over at that channel's mouths.
set ring_flops {}
set ring_outputs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {![string match u_window.slots* $name] && ![string match u_window.second_slots* $name]} continue
    dict set ring_flops $name $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set ring_outputs [$iterm getNet] 1 }
    }
}
set ring_area 0.0
foreach inst [dict values $ring_flops] {
    set master [$inst getMaster]
    set ring_area [expr {$ring_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set band_y0 $core_y0
set band_y1 $core_y1
foreach inst $coef_srams index [lsearch -all $coef_srams *] {
    set box [$inst getBBox]
    if {$index < $columns} {
        set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu) - $macro_halo)}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu) + $macro_halo)}]
    }
}
set ring_height [expr {[dict size $ring_outputs] / ($ring_track_share * $horizontal_tracks)}]
set corridor_height [expr {$corridor_nets / ($ring_track_share * $horizontal_tracks)}]
set y0 [expr {$band_y0 + $corridor_height}]
set y1 [expr {$y0 + $ring_height}]
if {$y1 > $band_y1} {
    error [format "floorplan: the rings need the band up to y %.1f um, and it ends at %.1f um" $y1 $band_y1]
}
set x0 [expr {[[[lindex $buffer_srams 0] getBBox] xMax] / double($dbu) + $macro_halo}]
set x1 [expr {$x0 + $ring_area / ($ring_density * $ring_height)}]
set region [odb::dbRegion_create $block window_rings]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
set ring_group [odb::dbGroup_create $region window_rings]
foreach inst [dict values $ring_flops] { $ring_group addInst $inst }
puts [format "floorplan: %d ring flops with %d output nets need %.1f um of the band, the corridor %.1f um" \
    [dict size $ring_flops] [dict size $ring_outputs] $ring_height $corridor_height]
puts [format "floorplan: %d ring flops of %.0f um2 in the region (%.1f, %.1f) to (%.1f, %.1f)" \
    [dict size $ring_flops] $ring_area $x0 $y0 $x1 $y1]

# REGISTERS AT THE SRAM PINS
# Read data is captured, and the phase copies that address an SRAM are held,
# in flops beside the pins that they serve. A flop that joins the pins of one
# edge of one SRAM, straight and without logic between, is held to a strip
# outside that edge.
proc edge_of {macro pin} {
    set distances [list \
        west [expr {[$pin xMin] - [$macro xMin]}] east [expr {[$macro xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$macro yMin]}] north [expr {[$macro yMax] - [$pin yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}
set flop_sides {}
foreach inst [concat $coef_srams $buffer_srams] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set side [list $inst [edge_of [$inst getBBox] [$iterm getBBox]]]
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {![string match sky130_fd_sc_hd__sdf* [[$flop getMaster] getName]]} continue
            if {[dict exists $ring_flops [$flop getName]]} continue
            set pin [[$other getMTerm] getName]
            if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q")} {
                dict lappend flop_sides $flop $side
            }
        }
    }
}
set strips {}
dict for {flop sides} $flop_sides {
    if {[llength [lsort -unique $sides]] == 1} { dict lappend strips [lindex $sides 0] $flop }
}
set depth [expr {round($pin_strip_depth * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set held 0
set made 0
dict for {side flops} $strips {
    lassign $side inst edge
    # The ring region takes the place of the strip at the read pins, which
    # the legalizer could not take as well where the two overlap.
    if {$inst in $buffer_srams && $edge eq "east"} {
        foreach flop $flops { $ring_group addInst $flop }
        puts "floorplan: [llength $flops] flops at the delay buffer's read pins held in the ring region"
        continue
    }
    set box [$inst getBBox]
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [edge_of $box [$iterm getBBox]] ne $edge} continue
        set pin [$iterm getBBox]
        if {$edge in {west east}} {
            lappend low [$pin yMin]; lappend high [$pin yMax]
        } else {
            lappend low [$pin xMin]; lappend high [$pin xMax]
        }
    }
    switch $edge {
        west  { set strip [list [expr {[$box xMin] - $halo - $depth}] [tcl::mathfunc::min {*}$low] [expr {[$box xMin] - $halo}] [tcl::mathfunc::max {*}$high]] }
        east  { set strip [list [expr {[$box xMax] + $halo}] [tcl::mathfunc::min {*}$low] [expr {[$box xMax] + $halo + $depth}] [tcl::mathfunc::max {*}$high]] }
        south { set strip [list [tcl::mathfunc::min {*}$low] [expr {[$box yMin] - $halo - $depth}] [tcl::mathfunc::max {*}$high] [expr {[$box yMin] - $halo}]] }
        north { set strip [list [tcl::mathfunc::min {*}$low] [expr {[$box yMax] + $halo}] [tcl::mathfunc::max {*}$high] [expr {[$box yMax] + $halo + $depth}]] }
    }
    lassign $strip x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    # A strip cut short by the core edge holds rows too short for a scan flop
    # and its padding, so its flops are left free.
    if {min($x1 - $x0, $y1 - $y0) < $depth / 2} {
        puts "floorplan: no strip on the $edge edge of [$inst getName], too near the core edge"
        continue
    }
    set name "pins_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$edge"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops { $group addInst $flop }
    incr held [llength $flops]
    incr made
}
puts "floorplan: $held flops held beside the SRAM pins in $made strips"

# HOST POCKET
# The host interface and the hclk registers lie in the pocket south of the
# delay buffer and west of where the first-cut plan put coefficient column 0,
# so that the hclk trunks stay there and do not cross into the central band.
# It ends below the strip at the buffer's south pins, since the legalizer
# fails on cells of two regions that overlap. The group holds the host's
# registers and the hclk sinks, not the host's gates, which carry no unit name
# in the flat netlist. Given to the pocket as well (run R63), the gates let the
# staging registers spread to its west end, the load registers of the
# frequency shifter and the delay model followed them up the delay buffer's
# west side, and the first global route ended 400 tracks over, most of them
# along the buffer's north edge.
set buffer_box [$buffer getBBox]
set pocket [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($core_x0 + $west_strip + $channel - $macro_halo) * $dbu)}] [expr {[$buffer_box yMin] - $halo - $depth}]]
set hclk_net [[$block findBTerm hclk] getNet]
set pocket_cells {}
set frontier [list $hclk_net]
set seen {}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp $tree_gate_pattern [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
            }
        }
        dict set pocket_cells $inst 1
    }
}
foreach inst [$block getInsts] {
    if {[string match u_host_if* [$inst getName]] && ![[$inst getMaster] isBlock]} { dict set pocket_cells $inst 1 }
}
set region [odb::dbRegion_create $block host_pocket]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$pocket
set group [odb::dbGroup_create $region host_pocket]
set pocketed 0
foreach inst [dict keys $pocket_cells] {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr pocketed
}
puts [format "floorplan: %d host and hclk cells held in the pocket (%.1f, %.1f) to (%.1f, %.1f)" $pocketed \
    {*}[lmap value $pocket {expr {$value / double($dbu)}}]]

# POWER GRID
source flow/pdn.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
