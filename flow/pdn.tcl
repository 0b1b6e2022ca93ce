# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps are placed by their centres in die coordinates. A met4 strap sits
# midway between two reserved tracks, VDD and VSS in neighbouring gaps.
proc strap_offset {centre pitch origin} {
    set offset [expr {$centre - $origin}]
    return [format %.3f [expr {$offset - $pitch * floor($offset / $pitch)}]]
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
set gap_centre [expr {$reserved_offset + $reserved_pitch / 2}]
set offset4 [strap_offset $gap_centre $strap4_pitch $core_x0]
set spacing4 [expr {$reserved_pitch - $strap4_width}]

# The met5 pair lands on the two lower bars of each SRAM's supply ring (VSS
# 2.23 um and VDD 5.63 um above its lower edge), since SRAMs sit on the same
# grid. The straps run to the west and east die edges, where the supply enters.
set ring_vss 2.23
set ring_vdd 5.63
set offset5 [strap_offset [expr {$sram_grid_offset + $ring_vss}] $strap5_pitch $core_y0]
set spacing5 [expr {$ring_vdd - $ring_vss - $strap5_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $offset4 \
    -spacing $spacing4 -starts_with POWER
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $offset5 \
    -spacing $spacing5 -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SRAM FEEDS
# An SRAM takes its current through the cuts where the core's met4 straps
# cross the met5 pair over its ring, near its edges. A single cut there
# carried up to 7.2 mA (R72), against 1.69 mA at 100 C. Each such crossing
# gets an array of two columns: its met4 landing stays clear of the reserved
# tracks, and the met5 strap is widened on the side away from its partner.
# The shapes are grid metal, not pin shape, so the abstract keeps release
# 1.1's pins.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set via4 [$tech findLayer via4]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set feed_via [odb::dbVia_create $block feed_via4_2x$feed_rows]
set params [odb::dbViaParams]
$params setBottomLayer $met4
$params setCutLayer $via4
$params setTopLayer $met5
foreach {setter value} [list XCutSize 0.8 YCutSize 0.8 XCutSpacing 0.8 YCutSpacing 0.8 \
        XBottomEnclosure 0.19 YBottomEnclosure 0.19 XTopEnclosure 0.31 YTopEnclosure 0.31] {
    $params set$setter [expr {round($value * $dbu)}]
}
$params setNumCutRows $feed_rows
$params setNumCutCols 2
$feed_via setViaParams $params
set feed_width4 [expr {round(2.78 * $dbu)}]
set feed_width5 [expr {round(3.02 * $dbu)}]
set feed_height4 [expr {round(((2 * $feed_rows - 1) * 0.8 + 0.38) * $dbu)}]
set feed_height5 [expr {round(((2 * $feed_rows - 1) * 0.8 + 0.62) * $dbu)}]
set strap_half [expr {round($strap5_width / 2 * $dbu)}]
set reach [expr {round($feed_reach * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set feeds 0
foreach {net_name ring side} [list VDD $ring_vdd 1 VSS $ring_vss -1] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set crossings {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || ![$via hasParams]} continue
            set cut [$via getViaParams]
            if {[$cut getCutLayer] ne $via4 || [$cut getNumCutRows] != 1 || [$cut getNumCutCols] != 1} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            set fed 0
            set covered 0
            foreach box $srams {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set covered 1 }
                if {abs($y - [$box yMin] - round($ring * $dbu)) < 10
                        && $x > [$box xMin] - $reach && $x < [$box xMax] + $reach} { set fed 1 }
            }
            if {$fed && !$covered} { lappend crossings [list $sbox $x $y] }
        }
        foreach crossing $crossings {
            lassign $crossing sbox x y
            odb::dbSBox_destroy $sbox
            set edge [expr {$y - $side * $strap_half}]
            set far [expr {$edge + $side * $feed_height5}]
            set centre [expr {($edge + $far) / 2}]
            odb::dbSBox_create $swire $feed_via $x $centre STRIPE
            odb::dbSBox_create $swire $met5 [expr {$x - $feed_width5 / 2}] [expr {min($edge, $far)}] \
                [expr {$x + $feed_width5 / 2}] [expr {max($edge, $far)}] STRIPE
            odb::dbSBox_create $swire $met4 [expr {$x - $feed_width4 / 2}] [expr {$centre - $feed_height4 / 2}] \
                [expr {$x + $feed_width4 / 2}] [expr {$centre + $feed_height4 / 2}] STRIPE
            puts [format "grid: SRAM feed %s at (%.2f, %.2f), 2 x %d cuts" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed_rows]
            incr feeds
        }
    }
}
puts "grid: $feeds SRAM feeds widened"
if {$feeds == 0} { error "grid: no SRAM feed crossing found" }
