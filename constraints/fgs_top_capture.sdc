# ===========================================================================
# fgs_top_capture.sdc - fgs_top constraints, scan capture mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set test_clk_period 2500.0
set testclk         u_testclk

create_clock -name test_clk -period $test_clk_period [get_ports test_clk]

# The divider gives each phase a 10 ns period, 5 ns high, and in capture
# all four phases rise together. The phases are created at the clock muxes'
# outputs, which carry nothing else in this mode. scan_clk0 clocks
# partition 0 and the whole top, the register port included.
#
# The register port's mux takes phase 0 from the divider in the netlist. The
# layout hangs that input on the core's clock tree, below the core's mux,
# and scan_clk0 then reaches the port through it, so that the two share
# their path down to that point; it is created on the port's mux only where
# the core's mux does not drive it.
set scan_clk0_pins [list $testclk.u_mux_grain0.u_mux/Y $testclk.u_mux_core.u_mux/Y]
set port_test_fanin [get_fanin -to [get_pins $testclk.u_mux_port.u_mux/B1] -flat -only_cells]
if {[lsearch -exact [lmap cell $port_test_fanin {get_full_name $cell}] $testclk.u_mux_core.u_mux] < 0} {
    lappend scan_clk0_pins $testclk.u_mux_port.u_mux/Y
}
create_generated_clock -name scan_clk0 -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins $scan_clk0_pins]
create_generated_clock -name scan_clk1 -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins $testclk.u_mux_grain1.u_mux/Y]
create_generated_clock -name scan_clk2 -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins $testclk.u_mux_grain2.u_mux/Y]
create_generated_clock -name scan_clk3 -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins $testclk.u_mux_grain3.u_mux/Y]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# test_mode is static. High, it selects the scan phases at the clock muxes
# and lets the test clock divider run, so clk and reg_clk reach no register.
set_case_analysis 1 [get_ports test_mode]

# scan_en changes only while the test clock is stopped, and it is low for
# the capture pulses
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Scan ports, scan_clk0 to scan_clk3
# ---------------------------------------------------------------------------

# Chains 16k to 16k+15 belong to partition k, chains 64 to 67 to the top
for {set phase 0} {$phase < 4} {incr phase} {
    set bits {}
    for {set bit [expr {16 * $phase}]} {$bit < 16 * ($phase + 1)} {incr bit} {
        lappend bits $bit
    }
    if {$phase == 0} {
        lappend bits 64 65 66 67
    }
    set chain_inputs  [get_ports [lmap bit $bits {string cat "scan_in\[$bit\]"}]]
    set chain_outputs [get_ports [lmap bit $bits {string cat "scan_out\[$bit\]"}]]

    # Each phase counts from the top's register nearest its mean arrival.
    # On phases 1 to 3 these are the chain inputs' lockup latches, which the
    # phase reaches through one buffer after its mux, ahead of the
    # partition's branch and tree.
    set reference [at_mean_arrival scan_clk$phase]

    set_input_delay  {*}$reference -max 4000 $chain_inputs
    set_input_delay  {*}$reference -min 0    $chain_inputs
    set_output_delay {*}$reference -max 4000 $chain_outputs
    set_output_delay {*}$reference -min 0    $chain_outputs
}

# ---------------------------------------------------------------------------
# Pixel links and register port, scan_clk0
# ---------------------------------------------------------------------------

# The functional ports face top registers, which scan_clk0 clocks in test,
# and take the scan ports' budget
set func_inputs  [get_ports -filter "direction == input" {pix_* reg_req reg_write reg_addr* reg_wdata*}]
set func_outputs [get_ports -filter "direction == output" {pix_* reg_ack reg_rdata*}]

set_input_delay  {*}[at_mean_arrival scan_clk0] -max 4000 $func_inputs
set_input_delay  {*}[at_mean_arrival scan_clk0] -min 0    $func_inputs
set_output_delay {*}[at_mean_arrival scan_clk0] -max 4000 $func_outputs
set_output_delay {*}[at_mean_arrival scan_clk0] -min 0    $func_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# test_mode holds the synchronizers' clears off, so rst_n and reg_rst_n reach
# no register here. Each is bound to one period of its clock.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
