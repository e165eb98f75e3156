# ===========================================================================
# load_corners.tcl - load a saved stage at the slow and fast corners
# ===========================================================================

# The caller sets stage_input to the .odb of the last stage, and may set
# stage_corners (default slow and fast), stage_sdc and defer_test_modes.
# The level's settings may name test modes (stage_modes).

set level      $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build_dir  $build_root/$level
set sdc_file   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/${level}_func.sdc"}]
if {![info exists stage_corners]} { set stage_corners {slow fast} }
if {![info exists stage_sdc]}     { set stage_sdc $sdc_file }

source flow/settings/common.tcl
source flow/settings/$level.tcl
source tools/layout_hooks.tcl

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# ---------------------------------------------------------------------------
# Timing views by corner
# ---------------------------------------------------------------------------
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib_file $corner_libs($corner) {
        read_liberty -corner $corner $lib_file
    }
    foreach block $hardened_blocks {
        read_liberty -corner $corner $build_root/$block/${block}_${corner}.lib
    }
}

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_db $stage_input

# The functional SDC takes the corners' own scenes, and each test mode
# (stage_modes) gets a scene a corner. With no test mode, scan_en is left
# free, so that the shift paths get hold repair in the functional mode.
# Called again once the tree stands, since the SDCs read its arrivals.
if {![info exists stage_modes]} { set stage_modes {} }
set test_modes $stage_modes
if {[info exists defer_test_modes] && $defer_test_modes} { set stage_modes {} }
proc read_constraints {} {
    global stage_sdc stage_modes stage_corners corner_libs hardened_blocks build_root level
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {[llength $stage_modes] > 0} { set_mode func }
    read_sdc $stage_sdc
    if {$built} { set_propagated_clock [all_clocks] }
    foreach mode $stage_modes {
        set_mode $mode
        foreach corner $stage_corners {
            if {"${mode}_$corner" in [lmap scene [sta::scenes] {$scene name}]} { continue }
            set files $corner_libs($corner)
            foreach block $hardened_blocks {
                lappend files $build_root/$block/${block}_${corner}.lib
            }
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
        read_sdc constraints/${level}_$mode.sdc
        if {$built} { set_propagated_clock [all_clocks] }
    }
    if {[llength $stage_modes] > 0} {
        set_mode func
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

if {[info exists clock_tree_built] && $clock_tree_built} {
    set ::clock_tree_built 1
}
read_constraints
source $rc_script
set barred [concat $dont_use_cells $late_dont_use_cells]
foreach vt $vt_flavours {
    if {$vt ni $repair_flavours} { lappend barred "*_ASAP7_75t_$vt" }
}
set_dont_use $barred
