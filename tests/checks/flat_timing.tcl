# ===========================================================================
# flat_timing.tcl - flat timing of the top with its partitions expanded
# ===========================================================================

set started [clock seconds]
source flow/settings/common.tcl

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set top_origin    [expr {[info exists ::env(FLAT_TOP_ORIGIN)] ? $::env(FLAT_TOP_ORIGIN) : "extracted"}]
set grain_netlist $::env(FLAT_GRAIN_NETLIST)
set grain_spef    $::env(FLAT_GRAIN_SPEF)
set flow_report   $::env(FLAT_FLOW_REPORT)
set pending_file  $::env(FLAT_PENDING)
set report_file   $::env(FLAT_REPORT)
set ports_file    $::env(FLAT_PORTS)
set sdc_file      constraints/fgs_top_$mode.sdc

set top_level     fgs_top
set partition     fgs_grain
set copies        4

proc fail {message} {
    puts "flat timing $::mode $::corner: FAIL ($message)"
    exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
if {$corner ni {slow fast}} { fail "corner $corner is neither slow nor fast" }
foreach file [list $top_netlist $top_spef $grain_netlist $grain_spef $sdc_file $flow_report $pending_file $ports_file] {
    if {![file isfile $file]} { fail "no $file" }
}

# The flow's report names a functional scene by its corner and a test
# mode's as mode_corner. Its last section is the stage's final figure.
set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set section ""
set flow_values {}
set handle [open $flow_report r]
while {[gets $handle line] >= 0} {
    if {[regexp {^#\s*(.*)$} $line -> title]} {
        set section $title
        set flow_values {}
    } elseif {[regexp {^(.*?)\s{2,}(-?[0-9.]+)\s*$} $line -> label value]} {
        dict set flow_values $label $value
    } elseif {[string trim $line] ne ""} {
        close $handle
        fail "line not understood in $flow_report: $line"
    }
}
close $handle
set flow_slack {}
foreach kind {setup hold} {
    set label "worst $kind slack $scene (ps)"
    if {![dict exists $flow_values $label]} {
        fail "no '$label' in the last section of $flow_report"
    }
    dict set flow_slack $kind [dict get $flow_values $label]
}

set listed {}
set handle [open $pending_file r]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend listed [lindex [split [string trim $line]] 0]
    }
}
close $handle

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The partition's Liberty view is not read, so each copy links to the
# partition's own netlist. No LEF is read, since the design is only timed.
foreach lib_file $corner_libs($corner) {
    read_liberty $lib_file
}
read_verilog $top_netlist
read_verilog $grain_netlist
link_design $top_level

set instances [lsort [get_cells -quiet -filter "ref_name == $partition" *]]
if {[llength $instances] != $copies} {
    fail "[llength $instances] instances of $partition at the top, not $copies"
}
foreach instance $instances {
    if {![get_property $instance is_hierarchical]} {
        fail "[get_full_name $instance] is an empty box: $grain_netlist does not define $partition"
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $top_spef
foreach instance $instances {
    read_spef -path [get_full_name $instance] $grain_spef
}

# A driver without parasitics would be timed with no wire. Tie cells hold
# their nets constant, so theirs are left out of the count.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set port [get_ports -quiet $name]
    set driver [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
    if {$driver eq ""} { fail "unannotated driver $name not found in the design" }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} { continue }
    if {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
        && [get_ports -quiet -of_objects $net -filter "direction == output"] eq ""} {
        continue
    }
    if {$port eq "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    lappend bare $name
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC counts its port budgets from the tree's mean arrival, which it
# measures once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The port budgets count from the registers that the top's own timing
# takes as reference, with the partitions as their views, as at sign-off
# (flat_reference.tcl): the SDC read here would count them from a mean
# arrival that the partitions' registers join.
set handle [open $ports_file r]
set port_lines {}
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
              $line -> direction clock port]} {
        fail "line not understood in $ports_file: $line"
    }
    lappend port_lines [list $direction $clock $port $line]
}
close $handle
if {![llength $port_lines]} { fail "no port delay in $ports_file" }
set cleared {}
foreach entry $port_lines {
    lassign $entry direction clock port line
    set fall [expr {[string match {*-clock_fall*} $line] ? "-clock_fall" : ""}]
    set key [list $direction $clock $port $fall]
    if {[dict exists $cleared $key]} continue
    dict set cleared $key 1
    unset_${direction}_delay -clock [get_clocks $clock] {*}$fall [get_ports $port]
}
foreach entry $port_lines {
    eval [lindex $entry 3]
}
puts "flat timing $mode $corner: [llength $port_lines] port delays from $ports_file"

# The timer removes no clock reconvergence pessimism on hold paths from and
# to ports that count from a reference register, where sign-off's does. The
# port delays get the credit that the layout stages give them.
source flow/scripts/port_hold_credit.tcl
set credit_dir [file join [file dirname $report_file] ${mode}_$corner]
set credited [credit_port_hold $credit_dir [list [list "" [lmap scene [sta::scenes] {$scene name}]]]]
puts "flat timing $mode $corner: clock reconvergence credit on $credited port delays"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc failing_ends {side} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    return [dict size $ends]
}

