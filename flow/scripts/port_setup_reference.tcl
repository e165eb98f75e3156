# ===========================================================================
# port_setup_reference.tcl - input budgets from sign-off's reference register
# ===========================================================================

# A port budget counts from the register nearest its clock's mean arrival
# (at_mean_arrival). Sign-off times each corner in a session of its own and
# takes the register nearest that corner's mean. The layout's stages load
# the slow and fast corners together and take the register nearest both.
# On run 018's routed top sign-off took u_edge1.u_out.entry0_row[6] at SS,
# which is also the register nearest the slow corner's mean here, and the
# stages' own pick reached the slow corner 8 ps earlier. With sign-off's
# extraction adding about 4 ps, the stages read the pixel inputs' setup
# about 12 ps better than sign-off (runs 017 to 019).
#
# stage_port_setup_reference adds, for each functional input delay of the
# SDC that counts from a clock's mean arrival, a second maximum delay of the
# same value from the register nearest that clock's mean at the slow
# corner. Setup then reads the later of the two references, and hold is
# unchanged. The constraints' files are unchanged. Given to every stage,
# it left global route 10.7 ps short and overflowing (run 017), so the ECO
# stage alone calls it, where the level's ECO settings ask for it
# (port_setup_reference).

proc psr_nearest {latencies} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set best {}
    set best_offset 1e9
    dict for {pin time} $latencies {
        set offset [expr {abs($time - $mean)}]
        if {$offset < $best_offset} {
            set best_offset $offset
            set best $pin
        }
    }
    return $best
}

proc stage_port_setup_reference {} {
    if {![info exists ::port_setup_reference] || !$::port_setup_reference} { return }
    if {[llength [info commands ::clock_arrival::sinks]] == 0} {
        error "port setup reference: the SDC's clock arrival procs are missing"
    }
    if {[llength $::stage_modes] > 0} { set_mode func }

    # The SDC's functional input delays that count from a mean arrival
    set handle [open $::sdc_file r]
    set text [read $handle]
    close $handle
    set delays [regexp -all -inline \
        {set_input_delay\s+\{\*\}\[at_mean_arrival\s+(\w+)\]\s+-max\s+(\$?[\w.]+)\s+\$(\w+)} $text]
    if {[llength $delays] == 0} {
        error "port setup reference: no input delay from a mean arrival in $::sdc_file"
    }

    set added 0
    foreach {match clock_name budget variable} $delays {
        if {![info exists ::$variable]} {
            error "port setup reference: the SDC's port list $variable is not set"
        }
        # a budget may be one of the SDC's variables
        if {[string index $budget 0] eq "\$"} {
            set budget_name [string range $budget 1 end]
            if {![info exists ::$budget_name]} {
                error "port setup reference: the SDC's budget $budget_name is not set"
            }
            set budget [set ::$budget_name]
        }
        set found [::clock_arrival::sinks $clock_name]
        if {![dict exists $found slow]} {
            error "port setup reference: no register of $clock_name at the slow corner"
        }
        set reference [psr_nearest [dict get $found slow]]
        set_input_delay -clock $clock_name -reference_pin $reference -max $budget -add_delay [set ::$variable]
        puts [format "port setup reference: %s inputs of %s, %s ps from %s (%.1f ps at the slow corner)" \
            [llength [set ::$variable]] $clock_name $budget [get_full_name $reference] \
            [dict get [dict get $found slow] $reference]]
        incr added [llength [set ::$variable]]
    }
    return $added
}

# Hold has the same cause in the other direction: sign-off counts each
# input's minimum delay from the register nearest the corner's own mean,
# and read the pixel inputs' hold up to 14 ps worse than the ECO stage at
# SS, TT and FF (run 022). stage_port_hold_reference adds, for each
# functional minimum input delay that counts from a mean arrival, the same
# value from the register nearest the mean at each loaded corner, so that
# hold reads the earliest of the references. Called by the ECO stage alone,
# where the level's ECO settings ask for it (port_hold_reference).
proc stage_port_hold_reference {} {
    if {![info exists ::port_hold_reference] || !$::port_hold_reference} { return }
    if {[llength [info commands ::clock_arrival::sinks]] == 0} {
        error "port hold reference: the SDC's clock arrival procs are missing"
    }
    if {[llength $::stage_modes] > 0} { set_mode func }

    set handle [open $::sdc_file r]
    set text [read $handle]
    close $handle
    set delays [regexp -all -inline \
        {set_input_delay\s+\{\*\}\[at_mean_arrival\s+(\w+)\]\s+-min\s+([0-9.]+)\s+\$(\w+)} $text]
    if {[llength $delays] == 0} {
        error "port hold reference: no minimum input delay from a mean arrival in $::sdc_file"
    }

    set added 0
    foreach {match clock_name budget variable} $delays {
        if {![info exists ::$variable]} {
            error "port hold reference: the SDC's port list $variable is not set"
        }
        set found [::clock_arrival::sinks $clock_name]
        foreach corner $::stage_corners {
            if {![dict exists $found $corner]} {
                error "port hold reference: no register of $clock_name at the $corner corner"
            }
            set reference [psr_nearest [dict get $found $corner]]
            set_input_delay -clock $clock_name -reference_pin $reference -min $budget -add_delay [set ::$variable]
            puts [format "port hold reference: %s inputs of %s, %s ps from %s (%.1f ps at the %s corner)" \
                [llength [set ::$variable]] $clock_name $budget [get_full_name $reference] \
                [dict get [dict get $found $corner] $reference] $corner]
            incr added [llength [set ::$variable]]
        }
    }
    return $added
}

