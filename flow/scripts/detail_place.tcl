# ===========================================================================
# detail_place.tcl - repair, legalize and report the placed design
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/5_scan_stitch.odb
source flow/scripts/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
# Clocks stay ideal here. The fakeram views are typical only and get the
# wider derate.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
foreach pattern $typical_only_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
        set_timing_derate -early -cell_delay [expr {1.0 - $typical_only_derate}] $cells
        set_timing_derate -late  -cell_delay [expr {1.0 + $typical_only_derate}] $cells
    }
}

# ---------------------------------------------------------------------------
# Clock gates in LVT
# ---------------------------------------------------------------------------
# A gate's clock arrives ahead of its registers by the depth of the tree
# below it, and that time comes out of its enable's path. At SS the RVT
# gates ask 75 ps of enable setup and the LVT ones 51 ps (ICGx3), so the
# gates start in LVT. Release 1.0's repair had taken 102 of the partition's
# 120 gates to LVT by the end of the flow.
set gates_swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        set lvt_master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$lvt_master ne "NULL"} {
            $inst swapMaster $lvt_master
            incr gates_swapped
        }
    }
}
puts "clock gates in LVT: $gates_swapped"

# ---------------------------------------------------------------------------
# Repair and legalize
# ---------------------------------------------------------------------------
# Every port that switches meets a buffer of its own, so that the level's
# timing at its pins does not depend on the logic behind them.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# An input whose first load was a repair buffer of global placement is
# left alone by buffer_ports, and the repairs above may then remove that
# buffer (rst_n at the top, run 017). Such inputs get their buffer now.
# Outputs are not repeated, since buffer_ports would buffer each again.
buffer_ports -inputs
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/6_place.odb
write_def $build_dir/6_place.def
write_verilog $build_dir/6_place.v

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
set flops 0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match {TAPCELL*} $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(SDF|DFF)} $name]} { incr flops }
        if {[regexp {^BUF} $name]} { incr buffers }
        if {[string match {*_ASAP7_75t_SL} $name]} { incr slvt }
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [open $build_dir/6_place_report.txt w]
puts $report [format "%-28s %12s" "figure" "value"]
puts $report [format "%-28s %12.1f" "worst setup slack (ps)" [worst_slack -max]]
puts $report [format "%-28s %12.1f" "setup TNS (ps)" [total_negative_slack -max]]
puts $report [format "%-28s %12d" "placed cells" $cells]
puts $report [format "%-28s %12.1f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %12d" "registers" $flops]
puts $report [format "%-28s %12d" "buffers" $buffers]
puts $report [format "%-28s %12.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-28s %12d" "taps and end caps" $taps]
puts $report [format "%-28s %12d" "macros" $macros]
puts $report [format "%-28s %12.1f" "macro area (um2)" $macro_area]
puts $report [format "%-28s %12.1f" "core area (um2)" $core_area]
puts $report [format "%-28s %12.1f" "utilization (%)" $utilization]
close $report

report_checks -path_delay max -group_path_count 5 -format end > $build_dir/6_place_paths.txt
report_checks -path_delay max -digits 1 >> $build_dir/6_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_place_electrical.txt

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
# A trial global route on the saved placement; its guides are not kept.
global_route -verbose -allow_congestion -congestion_report_file $build_dir/6_place_congestion.rpt
