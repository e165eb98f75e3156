# ===========================================================================
# check_floorplan.tcl - hold a level to its floorplan and targets
# ===========================================================================

# Reads the DEF of one stage (CHECK_STAGE, default 6_place), or at the stage
# final the routed database (CHECK_DB, default final.odb). The start
# utilization is judged at the floorplan, the chains once they are stitched,
# and wire layers, chain file, pin order file and clock tree on the routed
# database alone.

set level       $::env(LEVEL)
set build_root  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build_dir   $build_root/$level
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]
set stage_def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$check_stage.def"}]
set stage_db    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set pending     [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set final       [expr {$check_stage eq "final"}]
set stage_number [expr {$final ? 10 : [scan $check_stage %d]}]

source flow/settings/common.tcl
source flow/settings/$level.tcl

# Each line belongs to the group named last. On the routed database a
# failing group is a miss while the open-items list names it as
# targets_<group>_<level>, and a listed group that passes fails.
set group settings
set lines {}
proc judge {ok item figure {limit ""}} {
    global group lines
    lappend lines [list $ok $group $item $figure $limit]
}

proc listed_keys {path} {
    set keys {}
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend keys [lindex [split [string trim $line]] 0]
        }
    }
    close $handle
    return $keys
}

proc finish {} {
    global lines level check_stage build_dir final pending stage_db
    set listed {}
    if {$final} {
        if {[catch {listed_keys $pending} listed]} {
            judge 0 "open-items list" $pending "readable"
            set listed {}
        }
    }
    set failed_groups {}
    foreach line $lines {
        lassign $line ok group
        if {!$ok && $group ni $failed_groups} { lappend failed_groups $group }
    }

    set failures 0
    set text {}
    foreach line $lines {
        lassign $line ok group item figure limit
        set verdict PASS
        if {!$ok} {
            set verdict [expr {"targets_${group}_$level" in $listed ? "MISS" : "FAIL"}]
            if {$verdict eq "FAIL"} { incr failures }
        }
        lappend text [string trimright [format "%-4s  %-38s %-44s %s" $verdict $item [string trim $figure] \
            [expr {$limit eq "" ? "" : "limit $limit"}]]]
    }
    foreach key $listed {
        if {![regexp "^targets_(\\w+)_$level\$" $key -> listed_group]} { continue }
        if {$listed_group in $failed_groups} {
            lappend text "MISS  $key: listed in $pending"
        } else {
            lappend text "FAIL  $key: listed in $pending, but nothing in it fails"
            incr failures
        }
    }

    set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/check_floorplan_$check_stage.txt"}]
    set report [open $report_file w]
    puts $report "# $level at $check_stage[expr {$final ? ", $stage_db, open items from $pending" : ""}]"
    foreach line $text {
        puts $report $line
        puts $line
    }
    close $report
    if {$failures > 0} {
        error "$failures floorplan checks failed at $check_stage"
    }
    puts "all [llength $lines] floorplan checks passed or are listed at $check_stage"
    exit 0
}

# ---------------------------------------------------------------------------
# Settings against the plan
# ---------------------------------------------------------------------------
set limits_file [open signoff/$level.limits.toml r]
set limits_text [read $limits_file]
close $limits_file
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer]} {
    set limit_layer none
}
set flow_top [lindex $routing_layers end]
set layer_number [string range $flow_top 1 end]
judge [expr {$flow_top eq $limit_layer}] "settings: top routing layer" "$flow_top, limits file $limit_layer"
judge [expr {$pin_layer in {M3 M5 M7} && [string range $pin_layer 1 end] <= $layer_number}] \
    "settings: pin layer" $pin_layer
judge [expr {$top_channel <= 12.0}] "settings: partition channel" "$top_channel um"
judge [expr {$scan_max_length <= 1200}] "settings: chain limit" $scan_max_length
if {$level eq "fgs_grain"} {
    judge [expr {$core_utilization == 0.63}] "settings: start utilization" $core_utilization
    set chain_plan {16 0}
} else {
    set chain_plan {4 64}
}
judge [expr {[list $scan_chain_count $scan_chain_first] eq $chain_plan}] "settings: chains" \
    "$scan_chain_count from scan_in\[$scan_chain_first\]"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The routed database comes with both corners' views and the functional
