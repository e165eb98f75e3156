# ===========================================================================
# hold_buffers.tcl - where a stage's hold buffers stand
# ===========================================================================

# Reads a stage's database and counts the hold buffers (the repair's hold*
# instances) that the stage added: those not named in HOLD_BEFORE, a list
# of the earlier stage's hold buffers, which this script writes to
# HOLD_NAMES. Each chain of hold buffers is counted by the unit or port
# that drives it and the units that it reaches.

set stage_input $::env(HOLD_INPUT)
set report      $::env(HOLD_REPORT)
read_db $stage_input
set block [ord::get_db_block]

set earlier [dict create]
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne ""} {
    set handle [open $::env(HOLD_BEFORE) r]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} { dict set earlier $name 1 }
    }
    close $handle
}

proc is_hold {inst} { string match hold* [$inst getName] }

proc unit_of {name} {
    if {[regexp {^u_grain(\d)/(\w+)} $name -> index pin]} { return "grain$index $pin" }
    if {[string match scan_lockup_* $name]} { return "lockup latches" }
    if {[string first / $name] < 0} { return "port [regsub {\[.*} $name {}]" }
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return "top logic"
}

# The first pin ahead of a chain of hold buffers, and the pins behind it
proc driver_of {inst} {
    while {1} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
        if {![is_hold [$driver getInst]]} {
            return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        set inst [$driver getInst]
    }
}
proc loads_of {inst} {
    set loads {}
    set todo [list $inst]
    while {[llength $todo] > 0} {
        set todo [lassign $todo current]
        set net [[$current getFirstOutput] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            if {[is_hold [$iterm getInst]]} {
                lappend todo [$iterm getInst]
            } else {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
    }
    return $loads
}

set names [open $::env(HOLD_NAMES) w]
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} { continue }
    puts $names [$inst getName]
    if {[dict exists $earlier [$inst getName]]} { continue }
    incr total
    set reached [lsort -unique [lmap load [loads_of $inst] {unit_of $load}]]
    dict incr counts "[unit_of [driver_of $inst]] -> [join $reached {, }]"
}
close $names

set handle [open $report w]
puts $handle "# Hold buffers added by the stage of $stage_input: $total (flow/scripts/hold_buffers.tcl)"
puts $handle "# buffers, driving unit or port -> units reached"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $handle [format "%6d  %s" $count $key]
}
close $handle
puts "hold buffers: $total, $report"
