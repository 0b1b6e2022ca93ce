# Returns 1 where a hook of that name exists and was run.
proc flow_hook {name} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $hook]} { return 0 }
    uplevel #0 [list source $hook]
    return 1
}

# Options that the placer and router have beyond OpenROAD's, for a command.
proc tool_options {command} {
    if {[info exists ::tool_options] && [dict exists $::tool_options $command]} {
        return [dict get $::tool_options $command]
    }
    return {}
}
flow_hook options