# constraints, for the clock tree figures at the end.
if {$final} {
    set group layout
    if {![file exists $stage_db]} {
        judge 0 "routed database" "none at $stage_db" "final.odb of the level"
        finish
    }
    set stage_input $stage_db
    set clock_tree_built 1
    set defer_test_modes 1
    source flow/scripts/load_corners.tcl

    # Another database serves for trials only, and never passes.
    judge [expr {[file tail $stage_db] eq "final.odb"}] "routed database" $stage_db "final.odb of the level"
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs  { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach block_name $hardened_blocks {
        read_lef $build_root/$block_name/$block_name.lef
    }
    read_def $stage_def
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set group utilization
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$level eq "fgs_grain" && $check_stage eq "1_floorplan"} {
    judge [expr {abs($utilization - 63.0) <= 1.0}] "start utilization" [format "%.1f %% (63 +- 1)" $utilization]
} elseif {$final} {
    judge 1 "utilization" [format "%.1f %%" $utilization] "none given after the start"
} else {
    judge [expr {$utilization <= 80.0}] "utilization" [format "%.1f %% (at most 80)" $utilization]
}

set group slvt
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} { continue }
    incr cells
    if {[string match {*_ASAP7_75t_SL} $name]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$final} {
    judge [expr {$cells > 0 && $slvt_share <= $slvt_limit}] "SLVT share" \
        [format "%.2f %% (%d of %d placed cells)" $slvt_share $slvt $cells] "[format %g $slvt_limit] %"
} else {
    judge [expr {$slvt_share <= $slvt_limit}] "SLVT share" [format "%.1f %% of %d cells (at most %.0f)" $slvt_share $cells $slvt_limit]
}

# ---------------------------------------------------------------------------
# Macros and keep-outs
# ---------------------------------------------------------------------------
# Pins face their logic: a macro's pin edge never lies on the core's edge.
set group macros
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    judge [expr {$orient in {R0 MY}}] "orientation $name" $orient
    lassign [box_of $inst] x0 y0 x1 y1
    if {[string match {fakeram*} [[$inst getMaster] getName]]} {
        set edge_x [expr {$orient eq "MY" ? $x1 : $x0}]
        judge [expr {abs($edge_x - $core_x0) > 1.0 && abs($edge_x - $core_x1) > 1.0}] \
            "pins face logic $name" [format "pin edge at x %.2f" $edge_x]
    }
}

# No standard cell inside a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    foreach macro $macros {
        lassign [box_of $macro] mx0 my0 mx1 my1
        if {$cx1 > $mx0 - $macro_halo + 0.001 && $cx0 < $mx1 + $macro_halo - 0.001 &&
            $cy1 > $my0 - $macro_halo + 0.001 && $cy0 < $my1 + $macro_halo - 0.001} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "macro keep-outs" "$intruders cells inside a halo of $macro_halo um"

proc sorted_by_x {insts} {
    return [lmap entry [lsort -real -index 0 [lmap inst $insts {list [lindex [box_of $inst] 0] $inst}]] {lindex $entry 1}]
}

