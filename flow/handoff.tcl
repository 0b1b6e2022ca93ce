# Views of the routed block for the chip, in one session a corner: with
# several corners loaded the fast model took the slow clock-to-output, which
# hides hold misses at the top. HANDOFF_STEP names the corner, a mode whose
# constraints are written, or "design" for the abstract and the netlist.
set build $::env(BUILD)
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set ::clock_tree_built 1
source flow/hooks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

if {$step eq "design"} {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
    read_db $::env(HANDOFF_ODB)
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
    exit
}

# CONSTRAINTS
# A mode is written as the timer reads it on the built tree, so that the
# file stands alone.
if {[info exists ::env(HANDOFF_SDC)]} {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
    read_db $::env(HANDOFF_ODB)
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -digits 4 $out/${design}_$step.sdc
    exit
}

# CORNER
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES) {*}[tool_options extract_parasitics]
write_spef $out/${design}_$step.spef

# TIMING MODEL
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$step $out/${design}_$step.lib