proc worst_path {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "none" }
    set path [lindex $paths 0]
    return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

set figures {}
foreach {kind side} {setup max hold min} {
    set worst [worst_slack -$side]
    dict set figures $kind worst $worst
    dict set figures $kind tns [total_negative_slack -$side]
    dict set figures $kind ends [failing_ends $side]
    dict set figures $kind path [worst_path $side]
    dict set figures $kind delta [expr {$worst - [dict get $flow_slack $kind]}]
}

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
# A miss passes only while the open-items list names it, and a listed key
# that passes fails, so that its row comes out.
set verdicts {}
set failed 0
foreach kind {setup hold} {
    set key flat_${kind}_${mode}_$corner
    set negative [expr {[dict get $figures $kind worst] < 0.0}]
    if {$negative && $key in $listed} {
        lappend verdicts "MISS $key"
    } elseif {$negative} {
        lappend verdicts "FAIL $key"
        incr failed
    } elseif {$key in $listed} {
        lappend verdicts "FAIL $key (listed, but nothing fails)"
        incr failed
    } else {
        lappend verdicts "pass $key"
    }
}
if {[llength $bare] > 0} {
    lappend verdicts "FAIL [llength $bare] loaded nets without parasitics"
    incr failed
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set run_time [expr {[clock seconds] - $started}]
set handle [open $report_file w]
puts $handle "# Flat timing of $top_level, mode $mode, $corner corner (tests/checks/flat_timing.tcl)"
puts $handle ""
puts $handle [format "%-28s %s" "top netlist" $top_netlist]
puts $handle [format "%-28s %s (%s)" "top parasitics" $top_spef $top_origin]
puts $handle [format "%-28s %s" "partition netlist" $grain_netlist]
puts $handle [format "%-28s %s, on %s" "partition parasitics" $grain_spef [join [lmap instance $instances {get_full_name $instance}] ", "]]
puts $handle [format "%-28s %s" "constraints" $sdc_file]
puts $handle [format "%-28s %s, section \"%s\", scene %s" "flow report" $flow_report $section $scene]
puts $handle ""
foreach kind {setup hold} {
    puts $handle [format "%-28s %10.1f" "worst $kind slack (ps)" [dict get $figures $kind worst]]
    puts $handle [format "%-28s %10.1f" "flow's worst $kind slack (ps)" [dict get $flow_slack $kind]]
    puts $handle [format "%-28s %10.1f" "flat minus flow (ps)" [dict get $figures $kind delta]]
    puts $handle [format "%-28s %10.1f" "$kind TNS (ps)" [dict get $figures $kind tns]]
    puts $handle [format "%-28s %10d" "failing $kind endpoints" [dict get $figures $kind ends]]
    puts $handle [format "%-28s %s" "worst $kind path" [dict get $figures $kind path]]
}
puts $handle [format "%-28s %10d" "loaded nets without parasitics" [llength $bare]]
puts $handle [format "%-28s %10d" "run time (s)" $run_time]
puts $handle ""
foreach verdict $verdicts { puts $handle $verdict }
foreach name [lrange $bare 0 19] { puts $handle "no parasitics: $name" }
puts $handle ""
close $handle

report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay min -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -fields {slew cap input_pin net} -digits 1 >> $report_file
report_checks -path_delay min -fields {slew cap input_pin net} -digits 1 >> $report_file

# One line for the summary of all runs
set summary [format "%-8s %-5s" $mode $corner]
foreach kind {setup hold} {
    append summary [format "  %s %8.1f (flow %8.1f, %+7.1f) TNS %10.1f %5d ends" $kind \
        [dict get $figures $kind worst] [dict get $flow_slack $kind] [dict get $figures $kind delta] \
        [dict get $figures $kind tns] [dict get $figures $kind ends]]
}
append summary [format "  %4d s  %s" $run_time [join [lmap verdict $verdicts {lindex $verdict 0}] /]]
append summary "  worst setup [dict get $figures setup path]; worst hold [dict get $figures hold path]"
puts "flat summary: $summary"
foreach verdict $verdicts { puts "flat verdict: $verdict" }

if {$failed > 0} {
    puts "flat timing $mode $corner: FAIL"
    exit 1
}
puts "flat timing $mode $corner: PASS"
