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
source flow/scripts/port_hold_credit.tcl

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
# Lockup latch clocks off the tree
# ---------------------------------------------------------------------------
# The chain inputs' lockup latches must close on their phase as it leaves
# its mux, ahead of the branch's delay buffers, which the tree builder and
# the branch padding below would put them behind. Their clock pins are taken
# off here and hung back on the mux output once the branches stand.
set lockup_clock_pins {}
if {[info exists scan_lockup_cell]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_lockup_cell} { continue }
        set iterm [$inst findITerm CLK]
        set mux [[[$iterm getNet] getFirstOutput] getInst]
        if {[$mux getName] ni $test_grain_muxes} {
            error "lockup latch [$inst getName] is clocked from [$mux getName], not from a partition's clock mux"
        }
        lappend lockup_clock_pins [list $iterm [$mux getName]]
        $iterm disconnect
    }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr $cts_ndr \
    {*}[hook_tree_options $cts_max_skew]

# A leaf net qualifies when buffers alone lead back to the macro's old net,
# or to one of the given nets that stand for it.
proc ungated_leaf {net root {copies {}}} {
    set steps 0
    while {$net ne $root && [lsearch -exact $copies $net] < 0} {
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

# The nets driven by copies of a net's driver: cells of the same master
# whose inputs take the same nets
proc clock_driver_copies {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set original [$driver getInst]
    set inputs {}
    foreach iterm [$original getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set first [lindex $inputs 1]
    if {$first eq "" || $first eq "NULL"} { return {} }
    set copies {}
    foreach iterm [$first getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $original || [$inst getMaster] ne [$original getMaster]} { continue }
        set same 1
        foreach {pin input} $inputs {
            if {[[$inst findITerm $pin] getNet] ne $input} { set same 0 }
        }
        if {!$same} { continue }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
        }
    }
    return $copies
}

# The registers that drive a macro's inputs, through at most a few gates
proc macro_sources {macro} {
    set sources {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
        lappend nets [$iterm getNet]
    }
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { continue }
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getName]]} { continue }
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential]} {
                lappend sources $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
        }
        set nets $next
    }
    return $sources
}

# The leaf net above a register: its clock net, followed up through clock
# buffers and clock gates until a net of the candidate list. The nets below
# a clock gate may still be typed as signals here, so the walk goes by pin.
proc leaf_above {register candidates} {
    set iterm [$register findITerm CLK]
    if {$iterm eq "NULL"} { return {} }
    set net [$iterm getNet]
    for {set steps 0} {$net ne "NULL" && $steps < 8} {incr steps} {
        if {[dict exists $candidates [$net getName]]} { return [$net getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match {ICG*} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Each macro gets a buffer of its own beside its clock pin, driven by the
# chosen leaf's parent net, so it stands at the leaf buffers' depth and
# leaves their registers' slew alone. With macro_clock_leaf set to sources
# the leaf is the one above most of the registers that drive the macro's
# inputs, so that the macro's clock meets theirs; the nearest leaf of the
# tree can stand hundreds of picoseconds away from them in depth.
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set candidates {}
    foreach leaf $leaf_nets {
        lassign $leaf net driver
        if {[ungated_leaf $net $root]} { dict set candidates [$net getName] $driver }
    }

    # A source register behind a clock gate votes for the ungated net that
    # feeds the gate.
    # The tree builder's copies of the clock mux are merged back only later
    # in this stage, so a copy's output stands for the old net here.
    set votes {}
    if {$macro_clock_leaf eq "sources"} {
        set copies [clock_driver_copies $root]
        set branches {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} { continue }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} { continue }
            if {[ungated_leaf $net $root $copies]} { dict set branches [$net getName] $driver }
        }
        foreach register [macro_sources [$iterm getInst]] {
            set leaf [leaf_above $register $branches]
            if {$leaf ne {}} { dict incr votes $leaf }
        }
        if {[dict size $votes]} {
            set candidates [dict filter $branches script {name driver} {dict exists $votes $name}]
        }
    }
    set most 0
    dict for {leaf count} $votes {
        if {$count > $most} { set most $count }
    }
    set best NULL
    set best_distance 1e12
    dict for {name driver} $candidates {
        if {$most > 0 && (![dict exists $votes $name] || [dict get $votes $name] < $most)} { continue }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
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
    puts [format "macro clock: %s beside the leaf %s (%d of its source registers below it)" \
        [$macro getName] [$leaf_buffer getName] $most]
}
detailed_placement

# ---------------------------------------------------------------------------
# Test clock muxes
# ---------------------------------------------------------------------------
# Late rise arrival at the first corner, in ps
proc clock_arrival {pin} {
    global stage_corners
    with_output_to_variable text [list report_arrival -scene [lindex $stage_corners 0] -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return {} }
    return $late
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

# Register clock pins below an instance, through buffers and gates. A
# clock gate counts as a sink, or with through_gates the registers below it
# do.
proc clock_sinks {inst {through_gates 0}} {
    set pins {}
    set front [list $inst]
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            set output [$driver getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} { continue }
                if {$through_gates && [string match {ICG*} [$master getName]]} {
                    lappend next $load
                } elseif {[$master isSequential]} {
                    lappend pins [sta_pin $iterm]
                } else {
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return $pins
}

# A mux and the copies that the tree builder made of it
proc mux_copies {name} {
    set copies {}
    set pattern "*[string map {. _} $name]"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $name || [string match $pattern [$inst getName]]} { lappend copies $inst }
    }
    return $copies
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[sta::is_clock [sta_pin $iterm]]} { return $iterm }
    }
    error "no clock reaches [$inst getName]"
}

