# ===========================================================================
# layout_hooks.tcl - the router's own options for the layout stages
# ===========================================================================

# Sourced by the stages after placement. Each proc stands for one step that
# the router does with options of its own, so the stage scripts keep to
# OpenROAD's commands.

# Tree: no inverters, and a bound on all skew, so the builder spends none
# on data paths.
proc hook_tree_options {max_skew} {
    return [list -no_inverters -max_skew $max_skew]
}

# Repair: the price of period in area, and closing of the ends in reach.
proc hook_repair_prices {area_per_period} {
    set_opt_config -area_per_period $area_per_period -close_reachable 1
}

# Hold repair, where a level asks for it, pads only the ends under the
# margin. By default the repair also pads ends that meet it narrowly.
proc hook_hold_options {misses_only} {
    return [expr {$misses_only ? [list -hold_missed_only] : {}}]
}

proc hook_route_options {time_limit} {
    return [list -droute_time_limit $time_limit]
}

# Extraction straight into the timer, without a SPEF file.
proc hook_extract {} {
    extract_parasitics -for_timing
}

# Opens, dead ends and rings by metal alone; returns their count.
proc hook_wiring_faults {} {
    return [check_wiring]
}
