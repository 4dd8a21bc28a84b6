# ----------------------------------------------------------------------------
# hooks.tcl : router commands and options beyond OpenROAD's
# ----------------------------------------------------------------------------

# Clock tree with a skew bound
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Electrical repair, ports held by case analysis included
proc repair_design_all_ports {slew_margin cap_margin} {
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
}

# Constraints of one mode as the timer holds them
proc write_mode_sdc {mode file} {
    write_sdc -mode $mode $file
}

# Later repairs keep the port buffers, close every end they can reach, weigh
# area against period and take the given effort.
proc set_repair_policy {area_per_period effort} {
    set_opt_config -keep_port_buffers 1 -close_reachable 1 -area_per_period $area_per_period
    set_effort $effort
}

# Setup and hold repair on extracted detailed routes, changed nets rerouted
proc repair_extracted_routes {setup_margin hold_margin rules bottom top} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
