# ===========================================================================
# outline_fgs_top.tcl - top outline, partition row and table column
# ===========================================================================

# ---------------------------------------------------------------------------
# Instances by master
# ---------------------------------------------------------------------------
set partitions {}
set gauss_table {}
set param_table {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $partition_master} {
        lappend partitions [list [name_index $name] $name]
    } elseif {$master eq $gauss_master} {
        lappend gauss_table $name
    } elseif {$master eq $param_master} {
        lappend param_table $name
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4 || [llength $gauss_table] != 1 || [llength $param_table] != 1} {
    error "expected 4 partitions and one table of each kind, found\
        [llength $partitions], [llength $gauss_table] and [llength $param_table]"
}

set db [ord::get_db]
set part [$db findMaster $partition_master]
set part_width  [expr {double([$part getWidth]) / $dbu}]
set part_height [expr {double([$part getHeight]) / $dbu}]
set gauss [$db findMaster $gauss_master]
set param [$db findMaster $param_master]
set gauss_width  [expr {double([$gauss getWidth]) / $dbu}]
set gauss_height [expr {double([$gauss getHeight]) / $dbu}]
set param_height [expr {double([$param getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Height from the strips and the partitions; the width is twice that, and
# what the row of partitions leaves over goes to the west column.
set die_height [expr {2 * $core_margin + $top_south_strip + $part_height + $top_north_strip}]
set row_width  [expr {4 * $part_width + 3 * $top_channel}]
set min_width  [expr {2 * $core_margin + $top_west_column + $row_width}]
if {$min_width > 2 * $die_height} {
    set die_height [expr {$min_width / 2.0}]
}
set die_height [snap_up $die_height 2.16]
set die_width  [expr {2 * $die_height}]
set die_box  [list 0 0 $die_width $die_height]
set core_box [list $core_margin $core_margin \
                  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set west_column [expr {$core_x1 - $core_x0 - $row_width}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set part_y [expr {$core_y0 + $top_south_strip}]
set macro_plan {}
set blockages {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set x [snap_down [expr {$core_x0 + $west_column + $pipe * ($part_width + $top_channel)}] $placement_grid]
    lappend macro_plan [list [lindex $partitions $pipe] $x $part_y R0]
    if {$pipe > 0} {
        set channel_x0 [expr {$previous_x + $part_width}]
        lappend blockages [list [list $channel_x0 $part_y $x [expr {$part_y + $part_height}]] hard]
    }
    set previous_x $x
}

# Tables face east, toward the register logic and the north strip.
set gauss_y [snap_down [expr {$core_y1 - $gauss_height}] 2.16]
set param_y [snap_down [expr {$gauss_y - $param_height}] 2.16]
lappend macro_plan [list [lindex $gauss_table 0] $core_x0 $gauss_y MY]
lappend macro_plan [list [lindex $param_table 0] $core_x0 $param_y MY]
