# ===========================================================================
# eco.tcl - timing ECO on the routed database
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/9_drt.odb
set clock_tree_built 1
source flow/scripts/load_corners.tcl
source flow/scripts/report_stage.tcl
source flow/scripts/port_hold_credit.tcl
if {[file exists flow/settings/${level}_eco.tcl]} {
    source flow/settings/${level}_eco.tcl
}

# The ECO's own cell flavours, where its settings name them
if {[info exists eco_repair_flavours]} {
    foreach vt $eco_repair_flavours {
        unset_dont_use "*_ASAP7_75t_$vt"
    }
    set barred [concat $dont_use_cells $late_dont_use_cells]
    foreach vt $vt_flavours {
        if {$vt ni $eco_repair_flavours} { lappend barred "*_ASAP7_75t_$vt" }
    }
    set_dont_use $barred
}
source flow/scripts/port_setup_reference.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $grt_adjustment
set_extraction_rules_file $rc_rules
file delete $build_dir/9_eco_report.txt $build_dir/9_eco_paths.txt $build_dir/9_eco_changes.txt

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------
global_route
hook_extract
stage_port_hold_credit
stage_port_setup_reference
stage_port_hold_reference
stage_report 9_eco "routed"

proc worst_over_scenes {kind} {
    set worst 1e9
    foreach scene [scene_names] {
        set worst [expr {min($worst, [worst_slack $kind -scene $scene])}]
    }
    return $worst
}

set hold_before  [worst_over_scenes -min]
set setup_before [worst_over_scenes -max]
puts "eco: worst hold $hold_before ps, worst setup $setup_before ps over [llength [scene_names]] scenes"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The routed wires stay where they are. Only new cells and cells that the
# repair resized may move, and only their nets are routed again.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# ---------------------------------------------------------------------------
# Useful skew at the last setup misses
# ---------------------------------------------------------------------------
# Where the level sets eco_skew_margin, a register whose input still has
# less setup slack than that margin at the slow corner takes its clock
# through one buffer of its own (eco_skew_buffer), provided that it can
# give the buffer's delay away: its own outputs keep eco_skew_setup_need
# of setup at the slow corner, and its inputs eco_skew_hold_need of hold
# in every scene. Later clock turns spare hold slack on the register's
# inputs into setup slack.

# Endpoint pin name and slack of each path that report_checks lists
proc eco_ends {args} {
    with_output_to_variable text [list report_checks {*}$args -format end -digits 3]
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
            lappend ends $pin $slack
        }
    }
    return $ends
}

# Worst slack of the paths that report_checks lists, or 1e9 if none
proc eco_worst {args} {
    set worst 1e9
    foreach scene [scene_names] {
        foreach {pin slack} [eco_ends {*}$args -scene $scene -group_path_count 1] {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc eco_skew {margin} {
    global eco_skew_buffer eco_skew_setup_need eco_skew_hold_need stage_corners build_dir
    set block [ord::get_db_block]
    set slow_scene [lindex $stage_corners 0]
    set fresh [expr {![file exists $build_dir/9_eco_skew.txt]}]
    set report [open $build_dir/9_eco_skew.txt a]
    if {$fresh} {
        puts $report "# register, input setup slack, output setup slack, input hold slack (ps), action"
    }
    set done [dict create]
    set skewed 0
    set ends [eco_ends -path_delay max -scene $slow_scene -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0 && [worst_slack -max -scene $slow_scene] < $margin} {
        error "eco: no path under $margin ps read from report_checks at $slow_scene"
    }
    foreach {pin slack} $ends {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {$name eq "" || [dict exists $done $name]} { continue }
        dict set done $name 1
        # The report prints names plain, the database keeps brackets escaped
        set pattern [string map {[ \\[ ] \\]} $name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst $pattern] }
        if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
        set cell [get_cells $pattern]
        set out_slack  [eco_worst -path_delay max -from $cell]
        set hold_slack [eco_worst -path_delay min -to $cell]
        if {$out_slack < $eco_skew_setup_need || $hold_slack < $eco_skew_hold_need} {
            puts $report [format "%s %.1f %.1f %.1f kept" $name $slack $out_slack $hold_slack]
            continue
        }
        insert_buffer -buffer_cell $eco_skew_buffer -load_pins [get_pins $pattern/CLK] \
            -location [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
            -buffer_name eco_skew -net_name eco_skew_net
        puts $report [format "%s %.1f %.1f %.1f clock buffer" $name $slack $out_slack $hold_slack]
        incr skewed
    }
    close $report
    puts "eco: $skewed registers take their clock through a buffer of their own"
    return $skewed
}

# Each round repairs on the extracted wires and routes what it changed. A
# further round (up to eco_rounds) follows while the routed result still
# lies under the floors (eco_hold_floor, eco_setup_floor), since the new
# routes move their neighbours' slack too. With no floors set, one round.
if {![info exists eco_rounds]}      { set eco_rounds 1 }
if {![info exists eco_hold_floor]}  { set eco_hold_floor $eco_hold_margin }
if {![info exists eco_setup_floor]} { set eco_setup_floor $eco_setup_margin }

set changed_nets {}
set changed_cells 0
set eco_buffers 0
set eco_skewed 0
set eco_done 0
set hold_now $hold_before
set setup_now $setup_before
file delete $build_dir/9_eco_changes.txt $build_dir/9_eco_skew.txt

# Inputs whose port buffer a repair of an earlier stage removed: no load
# of the port's net is a buffer
proc unbuffered_inputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0} { continue }
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
        }
        if {!$buffered} { lappend found $bterm }
    }
    return $found
}

