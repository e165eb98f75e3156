# ===========================================================================
# clock_arrivals.tcl - test clock latencies of the routed top
# ===========================================================================

# One test mode at the slow corner: the source latency of each phase up to
# its clock multiplexer, the network latency below it, and the worst hold
# path into each partition.

set mode   $::env(ARRIVALS_MODE)
set report $::env(ARRIVALS_REPORT)
set ::clock_tree_built 1
set stage_input build/fgs_top/final.odb
set stage_sdc   constraints/fgs_top_$mode.sdc
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
source tools/layout_hooks.tcl
set_extraction_rules_file $rc_rules
hook_extract

set handle [open $report w]
puts $handle "# Test clock latencies of the routed top, $mode mode, slow corner (flow/scripts/clock_arrivals.tcl)"
close $handle
report_clock_latency -clock [get_clocks scan_clk*] >> $report
foreach index {0 1 2 3} {
    report_checks -path_delay min -to [get_pins u_grain$index/*] -format full_clock_expanded \
        -group_path_count 1 >> $report
}
