set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE) $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# REGISTERS
# Registers stay under their RTL names and values, constant and equal ones
# included, so that sign-off's register checks and the equivalence proof can
# pair them. Synthesis would otherwise join or drop them, or store a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
