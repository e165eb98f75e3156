# ===========================================================================
# global_place.tcl - timing-driven global placement
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/3_scan_swap.odb
source flow/scripts/load.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Control regions
# ---------------------------------------------------------------------------
# A region keeps registers that must answer pins next to those pins, where
# the pull of wide buses would otherwise draw them away. Each entry names
# the pins, the register patterns and the margin around the pins' extent.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists control_regions]} {
    foreach {region_name pin_pattern inst_patterns margin depth} $control_regions {
        set xs {}
        foreach bterm [$block getBTerms] {
            if {![string match $pin_pattern [$bterm getName]]} { continue }
            foreach bpin [$bterm getBPins] {
                lappend xs [[$bpin getBBox] xMin] [[$bpin getBBox] xMax]
            }
        }
        if {[llength $xs] == 0} { error "region $region_name: no pin matches $pin_pattern" }
        set core [$block getCoreArea]
        set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - int($margin * $dbu))}]
        set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + int($margin * $dbu))}]
        set y0 [$core yMin]
        set y1 [expr {$y0 + int($depth * $dbu)}]

        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $region_name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $inst_patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {$members == 0} { error "region $region_name: no instance matches $inst_patterns" }
        puts "region $region_name: $members registers in x [expr {double($x0) / $dbu}] to [expr {double($x1) / $dbu}] um"
    }
}

# A stage region keeps registers that feed a macro in a band of the given
# depth right under that macro.
if {[info exists stage_regions]} {
    foreach {region_name macro_name inst_patterns depth} $stage_regions {
        set macro [$block findInst $macro_name]
        if {$macro eq "NULL"} { error "region $region_name: no instance $macro_name" }
        set box [$macro getBBox]
        set core [$block getCoreArea]
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        set y0 [expr {max([$core yMin], [$box yMin] - int($depth * $dbu))}]
        odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [$box yMin]
        set group [odb::dbGroup_create $region $region_name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $inst_patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {$members == 0} { error "region $region_name: no instance matches $inst_patterns" }
        puts "region $region_name: $members registers under $macro_name"
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/4_global_place.odb
write_def $build_dir/4_global_place.def
