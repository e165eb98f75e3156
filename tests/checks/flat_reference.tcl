# ===========================================================================
# flat_reference.tcl - the top's port delays, with the partitions as views
# ===========================================================================

# The port budgets count from the clock's mean arrival at the registers,
# which the SDC measures where it is read. With the partitions expanded,
# their registers join that mean and move the reference of every port;
# with the partitions as their Liberty views, as the top is timed at
# sign-off, only the top's own registers and the partitions' pins count.
# This session reads the top that way, in one mode at one corner, and
# writes the port delays that its SDC sets, so that the flat timing
# (flat_timing.tcl) counts the same budgets from the same registers.

source flow/settings/common.tcl

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set grain_lib   $::env(FLAT_GRAIN_LIB)
set ports_file  $::env(FLAT_PORTS)
set sdc_file    constraints/fgs_top_$mode.sdc

proc fail {message} {
    puts "flat reference $::mode $::corner: FAIL ($message)"
    exit 1
}

if {$corner ni {slow fast}} { fail "corner $corner is neither slow nor fast" }
foreach file [list $top_netlist $top_spef $grain_lib $sdc_file] {
    if {![file isfile $file]} { fail "no $file" }
}
file delete $ports_file

foreach lib_file $corner_libs($corner) {
    read_liberty $lib_file
}
read_liberty $grain_lib
read_verilog $top_netlist
link_design fgs_top
read_spef $top_spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set effective [file rootname $ports_file].effective.sdc
write_sdc $effective
set handle [open $effective r]
set lines {}
while {[gets $handle line] >= 0} {
    if {[regexp {^set_(input|output)_delay\s} $line]} {
        lappend lines $line
    }
}
close $handle
if {![llength $lines]} { fail "no port delay in the constraints as read" }

set handle [open $ports_file w]
puts $handle "# Port delays of fgs_top, mode $mode, $corner corner, with the partitions as views"
puts $handle "# (tests/checks/flat_reference.tcl; generated, not committed)"
foreach line $lines { puts $handle $line }
close $handle
puts "flat reference $mode $corner: [llength $lines] port delays written to $ports_file"
