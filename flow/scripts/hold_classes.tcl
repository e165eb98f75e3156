# ===========================================================================
# hold_classes.tcl - the top's hold needs by class, before a stage repairs
# ===========================================================================

# HOLD_STAGE=tree reads the tree as the clock tree stage built it, before
# its repair (7_cts_tree.odb), on placement estimates. HOLD_STAGE=grt
# routes the repaired tree stage globally, as the global-route stage does,
# and reads it before that stage's repair. Each scene's hold endpoints with
# less slack than the stage's margin are grouped by the unit that launches
# and the unit that captures, and by their clocks; each line gives their
# number, the slack that they lack to the margin, and the worst path.

set hold_stage $::env(HOLD_STAGE)
set report     $::env(HOLD_REPORT)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set clock_tree_built 1
switch $hold_stage {
    tree    { set stage_input $build_root/fgs_top/7_cts_tree.odb }
    grt     { set stage_input $build_root/fgs_top/7_cts.odb }
    default { error "hold classes: HOLD_STAGE is tree or grt, not $hold_stage" }
}
if {![file exists $stage_input]} { error "hold classes: no $stage_input" }
source flow/scripts/load_corners.tcl
source flow/scripts/port_hold_credit.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

if {$hold_stage eq "tree"} {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    set margin 0.0
} else {
    set_global_routing_layer_adjustment [join $routing_layers -] $grt_adjustment
    global_route
    estimate_parasitics -global_routing
    set margin $hold_margin
}
stage_port_hold_credit

# A pin's class: a partition, a port (scan ports apart), the lockup latches,
# or the top's unit
proc pin_class {pin} {
    set name [get_full_name $pin]
    if {[regexp {^u_grain(\d)/} $name -> index]} { return "grain$index" }
    if {[string match scan_lockup_* $name]} { return "lockup latches" }
    if {[string first / $name] < 0} {
        return [expr {[string match scan_* $name] ? "scan port" : "port"}]
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return "top logic"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "none" }
    return [get_name $clock]
}

set handle [open $report w]
puts $handle "# Hold endpoints under the margin of $margin ps, stage $hold_stage (flow/scripts/hold_classes.tcl)"
puts $handle "# class (launch -> capture, clocks), endpoints, slack short of the margin (ps), worst slack (ps), worst path"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {$margin * 1e-12}] -scene $scene]
    set classes [dict create]
    foreach path_end $ends {
        set start [$path_end startpoint]
        set end [$path_end pin]
        set key [format "%s -> %s, %s -> %s" [pin_class $start] [pin_class $end] \
            [clock_name [$path_end startpoint_clock]] [clock_name [$path_end endpoint_clock]]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $classes $key]} { dict set classes $key [list 0 0.0 1e9 ""] }
        lassign [dict get $classes $key] count short worst path
        incr count
        set short [expr {$short + min(0.0, $slack - $margin)}]
        if {$slack < $worst} {
            set worst $slack
            set path "[get_full_name $start] -> [get_full_name $end]"
        }
        dict set classes $key [list $count $short $worst $path]
    }
    puts $handle "scene $scene: [llength $ends] endpoints"
    set rows {}
    dict for {key values} $classes { lappend rows [list $key {*}$values] }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row key count short worst path
        puts $handle [format "  %-44s %6d %10.1f %8.1f  %s" $key $count $short $worst $path]
    }
}
close $handle
puts "hold classes: $report"
