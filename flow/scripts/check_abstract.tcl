# ===========================================================================
# check_abstract.tcl - a level's abstract LEF against its layout
# ===========================================================================

set level       $::env(LEVEL)
set stage_input $::env(ABSTRACT_DB)
set lef_file    $::env(ABSTRACT_LEF)
set pin_layers  $::env(SUPPLY_LAYERS)

read_db $stage_input
read_lef $lef_file

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$lef_file has no macro $level"
}

set faults {}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"
}

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    incr ports
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
        lappend faults "no pin [$bterm getName]"
    } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend faults "[$bterm getName] is [$mterm getIoType], [$bterm getIoType] in the layout"
    } elseif {[llength [$mterm getMPins]] == 0} {
        lappend faults "[$bterm getName] has no shape"
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend faults "pin [$mterm getName] is no port of the layout"
    }
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# On the named layers the pin's shapes must be the layout's straps, each
# whole, with the port's use. The LEF counts from the die's corner.
proc box_key {box {x 0} {y 0}} {
    return [list [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
}

set supply_counts {}
foreach {net_name signal} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net_name]
    set net [$block findNet $net_name]
    if {$mterm eq "NULL" || $net eq "NULL"} {
        lappend faults "no supply pin $net_name"
        continue
    }
    if {[$mterm getSigType] ne $signal} {
        lappend faults "$net_name is [$mterm getSigType], not $signal"
    }
    foreach layer_name $pin_layers {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer_name} { lappend shapes [box_key $box] }
            }
        }
        set straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                    lappend straps [box_key $wire [$die xMin] [$die yMin]]
                }
            }
        }
        set whole 0
        foreach shape $shapes {
            if {$shape in $straps} { incr whole }
        }
        if {[llength $straps] == 0 || $whole != [llength $straps] || [llength $shapes] != [llength $straps]} {
            lappend faults "$net_name has [llength $shapes] shapes on $layer_name, $whole of them whole straps,\
                of [llength $straps] straps in the layout"
        }
        lappend supply_counts "$net_name $layer_name [llength $shapes]"
    }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $blocked} {
        lappend blocked [$layer getName]
    }
}
if {[llength $blocked] == 0} {
    lappend faults "no obstruction"
}

puts [format "abstract check %s: %d signal pins, supply shapes %s, obstructions on %s" \
    $level $ports [join $supply_counts ", "] [join [lsort -dictionary $blocked] " "]]
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    error "abstract check $level: FAIL, [llength $faults] faults"
}
puts "abstract check $level: PASS"
