# ===========================================================================
# fgs_grain_func.sdc - fgs_grain constraints, functional mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

set clk_period 740.7

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_en changes only while the test clock is stopped, and it is low in
# functional operation
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Outputs drive the first 50 um of the top's wire and its repeater, about
# 10 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port faces a register of the top. The pixel links and the picture
# admission flag cross up to 600 um of wire to the pin slices: the top's side
# takes about 90 ps of clock to output or 25 ps of setup and 350 ps of
# repeated wire, which with the 22 ps uncertainty leaves about 250 ps inside
# the partition, where the port registers stand next to the pins. The table
# and parameter links, the status and the reset meet register stages of the
# top close to the partition, and their wide fan-out inside needs half the
# cycle, so they take 370 ps outside.
source /opt/signoff/sdc.tcl
set link_budget  490
set local_budget 370
set inputs      [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set link_ports  [get_ports {pix_in_* pix_out_* stat_pic_ready}]
set link_inputs [delete_from_list $inputs [delete_from_list $inputs $link_ports]]
set link_outputs [delete_from_list [all_outputs] [delete_from_list [all_outputs] $link_ports]]
set local_inputs  [delete_from_list $inputs $link_inputs]
set local_outputs [delete_from_list [all_outputs] $link_outputs]

set_input_delay  {*}[at_mean_arrival clk] -max $link_budget  $link_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0             $link_inputs
set_output_delay {*}[at_mean_arrival clk] -max $link_budget  $link_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0             $link_outputs
set_input_delay  {*}[at_mean_arrival clk] -max $local_budget $local_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0             $local_inputs
set_output_delay {*}[at_mean_arrival clk] -max $local_budget $local_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0             $local_outputs

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
