# ===========================================================================
# ir_total.tcl - static IR drop of one level at one load
# ===========================================================================

source flow/settings/common.tcl

set level      $::env(IR_LEVEL)
set load_case  $::env(IR_CASE)
set odb_file   $::env(IR_ODB)
set out_dir    $::env(IR_OUT)
set block_libs [expr {[info exists ::env(IR_BLOCK_LIBS)] ? $::env(IR_BLOCK_LIBS) : {}}]

proc stop {message} {
    puts "IR_TOTAL_ERROR $message"
    exit 1
}

foreach input [list $odb_file {*}$block_libs] {
    if {![file readable $input]} { stop "cannot read $input" }
}
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Typical corner and design
# ---------------------------------------------------------------------------
set supply_volts $::env(IR_SUPPLY)

foreach lib_file [concat $corner_libs(typical) $block_libs] {
    read_liberty $lib_file
}
read_db $odb_file
read_sdc constraints/${level}_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Netlist for the gate-level workload run, without the cells that have no
# timing view (fillers, taps, decaps)
if {[info exists ::env(IR_NETLIST)]} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(IR_NETLIST)
    exit 0
}

# ---------------------------------------------------------------------------
# Wire parasitics
# ---------------------------------------------------------------------------
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed_nets }
}
if {$routed_nets > 0} {
    source tools/layout_hooks.tcl
    set_extraction_rules_file $rc_rules
    hook_extract
} else {
    source $rc_script
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Grid resistance
# ---------------------------------------------------------------------------
# Ohms a square (the platform's extraction values at each layer's minimum
# width) and ohms a cut. The platform gives M8 and M9 none, so they take
# M7's value, as the sign-off does.
set sheet_ohms {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463
    M6 0.380  M7 0.401  M8 0.401  M9 0.401  Pad 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8
    V6 8.2    V7 8.2    V8 6.3    V9 6.3
}
dict for {layer_name ohms} $sheet_ohms {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { stop "no layer $layer_name in the database" }
    $layer setResistance $ohms
}

# Layers taken as ideal, to find where the drop is lost (make ir-layers)
if {[info exists ::env(IR_IDEAL_LAYERS)]} {
    foreach layer_name $::env(IR_IDEAL_LAYERS) {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { stop "no layer $layer_name in the database" }
        $layer setResistance 1e-4
        puts "IR_TOTAL ideal layer $layer_name"
    }
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
set clk_period_ns   $::env(IR_PERIOD_NS)
set shift_period_ns 10.0
set shift_activity  0.5

if {$load_case eq "shift"} {
    # The core and register-port clocks run as the scan clock, and the
    # test clock keeps its own period for the divider.
    foreach clock_name {clk reg_clk} {
        if {[llength [get_ports -quiet $clock_name]] > 0} {
            create_clock -name $clock_name -period [expr {$shift_period_ns * 1000.0}] [get_ports $clock_name]
        }
    }
    set_power_activity -global -activity $shift_activity -duty 0.5 -clock clk
    set_power_activity -input -activity $shift_activity -duty 0.5 -clock clk
} elseif {$load_case eq "full"} {
    foreach input [list $::env(IR_VCD) $::env(IR_SRAM_RATES)] {
        if {![file readable $input]} { stop "cannot read $input" }
    }
    set sram_rates [dict create]
    set rates_file [open $::env(IR_SRAM_RATES)]
    while {[gets $rates_file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
        lassign $line kind first second
        switch $kind {
            window  { set window [list $first $second] }
            sram    { dict set sram_rates $first $second }
            default { stop "line not understood in $::env(IR_SRAM_RATES): $line" }
        }
    }
    close $rates_file
    if {![info exists window]} { stop "no window in $::env(IR_SRAM_RATES)" }

    # The dump holds the level's own nets, so each net's signal goes to
    # every pin on it. No -global setting may follow: it would override
    # the pins' own activity.
    read_vcd -scope $::env(IR_VCD_SCOPE) -nets -begin_time [lindex $window 0] \
        -end_time [lindex $window 1] $::env(IR_VCD)
} else {
    stop "unknown load case $load_case"
}
report_activity_annotation

# ---------------------------------------------------------------------------
# SRAM and partition power
# ---------------------------------------------------------------------------
# An SRAM draws its idle power plus, for each access a core cycle, the
# rest of its accessed power. In shift its enable is high in half of the
# scan cycles, as every other flop's fan-out is.
set sram_accessed_mw {fakeram_256x128 4.0 fakeram_256x64 2.5}
set sram_idle_mw     0.4
set shift_sram_rate  [expr {$shift_activity * $clk_period_ns / $shift_period_ns}]

set srams_seen 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_accessed_mw $master]} { continue }
    set name [$inst getName]
    if {$load_case eq "shift"} {
        set rate $shift_sram_rate
    } elseif {[dict exists $sram_rates $name]} {
        set rate [dict get $sram_rates $name]
    } else {
        stop "no access rate for $name in $::env(IR_SRAM_RATES)"
    }
    set sram_mw [expr {$sram_idle_mw + ([dict get $sram_accessed_mw $master] - $sram_idle_mw) * $rate}]
    set_pdnsim_inst_power -inst $name -power [expr {$sram_mw * 1e-3}]
    puts [format "IR_TOTAL sram %s rate %.4f power %.3f mW" $name $rate $sram_mw]
    incr srams_seen
}
if {$srams_seen == 0} { stop "no SRAM in $odb_file" }

# Each partition draws its own level's power of the same case, which the
# solver spreads over the nodes of its M6 supply pins.
if {[info exists ::env(IR_PARTITION_POWER)]} {
    set partition_watts [dict create]
    set power_file [open $::env(IR_PARTITION_POWER)]
    while {[gets $power_file line] >= 0} {
        if {[llength $line] == 2} { dict set partition_watts {*}$line }
    }
    close $power_file
    if {![dict exists $partition_watts $load_case]} {
        stop "no $load_case power in $::env(IR_PARTITION_POWER)"
    }
    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fgs_grain"} { continue }
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition_watts $load_case]
        incr partitions
    }
    if {$partitions != 4} { stop "$partitions partitions in $odb_file, not 4" }
}

report_power

# ---------------------------------------------------------------------------
# Drop per rail
# ---------------------------------------------------------------------------
# The partition is fed at its M6 supply pins, the top at the bumps' feed
# points on M9.
foreach rail {VDD VSS} {
    set volts [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $volts
    set options [list -net $rail -voltage_file $out_dir/${level}_${load_case}_$rail.csv]
    if {[info exists ::env(IR_VSRC_PREFIX)]} {
        set vsrc $::env(IR_VSRC_PREFIX)$rail.vsrc
        if {![file readable $vsrc]} { stop "cannot read $vsrc" }
        lappend options -vsrc $vsrc
    } else {
        # Without pins the solver would guess a bump pattern instead.
        set pins 0
        foreach bterm [[$block findNet $rail] getBTerms] {
            incr pins [llength [$bterm getBPins]]
        }
        if {$pins == 0} { stop "$rail has no supply pin to feed it" }
    }
    puts "IR_TOTAL_ANALYSIS $load_case $rail"
    analyze_power_grid {*}$options
    puts "IR_TOTAL_ANALYSIS_END $load_case $rail"
}

puts "IR_TOTAL_DONE $level $load_case"
