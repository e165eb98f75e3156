# ===========================================================================
# port_hold_credit.tcl - clock reconvergence credit on port hold paths
# ===========================================================================

# The port budgets count from a reference register's clock pin
# (-reference_pin). On a hold path between such a port and a register,
# sign-off's timer removes clock reconvergence pessimism for a generated
# clock: the late less the early arrival at the pin that defines the clock,
# which the reference register and the path's register both lie below. It
# removes none below that pin, and none for a clock from a port (run 013's
# reports: 50.9 ps in shift at FF, exactly the spread at the core's test
# clock mux, and 0 in the functional mode). The layout tool's timer removes
# none on these paths (it does on paths between registers), so at the top,
# where the test clocks reach the core's mux through some 350 to 620 ps of
# divider and repeaters, its hold repair padded the pixel ports' paths with
# about 40 ps of buffers that sign-off did not ask for, and setup then
# missed by 23 ps (run 012).
#
# credit_port_hold gives that credit back in the layout session alone: for
# each port delay on a generated clock with a reference pin and a -min
# value, where every register that the port's paths start or end at lies
# below the pin that defines the clock on the reference's path, it raises
# the -min value by the late less the early arrival at that pin, the least
# over the mode's corners, so never more than sign-off's timer removes for
# the same reference. Registers are traced up through buffers, inverters
# and clock gates; a port with one that cannot be traced keeps its delay.
#
# A register below another pin that defines the same clock (the register
# port's mux, where the reference stands below the core's) shares the
# reference's path only above both muxes. Sign-off's timer credits the
# spread at the last shared pin there: in run 023 it read +96.5 ps on
# reg_wdata[29] to port_wdata[29] in shift at SS, where the layout read
# +41.1 ps without credit, and the spread at the shared test clock root
# buffer was 53.4 ps. Such a register is credited that spread.
#
# The constraints' files are unchanged. The layout's stages call this once
# their parasitics are set, where the level's settings ask for it
# (port_hold_credit).

# The clock path of a register's clock pin as reported, root first:
# a list of {pin arrival} pairs, in the given scene and delay kind.
proc phc_clock_path {pin scene kind} {
    set file [file join $::phc_dir path.rpt]
    report_checks -path_delay $kind -from [get_pins $pin] -scene $scene \
        -format full_clock_expanded -group_path_count 1 -digits 4 > $file
    set handle [open $file r]
    set points {}
    set found 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time name]} {
            lappend points [list $name $time]
            if {$name eq $pin} { set found 1; break }
        }
    }
    close $handle
    if {!$found} { return {} }
    return $points
}

# The driver of a pin's net as inst/pin, and the input to follow above it:
# the one input of a buffer or inverter, or a clock gate's clock. Empty at
# a port or at any other cell.
proc phc_upward {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set inst [$candidate getInst]
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend inputs $input }
            }
            set name "[$inst getName]/[[$candidate getMTerm] getName]"
            set master [[$inst getMaster] getName]
            if {[llength $inputs] == 1} {
                return [list $name [lindex $inputs 0]]
            }
            if {[string match ICG* $master]} {
                return [list $name [$inst findITerm CLK]]
            }
            return [list $name {}]
        }
    }
    return {}
}

# The index on the reference's clock path (root first) where a register's
# clock pin joins it, or -1.
proc phc_trace {iterm spine_index} {
    set name ""
    for {set depth 0} {$iterm ne "NULL" && $iterm ne "" && $depth < 80} {incr depth} {
        set step [phc_upward $iterm]
        if {![llength $step]} break
        lassign $step name iterm
        if {[dict exists $spine_index $name]} {
            return [list [dict get $spine_index $name] $name]
        }
    }
    return [list -1 $name]
}

# A cell output that a clock passes as a clock of the same name: a clock
# mux that defines no clock of its own, such as the register port's where
# the layout hangs its test input on the core's tree.
proc phc_passes_clock {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return 0 }
    return [sta::is_clock $pin]
}

