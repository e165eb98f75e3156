# ===========================================================================
# fgs_grain_shift.sdc - fgs_grain constraints, scan shift mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

set clk_period 10000.0

# The partition's scan phase, one of scan_clk0 to scan_clk3 of the top
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_en changes only while the test clock is stopped, and it is high
# while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# Every port faces a register of the top across up to 600 um of wire. As in
# functional mode, half the cycle goes to the top's side of each path.
source /opt/signoff/sdc.tcl
set port_budget 5000
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]

set_input_delay  {*}[at_mean_arrival clk] -max $port_budget $inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival clk] -max $port_budget [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]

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