# The first net up the tree from a pin that the clock reaches by the time
# given
proc net_by_arrival {iterm time} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} { return $net }
        if {[clock_arrival [sta_pin $driver]] <= $time} { return $net }
        set above [[[$driver getInst] findITerm A] getNet]
        if {[$above getFirstOutput] eq "NULL"} { return $net }
        set net $above
    }
}

# Clock buffers left without loads, up to the branch that still has some
proc remove_idle_clock_buffers {} {
    set removed 0
    while {1} {
        set idle {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match {BUF*} [[$inst getMaster] getName]]} { continue }
            set output [$inst getFirstOutput]
            if {$output eq "NULL"} { continue }
            set net [$output getNet]
            if {$net ne "NULL" && ([$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1
                                   || [llength [$net getBTerms]] > 0)} { continue }
            lappend idle $inst
        }
        if {[llength $idle] == 0} { break }
        foreach inst $idle {
            set net [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        incr removed [llength $idle]
    }
    return $removed
}

# The mux input that the divider's phase reaches, through inverters or
# buffers
proc phase_input {mux} {
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        for {set step 0} {$step < 40} {incr step} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { break }
            set source [$driver getInst]
            if {[string match {u_testclk.scan_clk*} [$source getName]]} { return $iterm }
            set input [$source findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
            set net [$input getNet]
        }
    }
    return NULL
}

proc location_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffers go in after the mux until the mean arrival at the pins reaches the
# target. The first one inserted ends up driving the old loads, so it is a
# tree cell.
proc delay_below {inst pins target {direction 1}} {
    global test_delay_buffer test_delay_spacing cts_buffers
    lassign [location_of $inst] base_x base_y
    set cell [lindex $cts_buffers 0]
    set step 15.0
    set count 0
    estimate_parasitics -placement
    set now [mean_arrival $pins]
    while {$target - $now > $step / 2 && $count < 80} {
        set net [get_nets [[[$inst getFirstOutput] getNet] getName]]
        set location [list [expr {$base_x + $direction * $count * $test_delay_spacing}] $base_y]
        insert_buffer -buffer_cell $cell -net $net -location $location \
            -buffer_name test_clock_delay -net_name test_clock_delay_net
        set cell $test_delay_buffer
        incr count
        detailed_placement
        estimate_parasitics -placement
        set before $now
        set now [mean_arrival $pins]
        if {$now > $before} { set step [expr {$now - $before}] }
    }
    puts [format "test clock: %d buffers below %s, %.1f ps against %.1f" $count [$inst getName] $now $target]
}

