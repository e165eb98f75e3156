# ===========================================================================
# abstract.tcl - abstract LEF of the partition
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set stage_input $build_root/$level/$view_stage.odb
source flow/scripts/load.tcl

# Every layer up to M6 is closed over the die, so the top reaches the
# partition only at its pins and over it from M7.
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