# With sources given, a register whose trace stops at another pin that
# defines the same clock (a second clock mux) joins the reference's path
# where one of that mux's inputs does, above the reference's own mux.
proc phc_join {key clock_pin spine_index {sources {}}} {
    set entry [list $key $clock_pin]
    if {[info exists ::phc_join_cache($entry)]} { return $::phc_join_cache($entry) }
    set result -1
    if {[dict exists $spine_index $clock_pin]} {
        set result [dict get $spine_index $clock_pin]
    } else {
        set slash [string last / $clock_pin]
        set inst [[ord::get_db_block] findInst [string range $clock_pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $clock_pin [expr {$slash + 1}] end]]}]
        lassign [phc_trace $iterm $spine_index] result stop
        if {$result < 0 && $stop ne "" && ($stop in $sources || [phc_passes_clock $stop])} {
            set mux [[ord::get_db_block] findInst [string range $stop 0 [expr {[string last / $stop] - 1}]]]
            foreach input [$mux getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
                set joined [lindex [phc_trace $input $spine_index] 0]
                if {$joined > $result} { set result $joined }
            }
            if {$result >= 0} { incr ::phc_cross_joins }
        }
    }
    set ::phc_join_cache($entry) $result
    return $result
}

# plan lists {mode scenes} pairs. By default it is the layout session's:
# the functional mode's scenes are named by corner and a test mode's as
# mode_corner (load_corners.tcl). A session of one unnamed mode passes
# the mode as an empty name, and set_mode is not called.
#
# With across_muxes, a register below another pin that defines the same
# clock is credited the spread at the last pin that its clock path shares
# with the reference's, above both muxes (the test clock divider and the
# phase wire). Both clock paths pass that pin in silicon.
proc credit_port_hold {build_dir {plan {}} {across_muxes 1}} {
    set ::phc_dir [file join $build_dir port_hold_credit]
    set ::phc_cross_joins 0
    array unset ::phc_join_cache
    file mkdir $::phc_dir
    set register_clock {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        set name [get_full_name $pin]
        dict set register_clock [string range $name 0 [expr {[string last / $name] - 1}]] $name
    }
    if {![llength $plan]} {
        foreach mode [concat func $::stage_modes] {
            lappend plan [list [expr {[llength $::stage_modes] ? $mode : ""}] \
                [lmap corner $::stage_corners {expr {$mode eq "func" ? $corner : "${mode}_$corner"}}]]
        }
    }
    set total_ports 0
    set summary {}
    foreach step $plan {
        lassign $step mode scenes
        if {$mode ne ""} { set_mode $mode }
        set label_mode [expr {$mode eq "" ? "session" : $mode}]
        set sdc [file join $::phc_dir port_delays_$label_mode.sdc]
        write_sdc $sdc
        set handle [open $sdc r]
        set lines [split [read $handle] \n]
        close $handle
        set credits {}
        foreach line $lines {
            if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock \[get_clocks \{([^\}]+)\}\]\s+(.*?)\s*-reference_pin \[get_pins \{([^\}]+)\}\]\s+\[get_ports \{([^\}]+)\}\]\s*$} \
                      $line -> direction value clock flags reference port]} continue
            if {"-min" ni $flags} continue
            # Only a generated clock's source latency, the path from its
            # master to the pin that defines it, is shared in sign-off's
            # reading: there it removed the spread at that pin and nothing
            # below it, and on a clock from a port it removed nothing.
            set clock_object [get_clocks $clock]
            if {![get_property $clock_object is_generated]} continue
            set key [list $clock $reference]
            if {![dict exists $credits $key]} {
                set spread {}
                set spine {}
                foreach scene $scenes {
                    set late  [phc_clock_path $reference $scene max]
                    set early [phc_clock_path $reference $scene min]
                    if {![llength $late] || [llength $late] != [llength $early]} {
                        # No register path starts at the reference (a
                        # clock pin of a block, or the clock's own pin)
                        set spine {}
                        break
                    }
                    set spine [lmap point $late {lindex $point 0}]
                    foreach point_late $late point_early $early {
                        set difference [expr {[lindex $point_late 1] - [lindex $point_early 1]}]
                        set index [lsearch -exact $spine [lindex $point_late 0]]
                        if {![dict exists $spread $index] || $difference < [dict get $spread $index]} {
                            dict set spread $index $difference
                        }
                    }
                }
                set spine_index {}
                set index 0
                foreach name $spine { dict set spine_index $name $index; incr index }
                # The pin that defines the clock on the reference's path
                set defined -1
                foreach source [get_property $clock_object sources] {
                    set name [get_full_name $source]
                    if {[dict exists $spine_index $name]} { set defined [dict get $spine_index $name] }
                }
                set other_sources {}
                if {$across_muxes} {
                    foreach source [get_property $clock_object sources] {
                        set name [get_full_name $source]
                        if {![dict exists $spine_index $name]} { lappend other_sources $name }
                    }
                }
                dict set credits $key [list $spine_index $spread $defined $other_sources]
            }
            lassign [dict get $credits $key] spine_index spread defined other_sources
            if {$defined < 0} {
                dict incr summary "$label_mode ports kept" 1
                continue
            }
            # The registers that the port's paths start or end at must lie
            # below the same defining pin
            set port_object [get_ports $port]
            if {$direction eq "input"} {
                set ends [get_fanout -from $port_object -endpoints_only -flat]
            } else {
                set ends [get_fanin -to $port_object -startpoints_only -flat]
            }
            set traced 1
            set shared $defined
            foreach end [get_pins -quiet $ends] {
                set name [get_full_name $end]
                set inst [string range $name 0 [expr {[string last / $name] - 1}]]
                if {![dict exists $register_clock $inst]} { set traced 0; break }
                set at [phc_join $key [dict get $register_clock $inst] $spine_index $other_sources]
                if {$at < 0 || ($at < $defined && !$across_muxes)} { set traced 0; break }
                set shared [expr {min($shared, $at)}]
            }
            if {!$traced} {
                dict incr summary "$label_mode ports kept" 1
                continue
            }
            if {$shared < $defined} {
                dict incr summary "$label_mode across muxes" 1
            }
            set credit [dict get $spread $shared]
            if {$credit <= 0} continue
            set new_value [expr {$value + $credit}]
            # Two values on one edge and clock would leave the worse one
            # standing, so the early value goes first.
            set edges [lmap flag $flags {expr {$flag in {-rise -fall -clock_fall} ? $flag : [continue]}}]
            unset_${direction}_delay -min -clock [get_clocks $clock] {*}$edges $port_object
            set_${direction}_delay $new_value -clock [get_clocks $clock] {*}$flags \
                -reference_pin [get_pins $reference] $port_object
            incr total_ports
            dict incr summary "$label_mode $direction ports" 1
            foreach {bound test} {least < most >} {
                set label "$label_mode $bound (ps)"
                if {![dict exists $summary $label] || [expr "\$credit $test [dict get $summary $label]"]} {
                    dict set summary $label [format %.1f $credit]
                }
            }
        }
    }
    if {[lindex $plan 0 0] ne ""} { set_mode [lindex $plan 0 0] }
    foreach {label value} $summary {
        puts [format "port hold credit: %-20s %s" $label $value]
    }
    return $total_ports
}

# Called by the stages once their parasitics are set; the level's settings
# turn it on with port_hold_credit 1.
proc stage_port_hold_credit {} {
    if {![info exists ::port_hold_credit] || !$::port_hold_credit} { return }
    set started [clock seconds]
    set ports [credit_port_hold $::build_dir]
    puts "port hold credit: $ports port delays in [expr {[clock seconds] - $started}] s"
}