if {$level eq "fgs_grain"} {
    set group srams
    set banks {}
    set tbufs {}
    foreach inst $macros {
        if {[string match $bank_pattern [$inst getName]]} { lappend banks $inst }
        if {[string match $tbuf_pattern [$inst getName]]} { lappend tbufs $inst }
    }
    judge [expr {[llength $banks] == 8 && [llength $tbufs] == 2}] "SRAM count" \
        "[llength $banks] banks, [llength $tbufs] transpose buffers"
    set middle [expr {($core_y0 + $core_y1) / 2}]
    # Both bank rows start in the southern half, and the upper row reaches
    # past the middle on the shorter core.
    set south 0
    foreach inst $banks {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$y0 < $middle} { incr south }
    }
    judge [expr {$south == 8}] "banks in the south" "$south of 8"
    set north 0
    foreach inst $tbufs {
        lassign [box_of $inst] x0 y0 x1 y1
        if {($y0 + $y1) / 2 > $middle} { incr north }
    }
    judge [expr {$north == 2}] "transpose buffers in the north" "$north of 2"

    # Four bank columns: two groups with a channel of about 5 um inside each
    # and the datapath between them.
    set columns [lsort -real -unique [lmap inst $banks {format %.3f [lindex [box_of $inst] 0]}]]
    judge [expr {[llength $columns] == 4}] "bank columns" "[llength $columns]"
    if {[llength $columns] == 4} {
        set sram_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
        lassign $columns c0 c1 c2 c3
        set west_channel [expr {$c1 - $c0 - $sram_width}]
        set east_channel [expr {$c3 - $c2 - $sram_width}]
        set datapath [expr {$c2 - $c1 - $sram_width}]
        judge [expr {$west_channel >= 4.0 && $west_channel <= 6.0 && $east_channel >= 4.0 && $east_channel <= 6.0}] \
            "group channels" [format "%.2f and %.2f um (about 5)" $west_channel $east_channel]
        judge [expr {$datapath >= 0.3 * $die_width}] "datapath between groups" [format "%.1f um" $datapath]
        set between 0
        foreach inst $tbufs {
            lassign [box_of $inst] x0 y0 x1 y1
            if {$x0 >= $c1 + $sram_width - 0.001 && $x1 <= $c2 + 0.001} { incr between }
        }
        judge [expr {$between == 2}] "transpose buffers between the inner columns" "$between of 2"
        foreach inst $banks {
            set x [lindex [box_of $inst] 0]
            set want [expr {$x < $die_width / 2 ? "MY" : "R0"}]
            judge [expr {[$inst getOrient] eq $want}] "bank faces datapath [$inst getName]" [$inst getOrient]
        }
    }
} else {
    set group outline
    set partitions {}
    set tables {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst } else { lappend tables $inst }
    }
    judge [expr {abs($die_width / $die_height - 2.0) < 0.001}] "die aspect" \
        [format "%.3f x %.3f um" $die_width $die_height]
    judge [expr {[llength $partitions] == 4}] "partitions" [llength $partitions]
    set partitions [sorted_by_x $partitions]
    set order [lmap inst $partitions {regexp -inline {\d+} [$inst getName]}]
    judge [expr {[join $order ""] eq "0123"}] "partitions in pipe order" [join [lmap inst $partitions {$inst getName}]]
    set row_y [lsort -unique [lmap inst $partitions {format %.3f [lindex [box_of $inst] 1]}]]
    judge [expr {[llength $row_y] == 1}] "partitions in one row" "y $row_y"
    set widest 0.0
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        set gap [expr {[lindex [box_of [lindex $partitions $index]] 0] - [lindex [box_of [lindex $partitions $index-1]] 2]}]
        set widest [expr {max($widest, $gap)}]
    }
    judge [expr {$widest <= 12.0}] "partition channels" [format "widest %.3f um (at most 12)" $widest]
    lassign [box_of [lindex $partitions 0]] px0 py0 px1 py1
    set south_strip [expr {$py0 - $core_y0}]
    set north_strip [expr {$core_y1 - $py1}]
    judge [expr {$south_strip >= 38.0 && $south_strip <= 42.0}] "south strip" [format "%.2f um (about 40)" $south_strip]
    judge [expr {$north_strip >= 23.0 && $north_strip <= 27.0}] "north strip" [format "%.2f um (about 25)" $north_strip]
    set west_tables 0
    foreach inst $tables {
        if {[lindex [box_of $inst] 2] <= $px0} { incr west_tables }
    }
    judge [expr {[llength $tables] == 2 && $west_tables == 2}] "tables in the west column" "$west_tables of [llength $tables]"
    set die_area [expr {$die_width * $die_height}]
    judge [expr {$die_area <= $die_area_limit}] "die area" [format "%.0f um2" $die_area] [format "%.0f um2" $die_area_limit]

    # Bumps of each net within reach of every core point, on a 2 um grid
    set group bumps
    set bump_file $build_dir/bumps.txt
    if {$stage_number < 2} {
        set bump_file ""
    }
    if {$bump_file ne "" && [file readable $bump_file]} {
        array set bumps {VDD {} VSS {}}
        set handle [open $bump_file r]
        while {[gets $handle line] >= 0} {
            if {[string match "#*" $line] || [llength $line] != 3} { continue }
            lassign $line net_name x y
            lappend bumps($net_name) [list $x $y]
        }
        close $handle
        set columns [llength [lsort -real -unique [lmap bump [concat $bumps(VDD) $bumps(VSS)] {lindex $bump 0}]]]
        set rows [llength [lsort -real -unique [lmap bump [concat $bumps(VDD) $bumps(VSS)] {lindex $bump 1}]]]
        set fit_columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
        set fit_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
        judge [expr {$columns == $fit_columns && $rows == $fit_rows}] "bump array" "$columns x $rows" "$fit_columns x $fit_rows"
        foreach net_name {VDD VSS} {
            set worst 0.0
            set worst_at {}
            for {set x $core_x0} {$x <= $core_x1 + 0.001} {set x [expr {$x + 2.0}]} {
                for {set y $core_y0} {$y <= $core_y1 + 0.001} {set y [expr {$y + 2.0}]} {
                    set nearest 1e9
                    foreach bump $bumps($net_name) {
                        lassign $bump bx by
                        set distance [expr {hypot($x - $bx, $y - $by)}]
                        if {$distance < $nearest} { set nearest $distance }
                    }
                    if {$nearest > $worst} {
                        set worst $nearest
                        set worst_at [format "%.1f %.1f" $x $y]
                    }
                }
            }
            judge [expr {[llength $bumps($net_name)] > 0 && $worst <= $bump_reach_limit}] "bump reach $net_name" \
                [format "%.1f um at %s, %d bumps" $worst $worst_at [llength $bumps($net_name)]] [format "%.1f um" $bump_reach_limit]
        }
    } elseif {$stage_number >= 2} {
        judge 0 "bump file" "$bump_file missing" "readable"
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set group pins
array set pin_x {}
array set pin_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        set pin_edge($name) none
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ne $pin_layer} { lappend wrong_layer $name }
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set pin_x($name) $x
    if {$y < 1.0} {
        set pin_edge($name) south
    } elseif {$y > $die_height - 1.0} {
        set pin_edge($name) north
    } else {
        set pin_edge($name) side
    }
}
judge [expr {[llength $wrong_layer] == 0}] "pin layer" "[llength $wrong_layer] off $pin_layer"

