foreach name {SDC_FILE NETLIST TOP CELL_LIBS SRAM_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sdc: $name is not set"
        exit 1
    }
}
set sdc $::env(SDC_FILE)

# PLAIN SDC
# Every command is run in an interpreter that knows the SDC commands and
# nothing else, so a sourced file, a variable, Tcl arithmetic or a command of
# one tool stops it.
set commands {
    current_design set_units set_hierarchy_separator
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
    set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
    set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
    set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group
    all_clocks all_inputs all_outputs all_registers current_instance get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports
}
set plain [interp create -safe]
foreach command [$plain eval {info commands}] {
    if {$command ni {list rename}} { $plain eval [list rename $command {}] }
}
$plain eval {rename rename {}}
foreach command $commands { interp alias $plain $command {} list $command }

set handle [open $sdc]
set statement ""
set faults 0
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {$statement eq ""} { set first $number }
    append statement $line \n
    if {![info complete $statement]} continue
    if {[catch {$plain eval $statement} message]} {
        puts "sdc: $sdc line $first is not plain SDC: $message"
        incr faults
    }
    set statement ""
}
close $handle
if {[string trim $statement] ne ""} {
    puts "sdc: $sdc line $first: the statement is not complete"
    incr faults
}
interp delete $plain
puts "sdc: $number lines read as plain SDC, $faults faults"
if {$faults} { exit 1 }

# TIMER
# One scene a corner. The SRAM's typical view serves every scene.
foreach library $::env(CELL_LIBS) { read_liberty $library }
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach library $::env(CELL_LIBS) {
    define_scene [file rootname [file tail $library]] -mode [sta::cmd_mode_name] -liberty [list $library $::env(SRAM_LIB)]
}
read_sdc $sdc
puts "sdc: read $sdc on [llength $::env(CELL_LIBS)] scenes"
