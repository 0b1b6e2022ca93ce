# Each clock trunk keeps to the trunk layers in global and detailed routing,
# apart from the ways into its pins.
foreach name $::trunk_nets {
    set_net_routing -layers [join $::trunk_layers -] [get_nets $name]
}
