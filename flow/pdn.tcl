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