# A buffer beside the port takes every load of its net
proc buffer_input {bterm cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend loads [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer -net_name port_buffer_net
}
set unbuffered [expr {[info exists eco_port_buffer] ? [unbuffered_inputs] : {}}]
puts "eco: [llength $unbuffered] inputs without their port buffer: [lmap bterm $unbuffered {$bterm getName}]"

while {$eco_done < $eco_rounds} {
    if {$eco_done == 0} {
        set wanted [expr {$hold_now < $eco_hold_margin || $setup_now < $eco_setup_margin
                          || [llength $unbuffered] > 0}]
    } else {
        set wanted [expr {$hold_now < $eco_hold_floor || $setup_now < $eco_setup_floor}]
    }
    set skew_wanted [expr {[info exists eco_skew_margin] && $setup_now < $eco_skew_margin}]
    if {!$wanted && !$skew_wanted} { break }
    incr eco_done

    global_route -start_incremental
    set before [placement_snapshot]
    set before_count [dict get [cell_counts] placed]

    # Every input meets a buffer of its own, as at placement
    if {$eco_done == 1} {
        foreach bterm $unbuffered {
            buffer_input $bterm $eco_port_buffer
        }
    }

    if {$setup_now < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    if {$skew_wanted} {
        incr eco_skewed [eco_skew $eco_skew_margin]
    }
    if {$hold_now < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
            {*}[hook_hold_options $eco_hold_misses_only]
    }
    set round_buffers [expr {[dict get [cell_counts] placed] - $before_count}]
    incr eco_buffers $round_buffers

    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set round_nets {}
    set round_cells 0
    set changes [open $build_dir/9_eco_changes.txt a]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
        incr round_cells
        puts $changes "round $eco_done: $name [lindex $now 0]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            if {[lsearch -exact $round_nets $net] < 0} { lappend round_nets $net }
        }
    }
    close $changes
    foreach net $round_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
    }
    incr changed_cells $round_cells
    puts "eco: round $eco_done, $round_cells cells new or changed, $round_buffers new, [llength $round_nets] nets to route again"

    global_route -end_incremental -congestion_report_file $build_dir/9_eco_congestion.rpt
    detailed_route -output_drc $build_dir/9_eco_drc.rpt -verbose 1 {*}[hook_route_options $drt_time_limit]

    hook_extract
    set hold_now  [worst_over_scenes -min]
    set setup_now [worst_over_scenes -max]
    puts "eco: after round $eco_done, worst hold $hold_now ps, worst setup $setup_now ps"
}

proc router_violations {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file r]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*violation type} $line]} { incr count }
    }
    close $handle
    return $count
}

# The routed stage's violations carry over where nothing was routed again.
set violations [router_violations [expr {[llength $changed_nets] > 0
    ? "$build_dir/9_eco_drc.rpt" : "$build_dir/9_drt_drc.rpt"}]]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/9_eco.odb
write_def $build_dir/9_eco.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
set faults [hook_wiring_faults]
hook_extract
stage_report 9_eco "after ECO" [dict create "router violations" $violations "wire faults" $faults \
    "ECO cells" $changed_cells "ECO buffers" $eco_buffers "ECO nets" [llength $changed_nets] \
    "skewed registers" $eco_skewed "ECO rounds" $eco_done]
stage_paths 9_eco
