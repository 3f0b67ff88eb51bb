# Router hooks

# Mend the markers that detailed routing left, and return how many remain
proc route_mend_markers {} {
    return [finish_route]
}

# Count opens, dead ends and rings in the wiring, by metal alone
proc route_wiring_faults {} {
    return [check_wiring]
}

# Count the rule violations of the routed design without routing anything
proc route_violation_count {} {
    with_output_to_variable log {
        detailed_route -check_only
    }
    puts $log
    if {![regexp {Number of violations = (\d+)} $log -> count]} {
        error "the routing check printed no count of violations"
    }
    return $count
}

# Route in detail with a limit on wall time, and return the log
proc route_detailed_within {seconds args} {
    with_output_to_variable log {
        detailed_route {*}$args -droute_time_limit $seconds
    }
    return $log
}

# Open an edit that can be taken back
proc trial_begin {} {
    begin_trial
}

# Take back every edit since the last trial_begin, wiring and parasitics included
proc trial_undo {} {
    end_trial -undo
}

# Keep nets on a range of routing layers, e.g. Metal4-Metal5
proc route_nets_on_layers {range nets} {
    set_net_routing -layers $range $nets
}

# Repair slew, load and fanout, and buffer ports under case analysis too
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# Build the clock trees with a bound on skew in ns
proc clock_tree_synthesis_bounded {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Extract the routes with the kit's rules and hand the result to the timer
proc extract_for_timing {rules_file} {
    extract_parasitics -ext_model_file $rules_file -for_timing
}
