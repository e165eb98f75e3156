# ===========================================================================
# pdn.tcl - power grid of either level
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/1_floorplan.odb
source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
if {$level eq "fgs_grain"} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset

# Row segments beside macros start and end between the regular M5 pairs,
# and the thin rails then feed the clock and port buffers that gather there
# from one side only. Each segment end without a pair in reach gets a pair
# of its own, on the M5 tracks just inside the rails.
if {$pdn_row_end_straps} {
    set core_x     [expr {double([[$block getCoreArea] xMin]) / $dbu}]
    set pair_width [expr {2 * $pdn_m5_width + $pdn_m5_spacing}]
    set row_inset  [expr {2 * $site_width}]
    set m5_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]

    set starts {}
    set ends   {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend starts [expr {double([$box xMin]) / $dbu}]
        lappend ends   [expr {double([$box xMax]) / $dbu}]
    }

    set end_straps {}
    foreach x [lsort -real -unique $starts] {
        set step [expr {ceil(($x + $pdn_m5_width / 2 - $core_x - $pdn_m5_offset) / $pdn_m5_pitch)}]
        set left [expr {$core_x + $pdn_m5_offset + $step * $pdn_m5_pitch - $pdn_m5_width / 2}]
        if {$left - $x <= $pdn_row_end_reach} { continue }
        set wanted [expr {round(($x + $row_inset + $pdn_m5_width / 2) * $dbu)}]
        foreach track $m5_tracks {
            if {$track >= $wanted} { break }
        }
        lappend end_straps [list start $x [expr {double($track) / $dbu}]]
    }
    foreach x [lsort -real -unique $ends] {
        set step [expr {floor(($x - $pair_width + $pdn_m5_width / 2 - $core_x - $pdn_m5_offset) / $pdn_m5_pitch)}]
        set right [expr {$core_x + $pdn_m5_offset + $step * $pdn_m5_pitch - $pdn_m5_width / 2 + $pair_width}]
        if {$x - $right <= $pdn_row_end_reach} { continue }
        set wanted [expr {round(($x - $row_inset - $pair_width + $pdn_m5_width / 2) * $dbu)}]
        set chosen [lindex $m5_tracks 0]
        foreach track $m5_tracks {
            if {$track > $wanted} { break }
            set chosen $track
        }
        lappend end_straps [list end $x [expr {double($chosen) / $dbu}]]
    }

    foreach strap $end_straps {
        lassign $strap side x center
        add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
            -pitch $pdn_m5_pitch -offset [expr {$center - $core_x}] -number_of_straps 1
        puts [format "row end strap: %s of rows at %.3f, pair from %.3f" $side $x [expr {$center - $pdn_m5_width / 2}]]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's mesh runs over the partitions. Cut pitches keep the V6 and V8
# arrays at the kit's spacing, which the default arrays break.
if {$level eq "fgs_top"} {
    add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
        -pitch $pdn_m7_pitch -offset [expr {$pdn_m7_pitch / 2}] -extend_to_boundary
    add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
        -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 2}] -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
        -pitch $pdn_m9_pitch -offset [expr {$pdn_m9_pitch / 2}] -extend_to_boundary
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# SRAM supply pins are M4 bars across the macro, met by the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions offer M6 straps as supply pins, joined from the top's M7.
if {$level eq "fgs_top"} {
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells [list $partition_master] \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------
# VDD and VSS bumps alternate on a checkerboard centred on the die. Each
# bump feeds its net along every M9 strap of that net under its pad, at
# bump_points points a strap spread over the pad's length, since one point
# a strap made the pad a point source on the thin M9.
if {$level eq "fgs_top"} {
    set die [$block getDieArea]
    set die_width  [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
    set rows    [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
    set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
    set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

    array set straps {VDD {} VSS {}}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
                lappend straps($net_name) [list [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}] \
                    [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }

    set bump_file [open $build_dir/bumps.txt w]
    set source_file [open $build_dir/power_sources.toml w]
    puts $bump_file "# net x y (um), pad $bump_size um, pitch $bump_pitch um"
    array set sources {VDD {} VSS {}}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            puts $bump_file [format "%s %.3f %.3f" $net_name $x $y]
            set fed 0
            foreach strap $straps($net_name) {
                lassign $strap strap_x strap_y0 strap_y1
                if {abs($strap_x - $x) > $bump_size / 2 || $y < $strap_y0 || $y > $strap_y1} { continue }
                for {set step 0} {$step < $bump_points} {incr step} {
                    set point_y [expr {$y - $bump_size / 2 + ($step + 0.5) * $bump_size / $bump_points}]
                    if {$point_y < $strap_y0 || $point_y > $strap_y1} { continue }
                    lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
                incr fed
            }
            if {$fed == 0} {
                error "bump at $x $y has no $net_name strap under its pad"
            }
        }
    }
    puts $source_file "\[power\]"
    foreach net_name {VDD VSS} {
        puts $source_file "sources.$net_name = \[\n    [join $sources($net_name) ",\n    "],\n\]"
    }
    close $bump_file
    close $source_file
    puts "bumps: $columns x $rows, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points"
}

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
