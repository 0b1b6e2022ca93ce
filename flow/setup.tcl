source flow/settings.tcl
set design $::env(DESIGN)
set build $::env(BUILD)

source flow/hooks.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAM has
# a typical view only, which serves both.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# DESIGN
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_verilog $build/synth/synth.v
    link_design $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)
