# ===========================================================================
# scan_def.tcl - scan chains of a routed level in shift order
# ===========================================================================

set level          $::env(LEVEL)
set build_root     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set stage_input    $build_root/$level/final.odb
set stage_sdc      constraints/${level}_shift.sdc
set scan_file      $::env(SCAN_FILE)
set stitch_file    $::env(SCAN_STITCH)
set chain_total    $::env(SCAN_CHAINS)
set partition_file [expr {[info exists ::env(SCAN_PARTITION)] ? $::env(SCAN_PARTITION) : ""}]
source flow/scripts/load.tcl

set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc is_passing {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc from_scan_enable {net} {
    global scan_en_net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $scan_en_net} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_passing [$driver getInst]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc is_tied {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match {TIE*} [[[$driver getInst] getMaster] getName]]}]
}

# A chain is traced back from its scan_out port, where every net has one
# driver. Buffers and inverters pass, a flop is entered by SI (or by D for
# the reset synchronizers' stages), a lockup latch by D, and at a scan mux
# the chain is the one input that neither scan_en nor a tie cell drives. A
# partition's pin scan_out[c] leads on from the same instance's scan_in[c].
proc trace_chain {index} {
    global block hardened_blocks
    set port_out [$block findBTerm "scan_out\[$index\]"]
    set head "scan_in\[$index\]"
    set net [$port_out getNet]
    set elements {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            error "chain $index: open net ahead of [lindex $elements 0 1]"
        }
        set port [input_port_of $net]
        if {$port ne "NULL"} {
            if {[$port getName] ne $head} {
                error "chain $index begins at [$port getName], not at $head"
            }
            return $elements
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chain $index: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {[dict exists $seen $name]} {
            error "chain $index: loop at $name"
        }
        dict set seen $name 1

        if {[is_passing $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$cell in $hardened_blocks} {
            set pin [[$driver getMTerm] getName]
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> local]} {
                error "chain $index leaves $name by $pin"
            }
            set elements [linsert $elements 0 [list block $name $cell $local]]
            set net [[$inst findITerm "scan_in\[$local\]"] getNet]
        } elseif {[regexp {^DLL} $cell]} {
            set elements [linsert $elements 0 [list latch $name $cell D]]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
            set entry [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]
            set elements [linsert $elements 0 [list flop $name $cell $entry]]
            set net [[$inst findITerm $entry] getNet]
        } else {
            set chained {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set input [$iterm getNet]
                if {$input eq "NULL" || [from_scan_enable $input] || [is_tied $input]} { continue }
                lappend chained $input
            }
            if {[llength $chained] != 1} {
                error "chain $index: no single chain input at $name ($cell)"
            }
            set net [lindex $chained 0]
        }
    }
}

# ---------------------------------------------------------------------------
# Phase clocks
# ---------------------------------------------------------------------------
# Clocks of the shift mode at every register clock pin, the partitions'
# included, by the layout's instance and pin names.
set clock_of [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend clock_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_name $clock]
    }
}

# The layout escapes brackets in names, and the definition gives them as
# the netlist's identifiers read them.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc clock_pin_of {name cell} {
    global hardened_blocks
    return [expr {$cell in $hardened_blocks ? "$name/clk" : "$name/CLK"}]
}

