# ===========================================================================
# final.tcl - netlist, fillers, final database and DEF
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/9_eco.odb
set clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/scripts/report_stage.tcl
source flow/scripts/port_hold_credit.tcl

set_extraction_rules_file $rc_rules
file delete $build_dir/10_final_report.txt $build_dir/10_final_paths.txt

# The netlist leaves out the fillers, which have no timing view.
write_verilog $build_dir/final.v

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
# Fillers only: decap cells placed after routing can break spacing to the
# wires over them. Each threshold flavour has its own implant, so every
# filler named is taken in each flavour that the rows hold.
set fill_masters {}
foreach cell $fill_cells {
    foreach vt $vt_flavours {
        lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
hook_extract
stage_port_hold_credit
stage_report 10_final "final"
stage_paths 10_final
report_clock_skew -digits 1 > $build_dir/10_final_skew.txt
