# ===========================================================================
# timing_view.tcl - Liberty view of the partition at one corner
# ===========================================================================

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC is read without its set_driving_cell lines, which
# would add the port driver's delay into every arc. Delays are nominal, since
# the top's constraints derate the partition like any other cell. From the
# routed layout the view carries the tree's own insertion delay, which the
# top's tree balances against.

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set sdc_source [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/${level}_func.sdc"}]
set stage_corner $::env(FLOW_CORNER)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set stage_input $build_root/$level/$view_stage.odb
set routed [expr {$view_stage eq "final"}]
if {$routed} { set clock_tree_built 1 }
set stage_sdc $build_root/$level/view_$stage_corner.sdc

# ---------------------------------------------------------------------------
# Constraints without port drivers
# ---------------------------------------------------------------------------
set source_file [open $sdc_source r]
set view_file [open $stage_sdc w]
set dropping 0
while {[gets $source_file line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        set dropping 1
    }
    if {!$dropping} {
        puts $view_file $line
    }
    if {$dropping && ![regexp {\\\s*$} $line]} {
        set dropping 0
    }
}
close $source_file
close $view_file

source flow/scripts/load.tcl

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
if {$routed} {
    set_propagated_clock [all_clocks]
    set_extraction_rules_file $rc_rules
    source tools/layout_hooks.tcl
    hook_extract
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$stage_corner -cell_name $level \
    $build_dir/${level}_$stage_corner.lib
