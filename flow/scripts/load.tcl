# ===========================================================================
# load.tcl - read settings, views and the design for one stage
# ===========================================================================

# The caller sets stage_input to "netlist" or to the .odb of the last stage,
# and may set stage_corner (default slow) and stage_sdc.

set level      $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build_dir  $build_root/$level
set sdc_file   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/${level}_func.sdc"}]
if {![info exists stage_corner]} { set stage_corner slow }
if {![info exists stage_sdc]}    { set stage_sdc $sdc_file }

source flow/settings/common.tcl
source flow/settings/$level.tcl

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
file mkdir $build_dir

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
foreach lib_file $corner_libs($stage_corner) {
    read_liberty $lib_file
}
foreach block $hardened_blocks {
    read_liberty $build_root/$block/${block}_${stage_corner}.lib
}

# ---------------------------------------------------------------------------
# Layout views and design
# ---------------------------------------------------------------------------
if {$stage_input eq "netlist"} {
    read_lef $tech_lef
    foreach lef $cell_lefs  { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach block $hardened_blocks {
        read_lef $build_root/$block/$block.lef
    }
    read_verilog $build_dir/synth.v
    link_design $level
} else {
    read_db $stage_input
}

read_sdc $stage_sdc
source $rc_script
set barred $dont_use_cells
foreach vt $vt_flavours {
    if {$vt ni $repair_flavours} { lappend barred "*_ASAP7_75t_$vt" }
}
set_dont_use $barred