# Repeaters along the wire from a net's driver to the buffer that drives a
# pin, every test_repeater_distance, each driving the one after it
proc repeat_wire {iterm cell} {
    global test_repeater_distance
    set head [[[$iterm getNet] getFirstOutput] getInst]
    set input [$head findITerm A]
    lassign [location_of [[[$input getNet] getFirstOutput] getInst]] from_x from_y
    lassign [location_of $head] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeaters [expr {int($length / $test_repeater_distance)}]
    for {set step 1} {$step <= $repeaters} {incr step} {
        set share [expr {double($step) / ($repeaters + 1)}]
        set location [list [expr {$to_x + ($from_x - $to_x) * $share}] [expr {$to_y + ($from_y - $to_y) * $share}]]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$head getName]/A] \
            -location $location -buffer_name test_clock_repeater -net_name test_clock_repeater_net
        set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
    }
    return $repeaters
}

# With test_port_tap set, the register port's mux takes its test input
# from the core's tree rather than from the divider's phase.
proc port_on_core_tree {} {
    global test_port_mux test_port_tap
    return [expr {[info exists test_port_mux] && [info exists test_port_tap] && $test_port_tap}]
}

# The tree builder copies a mux with many loads, but the test modes' clocks
# stand on the mux that the SDC names, and a copy's registers had no clock
# in capture. The copies' loads go back to the mux.
if {[info exists test_core_mux]} {
    foreach name [concat $test_core_mux $test_grain_muxes $test_port_mux] {
        set original [$block findInst $name]
        set mux_net [[$original getFirstOutput] getNet]
        foreach copy [mux_copies $name] {
            if {$copy eq $original} { continue }
            set copy_net [[$copy getFirstOutput] getNet]
            foreach iterm [$copy_net getITerms] {
                if {[$iterm getInst] eq $copy} { continue }
                $iterm disconnect
                $iterm connect $mux_net
            }
            puts "test clock: copy [$copy getName] merged into $name"
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
        }
    }
}

