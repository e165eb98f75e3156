# ===========================================================================
# synth.tcl - gatesyn synthesis of one level
# ===========================================================================

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

# key=value words; a key given twice makes a list
foreach word $argv {
    if {![regexp {^([A-Za-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: argument '$word' is not key=value"
    }
    lappend option($key) $value
}
foreach key {top filelist sdc out threads} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
foreach key {lib macro_lib lef param blackbox dont_use} {
    if {![info exists option($key)]} { set option($key) {} }
}

set top     [lindex $option(top) 0]
set out     [lindex $option(out) 0]
set sdc     [lindex $option(sdc) 0]
set threads [lindex $option(threads) 0]
file mkdir $out

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Standard cells first: the first Liberty file sets the time unit (ps), and
# the macros' views are in ns.
read_liberty {*}$option(lib)
read_liberty {*}$option(macro_lib)
if {[llength $option(lef)]} {
    read_lef {*}$option(lef)
}

# DFFHQx4 has no scan twin and no scan flop has an asynchronous reset, so
# inferred registers stay in the DFFHQN family. Scan flops, clock gates and
# latches only come from the RTL.
set_dont_use [concat {*}$option(dont_use)]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources {}
set list [open [lindex $option(filelist) 0]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list

set read_options [list -top $top]
foreach value $option(param) { lappend read_options -parameter $value }
foreach module $option(blackbox) { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}$sources

# Registers keep their RTL names and polarity, so that the sign-off's RTL
# comparison and the scan swap find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Instantiated cells stay as placed, but a clock gate that is always enabled
# needs dont_touch as well
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_check.txt
