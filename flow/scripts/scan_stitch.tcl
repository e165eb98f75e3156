# ===========================================================================
# scan_stitch.tcl - stitch the scan chains by placed location
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/4_global_place.odb
source flow/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/scripts/scan_common.tcl

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc location_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Value that a pin sees with scan_en high, through buffers and inverters,
# or "" where it is not the scan enable.
proc scan_enable_value {net} {
    global scan_en_net
    set value 1
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq $scan_en_net} { return $value }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set master_name [[[$driver getInst] getMaster] getName]
        if {[string match {INV*} $master_name]} {
            set value [expr {1 - $value}]
        } elseif {![string match {BUF*} $master_name]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc tie_value {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match {TIEHI*} $master_name]} { return 1 }
    if {[string match {TIELO*} $master_name]} { return 0 }
    return ""
}

proc evaluate {function values} {
    set text $function
    dict for {pin value} $values {
        set text [regsub -all "\\m$pin\\M" $text $value]
    }
    return [expr [string map {* " && " + " || " ! " !"} $text]]
}

# The tied input of a reset synchronizer's first-stage mux, behind any
# buffers that placement put before the flop: with scan_en high, the mux
# output follows that pin alone.
proc tied_scan_pin {flop} {
    set net [[$flop findITerm D] getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL"} { return NULL }
    set gate [$driver getInst]
    set cell [[$gate getMaster] getName]
    set function [get_property [get_lib_pins $cell/[[$driver getMTerm] getName]] function]
    set values [dict create]
    set candidates {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [[$iterm getMTerm] getName]
        set input_net [$iterm getNet]
        if {$input_net eq "NULL"} { return NULL }
        set enable [scan_enable_value $input_net]
        set tie [tie_value $input_net]
        if {$enable ne ""} {
            dict set values $pin $enable
        } elseif {$tie ne ""} {
            dict set values $pin $tie
            lappend candidates $iterm
        } else {
            return NULL
        }
    }
    foreach iterm $candidates {
        set pin [[$iterm getMTerm] getName]
        set low  [evaluate $function [dict replace $values $pin 0]]
        set high [evaluate $function [dict replace $values $pin 1]]
        if {$low != $high} { return $iterm }
    }
    return NULL
}

# Synthesis folds "scan_en ? 1'b0 : 1'b1" into an inverter of scan_en. The
# mux is then put back as an OR of that D and the chain, whose B pin takes
# the chain.
proc scan_mux_pin {flop} {
    global block db scan_mux_cell
    set tied [tied_scan_pin $flop]
    if {$tied ne "NULL"} { return $tied }
    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    if {$d_net eq "NULL" || [scan_enable_value $d_net] ne "0"} { return NULL }
    set prefix [regsub {u_stage1$} [$flop getName] ""]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_cell] "${prefix}u_scan_mux"]
    set mux_net [odb::dbNet_create $block "${prefix}scan_d"]
    $d_pin disconnect
    [$mux findITerm A] connect $d_net
    [$mux findITerm Y] connect $mux_net
    $d_pin connect $mux_net
    $mux setLocation {*}[$flop getLocation]
    $mux setPlacementStatus PLACED
    return [$mux findITerm B]
}

# ---------------------------------------------------------------------------
# Chain elements
# ---------------------------------------------------------------------------
# An element is a flop or a synchronizer's two stages: x, y, flop count,
# scan input pin, output net and the name of its first flop. A pair of scan
# flops shifts from the first stage straight into the second.
set elements {}
set grouped [dict create]

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {*stage1*} $name]} { continue }
    set partner [$block findInst [string map {stage1 stage2} $name]]
    if {$partner eq "NULL"} { continue }
    set master_name [[$inst getMaster] getName]
    set partner_master [[$partner getMaster] getName]
    if {[string match {SDFH*} $master_name] && [string match {SDFH*} $partner_master]} {
        set entry [$inst findITerm SI]
        [$partner findITerm SI] connect [output_net $inst QN]
        [$partner findITerm SE] connect $scan_en_net
    } elseif {[string match {DFFASRHQN*} $master_name] && [string match {DFFASRHQN*} $partner_master]} {
        if {![on_scan_clock $inst]} { continue }
        set entry [scan_mux_pin $inst]
        if {$entry eq "NULL"} {
            puts "scan stitch: no scan input found for $name, left off the chains"
            continue
        }
    } else {
        continue
    }
    lassign [location_of $inst] x y
    lappend elements [list $x $y 2 $entry [output_net $partner QN] $name]
    dict set grouped $name 1
    dict set grouped [$partner getName] 1
}

foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} { continue }
    if {[dict exists $grouped [$inst getName]]} { continue }
    lassign [location_of $inst] x y
    lappend elements [list $x $y 1 [$inst findITerm SI] [output_net $inst QN] [$inst getName]]
}

set total 0
foreach element $elements {
    incr total [lindex $element 2]
}
set limit [expr {int(ceil(double($total) / $scan_chain_count))}]
if {$limit > $scan_max_length} {
    error "$total scan flops need chains of $limit, over the limit of $scan_max_length"
}

# ---------------------------------------------------------------------------
# Chains by location
# ---------------------------------------------------------------------------
# Equal strips from west to east, one chain each, going south on the strip's
# western half and back north on its eastern half, since the ports lie north.
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set index [expr {$scan_chain_first + $chain}]
    set port_in  [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set box [$port_in getBBox]
    lappend chain_ports [list [$box xMin] $port_in $port_out]
}
set chain_ports [lsort -integer -index 0 $chain_ports]

set elements [lsort -real -index 0 $elements]
set strips {}
set strip {}
set filled 0
set strip_index 1
foreach element $elements {
    lappend strip $element
    incr filled [lindex $element 2]
    if {$filled >= double($total) * $strip_index / $scan_chain_count && $strip_index < $scan_chain_count} {
        lappend strips $strip
        set strip {}
        incr strip_index
    }
}
lappend strips $strip
while {[llength $strips] < $scan_chain_count} {
    lappend strips {}
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $chain_ports $chain] port_x port_in port_out
    set strip [lindex $strips $chain]
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set west {}
    set east {}
    foreach element $strip {
        if {[lindex $element 0] < $middle} { lappend west $element } else { lappend east $element }
    }
    set order [concat [lsort -real -decreasing -index 1 $west] [lsort -real -increasing -index 1 $east]]

    # Flops of the clocks that the level names go to the chain's end, so
    # that the chain crosses from the other clock into theirs once and
    # never back. In test their branch splits from the core's at the test
    # clock root, and every link between the two branches took hold
    # buffers for the derates on both.
    if {[info exists scan_end_clock_ports] && [llength $order] > 0} {
        set head {}
        set tail {}
        foreach element $order {
            set flop [$block findInst [lindex $element 5]]
            set clock_net [[$flop findITerm CLK] getNet]
            if {![dict exists $root_cache $clock_net]} {
                dict set root_cache $clock_net [clock_roots $clock_net]
            }
            set roots [dict get $root_cache $clock_net]
            set late 0
            foreach port $scan_end_clock_ports {
                if {$port in $roots} { set late 1 }
            }
            if {$late} { lappend tail $element } else { lappend head $element }
        }
        if {[llength $tail] > 0} {
            puts "scan stitch: chain [expr {$scan_chain_first + $chain}] ends on [llength $tail] flops of $scan_end_clock_ports"
        }
        set order [concat $head $tail]
    }

    # The chain inputs are timed against one clock. Where the level names
    # it, the chain starts on the first element of the order whose flop that
    # clock reaches, so that no chain input crosses into another domain.
    if {[info exists scan_start_clock_ports] && [llength $order] > 0} {
        set first -1
        for {set position 0} {$position < [llength $order]} {incr position} {
            set flop [$block findInst [lindex [lindex $order $position] 5]]
            set clock_net [[$flop findITerm CLK] getNet]
            if {![dict exists $root_cache $clock_net]} {
                dict set root_cache $clock_net [clock_roots $clock_net]
            }
            set roots [dict get $root_cache $clock_net]
            set ours 0
            foreach port $scan_start_clock_ports {
                if {$port in $roots} { set ours 1 }
            }
            if {$ours} { set first $position; break }
        }
        if {$first < 0} {
            error "chain [expr {$scan_chain_first + $chain}] holds no flop on $scan_start_clock_ports"
        }
        if {$first > 0} {
            set moved [lindex $order $first]
            set order [concat [list $moved] [lreplace $order $first $first]]
            puts "scan stitch: chain [expr {$scan_chain_first + $chain}] starts on [lindex $moved 5], moved from place $first"
        }
    }

    lassign [lindex $order end] x y
    if {[llength $order] == 0} {
        set box [$port_out getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu - 5.0}]
    }

    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$port_in getName]_net"]
        $port_in connect $previous
    }
    set length 0
    foreach element $order {
        lassign $element element_x element_y count entry exit
        if {[$entry getNet] ne "NULL"} {
            set tied_net [$entry getNet]
            $entry disconnect
            if {[sink_count $tied_net] == 0} {
                set tie [driver_of $tied_net]
                if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
                odb::dbNet_destroy $tied_net
            }
        }
        $entry connect $previous
        set scan_enable [[$entry getInst] findITerm SE]
        if {$scan_enable ne "NULL" && [$scan_enable getNet] eq "NULL"} {
            $scan_enable connect $scan_en_net
        }
        set previous $exit
        incr length $count
    }

    # The chain's last output reaches its port through a buffer of its own,
    # and whatever drove the port before (a tie in the RTL) is removed.
    set old_net [$port_out getNet]
    if {$old_net ne "NULL"} {
        $port_out disconnect
        set sweep [list $old_net]
        while {[llength $sweep] > 0} {
            set net [lindex $sweep 0]
            set sweep [lrange $sweep 1 end]
            if {[sink_count $net] > 0} { continue }
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} { continue }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend sweep [$input getNet]
                    }
                }
                odb::dbInst_destroy $inst
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    set index [expr {$scan_chain_first + $chain}]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buf_$index"]
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $port_out connect $out_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    lappend lengths $length
}

