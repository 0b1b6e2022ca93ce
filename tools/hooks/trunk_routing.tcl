# Each clock trunk keeps to the trunk layers in global and detailed routing,
# apart from the ways into its pins.
foreach name $::trunk_nets {
    set_net_routing -layers [join $::trunk_layers -] [get_nets $name]
}
# The trunks are routed ahead of the signals and give way last, so that the
# signals route round their double spacing.
dict set ::tool_options detailed_route [list -first_nets $::trunk_nets]
