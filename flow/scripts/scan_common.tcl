# ===========================================================================
# scan_common.tcl - clock tracing shared by the scan stages
# ===========================================================================

# Ports and register outputs that reach a clock pin through buffers,
# inverters, muxes and clock gates (clock gates by their CLK pin alone).
proc is_register {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc clock_roots {net} {
    set roots {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend roots [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_register $master_name]} {
                lappend roots [$inst getName]
            } elseif {[string match {ICG*} $master_name]} {
                lappend pending [[$inst findITerm CLK] getNet]
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend pending [$input getNet] }
                }
            }
        }
    }
    return [lsort -unique $roots]
}

# A flop's place on the chains: 0 if its clock comes from an excluded port.
proc on_scan_clock {inst} {
    global scan_exclude_clock_ports root_cache
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $root_cache $clock_net]} {
        dict set root_cache $clock_net [clock_roots $clock_net]
    }
    foreach root [dict get $root_cache $clock_net] {
        if {$root in $scan_exclude_clock_ports} { return 0 }
    }
    return 1
}
set root_cache [dict create]
