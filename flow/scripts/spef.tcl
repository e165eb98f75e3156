# ===========================================================================
# spef.tcl - parasitics of a level's layout as SPEF
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input [expr {[info exists ::env(SPEF_INPUT)] ? $::env(SPEF_INPUT) : "$build_root/$level/final.odb"}]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$build_root/$level/final.spef"}]
set estimate [expr {[info exists ::env(SPEF_ESTIMATE)] ? $::env(SPEF_ESTIMATE) : ""}]
file mkdir [file dirname $spef_file]

if {$estimate ni {"" placement global_routing}} {
    error "SPEF_ESTIMATE is placement or global_routing, not $estimate"
}

# ---------------------------------------------------------------------------
# Extraction of the routed layout
# ---------------------------------------------------------------------------
# The platform's RC script gives the cut layers the kit's via resistance,
# which the extraction takes from the technology. Its values are in the
# Liberty's units, so a library is read first. Without one they would be
# taken as ohms, a thousandth of the kit's.
if {$estimate eq ""} {
    source flow/settings/common.tcl
    foreach lib_file $corner_libs(slow) {
        read_liberty $lib_file
    }
    read_db $stage_input
    source $rc_script
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef_file
    puts "spef: $spef_file extracted from $stage_input"
}

# ---------------------------------------------------------------------------
# Estimate of an unrouted stage
# ---------------------------------------------------------------------------
# For trials before the level is routed. The netlist is written beside the
# SPEF, since a timing run links from Verilog, and clock wires take the
# tree's layer as in the stages' own estimates. The estimate skips nets that
# case analysis holds constant, so test_mode is freed first: the test modes
# time the clock muxes that it selects.
if {$estimate ne ""} {
    set stage_corners {slow}
    set clock_tree_built 1
    set defer_test_modes 1
    source flow/scripts/load_corners.tcl

    if {[llength [get_ports -quiet test_mode]] > 0} {
        unset_case_analysis [get_ports test_mode]
    }
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -$estimate -spef_file $spef_file
    write_verilog [file rootname $spef_file].v
    puts "spef: $spef_file estimated from the $estimate of $stage_input"
}