# The tree builder balances each partition against the core ahead of its
# mux, so that in test, where the divider feeds the muxes, the partition
# stood its padding early. Each grain mux is hung from the net up its path
# that the clock reaches with the core mux, through a buffer of its own,
# and the padding goes below the mux. The builder also stood the
# partitions' pins up to 200 ps later than the core's registers less the
# partitions' insertion, so the padding aims at the core's mean less that
# insertion instead.
if {[info exists test_grain_muxes]} {
    # The phases reach the muxes over nets that no tree buffers, since
    # they carry a clock only in test, and the core mux can stand 300 um
    # from the divider. Each phase net gets a root buffer at its driver
    # and a buffer at each mux.
    set muxes {}
    set phase_muxes [concat $test_core_mux $test_grain_muxes]
    if {![port_on_core_tree]} { lappend phase_muxes $test_port_mux }
    foreach name $phase_muxes {
        lappend muxes {*}[mux_copies $name]
    }
    set phase_nets {}
    foreach mux $muxes {
        set iterm [phase_input $mux]
        if {$iterm ne "NULL" && [$iterm getNet] ni $phase_nets} { lappend phase_nets [$iterm getNet] }
    }
    foreach net $phase_nets {
        insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] \
            -location [location_of [[$net getFirstOutput] getInst]] \
            -buffer_name test_clock_root -net_name test_clock_root_net
    }
    foreach mux $muxes {
        set iterm [phase_input $mux]
        if {$iterm eq "NULL"} { continue }
        insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins [sta_pin $iterm] \
            -location [location_of $mux] -buffer_name test_clock_phase -net_name test_clock_phase_net
    }
    puts "test clock: [llength $phase_nets] phase nets buffered to [llength $muxes] muxes"

    # In capture the phases must reach every mux at once, since each branch
    # below its mux is balanced against the core's in the functional mode.
    # The long phase wires get repeaters, and the early muxes get delay on
    # their phase inputs, a path that carries a clock only in test.
    set phase_pins {}
    foreach mux $muxes {
        set iterm [phase_input $mux]
        if {$iterm ne "NULL"} { lappend phase_pins $iterm }
    }
    # Each new buffer is legalized before the arrivals are read. Where
    # insert_buffer left a repeater over a partition, the estimate read a
    # phase 380 ps later than the placed design, and every other phase was
    # padded to match.
    foreach iterm $phase_pins {
        repeat_wire $iterm [lindex $cts_buffers end]
    }
    detailed_placement
    estimate_parasitics -placement
    set latest 0.0
    foreach iterm $phase_pins {
        set latest [expr {max($latest, [clock_arrival [sta_pin $iterm]])}]
    }
    foreach iterm $phase_pins {
        lassign [location_of [$iterm getInst]] base_x base_y
        set now [clock_arrival [sta_pin $iterm]]
        set before $now
        set step 15.0
        set count 0
        while {$latest - $now > $step / 2 && $count < 40} {
            incr count
            insert_buffer -buffer_cell $test_delay_buffer -load_pins [sta_pin $iterm] \
                -location [list [expr {$base_x - $count * $test_delay_spacing}] $base_y] \
                -buffer_name test_clock_phase_delay -net_name test_clock_phase_delay_net
            detailed_placement
            estimate_parasitics -placement
            set last $now
            set now [clock_arrival [sta_pin $iterm]]
            if {$now > $last} { set step [expr {$now - $last}] }
        }
        puts [format "test clock: phase at %s %.1f ps, was %.1f, %d buffers, latest %.1f" \
            [[$iterm getInst] getName] $now $before $count $latest]
    }

    estimate_parasitics -placement
    set core_mux [$block findInst $test_core_mux]
    set core_input [clock_arrival [sta_pin [clock_input $core_mux]]]
    set core_mean [mean_arrival [clock_sinks $core_mux]]
    set branch_cell [lindex $cts_buffers end]
    foreach name $test_grain_muxes {
        set mux [$block findInst $name]
        set loads [lmap iterm [[[$mux getFirstOutput] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            sta_pin $iterm
        }]
        set target [expr {min([mean_arrival $loads], $core_mean - $test_grain_insertion)}]
        set input [clock_input $mux]
        set before [clock_arrival [sta_pin $input]]

        # The branch net's driver can stand 300 um from the mux, and that
        # wire alone took 220 ps, so the wire gets repeaters. Where the mux
        # input still comes late, the branch starts that much higher up the
        # tree, and the buffers left idle are removed below.
        set aim [expr {$core_input - $test_branch_delay}]
        for {set attempt 0} {$attempt < 3} {incr attempt} {
            set branch_net [net_by_arrival $input $aim]
            $input disconnect
            $input connect $branch_net
            insert_buffer -buffer_cell $branch_cell -load_pins [sta_pin $input] \
                -location [location_of $mux] -buffer_name test_clock_branch -net_name test_clock_branch_net
            repeat_wire $input $branch_cell
            detailed_placement
            estimate_parasitics -placement
            set late [expr {[clock_arrival [sta_pin $input]] - $core_input}]
            if {$late < $test_branch_delay / 2} { break }
            set aim [expr {$aim - $late}]
        }
        puts [format "test clock: %s input at %.1f ps, was %.1f, core mux at %.1f" \
            $name [clock_arrival [sta_pin $input]] $before $core_input]
        delay_below $mux $loads $target
    }
    puts "test clock: [remove_idle_clock_buffers] idle clock buffers removed"
}

