# CORE CLOCK
create_clock -name clk -period 11.764 [get_ports clk]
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
