# ===========================================================================
# global_route.tcl - global route, congestion and repair on the routes
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/7_cts.odb
set clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/scripts/report_stage.tcl
source flow/scripts/port_hold_credit.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $grt_adjustment
file delete $build_dir/8_grt_report.txt $build_dir/8_grt_paths.txt $build_dir/8_grt_congestion.rpt

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
global_route -verbose -congestion_report_file $build_dir/8_grt_congestion.rpt
estimate_parasitics -global_routing
stage_port_hold_credit
stage_report 8_grt "routed"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup repair resizes cells on paths that met as well, which speeds some
# short paths, so hold is repaired after it. Where the level asks for it,
# hold repair pads only the ends that the resizing left under the margin.
global_route -start_incremental
set design_options {}
if {[info exists grt_slew_margin]} {
    lappend design_options -slew_margin $grt_slew_margin
}
if {[info exists grt_max_wire_length]} {
    lappend design_options -max_wire_length $grt_max_wire_length
}
repair_design {*}$design_options
repair_timing -setup -setup_margin $grt_setup_margin
set before_hold [dict get [cell_counts] placed]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[hook_hold_options $hold_repair_misses_only]
set hold_buffers [expr {[dict get [cell_counts] placed] - $before_hold}]

# Hold buffers can land on a branch that a setup path shares (a 40 ps
# buffer on the partition's pix_in_valid left -10.7 ps at sign-off). A
# second setup pass mends such paths by sizing and moving cells, and keeps
# the hold buffers.
repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal
detailed_placement
file delete $build_dir/8_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# The router writes the congestion report only where gcells overflow.
set overflow 0
if {[file exists $build_dir/8_grt_congestion.rpt]} {
    set handle [open $build_dir/8_grt_congestion.rpt r]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
    }
    close $handle
}
stage_report 8_grt "repaired" [dict create "hold buffers" $hold_buffers "overflow (tracks)" $overflow]
stage_paths 8_grt

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
# Detailed routing would not clear a real overflow, so the stage stops on
# one and leaves the routes for a look under another name. The count is
# against the adjusted capacity, so a level may let a few single tracks
# pass where the layer still has tracks free.
if {$overflow > $grt_overflow_limit} {
    write_db $build_dir/8_grt_overflow.odb
    error "global route leaves $overflow tracks of overflow, listed in $build_dir/8_grt_congestion.rpt"
}
write_db  $build_dir/8_grt.odb
write_def $build_dir/8_grt.def
write_guides $build_dir/8_grt.guide