# ---------------------------------------------------------------------------
# Lockup latches
# ---------------------------------------------------------------------------
# The chain inputs of a partition on another phase count their budget from
# that phase at its mux, where the input may change at the rising edge, and
# the partition's registers take the edge some 665 ps later. A latch that is
# open while the phase is low closes at that edge and holds the old bit for
# them. It hangs on the partition's clock net, which is still the mux
# output, and stands in the strip above the partition's pin.
set lockups 0
if {[info exists scan_lockup_blocks]} {
    set lockup_master [$db findMaster $scan_lockup_cell]
    if {$lockup_master eq "NULL"} { error "no cell $scan_lockup_cell" }
    foreach partition_name $scan_lockup_blocks {
        set partition [$block findInst $partition_name]
        if {$partition eq "NULL"} { error "no partition $partition_name for lockup latches" }
        set clock_net [[$partition findITerm clk] getNet]
        set above [expr {[[$partition getBBox] yMax] + round(3.0 * $dbu)}]
        foreach iterm [$partition getITerms] {
            if {![string match {scan_in*} [[$iterm getMTerm] getName]]} { continue }
            set chain_net [$iterm getNet]
            set port NULL
            foreach bterm [$chain_net getBTerms] {
                if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { set port $bterm }
            }
            if {$port eq "NULL"} {
                error "$partition_name/[[$iterm getMTerm] getName] is not driven by a scan_in port"
            }
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
            set latch_net [odb::dbNet_create $block "scan_lockup_net_$index"]
            $iterm disconnect
            [$latch findITerm D] connect $chain_net
            [$latch findITerm CLK] connect $clock_net
            [$latch findITerm Q] connect $latch_net
            $iterm connect $latch_net
            lassign [$iterm getAvgXY] found pin_x pin_y
            $latch setLocation $pin_x $above
            $latch setPlacementStatus PLACED
            incr lockups
        }
    }
    puts "scan stitch: $lockups lockup latches ($scan_lockup_cell) at the chain inputs of $scan_lockup_blocks"
}
global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain scan_in scan_out flops"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $chain_ports $chain] port_x port_in port_out
    puts $report [format "%2d %-14s %-14s %5d" $chain [$port_in getName] [$port_out getName] [lindex $lengths $chain]]
}
close $report
puts "scan stitch: $total flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
