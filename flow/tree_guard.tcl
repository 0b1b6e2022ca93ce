set stage tree_guard
set stage_input $::env(BUILD)/6_1_antenna.odb
source flow/setup.tcl
source flow/common.tcl

# BAD INPUT
# The first leaf of the core tree gets the smallest buffer, so that its
# loads see an edge over the slew limit on the routed wires.
set leaf [$block findInst core_reset_0_0]
if {$leaf eq "NULL"} { error "tree guard: no leaf core_reset_0_0" }
$leaf setDoNotTouch 0
$leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
$leaf setDoNotTouch 1
puts "tree guard: [$leaf getName] is now sky130_fd_sc_hd__buf_1 on [[[cell_pin $leaf out] getNet] getName]"
write_db $::env(GUARD_DIR)/6_1_antenna.odb
