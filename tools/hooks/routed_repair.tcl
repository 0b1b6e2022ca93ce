# TREE BALANCE
# The tree is evened out on the extracted wires; each round reroutes and
# extracts, and a round that raises the skew is taken back.
repair_clock_tree -max_skew $::routed_skew_aim -judge_by skew -rounds 3 -more_rounds \
    -route_args $::route_args -extract_args $::extract_args
hold_trunks $::block
report_clock_skew -corner slow

# LIMITS AND TIMING
# Rounds of repair, routing and extraction; the antennas that a round's
# routing leaves are cured inside it. The time limit covers all its routes.
repair_routed_timing -rounds 4 -more_rounds -hold_margin $::hold_margin -setup_margin $::routed_setup_margin \
    -extract_args $::extract_args -route_args [concat $::route_args -droute_time_limit 1500] \
    -design_args [list -slew_margin $::routed_slew_margin -cap_margin $::routed_slew_margin \
        {*}[tool_options repair_design]]
