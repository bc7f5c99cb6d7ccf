# Procedures of the flow that stand on commands of laypnr's own, beyond OpenROAD's. flow/common.tcl sources this
# file (LAYOUT_PROCS), so the flow's scripts name only these procedures.

# nets routed on the given layers only: set_net_routing
proc route_nets_on {layers nets} {
    set_net_routing -layers $layers $nets
}

# timing repair on extracted wires, with the routes mended after each round: repair_routed_timing
proc repair_on_extracted_wires {args} {
    repair_routed_timing {*}$args
}

# the clock tree evened out, before or after routing: repair_clock_tree
proc even_clock_tree {args} {
    repair_clock_tree {*}$args
}

# opens, shorts and unrouted nets of the routed layout, as a list: check_wiring
proc wiring_faults {} {
    return [check_wiring]
}

# each input of a gate timed alone, as sign-off's timer does, where inputs carry one signal: set_joint_inputs
proc time_inputs_alone {} {
    set_joint_inputs 0
}

# detailed routing that mends antenna violations with metal bridges alone and adds no cell: detailed_route -bridge_antennas
proc route_with_metal_only {args} {
    detailed_route -bridge_antennas {*}$args
}
