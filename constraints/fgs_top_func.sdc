# ===========================================================================
# fgs_top_func.sdc - fgs_top constraints, functional mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period      740.7
set reg_clk_period  5000.0
set test_clk_period 2500.0

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name reg_clk  -period $reg_clk_period  [get_ports reg_clk]
create_clock -name test_clk -period $test_clk_period [get_ports test_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# test_mode is static. Low, it selects clk and reg_clk at the clock muxes and
# holds the test clock divider in reset, so test_clk stays idle.
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only while the test clock is stopped, and it is low in
# functional operation
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Pixel links, clk
# ---------------------------------------------------------------------------

set pix_inputs  [get_ports -filter "direction == input" pix_*]
set pix_outputs [get_ports -filter "direction == output" pix_*]

set_input_delay  {*}[at_mean_arrival clk] -max 333 $pix_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0   $pix_inputs
set_output_delay {*}[at_mean_arrival clk] -max 296 $pix_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0   $pix_outputs

# ---------------------------------------------------------------------------
# Scan ports, clk and reg_clk
# ---------------------------------------------------------------------------

# The scan ports carry no data in this mode, and nothing outside samples
# them, but the scan flops' data checks have no condition on SE. They get a
# nominal 74 ps (a tenth of the clk period) outside, so that the chain ends,
# which the stitcher places by location, are not held to the pixel budgets.
# A top chain can end on a register-port flop, so the outputs are timed
# against both clocks.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}[at_mean_arrival clk] -max 74 $scan_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0  $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max 74 $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0  $scan_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -max 74 -add_delay $scan_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0  -add_delay $scan_outputs

# In test the chain inputs need delay for hold, since the partitions'
# registers stand their insertion delay behind the pins, or behind the
# lockup latches on phases 1 to 3. Held to a functional cycle as well, that
# delay would miss setup. scan_en is 0
# in this mode, and the layout's equivalence proof with scan_en held at 0
# shows that no value of scan_in reaches a register, so the chain inputs
# keep only their hold check here.
set_false_path -setup -from $scan_inputs

# ---------------------------------------------------------------------------
# Register port, reg_clk
# ---------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}[at_mean_arrival reg_clk] -max 2500 $reg_inputs
set_input_delay  {*}[at_mean_arrival reg_clk] -min 0    $reg_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max 2500 $reg_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0    $reg_outputs

# ---------------------------------------------------------------------------
# Clock crossings, clk and reg_clk
# ---------------------------------------------------------------------------

# reg_clk and clk are asynchronous. Each crossing goes through a two-stage
# synchronizer (request, done) or is held data behind a clock gate that a
# synchronized signal opens (access fields, which the port registers take
# with the request, and read data). The bound keeps each crossing within one
# clk period, and no hold check applies between the clocks.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# rst_n and reg_rst_n assert at once through the synchronizers' clears and
# release through their two stages, so hold does not apply. rst_n also
# reaches the register port as the data input of a plain two-stage
# synchronizer on reg_clk, which the same bound covers. rst_n runs from
# the north centre to the core synchronizer and to the pin-gate copies at
# both ends of the south edge, about 700 um, and is bound to two clk cycles.
# The copies may then leave reset a cycle or two apart, which is harmless,
# because the slices they gate stay in reset until the reset pipeline
# behind the core synchronizer releases them. reg_rst_n is bound to one
# reg_clk cycle.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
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
