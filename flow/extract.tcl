read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so vias would count
# as shorts, and the clock trunks, which climb between met3 and met4, would
# read about a fifth below sign-off's resistance. The ohms a cut are the
# kit's typical contact values (rcl1 for mcon, rcvia to rcvia4), which
# sign-off's extraction also takes.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The extractor does not hand its result to the timer, which sees it only
# through the SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "extract: $::env(RCX_RULES) into $::env(SPEF_FILE)"
