# ESTIMATES
# laypnr's estimates of wire parasitics can follow a file of extraction rules, here the slow corner's.
proc estimate_with_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# CLOCK TREE
# laypnr's tree builder takes the slew aim for the register clock pins alone. set_max_transition -clock_path, the
# portable form, binds every net of the tree. At the same aim of 135 ps that gave 4,277 clock buffers in 27 levels,
# against 2,019 in 18 with the option.
set clock_tree_options [list -max_slew $clock_slew_aim -max_skew $clock_skew_limit]

# METAL-ONLY ROUTING
# laypnr's detailed router can route a change without timing, which the scratch design of a metal-only change has
# none of, and cure antenna violations with metal bridges alone, adding no diode.
set eco_route_options {-no_timing -bridge_antennas}

# WIRING CHECK
# laypnr's check_wiring finds opens and dead ends by the metal alone, also where a pin has moved under a routed wire.
proc wiring_faults {} {
    return [check_wiring]
}

# SPARE SLACK
# laypnr's timing-driven placement and setup repair can give the slack beyond their target for area and power. The
# setting is kept in the database, so a stage that sets it carries it to the later ones, until one clears it.
proc spend_spare_slack {{spend 1}} {
    set_opt_config -spend_slack $spend
}

# NET LAYERS
# laypnr keeps named nets to a range of routing layers, which its global and detailed routers follow.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
