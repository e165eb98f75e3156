# ===========================================================================
# pin_list.tcl - pin order of a routed level from its layout
# ===========================================================================

set level      $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input [expr {[info exists ::env(PIN_INPUT)] ? $::env(PIN_INPUT) : "$build_root/$level/final.odb"}]
set order_file $::env(PIN_ORDER)
set pin_file   $::env(PIN_FILE)

read_db $stage_input

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Floorplan's order
# ---------------------------------------------------------------------------
set planned [dict create]
set handle [open $order_file r]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    if {![regexp {^(north|south|east|west)\s+(M\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s*$} $line -> edge layer x y name]
        || [dict exists $planned $name]} {
        close $handle
        error "line not understood or repeated in $order_file: $line"
    }
    dict set planned $name [list $edge $layer $x $y]
}
close $handle

# ---------------------------------------------------------------------------
# Pins of the layout
# ---------------------------------------------------------------------------
# Each signal port has one pin shape on a die edge. Supply pins are the
# abstract's strap shapes and are not listed here.
proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return ""
}

set pins {}
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set edge [edge_of $box]
    set layer [[$box getTechLayer] getName]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$edge eq ""} {
        lappend faults "$name lies on no die edge"
        continue
    }
    if {![dict exists $planned $name]} {
        lappend faults "$name is not in $order_file"
        continue
    }
    lassign [dict get $planned $name] plan_edge plan_layer plan_x plan_y
    if {$plan_edge ne $edge || $plan_layer ne $layer || abs($plan_x - $x) > 0.002 || abs($plan_y - $y) > 0.002} {
        lappend faults [format "%s at %s %s %.3f %.3f, planned %s %s %s %s" $name $edge $layer $x $y \
            $plan_edge $plan_layer $plan_x $plan_y]
    }
    dict unset planned $name
    set position [expr {$edge in {south north} ? $x : $y}]
    lappend pins [list [lsearch {south east north west} $edge] $position $edge $layer $x $y \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] [$bterm getIoType] $name]
}
foreach name [dict keys $planned] {
    lappend faults "$name of $order_file is no port of the layout"
}
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    error "pin list $level: [llength $faults] pins differ from $order_file"
}

# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------
# Edges in the order south, east, north, west, and each edge west to east
# or south to north.
set handle [open $pin_file w]
puts $handle "# edge layer x y width height direction port (um, pin centres and shape sizes)"
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    puts $handle [format "%-5s %-3s %9.3f %9.3f %6.3f %6.3f %-6s %s" {*}[lrange $pin 2 end]]
}
close $handle
puts "pin list: [llength $pins] pins of $level written to $pin_file"
