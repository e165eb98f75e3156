# ===========================================================================
# eco.tcl - timing ECO on the routed database
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/9_drt.odb
set clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/scripts/report_stage.tcl
source flow/scripts/port_hold_credit.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $grt_adjustment
set_extraction_rules_file $rc_rules
file delete $build_dir/9_eco_report.txt $build_dir/9_eco_paths.txt $build_dir/9_eco_changes.txt

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------
global_route
hook_extract
stage_port_hold_credit
stage_report 9_eco "routed"

proc worst_over_scenes {kind} {
    set worst 1e9
    foreach scene [scene_names] {
        set worst [expr {min($worst, [worst_slack $kind -scene $scene])}]
    }
    return $worst
}

set hold_before  [worst_over_scenes -min]
set setup_before [worst_over_scenes -max]
puts "eco: worst hold $hold_before ps, worst setup $setup_before ps over [llength [scene_names]] scenes"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The routed wires stay where they are. Only new cells and cells that the
# repair resized may move, and only their nets are routed again.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

set changed_nets {}
set changed_cells 0
set eco_buffers 0
if {$hold_before < $eco_hold_margin || $setup_before < $eco_setup_margin} {
    global_route -start_incremental
    set before [placement_snapshot]
    set before_count [dict get [cell_counts] placed]

    if {$setup_before < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    if {$hold_before < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    }
    set eco_buffers [expr {[dict get [cell_counts] placed] - $before_count}]

    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changes [open $build_dir/9_eco_changes.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
        incr changed_cells
        puts $changes "$name [lindex $now 0]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
        }
    }
    close $changes
    foreach net $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed_cells cells new or changed, $eco_buffers new, [llength $changed_nets] nets to route again"

    global_route -end_incremental -congestion_report_file $build_dir/9_eco_congestion.rpt
    detailed_route -output_drc $build_dir/9_eco_drc.rpt -verbose 1 {*}[hook_route_options $drt_time_limit]
}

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

# The routed stage's violations carry over where nothing was routed again.
set violations [router_violations [expr {[llength $changed_nets] > 0
    ? "$build_dir/9_eco_drc.rpt" : "$build_dir/9_drt_drc.rpt"}]]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/9_eco.odb
write_def $build_dir/9_eco.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
set faults [hook_wiring_faults]
hook_extract
stage_report 9_eco "after ECO" [dict create "router violations" $violations "wire faults" $faults \
    "ECO cells" $changed_cells "ECO buffers" $eco_buffers "ECO nets" [llength $changed_nets]]
stage_paths 9_eco