set misplaced {}
foreach name [array names pin_edge] {
    set south [expr {[string match {pix_*} $name] || ([info exists south_status_ports] && $name in $south_status_ports)
                     || ([info exists south_reset_ports] && $name in $south_reset_ports)}]
    set want [expr {$south ? "south" : "north"}]
    if {$pin_edge($name) ne $want} { lappend misplaced $name }
}
judge [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

foreach name {clk rst_n} {
    set offset [expr {abs($pin_x($name) - $die_width / 2)}]
    judge [expr {$offset <= 2.0}] "$name at the centre of its edge" [format "%.2f um off centre" $offset]
}

proc expected_order {names} {
    global pin_x
    set positions [lmap name $names {set pin_x($name)}]
    return [expr {$positions eq [lsort -real $positions]}]
}

set link_control {valid ready sop eos eop comp[0] comp[1]}
if {$level eq "fgs_grain"} {
    set inputs [concat [lmap suffix $link_control {string cat pix_in_ $suffix}] $south_status_ports \
        [lmap bit [lsort -integer [lmap name [array names pin_x pix_in_data*] {regexp -inline {\d+} $name}]] {string cat "pix_in_data\[$bit\]"}]]
    set outputs [concat [lmap bit [lsort -integer [lmap name [array names pin_x pix_out_data*] {regexp -inline {\d+} $name}]] {string cat "pix_out_data\[$bit\]"}] \
        [lmap suffix $link_control {string cat pix_out_ $suffix}]]
    set expected [expr {87 + [llength $south_status_ports]}]
    judge [expr {[llength $inputs] == $expected && [llength $outputs] == 87}] "link pins" "[llength $inputs] in, [llength $outputs] out"
    judge [expr {[expected_order [concat $inputs $outputs]]}] "south pin order" "input link, then output link"
} else {
    set inputs {}
    set outputs {}
    for {set pipe 0} {$pipe < 4} {incr pipe} {
        lappend inputs {*}[lmap suffix $link_control {string cat pix_in${pipe}_ $suffix}]
    }
    for {set sample 0} {$sample < 8} {incr sample} {
        for {set pipe 0} {$pipe < 4} {incr pipe} {
            for {set bit 0} {$bit < 10} {incr bit} {
                lappend inputs "pix_in${pipe}_data\[[expr {10 * $sample + $bit}]\]"
                lappend outputs "pix_out${pipe}_data\[[expr {10 * $sample + $bit}]\]"
            }
        }
    }
    for {set pipe 0} {$pipe < 4} {incr pipe} {
        lappend outputs {*}[lmap suffix $link_control {string cat pix_out${pipe}_ $suffix}]
    }
    set missing [llength [lmap name [concat $inputs $outputs] {if {[info exists pin_x($name)]} continue; set name}]]
    judge [expr {$missing == 0}] "fabric pins present" "$missing missing of [llength [concat $inputs $outputs]]"
    if {$missing == 0} {
        judge [expr {[expected_order [concat $inputs $outputs]]}] "south pin order" "fabric order, west to east"
        judge [expr {$pin_x([lindex $inputs end]) < $die_width / 2 && $pin_x([lindex $outputs 0]) > $die_width / 2}] \
            "inputs west, outputs east" "split at the centre"
    }
    set west_end [lindex [box_of [lindex $partitions 0]] 0]
    set outside {}
    foreach name [array names pin_x reg_*] {
        if {$pin_x($name) > $west_end} { lappend outside $name }
    }
    judge [expr {[llength $outside] == 0}] "register port over the west column" "[llength $outside] beyond x $west_end"
}

# ---------------------------------------------------------------------------
# Power layers
# ---------------------------------------------------------------------------
# M8 and M9 carry power only; a partition offers its supply on M6 pins.
set group power
set signal_high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} { incr signal_high }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getName] in {M8 M9}} { incr signal_high }
        }
    }
}
judge [expr {$signal_high == 0}] "M8 and M9 for power only" "$signal_high signal shapes"

