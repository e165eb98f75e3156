# ===========================================================================
# detail_route.tcl - detailed route and timing on extracted wires
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/8_grt.odb
set clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/scripts/report_stage.tcl
source flow/scripts/port_hold_credit.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $grt_adjustment
set_extraction_rules_file $rc_rules
file delete $build_dir/9_drt_report.txt $build_dir/9_drt_paths.txt

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The guides are made again from the saved design, which takes a second.
global_route -congestion_report_file $build_dir/9_drt_congestion.rpt
detailed_route -output_drc $build_dir/9_drt_drc.rpt -verbose 1 {*}[hook_route_options $drt_time_limit]

proc router_violations {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file r]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*violation type} $line]} { incr count }
    }
    close $handle
    return $count
}
set violations [router_violations $build_dir/9_drt_drc.rpt]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  $build_dir/9_drt.odb
write_def $build_dir/9_drt.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
set faults [hook_wiring_faults]
hook_extract
stage_port_hold_credit
stage_report 9_drt "routed" [dict create "router violations" $violations "wire faults" $faults]
stage_paths 9_drt
