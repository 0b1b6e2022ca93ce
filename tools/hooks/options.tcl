# Options of the placer's own, added to the OpenROAD commands of the flow.
# -case_ports buffers the nets of scan_en and test_mode, which the constraints
# hold by case analysis and which would else keep all their loads on one
# driver. -few_cells keeps an
# ECO to the cells of failing paths. The setup repair at placement only
# sizes cells and swaps pins. Extracted parasitics reach the timer
# only with -for_timing.
set ::tool_options {
    extract_parasitics {-for_timing}
    repair_design {-case_ports}
    eco_repair_timing {-few_cells}
    placed_repair_timing {-sequence size,swap}
}