set supply_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { continue }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { lappend supply_layers [[$wire getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$stage_number < 2} {
    judge 1 "power grid" "not built at $check_stage"
} elseif {$level eq "fgs_grain"} {
    set pin_layers {}
    foreach net_name {VDD VSS} {
        foreach bterm [[$block findNet $net_name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    judge [expr {$pin_layers eq "M6"}] "supply pins" "on $pin_layers"
    judge [expr {[lindex [lsort $supply_layers] end] eq "M6"}] "grid top layer" [join $supply_layers]
} else {
    judge [expr {"M7" in $supply_layers && "M8" in $supply_layers && "M9" in $supply_layers}] \
        "grid to M9" [join $supply_layers]
}

# ---------------------------------------------------------------------------
# Supplies and macro legality
# ---------------------------------------------------------------------------
if {$stage_number >= 2} {
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    judge [expr {$unconnected == 0}] "supply pins connected" "$unconnected left open"
}

set group macros
set core_box [$block getCoreArea]
set macro_boxes {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax] ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal [$inst getName]
    }
    foreach other $macro_boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend illegal "[$inst getName]/$name"
        }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
judge [expr {[llength $illegal] == 0}] "macros inside the core, fixed, apart" \
    "[llength $macro_boxes] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced back from its scan_out port through buffers and
# inverters to the scan input of each flop in turn.
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return NULL }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc is_flop {object} {
    if {[catch {$object getMaster}]} { return 0 }
    return [regexp {^(SDF|DFF)} [[$object getMaster] getName]]
}

# Scan predecessor of a flop: SI of a scan flop, D of a non-scan stage, or
# of a mux ahead of one, the input that comes from a flop or a scan port.
proc scan_predecessor {flop} {
    if {[$flop findITerm SI] ne "NULL"} {
        return [source_of [[$flop findITerm SI] getNet]]
    }
    set from [source_of [[$flop findITerm D] getNet]]
    if {$from eq "NULL" || [is_flop $from] || [catch {$from getMaster}]} { return $from }
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set candidate [source_of [$iterm getNet]]
        if {$candidate eq "NULL"} { continue }
        if {[is_flop $candidate]} { return $candidate }
        if {[catch {$candidate getMaster}] && [string match {scan_in*} [$candidate getName]]} { return $candidate }
    }
    return NULL
}

if {$stage_number >= 5} {
    set group chains
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match {SDF*} [[$inst getMaster] getName]]} { incr scan_flops }
    }
    set chained 0
    set lengths {}
    set broken {}
    set bad_ends {}
    set chained_names [dict create]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set index [expr {$scan_chain_first + $chain}]
        set port [$block findBTerm "scan_out\[$index\]"]
        set head "scan_in\[$index\]"
        set element [source_of [$port getNet]]
        set length 0
        set first 1
        while {$element ne "NULL" && [is_flop $element]} {
            set name [$element getName]
            if {[dict exists $chained_names $name]} { set element NULL; break }
            dict set chained_names $name 1
            if {$first && [string match {*stage1*} $name]} { lappend bad_ends $name }
            set first 0
            incr length
            set element [scan_predecessor $element]
        }
        if {$element eq "NULL" || [$element getName] ne $head} {
            lappend broken $index
        }
        lappend lengths $length
        incr chained $length
    }
    judge [expr {[llength $broken] == 0}] "chains from scan_in to scan_out" \
        [expr {[llength $broken] ? "broken: $broken" : "$scan_chain_count traced"}]
    judge [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_max_length}] "chain lengths" \
        "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] (at most $scan_max_length)"
    set scan_chained 0
    dict for {name value} $chained_names {
        if {[string match {SDF*} [[[$block findInst $name] getMaster] getName]]} { incr scan_chained }
    }
    judge [expr {$scan_chained == $scan_flops}] "scan flops on chains" "$scan_chained of $scan_flops"
    judge [expr {[llength $bad_ends] == 0}] "no chain ends on a first stage" "[llength $bad_ends] [lrange $bad_ends 0 3]"

    set scan_en_net [[$block findBTerm scan_en] getNet]
    set loose 0
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || ![string match {SDF*} [[$inst getMaster] getName]]} { continue }
        set from [source_of [$enable getNet]]
        if {$from eq "NULL" || ![catch {$from getMaster}] || [$from getName] ne "scan_en"} { incr loose }
    }
    judge [expr {$loose == 0}] "scan enables from scan_en" "$loose elsewhere"

    # Each chain input of a partition on another phase passes one lockup
    # latch from its scan_in port, clocked from the partition's own mux
    if {[info exists scan_lockup_blocks]} {
        set latched 0
        set wrong {}
        foreach partition_name $scan_lockup_blocks {
            set partition [$block findInst $partition_name]
            set mux [source_of [[$partition findITerm clk] getNet]]
            foreach iterm [$partition getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![string match {scan_in*} $pin]} { continue }
                set latch [source_of [$iterm getNet]]
                if {$latch eq "NULL" || [catch {$latch getMaster}] || [[$latch getMaster] getName] ne $scan_lockup_cell} {
                    lappend wrong "$partition_name/$pin"
                    continue
                }
                set port  [source_of [[$latch findITerm D] getNet]]
                set clock [source_of [[$latch findITerm CLK] getNet]]
                if {$port eq "NULL" || ![catch {$port getMaster}] || ![string match {scan_in*} [$port getName]]
                    || $mux eq "NULL" || $clock eq "NULL" || [$clock getName] ne [$mux getName]} {
                    lappend wrong "$partition_name/$pin"
                    continue
                }
                incr latched
            }
        }
        judge [expr {$latched > 0 && [llength $wrong] == 0}] "lockup latches" \
            "$latched on their phase, [llength $wrong] missing or wrong [lrange $wrong 0 3]"
    }
}

