# ===========================================================================
# floorplan.tcl - outline, macros, keep-outs, taps and pins
# ===========================================================================

set stage_input netlist
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Number at the end of an instance name, as in u_bank3 or g_lane[3].
proc name_index {name} {
    regexp {(\d+)\D*$} [string map {\[ _ \] _} $name] -> index
    return [scan $index %d]
}

# ---------------------------------------------------------------------------
# Synthesized area
# ---------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ---------------------------------------------------------------------------
# Outline and macro plan
# ---------------------------------------------------------------------------
# The level's outline script sets die_box, core_box, macro_plan (instance,
# x, y, orientation) and blockages ({x0 y0 x1 y1} and hard or soft).
source flow/scripts/outline_$level.tcl

initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[lindex $die_box 2] - [lindex $die_box 0]}] \
    [expr {[lindex $die_box 3] - [lindex $die_box 1]}] \
    [expr {[lindex $core_box 2] - [lindex $core_box 0]}] \
    [expr {[lindex $core_box 3] - [lindex $core_box 1]}]]

foreach entry $macro_plan {
    lassign $entry name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

foreach entry $blockages {
    lassign $entry box kind
    if {$kind eq "soft"} {
        create_blockage -region $box -soft
    } else {
        create_blockage -region $box
    }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source flow/scripts/pin_order.tcl

set pin_file [open $build_dir/pin_order.txt r]
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} { continue }
    lassign $line edge layer x y name
    if {$edge in {south north}} {
        set size [list [lindex $pin_size 0] [lindex $pin_size 1]]
    } else {
        set size [list [lindex $pin_size 1] [lindex $pin_size 0]]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
close $pin_file

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins without a place in the pin order: [lrange $unplaced 0 19]"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
