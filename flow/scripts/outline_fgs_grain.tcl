# ===========================================================================
# outline_fgs_grain.tcl - partition outline and SRAM placement
# ===========================================================================

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
# A die of width h / 2 + k for a height h keeps the top at 2:1 with four
# partitions in a row, k coming from the top's strips and column.
set top_k [expr {(2 * $top_core_margin + 2 * $top_south_strip + 2 * $top_north_strip \
                  - $top_west_column - 3 * $top_channel) / 4.0}]
set core_need [expr {($cell_area + $macro_area) / ($core_utilization - $tap_share)}]
set fit_k [expr {$top_k - $core_margin}]
set core_height [expr {-$fit_k + sqrt($fit_k * $fit_k + 2.0 * $core_need)}]
set core_height [snap_up $core_height 2.16]
if {$core_height < $min_core_height} {
    puts [format "core height %.2f um raised to %.2f um for the SRAM columns" $core_height $min_core_height]
    set core_height $min_core_height
}
set core_width [snap_up [expr {$core_need / $core_height}] $placement_grid]

# The outline was frozen with the RTL. A later synthesis that needs one
# grid step more fills the frozen outline a little more densely instead.
set frozen_width [snap_down [expr {$die_area_limit / ($core_height + 2 * $core_margin)
                                   - 2 * $core_margin}] $placement_grid]
if {$core_width > $frozen_width} {
    puts [format "core width %.3f um held to the frozen outline's %.3f um" $core_width $frozen_width]
    set core_width $frozen_width
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_box  [list 0 0 $die_width $die_height]
set core_box [list $core_margin $core_margin \
                  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

set banks {}
set tbufs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set name [$inst getName]
    if {[string match $bank_pattern $name]} {
        lappend banks [list [name_index [regsub {u_ram$} $name ""]] $name]
    } elseif {[string match $tbuf_pattern $name]} {
        lappend tbufs [list [name_index [regsub {u_ram$} $name ""]] $name]
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set tbufs [lmap entry [lsort -integer -index 0 $tbufs] {lindex $entry 1}]
if {[llength $banks] != 8 || [llength $tbufs] != 2} {
    error "expected 8 pattern banks and 2 transpose buffers, found [llength $banks] and [llength $tbufs]"
}

# Each group is two columns of two SRAMs, and both columns face the datapath
# between the groups. The outer column's pins reach it across a channel.
set west_outer  $core_x0
set west_inner  [snap_up [expr {$west_outer + $sram_width + $sram_channel}] $site_width]
set east_outer  [snap_down [expr {$core_x1 - $sram_width}] $site_width]
set east_inner  [snap_down [expr {$east_outer - $sram_channel - $sram_width}] $site_width]
set south_row   $core_y0
set north_row   [expr {$core_y0 + $sram_height + $bank_stack_gap}]
set group_top   [expr {$north_row + $sram_height}]

# The band above the groups is lower than an SRAM, so the transpose buffers
# stand back to back at the top of the datapath column, pins facing the
# generator on either side. Turned buffers would fit the band, but their M4
# pins then lie along a horizontal edge, where the router finds no access.
set datapath_x0 [expr {$west_inner + $sram_width}]
set datapath_x1 $east_inner
set datapath_mid [expr {($datapath_x0 + $datapath_x1) / 2.0}]
set tbuf_west   [snap_down [expr {$datapath_mid - $tbuf_gap / 2.0 - $sram_width}] $site_width]
set tbuf_east   [snap_up [expr {$tbuf_west + $sram_width + $tbuf_gap}] $site_width]
set top_row     [snap_down [expr {$core_y1 - $sram_height}] 2.16]
if {$top_row < $group_top - $sram_height / 2} {
    error "transpose buffers at y $top_row reach below the north bank row's middle"
}

set macro_plan [list \
    [list [lindex $banks 0] $west_inner $south_row MY] \
    [list [lindex $banks 1] $west_inner $north_row MY] \
    [list [lindex $banks 2] $west_outer $south_row MY] \
    [list [lindex $banks 3] $west_outer $north_row MY] \
    [list [lindex $banks 4] $east_inner $south_row R0] \
    [list [lindex $banks 5] $east_inner $north_row R0] \
    [list [lindex $banks 6] $east_outer $south_row R0] \
    [list [lindex $banks 7] $east_outer $north_row R0] \
    [list [lindex $tbufs 0] $tbuf_west $top_row   R0] \
    [list [lindex $tbufs 1] $tbuf_east $top_row   MY]]
puts [format "transpose buffers at x %.3f and %.3f, y %.3f; datapath %.3f um wide" \
    $tbuf_west $tbuf_east $top_row [expr {$datapath_x1 - $datapath_x0}]]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Channels between columns carry the outer pins' wires only. A soft band in
# front of each pin edge keeps global placement clear of the 267 pins'
# wires. Taps and end caps stand in it, so it can't be hard.
set west_pins $datapath_x0
set east_pins $datapath_x1
set tbuf_west_pins $tbuf_west
set tbuf_east_pins [expr {$tbuf_east + $sram_width}]

set blockages [list \
    [list [list [expr {$west_outer + $sram_width}] $south_row $west_inner $group_top] hard] \
    [list [list [expr {$east_inner + $sram_width}] $south_row $east_outer $group_top] hard] \
    [list [list $west_pins $south_row [expr {$west_pins + $pin_keepout_width}] $group_top] soft] \
    [list [list [expr {$east_pins - $pin_keepout_width}] $south_row $east_pins $group_top] soft] \
    [list [list [expr {$tbuf_west_pins - $pin_keepout_width}] $top_row $tbuf_west_pins $core_y1] soft] \
    [list [list $tbuf_east_pins $top_row [expr {$tbuf_east_pins + $pin_keepout_width}] $core_y1] soft]]
