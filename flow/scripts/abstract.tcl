# ===========================================================================
# abstract.tcl - abstract LEF of the placed partition
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/6_place.odb
source flow/scripts/load.tcl

# Every layer up to M6 is closed over the die, so the top reaches the
# partition only at its pins and over it from M7.
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
