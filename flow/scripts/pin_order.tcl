# ===========================================================================
# pin_order.tcl - write the level's pin order and places for hand-off
# ===========================================================================

# Sourced by the floorplan once the outline and macros are set. Each line of
# the file holds edge, layer, x, y and port, west to east along each edge.

set layer_obj   [[ord::get_db_tech] findLayer $pin_layer]
set track_grid  [$block findTrackGrid $layer_obj]
set track_pitch [expr {double([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / $dbu}]
set track_start [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set die_top     [lindex $die_box 3]
set pin_depth   [lindex $pin_size 1]

set port_names [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    $bterm getName
}]
set taken [dict create]

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return -1
}

# Ports that match each pattern in turn, bits least significant first.
proc ordered_ports {patterns} {
    global port_names taken
    set result {}
    foreach pattern $patterns {
        set matches {}
        foreach name $port_names {
            if {![dict exists $taken $name] && [string match $pattern $name]} {
                lappend matches [list [bit_index $name] $name]
            }
        }
        foreach entry [lsort -integer -index 0 $matches] {
            set name [lindex $entry 1]
            dict set taken $name 1
            lappend result $name
        }
    }
    return $result
}

proc track_at {x} {
    global track_pitch track_start
    return [expr {$track_start + round(($x - $track_start) / $track_pitch) * $track_pitch}]
}

# Even spacing of a list of ports over [x0, x1] on one edge.
set pin_lines {}
proc spread_pins {edge names x0 x1} {
    global pin_lines pin_layer die_top pin_depth track_pitch
    set count [llength $names]
    if {$count == 0} { return }
    set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < 2 * $track_pitch} {
        error "$count pins do not fit $edge between $x0 and $x1 um"
    }
    set y [expr {$edge eq "south" ? $pin_depth / 2.0 : $die_top - $pin_depth / 2.0}]
    set position $x0
    foreach name $names {
        lappend pin_lines [format "%s %s %.3f %.3f %s" $edge $pin_layer [track_at $position] $y $name]
        set position [expr {$position + $step}]
    }
}

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
if {$level eq "fgs_grain"} {
    set link_control {valid ready sop eos eop comp*}
    set south_x0 [expr {$west_inner + $sram_width + $pin_keepout_width}]
    set south_x1 [expr {$east_inner - $pin_keepout_width}]
    set south_mid [expr {($south_x0 + $south_x1) / 2.0}]

    set inputs [ordered_ports [concat [lmap suffix $link_control {string cat pix_in_ $suffix}] \
                                  $south_status_ports pix_in_data*]]
    set outputs [ordered_ports [concat pix_out_data* [lmap suffix $link_control {string cat pix_out_ $suffix}]]]
    set resets [ordered_ports $south_reset_ports]
    spread_pins south $inputs $south_x0 [expr {$south_mid - $south_pin_gap}]
    spread_pins south $resets [expr {$south_mid - $track_pitch * 2}] [expr {$south_mid + $track_pitch * 2}]
    spread_pins south $outputs [expr {$south_mid + $south_pin_gap}] $south_x1

    # Tables and commit copies come from the west, test and status leave east.
    # The table pins reach over the transpose buffers, whose obstructions end
    # at M4, so that they fit west of the clock pins.
    set centre [expr {$die_width / 2.0}]
    set north_x0 [expr {$core_x0 + $south_pin_gap}]
    set north_x1 [expr {$core_x1 - $south_pin_gap}]
    set tables [ordered_ports {gauss_req gauss_addr* gauss_rvalid gauss_rdata* param_valid param_addr* param_data*}]
    set clocks [ordered_ports {clk rst_n}]
    set others [ordered_ports {scan_en scan_in* scan_out* stat_* *}]
    spread_pins north $tables $north_x0 [expr {$centre - 2 * $south_pin_gap}]
    spread_pins north $clocks [expr {$centre - $track_pitch * 4}] [expr {$centre + $track_pitch * 4}]
    spread_pins north $others [expr {$centre + 2 * $south_pin_gap}] $north_x1
}

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# South edge, west to east: the input links' control pins of pipes 0 to 3,
# then samples 0 to 7, each as pipes 0 to 3 with bits least significant
# first; the output half has the samples first and the control pins last.
if {$level eq "fgs_top"} {
    set link_control {valid ready sop eos eop comp*}
    set centre [expr {$die_width / 2.0}]

    set inputs {}
    for {set pipe 0} {$pipe < 4} {incr pipe} {
        lappend inputs {*}[ordered_ports [lmap suffix $link_control {string cat pix_in${pipe}_ $suffix}]]
    }
    set outputs {}
    for {set sample 0} {$sample < 8} {incr sample} {
        for {set pipe 0} {$pipe < 4} {incr pipe} {
            set bits {}
            for {set bit 0} {$bit < 10} {incr bit} {
                lappend bits "pix_in${pipe}_data\\\[[expr {10 * $sample + $bit}]\\\]"
            }
            lappend inputs {*}[ordered_ports $bits]
            set bits {}
            for {set bit 0} {$bit < 10} {incr bit} {
                lappend bits "pix_out${pipe}_data\\\[[expr {10 * $sample + $bit}]\\\]"
            }
            lappend outputs {*}[ordered_ports $bits]
        }
    }
    for {set pipe 0} {$pipe < 4} {incr pipe} {
        lappend outputs {*}[ordered_ports [lmap suffix $link_control {string cat pix_out${pipe}_ $suffix}]]
    }
    spread_pins south $inputs [expr {$core_x0 + $top_channel}] [expr {$centre - $top_channel / 2}]
    spread_pins south $outputs [expr {$centre + $top_channel / 2}] [expr {$core_x1 - $top_channel}]

    # North edge: register port and the top's own test pins over the west
    # column, each partition's chain pins above its own, clocks at the centre.
    set west_pins [ordered_ports {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata* \
                                  test_clk test_mode scan_en}]
    for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chain_count} {incr chain} {
        lappend west_pins {*}[ordered_ports [list "scan_in\\\[$chain\\\]"]]
    }
    for {set chain $scan_chain_first} {$chain < $scan_chain_first + $scan_chain_count} {incr chain} {
        lappend west_pins {*}[ordered_ports [list "scan_out\\\[$chain\\\]"]]
    }
    spread_pins north $west_pins [expr {$core_x0 + 1.0}] [expr {$core_x0 + $west_column - $top_channel}]

    set clocks [ordered_ports {clk rst_n}]
    spread_pins north $clocks [expr {$centre - $track_pitch * 4}] [expr {$centre + $track_pitch * 4}]

    for {set pipe 0} {$pipe < 4} {incr pipe} {
        set inst [$block findInst [lindex $partitions $pipe]]
        set origin [lindex [$inst getLocation] 0]
        foreach direction {in out} {
            for {set bit 0} {$bit < 16} {incr bit} {
                set port "scan_${direction}\[[expr {16 * $pipe + $bit}]\]"
                dict set taken $port 1
                set mterm [$part findMTerm "scan_${direction}\[$bit\]"]
                set box [[lindex [$mterm getMPins] 0] getGeometry]
                set box [lindex $box 0]
                set x [expr {double($origin + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
                lappend pin_lines [format "north %s %.3f %.3f %s" $pin_layer [track_at $x] \
                    [expr {$die_top - $pin_depth / 2.0}] $port]
            }
        }
    }

    set rest [ordered_ports {*}]
    if {[llength $rest] > 0} {
        error "ports with no place in the top's pin order: $rest"
    }
}

set pin_file [open $build_dir/pin_order.txt w]
puts $pin_file "# edge layer x y port"
foreach line $pin_lines {
    puts $pin_file $line
}
close $pin_file
puts "pin order: [llength $pin_lines] pins written to $build_dir/pin_order.txt"
