# PERIODS
# The crossings and the reset inputs keep the functional bound in this mode
# too (FUNC_PERIOD_NS, constraints/block.sdc), which each configuration sets.
if {![info exists ::env(FUNC_PERIOD_NS)] || ![string is double -strict $::env(FUNC_PERIOD_NS)]} {
    error "constraints: FUNC_PERIOD_NS must be set to a period in ns"
}

# CORE CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.6 [get_clocks hclk]

# TEST INPUTS
# Scan shift: the scan flops take their scan inputs, and the reset
# synchronizers pass the port resets straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive so that no chain is cleared while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

source constraints/block.sdc