# ---------------------------------------------------------------------------
# Chain file
# ---------------------------------------------------------------------------
# The stitch's own list must name every chain once, match the traced
# length and keep within the limit.
if {$final} {
    set group chains
    set chain_file $build_dir/scan_chains.txt
    set listed_lengths {}
    set unparsed {}
    if {[catch {open $chain_file r} handle]} {
        judge 0 "chain file" "no $chain_file" "one line a chain"
    } else {
        while {[gets $handle line] >= 0} {
            if {[string trim $line] eq "" || [string match "#*" $line]} { continue }
            if {[regexp {^\s*(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s*$} $line -> chain port_in port_out length]} {
                lappend listed_lengths [list $chain $port_in $port_out $length]
            } else {
                lappend unparsed $line
            }
        }
        close $handle
        judge [expr {[llength $unparsed] == 0}] "chain file lines" \
            "[llength $listed_lengths] read, [llength $unparsed] not understood [lrange $unparsed 0 1]"
        judge [expr {[llength $listed_lengths] == $scan_chain_count}] "chain file chains" \
            [llength $listed_lengths] "exactly $scan_chain_count"
        set longest 0
        set differing {}
        set misnamed {}
        foreach entry $listed_lengths {
            lassign $entry chain port_in port_out length
            set longest [expr {max($longest, $length)}]
            set index [expr {$scan_chain_first + $chain}]
            if {$port_in ne "scan_in\[$index\]" || $port_out ne "scan_out\[$index\]"} {
                lappend misnamed $chain
            }
            if {$chain >= [llength $lengths] || [lindex $lengths $chain] != $length} {
                lappend differing "$chain: $length listed, [lindex $lengths $chain] traced"
            }
        }
        judge [expr {[llength $listed_lengths] > 0 && $longest <= $scan_max_length}] "chain file lengths" \
            "longest $longest flops" "$scan_max_length flops"
        judge [expr {[llength $misnamed] == 0}] "chain file ports" "[llength $misnamed] chains on other ports $misnamed"
        judge [expr {[llength $differing] == 0}] "chain file against the layout" \
            "[llength $differing] differ [lrange $differing 0 1]"
    }
}

# ---------------------------------------------------------------------------
# Pin order file
# ---------------------------------------------------------------------------
# Every pin stands where the floorplan's pin order file puts it, and the
# file's order along each edge, west to east, is that of the floorplan
# description. The file is read by position, not by line.
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return -1
}

