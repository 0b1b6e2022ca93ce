# Reads a saved stage again and writes its timing reports without changing
# it: the stage's database (READ_STAGE, such as 4_place), with wires
# estimated from the placement, and clocks propagated once a tree is built.
set stage $::env(READ_STAGE).read
set stage_input $::env(BUILD)/$::env(READ_STAGE).odb
if {[string match {[56]_*} $::env(READ_STAGE)]} {
    set ::clock_tree_built 1
}
source flow/setup.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
flow_hook timing_report