# ---------------------------------------------------------------------------
# Partition chains
# ---------------------------------------------------------------------------
# The top takes each partition's flops from the partition's own definition,
# by the partition's chain input.
set partition_chains [dict create]
if {$partition_file ne ""} {
    set handle [open $partition_file r]
    set current ""
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
        if {[regexp {^chain\s+\d+\s+level\s+\S+\s+instance\s+\S+\s+clock\s+\S+\s+scan_in\s+(\S+)\s+scan_out\s+\S+\s+length\s+(\d+)$} \
                 $line -> port length]} {
            set current $port
            dict set partition_chains $current length $length
            dict set partition_chains $current flops {}
        } elseif {$current ne "" && [regexp {^\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name cell entry]} {
            dict with partition_chains $current { lappend flops [list $name $cell $entry] }
        } else {
            close $handle
            error "line not understood in $partition_file: $line"
        }
    }
    close $handle
    dict for {port chain} $partition_chains {
        if {[llength [dict get $chain flops]] != [dict get $chain length]} {
            error "$partition_file: chain at $port lists [llength [dict get $chain flops]] flops, length [dict get $chain length]"
        }
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { lappend indices $index }
}
set indices [lsort -integer $indices]
if {[llength $indices] != $chain_total} {
    error "$level has [llength $indices] scan_out ports, not $chain_total"
}

set chains {}
set own_lengths [dict create]
set own_scan_flops 0
foreach index $indices {
    set flops {}
    set latches {}
    set clocks {}
    set levels {}
    set instance "-"
    foreach element [trace_chain $index] {
        lassign $element kind name cell detail
        set clock_pin [clock_pin_of $name $cell]
        if {![dict exists $clock_of $clock_pin]} {
            error "chain $index: no shift clock at $clock_pin"
        }
        foreach clock [dict get $clock_of $clock_pin] {
            if {$clock ni $clocks} { lappend clocks $clock }
        }
        if {$kind eq "latch"} {
            if {[llength $flops] > 0 || [llength $latches] > 0} {
                error "chain $index: lockup latch $name stands after the chain's first element"
            }
            lappend latches [list [plain $name] $cell $detail [dict get $clock_of $clock_pin]]
        } elseif {$kind eq "block"} {
            set port "scan_in\[$detail\]"
            if {![dict exists $partition_chains $port]} {
                error "chain $index runs through $name/$port, which no partition chain starts at"
            }
            foreach flop [dict get $partition_chains $port flops] {
                lassign $flop flop_name flop_cell flop_entry
                lappend flops [list [plain $name]/$flop_name $flop_cell $flop_entry]
            }
            lappend levels $cell
            set instance [plain $name]
        } else {
            lappend flops [list [plain $name] $cell $detail]
            lappend levels $level
            if {[string match {SDF*} $cell]} { incr own_scan_flops }
        }
    }
    set levels [lsort -unique $levels]
    if {[llength $clocks] != 1} {
        error "chain $index is clocked by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}] in shift"
    }
    if {[llength $levels] != 1} {
        error "chain $index holds flops of [join $levels {, }]"
    }
    if {[llength $flops] == 0} {
        error "chain $index holds no flop"
    }
    if {$levels eq $level} {
        dict set own_lengths "scan_in\[$index\]" [llength $flops]
    }
    lappend chains [list $index $levels $instance $clocks [llength $flops] $flops $latches]
}

# ---------------------------------------------------------------------------
# Against the stitch
# ---------------------------------------------------------------------------
# Every scan flop lies on a chain, and each chain of the level's own is as
# long as the stitch listed it.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$own_scan_flops != $scan_flops} {
    error "$own_scan_flops of the $scan_flops scan flops of $level lie on its chains"
}

set listed 0
set handle [open $stitch_file r]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    if {![regexp {^\s*\d+\s+(scan_in\[\d+\])\s+scan_out\[\d+\]\s+(\d+)\s*$} $line -> port length]} {
        close $handle
        error "line not understood in $stitch_file: $line"
    }
    if {![dict exists $own_lengths $port]} {
        close $handle
        error "$stitch_file lists a chain at $port, which traces to no chain of $level"
    }
    if {[dict get $own_lengths $port] != $length} {
        close $handle
        error "chain at $port holds [dict get $own_lengths $port] flops, $stitch_file lists $length"
    }
    incr listed
}
close $handle
if {$listed != [dict size $own_lengths]} {
    error "$stitch_file lists $listed chains, $level has [dict size $own_lengths] of its own"
}

# ---------------------------------------------------------------------------
# Definition
# ---------------------------------------------------------------------------
set handle [open $scan_file w]
puts $handle "# chain N level L instance I clock C scan_in P scan_out P length K, then its flops from"
puts $handle "# scan_in to scan_out: position, instance (the netlist's name without escapes, and a"
puts $handle "# partition's below its instance after a /), cell and scan input pin. A lockup latch"
puts $handle "# ahead of the first flop is listed as lockup, instance, cell, input pin and clock, and"
puts $handle "# adds no shift"
foreach chain $chains {
    lassign $chain index chain_level instance clock length flops latches
    puts $handle [format "chain %d level %s instance %s clock %s scan_in scan_in\[%d\] scan_out scan_out\[%d\] length %d" \
        $index $chain_level $instance $clock $index $index $length]
    foreach latch $latches {
        puts $handle [format "    lockup %s %s %s %s" {*}$latch]
    }
    set position 0
    foreach flop $flops {
        incr position
        puts $handle [format "    %4d %s %s %s" $position {*}$flop]
    }
}
close $handle

set total 0
set lockups 0
foreach chain $chains {
    incr total [lindex $chain 4]
    incr lockups [llength [lindex $chain 6]]
}
puts "scan definition: [llength $chains] chains, $total flops, $lockups lockup latches, $scan_flops scan flops of $level's own, written to $scan_file"
