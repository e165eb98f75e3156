# fgs_grain: one film grain pipe, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 134000

# Static drop: 3% at 1.25 times the load is 2.4% at the workload,
# shared between the levels, whose drops add (1.95% at the top)
[limits]
ir_drop_pct = 0.45

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 35160
