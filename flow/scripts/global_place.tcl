# ===========================================================================
# global_place.tcl - timing-driven global placement
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/3_scan_swap.odb
source flow/scripts/load.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/4_global_place.odb
write_def $build_dir/4_global_place.def