# reg_clk is asynchronous in the functional mode, so its tree is balanced
# alone. In test, scan_clk0 clocks the register port and the core alike,
# and the port's branch takes the core's depth, counted at the flops below
# the clock gates.
#
# With test_port_tap the port mux's test input hangs on the core's tree, at
# the net that the clock reaches the core's mean arrival less the port's
# depth and the mux, found up the tree from the nearest core register that
# no clock gate stands above. The port then shares the core's path and
# cells down to that net, and the test SDCs let scan_clk0 reach the port
# through it, so that the timers remove the pessimism of that shared path
# from the paths between the port and the core.
#
# Otherwise the padding goes on the mux's phase input, where only the test
# clock passes: below the mux it also lengthened reg_clk's own path by some
# 300 ps at the slow corner, and the derates over that length took hold
# buffers on every register port input.

# Register clock pins reached from an instance through buffers alone
proc ungated_sinks {inst} {
    set iterms {}
    set front [list $inst]
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            set output [$driver getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} { continue }
                if {[$master isSequential]} {
                    lappend iterms $iterm
                } elseif {[string match {BUF*} [$master getName]]} {
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return $iterms
}

if {[port_on_core_tree]} {
    estimate_parasitics -placement
    set core_mux [$block findInst $test_core_mux]
    set core_mean [mean_arrival [clock_sinks $core_mux 1]]
    set core_out [clock_arrival [sta_pin [$core_mux getFirstOutput]]]
    set ungated [ungated_sinks $core_mux]
    if {[llength $ungated] == 0} { error "test clock: no register hangs ungated on [$core_mux getName]" }
    set tap_cell [lindex $cts_buffers end]
    foreach port_mux [mux_copies $test_port_mux] {
        set port_pins [clock_sinks $port_mux 1]
        if {[llength $port_pins] == 0} { continue }
        set iterm [phase_input $port_mux]
        if {$iterm eq "NULL"} { error "test clock: no phase reaches [$port_mux getName]" }
        set mux_out [clock_arrival [sta_pin [$port_mux getFirstOutput]]]
        set mux_delay [expr {$mux_out - [clock_arrival [sta_pin [clock_input $port_mux]]]}]
        set port_depth [expr {[mean_arrival $port_pins] - $mux_out}]
        set target [expr {$core_mean - $port_depth - $mux_delay}]
        lassign [location_of $port_mux] mux_x mux_y
        set sink NULL
        set best 1e12
        foreach candidate $ungated {
            lassign [location_of [$candidate getInst]] x y
            set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
            if {$distance < $best} {
                set best $distance
                set sink $candidate
            }
        }

        # One buffer beside the tapped net's driver takes the wire, so that
        # the core's branch sees one more pin and no wire; a second stands
        # at the port mux, with repeaters between them. Where the input
        # still comes late, the tap moves that much higher up the tree; the
        # buffers left idle are removed below.
        set aim [expr {$target - $test_branch_delay}]
        for {set attempt 0} {$attempt < 3} {incr attempt} {
            set tap [net_by_arrival $sink $aim]
            $iterm disconnect
            $iterm connect $tap
            lassign [location_of [[$tap getFirstOutput] getInst]] tap_x tap_y
            insert_buffer -buffer_cell $tap_cell -load_pins [sta_pin $iterm] -location [list $tap_x $tap_y] \
                -buffer_name test_clock_port_tap -net_name test_clock_port_tap_net
            insert_buffer -buffer_cell $tap_cell -load_pins [sta_pin $iterm] -location [list $mux_x $mux_y] \
                -buffer_name test_clock_port_tap -net_name test_clock_port_tap_net
            repeat_wire $iterm $tap_cell
            detailed_placement
            estimate_parasitics -placement
            set late [expr {[clock_arrival [sta_pin $iterm]] - $target}]
            if {$late < $test_branch_delay / 2} { break }
            set aim [expr {$aim - $late}]
        }

        # The rest in tree cells ahead of the mux
        set now [clock_arrival [sta_pin $iterm]]
        set step 15.0
        set count 0
        while {$target - $now > $step / 2 && $count < 20} {
            incr count
            insert_buffer -buffer_cell $tap_cell -load_pins [sta_pin $iterm] \
                -location [list [expr {$mux_x + $count * $test_delay_spacing}] $mux_y] \
                -buffer_name test_clock_port_delay -net_name test_clock_port_delay_net
            detailed_placement
            estimate_parasitics -placement
            set last $now
            set now [clock_arrival [sta_pin $iterm]]
            if {$now > $last} { set step [expr {$now - $last}] }
        }
        puts [format "test clock: %s on the core's tree below %s, test input at %.1f ps against %.1f, %d delay buffers (core mux %.1f, core mean %.1f, port depth %.1f, mux %.1f)" \
            [$port_mux getName] [[[$tap getFirstOutput] getInst] getName] $now $target $count \
            $core_out $core_mean $port_depth $mux_delay]
    }
    puts "test clock: [remove_idle_clock_buffers] idle clock buffers removed"
    detailed_placement
} elseif {[info exists test_port_mux]} {
    estimate_parasitics -placement
    set core_mux [$block findInst $test_core_mux]
    set core_depth [expr {[mean_arrival [clock_sinks $core_mux 1]]
                          - [clock_arrival [sta_pin [$core_mux getFirstOutput]]]}]
    foreach port_mux [mux_copies $test_port_mux] {
        set port_pins [clock_sinks $port_mux 1]
        if {[llength $port_pins] == 0} { continue }
        set iterm [phase_input $port_mux]
        if {$iterm eq "NULL"} { error "test clock: no phase reaches [$port_mux getName]" }
        set port_depth [expr {[mean_arrival $port_pins]
                              - [clock_arrival [sta_pin [$port_mux getFirstOutput]]]}]
        set before [clock_arrival [sta_pin $iterm]]
        set target [expr {$before + $core_depth - $port_depth}]
        lassign [location_of $port_mux] base_x base_y
        set now $before
        set step 15.0
        set count 0
        while {$target - $now > $step / 2 && $count < 40} {
            incr count
            insert_buffer -buffer_cell $test_delay_buffer -load_pins [sta_pin $iterm] \
                -location [list [expr {$base_x + $count * $test_delay_spacing}] $base_y] \
                -buffer_name test_clock_port_delay -net_name test_clock_port_delay_net
            detailed_placement
            estimate_parasitics -placement
            set last $now
            set now [clock_arrival [sta_pin $iterm]]
            if {$now > $last} { set step [expr {$now - $last}] }
        }
        puts [format "test clock: %d buffers ahead of %s, phase at %.1f ps against %.1f (core depth %.1f, port depth %.1f)" \
            $count [$port_mux getName] $now $target $core_depth $port_depth]
    }
    detailed_placement
}

# ---------------------------------------------------------------------------
# Lockup latch clocks back on the muxes
# ---------------------------------------------------------------------------
# Each mux drives its latches through one buffer among them. Sixteen clock
# pins on the mux itself would slow the partition's branch, which the tree
# and the padding above have just balanced.
if {[llength $lockup_clock_pins] > 0} {
    set lockup_groups [dict create]
    foreach entry $lockup_clock_pins {
        lassign $entry iterm mux_name
        $iterm connect [[[$block findInst $mux_name] getFirstOutput] getNet]
        dict lappend lockup_groups $mux_name $iterm
    }
    dict for {mux_name iterms} $lockup_groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [location_of [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $iterms]
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name lockup_clock -net_name lockup_clock_net
        puts "lockup clocks: $count latches below $mux_name"
    }
    detailed_placement
}

# ---------------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
set stage_modes $test_modes
read_constraints

estimate_parasitics -placement
stage_port_hold_credit
report_cts -out_file $build_dir/7_cts_tree.txt
report_clock_skew -digits 1 > $build_dir/7_cts_skew.txt
set tree_counts [cell_counts]
stage_report 7_cts "tree built"

# The tree before its repair, for the hold classes (make hold-classes)
write_db $build_dir/7_cts_tree.odb

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
hook_repair_prices $repair_area_per_period
repair_timing -setup -setup_margin $cts_setup_margin
set before_hold [dict get [cell_counts] placed]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[hook_hold_options $hold_repair_misses_only]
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
