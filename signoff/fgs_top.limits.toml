# fgs_top: four fgs_grain partitions, register port, shared tables, edge retiming, test clocks

kind = "block"
kit = "asap7"
cells = 50000

# Static drop: 3% at 1.25 times the load is 2.4% at the workload,
# shared between the levels, whose drops add (0.45% in the partition)
[limits]
ir_drop_pct = 1.95

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pipe_msps"
min = 10800

[[goal]]
figure = "bench_max_block_latency_cycles"
max = 28

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 235910
