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
# SRAM power
# ---------------------------------------------------------------------------
# An SRAM draws its idle power plus, for each access a core cycle, the
# rest of its accessed power. In shift its enable is high in half of the
# scan cycles, as every other flop's fan-out is.
set sram_accessed_mw {fakeram_256x128 4.0 fakeram_256x64 2.5}
set sram_idle_mw     0.4
set shift_sram_rate  [expr {$shift_activity * $clk_period_ns / $shift_period_ns}]

set srams_seen 0
set sram_watts [dict create]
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
    dict set sram_watts $name [expr {$sram_mw * 1e-3}]
    puts [format "IR_TOTAL sram %s rate %.4f power %.3f mW" $name $rate $sram_mw]
    incr srams_seen
}
if {$srams_seen == 0} { stop "no SRAM in $odb_file" }

report_power

# ---------------------------------------------------------------------------
# Load map of the partition
# ---------------------------------------------------------------------------
# Each instance's power and box, and the boxes of the M6 supply pins, from
# which the top's analysis places the partition's current on its pins.
if {$level eq "fgs_grain"} {
    set loads [open $out_dir/${level}_${load_case}_loads.txt w]
    puts $loads "units [$block getDbUnitsPerMicron]"
    foreach rail {VDD VSS} {
        foreach bterm [[$block findNet $rail] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M6"} { continue }
                    puts $loads "pin $rail [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $sram_watts $name]} {
            set watts [dict get $sram_watts $name]
        } else {
            set sta_inst [sta::find_instance $name]
            if {$sta_inst eq "NULL" || $sta_inst eq ""} { continue }
            set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
        }
        if {$watts <= 0.0} { continue }
        set box [$inst getBBox]
        puts $loads "load [$box xMin] [$box yMin] [$box xMax] [$box yMax] $watts"
    }
    close $loads
}

# ---------------------------------------------------------------------------
# Partition current on its supply pins
# ---------------------------------------------------------------------------
# The solver would spread a block's current evenly over its pins, whereas a
# partition draws most of it under its busiest cells. So each partition
# draws nothing itself, and probes on its M6 pins draw the current of the
# cells nearest them, from the partition's load map of the same case. A
# probe is one M6 square, and its name holds its partition, rail and place
# in the partition in database units. The probes also give the top's
# voltage along the pins, since the voltage file holds instance pins only.
if {[info exists ::env(IR_PARTITION_LOADS)]} {
    set probe_file $::env(IR_PARTITION_LOADS)
    if {![file readable $probe_file]} { stop "cannot read $probe_file" }
    set probe_points {}
    set partition_watts 0.0
    set input [open $probe_file]
    while {[gets $input line] >= 0} {
        switch [lindex $line 0] {
            units { set probe_units [lindex $line 1] }
            size  { set probe_size_um [lindex $line 1] }
            probe {
                lappend probe_points [lrange $line 1 4]
                if {[lindex $line 1] eq "VDD"} {
                    set partition_watts [expr {$partition_watts + [lindex $line 4]}]
                }
            }
        }
    }
    close $input
    if {![info exists probe_units] || ![info exists probe_size_um] || [llength $probe_points] == 0} {
        stop "no probes in $probe_file"
    }
    set dbu [$block getDbUnitsPerMicron]
    if {$dbu != $probe_units} { stop "$probe_file is in $probe_units units a micron, the top in $dbu" }
    puts "IR_TOTAL probe units $dbu"
    puts [format "IR_TOTAL partition power %.6g W" $partition_watts]

    set probe_lef $out_dir/ir_probe.lef
    set lef [open $probe_lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO IR_PROBE"
    puts $lef "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $probe_size_um BY $probe_size_um ;"
    foreach rail {VDD VSS} use {POWER GROUND} {
        puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
        puts $lef "        RECT 0 0 $probe_size_um $probe_size_um ;\n    END\n  END $rail"
    }
    puts $lef "END IR_PROBE\nEND LIBRARY"
    close $lef
    read_lef $probe_lef
    set probe_master [[ord::get_db] findMaster IR_PROBE]
    set half [expr {round($probe_size_um * $dbu) / 2}]

    set partitions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fgs_grain"} { continue }
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        set transform [$inst getTransform]
        foreach point $probe_points {
            lassign $point rail local_x local_y watts
            set square [odb::Rect]
            $square init [expr {$local_x - $half}] [expr {$local_y - $half}] \
                [expr {$local_x + $half}] [expr {$local_y + $half}]
            $transform apply $square
            set name irprobe__[$inst getName]__${rail}__${local_x}__$local_y
            set probe [odb::dbInst_create $block $probe_master $name]
            $probe setLocation [$square xMin] [$square yMin]
            $probe setPlacementStatus PLACED
            [$probe findITerm $rail] connect [$block findNet $rail]
            set_pdnsim_inst_power -inst $name -power $watts
        }
        incr partitions
    }
    if {$partitions != 4} { stop "$partitions partitions in $odb_file, not 4" }
    puts "IR_TOTAL probes [llength $probe_points] on each partition"
}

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
