# PERIODS
# Each sign-off configuration sets both periods in both of its modes, and the
# flow sets them for the layout that it builds: CLK_PERIOD_NS is the period of
# clk in this mode, and FUNC_PERIOD_NS the functional period that bounds the
# crossings and the reset inputs (constraints/block.sdc). The 85 MHz grade
# sets 11.764 for both, the 100 MHz grade 10.0.
foreach variable {CLK_PERIOD_NS FUNC_PERIOD_NS} {
    if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
        error "constraints: $variable must be set to a period in ns"
    }
}

# CORE CLOCK
create_clock -name clk -period $::env(CLK_PERIOD_NS) [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.6 [get_clocks hclk]

# TEST INPUTS
# Scan enable is low in functional operation: scan flops take their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

source constraints/block.sdc
