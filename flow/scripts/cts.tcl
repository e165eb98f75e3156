# ===========================================================================
# cts.tcl - clock tree and timing repair at the slow and fast corners
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/6_place.odb

# The test modes put a generated clock on each clock mux, which would stop
# the tree builder, so they are read once the tree stands.
set defer_test_modes 1
source flow/scripts/load_corners.tcl
source flow/scripts/report_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $cts_wire_layer
file delete $build_dir/7_cts_report.txt $build_dir/7_cts_paths.txt

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# The free scan_en of the functional mode, or the shift mode, has its net
# buffered like any other.
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins are taken off and hung on the
# register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match $macro_clock_pattern [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr $cts_ndr \
    {*}[hook_tree_options $cts_max_skew]

# A leaf net qualifies when buffers alone lead back to the macro's old net.
proc ungated_leaf {net root} {
    set steps 0
    while {$net ne $root} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL" || [incr steps] > 32} { return 0 }
    }
    return 1
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal]} { incr registers }
    }
    if {$registers > 0 && $driver ne "NULL"} { lappend leaf_nets [list $net $driver] }
}

# Each macro gets a buffer of its own beside its clock pin, driven by the
# chosen leaf's parent net, so it stands at the leaf buffers' depth and
# leaves their registers' slew alone.
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 1e12
    foreach leaf $leaf_nets {
        lassign $leaf net driver
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance && [ungated_leaf $net $root]} {
            set best $driver
            set best_distance $distance
        }
    }
    set macro [$iterm getInst]
    if {$best eq "NULL"} {
        $iterm connect $root
        continue
    }
    set leaf_buffer [$best getInst]
    $iterm connect [[$leaf_buffer findITerm A] getNet]
    set box [$macro getBBox]
    set side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1 : -1}]
    set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
    set buffer_x [expr {($edge + $side * $macro_buffer_offset * $dbu) / $dbu}]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [get_pins [string map {[ \\[ ] \\]} [$macro getName]]/$macro_clock_pin] \
        -location [list $buffer_x [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock_buffer -net_name macro_clock_net
    puts [format "macro clock: %s beside the leaf %s" [$macro getName] [$leaf_buffer getName]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
set stage_modes $test_modes
read_constraints

estimate_parasitics -placement
report_cts -out_file $build_dir/7_cts_tree.txt
report_clock_skew -digits 1 > $build_dir/7_cts_skew.txt
set tree_counts [cell_counts]
stage_report 7_cts "tree built"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
hook_repair_prices $repair_area_per_period
repair_timing -setup -setup_margin $cts_setup_margin
set before_hold [dict get [cell_counts] placed]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[dict get [cell_counts] placed] - $before_hold}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/7_cts.odb
write_def $build_dir/7_cts.def

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
stage_report 7_cts "repaired" [dict create "hold buffers" $hold_buffers "tree cells" [dict get $tree_counts tree]]
stage_paths 7_cts
report_clock_skew -digits 1 >> $build_dir/7_cts_skew.txt