# Walk one edge against groups of the description's order. A group is
# "exact NAME", "bits PATTERN" (least significant first) or "any PATTERN"
# (any order inside the group). Returns the first fault, or the position
# where the groups end.
proc walk_order {sequence groups} {
    global port_names taken_ports
    set position 0
    foreach entry $groups {
        lassign $entry kind pattern
        set members {}
        foreach name $port_names {
            if {[dict exists $taken_ports $name]} { continue }
            if {($kind eq "exact" && $name eq $pattern) || ($kind ne "exact" && [string match $pattern $name])} {
                lappend members [list [bit_of $name] $name]
            }
        }
        set members [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
        if {[llength $members] == 0} {
            return [list "no port for $pattern" $position]
        }
        foreach name $members { dict set taken_ports $name 1 }
        foreach name $members {
            set found [lindex $sequence $position]
            if {$kind eq "any" ? $found ni $members : $found ne $name} {
                return [list "pin [expr {$position + 1}] is $found, $name of $pattern expected" $position]
            }
            incr position
        }
    }
    return [list "" $position]
}

if {$final} {
    set group pin_order
    set order_file $build_dir/pin_order.txt
    set port_names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend port_names [$bterm getName] }
    }
    set file_pins [dict create]
    set unparsed {}
    if {[catch {open $order_file r} handle]} {
        judge 0 "pin order file" "no $order_file" "one line a pin"
    } else {
        while {[gets $handle line] >= 0} {
            if {[string trim $line] eq "" || [string match "#*" $line]} { continue }
            if {[regexp {^(north|south|east|west)\s+(M\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s*$} $line -> edge layer x y name]
                && ![dict exists $file_pins $name]} {
                dict set file_pins $name [list $edge $layer $x $y]
            } else {
                lappend unparsed $line
            }
        }
        close $handle
        judge [expr {[llength $unparsed] == 0}] "pin order file lines" \
            "[dict size $file_pins] read, [llength $unparsed] not understood or repeated [lrange $unparsed 0 1]"

        # Layout against the file
        set unlisted [lmap name $port_names {if {[dict exists $file_pins $name]} continue; set name}]
        set misplaced {}
        dict for {name place} $file_pins {
            lassign $place edge layer x y
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                lappend misplaced "$name absent"
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set pin_layer_name [[$box getTechLayer] getName]
            set centre_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set centre_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            if {$pin_layer_name ne $layer || abs($centre_x - $x) > 0.002 || abs($centre_y - $y) > 0.002
                || $pin_edge($name) ne $edge} {
                lappend misplaced [format "%s at %.3f %.3f %s, listed %s %s %s" $name $centre_x $centre_y $pin_layer_name $x $y $layer]
            }
        }
        judge [expr {[llength $unlisted] == 0}] "ports in the pin order file" \
            "[llength $unlisted] missing of [llength $port_names] [lrange $unlisted 0 2]"
        judge [expr {[llength $misplaced] == 0}] "pins at their listed places" \
            "[llength $misplaced] off of [dict size $file_pins] [lrange $misplaced 0 1]" "0.002 um"

        # The file against the description's order
        set edges [dict create]
        dict for {name place} $file_pins {
            dict lappend edges [lindex $place 0] [list [lindex $place 2] $name]
        }
        set south_names [lmap entry [lsort -real -index 0 [expr {[dict exists $edges south] ? [dict get $edges south] : {}}]] {lindex $entry 1}]
        set north_entries [lsort -real -index 0 [expr {[dict exists $edges north] ? [dict get $edges north] : {}}]]
        set north_names [lmap entry $north_entries {lindex $entry 1}]
        judge [expr {[dict size $edges] <= 2 && [llength $south_names] + [llength $north_names] == [dict size $file_pins]}] \
            "pin order file edges" "[dict keys $edges]" "north and south"

        set taken_ports [dict create]
        if {$level eq "fgs_grain"} {
            set south_groups {
                {exact pix_in_valid} {exact pix_in_ready} {exact pix_in_sop} {exact pix_in_eos} {exact pix_in_eop}
                {bits pix_in_comp*} {exact stat_pic_ready} {bits pix_in_data*} {exact rst_n} {bits pix_out_data*}
                {exact pix_out_valid} {exact pix_out_ready} {exact pix_out_sop} {exact pix_out_eos} {exact pix_out_eop}
                {bits pix_out_comp*}
            }
            set north_groups {
                {exact gauss_req} {bits gauss_addr*} {exact gauss_rvalid} {bits gauss_rdata*} {exact param_valid}
                {bits param_addr*} {bits param_data*} {exact clk} {exact scan_en} {bits scan_in*} {bits scan_out*}
                {any stat_*}
            }
        } else {
            set south_groups [lmap name [concat $inputs $outputs] {list exact $name}]
            set north_groups {{any reg_*} {exact test_clk} {exact test_mode} {exact scan_en}}
            for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chain_count} {incr chain} {
                lappend north_groups [list exact "scan_in\[$chain\]"]
            }
            for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chain_count} {incr chain} {
                lappend north_groups [list exact "scan_out\[$chain\]"]
            }
        }
        lassign [walk_order $south_names $south_groups] fault position
        if {$fault eq "" && $position != [llength $south_names]} {
            set fault "[lindex $south_names $position] beyond the order"
        }
        judge [expr {$fault eq ""}] "south order in the file" \
            [expr {$fault eq "" ? "[llength $south_names] pins" : $fault}] "floorplan description"

        lassign [walk_order $north_names $north_groups] fault position
        if {$level eq "fgs_grain"} {
            if {$fault eq "" && $position != [llength $north_names]} {
                set fault "[lindex $north_names $position] beyond the order"
            }
            judge [expr {$fault eq ""}] "north order in the file" \
                [expr {$fault eq "" ? "[llength $north_names] pins" : $fault}] "floorplan description"
        } else {
            set west_end [lindex [box_of [lindex $partitions 0]] 0]
            set west_last [lindex $north_entries [expr {$position - 1}] 0]
            judge [expr {$fault eq "" && $west_last < $west_end}] "north order in the file, west column" \
                [expr {$fault eq "" ? [format "%d pins up to x %.3f" $position $west_last] : $fault}] \
                [format "floorplan description, west of x %.3f" $west_end]

            # The rest: clk then rst_n at the centre, and each partition's
            # chain ports straight above its own.
            set rest {}
            foreach name $north_names {
                if {$name in {clk rst_n} || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]
                                             && $index < $scan_chain_first)} {
                    lappend rest $name
                }
            }
            set west_count [expr {[llength [lsearch -all -glob $port_names reg_*]] + 3 + 2 * $scan_chain_count}]
            set clock_index [lsearch -exact $rest clk]
            set centre_fault ""
            if {$clock_index < 0 || [lindex $rest $clock_index+1] ne "rst_n"} {
                set centre_fault "clk and rst_n not side by side"
            } else {
                foreach name {clk rst_n} {
                    set offset [expr {abs([lindex [dict get $file_pins $name] 2] - $die_width / 2)}]
                    if {$offset > 2.0} { set centre_fault [format "%s %.2f um off centre" $name $offset] }
                }
            }
            judge [expr {$centre_fault eq ""}] "north clk and rst_n in the file" \
                [expr {$centre_fault eq "" ? "side by side" : $centre_fault}] "at the centre, within 2 um"

            set above 0
            set astray {}
            foreach inst $partitions {
                set pipe [regexp -inline {\d+} [$inst getName]]
                set origin [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
                foreach direction {in out} {
                    for {set bit 0} {$bit < 16} {incr bit} {
                        set port "scan_${direction}\[[expr {16 * $pipe + $bit}]\]"
                        set mterm [[$inst getMaster] findMTerm "scan_${direction}\[$bit\]"]
                        if {$mterm eq "NULL" || ![dict exists $file_pins $port] || $port ni $rest} {
                            lappend astray $port
                            continue
                        }
                        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
                        set want [expr {$origin + double([$box xMin] + [$box xMax]) / 2 / $dbu}]
                        if {abs([lindex [dict get $file_pins $port] 2] - $want) > 0.05} {
                            lappend astray $port
                        } else {
                            incr above
                        }
                    }
                }
            }
            set others [expr {[llength $north_names] - $west_count - [llength $rest]}]
            judge [expr {[llength $astray] == 0 && $others == 0}] "north partition chain ports in the file" \
                "$above above their partition's pins, [llength $astray] astray, $others others [lrange $astray 0 2]" \
                "within 0.05 um"
        }
    }
}

