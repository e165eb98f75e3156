# ===========================================================================
# scan_swap.tcl - replace plain flops by the kit's scan flops
# ===========================================================================

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input $build_root/$level/2_pdn.odb
source flow/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

source flow/scripts/scan_common.tcl

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same flavour. Both have QN only, so the
# function is kept; flops with an asynchronous set or reset stay as they are.
set swapped 0
set kept {}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        lappend flops [list $inst $drive $flavour]
    }
}

foreach entry $flops {
    lassign $entry inst drive flavour
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude_instances {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {![on_scan_clock $inst]} { set excluded 1 }
    if {$excluded} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive}_ASAP7_75t_${flavour} for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setLocation {*}$location
        $scan_inst setOrient $orient
        $scan_inst setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] kept off the chains"
foreach name [lrange $kept 0 19] {
    puts "  kept: $name"
}

set other {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_register $master_name] && ![string match {SDF*} $master_name]} {
        dict incr other $master_name
    }
}
dict for {master_name count} $other {
    puts "  not scanned: $count x $master_name"
}

global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $build_dir/3_scan_swap.odb
write_def $build_dir/3_scan_swap.def
