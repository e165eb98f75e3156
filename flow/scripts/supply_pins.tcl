# ===========================================================================
# supply_pins.tcl - supply pins on a level's top straps
# ===========================================================================

set level        $::env(LEVEL)
set stage_input  $::env(SUPPLY_INPUT)
set stage_output $::env(SUPPLY_OUTPUT)
set pin_layers   $::env(SUPPLY_LAYERS)

read_db $stage_input

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc box_key {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The partition's grid is written with a pin on each of its M6 straps. The
# top's straps run to the die edge, where the grid gives each a pin only
# 40 nm deep, so in the hand-off copy the top's pins on M8 and M9 become the
# straps themselves. Pins on other layers stay as the grid wrote them.
foreach {net_name signal} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        error "$level has no special net $net_name"
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || [$bterm getSigType] ne $signal} {
        error "$level has no $signal port $net_name"
    }

    set straps [dict create]
    set pins [dict create]
    foreach layer_name $pin_layers {
        dict set straps $layer_name {}
        dict set pins $layer_name {}
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} { continue }
            set layer_name [[$wire getTechLayer] getName]
            if {$layer_name in $pin_layers} {
                dict lappend straps $layer_name [box_key $wire]
            }
        }
    }
    set others {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in $pin_layers} {
                dict lappend pins $layer_name [box_key $box]
            } else {
                lappend others [list $layer_name {*}[box_key $box]]
            }
        }
    }

    set same 1
    foreach layer_name $pin_layers {
        if {[llength [dict get $straps $layer_name]] == 0} {
            error "$level has no $net_name strap on $layer_name"
        }
        if {[lsort [dict get $pins $layer_name]] ne [lsort [dict get $straps $layer_name]]} {
            set same 0
        }
    }
    if {$same} {
        puts "supply pins: $level $net_name keeps its straps on $pin_layers as pins"
        continue
    }

    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach other $others {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer [lindex $other 0]] {*}[lrange $other 1 end]
        $bpin setPlacementStatus FIRM
    }
    foreach layer_name $pin_layers {
        foreach strap [dict get $straps $layer_name] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$strap
            $bpin setPlacementStatus FIRM
        }
        puts [format "supply pins: %s %s on %s, %d pin shapes before, now its %d straps" $level $net_name \
            $layer_name [llength [dict get $pins $layer_name]] [llength [dict get $straps $layer_name]]]
    }
    puts "supply pins: $level $net_name keeps [llength $others] pin shapes on other layers"
}

write_db $stage_output