# ---------------------------------------------------------------------------
# Wire layers
# ---------------------------------------------------------------------------
# Signal and clock wires, vias included, stay at or under the level's top
# layer. A net of two or more pins without a wire leaves the measure
# incomplete, so it fails too.
if {$final} {
    set group layers
    set tech [ord::get_db_tech]
    set spec_layer [dict get {fgs_grain M6 fgs_top M7} $level]
    set spec_level [[$tech findLayer $spec_layer] getRoutingLevel]
    set layer_use [dict create signal {} clock {}]
    set routed_nets 0
    set open_nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
        set layers {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    lappend layers [[$via getTopLayer] getName]
                } else {
                    lappend layers [[$wire getTechLayer] getName]
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed_nets
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    lappend layers [[[$decoder getTechVia] getTopLayer] getName]
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    lappend layers [[[$decoder getVia] getTopLayer] getName]
                } elseif {[$decoder getLayer] ne "NULL"} {
                    lappend layers [[$decoder getLayer] getName]
                }
            }
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend open_nets [$net getName]
        }
        dict lappend layer_use $kind {*}[lsort -unique $layers]
    }
    judge [expr {$routed_nets > 0 && [llength $open_nets] == 0}] "nets with wires" \
        "$routed_nets routed, [llength $open_nets] of two pins or more without [lrange $open_nets 0 1]" "every net"
    foreach kind {signal clock} {
        set used [lsort -unique [dict get $layer_use $kind]]
        set highest {}
        set highest_level 0
        foreach name $used {
            set routing_level [[$tech findLayer $name] getRoutingLevel]
            if {$routing_level > $highest_level} {
                set highest $name
                set highest_level $routing_level
            }
        }
        judge [expr {[llength $used] > 0 && $highest_level <= $spec_level}] "$kind wires, top layer" \
            [expr {[llength $used] ? "$highest ([join $used])" : "no wire"}] "$spec_layer"
    }
}

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------
# The hold repairs of every stage name their buffers hold*. Each chain of
# them is put in a class by the pin that drives it and the pins that it
# reaches, and the total is held to the level's limit.
proc hold_buffer_class {inst} {
    set start $inst
    while {1} {
        set input NULL
        foreach iterm [$start getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        if {![string match hold* [[$driver getInst] getName]]} {
            set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            break
        }
        set start [$driver getInst]
    }
    set loads {}
    set todo [list $inst]
    while {[llength $todo] > 0} {
        set todo [lassign $todo current]
        set net [[$current getFirstOutput] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            if {[string match hold* [[$iterm getInst] getName]]} {
                lappend todo [$iterm getInst]
            } else {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
    }
    set ends [concat [list $source] $loads]
    if {[lsearch -regexp $ends {^(u_grain\d/)?scan_(in|out)}] >= 0} { return "chain ports" }
    if {[regexp {^u_grain\d/} $source]} { return "partition outputs" }
    if {[string match pix_in* $source]} { return "pixel inputs" }
    if {[lsearch -regexp $ends {^(u_regport\.|reg_)}] >= 0} { return "register port" }
    if {[lsearch -regexp $loads {^u_grain\d/}] >= 0} { return "into the partitions" }
    return "other top paths"
}

if {$final && [info exists hold_buffer_limit]} {
    set group hold
    set classes [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} { continue }
        incr total
        dict incr classes [hold_buffer_class $inst]
    }
    judge [expr {$total <= $hold_buffer_limit}] "hold buffers, every stage" $total $hold_buffer_limit
    foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
        judge 1 "hold buffers: $class" $count
    }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Insertion delay and skew of each functional clock at its register pins,
# rising edge, from the extracted wires at both corners. The SDC's derates
# are taken off, so that the figures are the tree's own. At the top the
# partitions' own trees count in, as their timing views give them. Neither
# document sets a limit, so the figures are reported only.
if {$final} {
    set group clock
    set extracted [expr {$routed_nets > 0 && [llength $open_nets] == 0}]
    if {$extracted} {
        set_extraction_rules_file $rc_rules
        hook_extract
        judge 1 "clock: parasitics" "extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        judge 0 "clock: parasitics" "placement estimate, the layout is not routed" "extracted"
    }
    unset_timing_derate
    set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
    judge [expr {[llength $clock_names] > 0}] "clock: functional clocks" [join $clock_names]
    foreach clock_name $clock_names {
        foreach corner {slow fast} {
            set text ""
            catch {with_output_to_variable text [list report_clock_latency -clock $clock_name -scenes $corner \
                -include_internal_latency -digits 1]}
            set rise [lindex [regexp -inline {rise -> rise.*?(?=fall -> fall|$)} $text] 0]
            if {[regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rise -> earliest latest]
                && [regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $rise -> skew]} {
                judge 1 "clock $clock_name $corner: insertion delay" "$earliest to $latest ps" "none given"
                judge 1 "clock $clock_name $corner: skew" "$skew ps" "none given"
            } else {
                judge 0 "clock $clock_name $corner" "no latency report [string range [string trim $text] 0 60]" \
                    "insertion delay and skew"
            }
        }
    }
}

finish
