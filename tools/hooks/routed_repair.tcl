# LIMITS AND TIMING
# Rounds of repair, routing and extraction; the antennas that a round's
# routing leaves are cured inside it. The time limit covers all its routes.
repair_routed_timing -rounds 4 -more_rounds -hold_margin $::hold_margin -setup_margin $::routed_setup_margin \
    -extract_args $::extract_args -route_args [concat $::route_args -droute_time_limit 1500] \
    -design_args [list -slew_margin $::routed_slew_margin -cap_margin $::routed_slew_margin \
        {*}[tool_options repair_design]]
