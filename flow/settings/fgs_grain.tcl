# ===========================================================================
# fgs_grain.tcl - partition settings by stage
# ===========================================================================

set hardened_blocks          {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_utilization         0.63

# The outline frozen with the RTL, the limits' die_area_um2
set die_area_limit           35160.0

set tap_distance             25.0
set core_margin              $partition_core_margin

# Taps and end caps at 25 um take this share of the core.
set tap_share                0.0026

# Stacked banks stand a grid step apart. Abutting, the upper bank's lowest
# pin (48 nm above its edge) had no legal access, which left six spacing
# violations at detailed route.
set bank_stack_gap           2.16

# Two bank rows and the stack gap
set min_core_height          170.16

set routing_layers           {M2 M6}
set clock_layers             {M4 M6}
set pin_layer                M5
set pin_size                 {0.024 0.300}

set sram_master              fakeram_256x128
set bank_pattern             {*bank*}
set tbuf_pattern             {*tbuf*}
set macro_halo               2.16
set sram_channel             4.968
set tbuf_gap                 2.16
set pin_keepout_width        6.48

set south_pin_gap            2.16

# pic_ready gates the top's input slice, and the top's reset copy for a pipe
# also resets that pipe's edge slices, both in the south strip. On the north
# edge each would cross the die, so pic_ready joins the input link's pins
# and rst_n stands between the two links.
set south_status_ports       {stat_pic_ready}
set south_reset_ports        {rst_n}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set pdn_pin_layers           {M6}
set pdn_rail_width           0.018
set pdn_m5_width             0.120
set pdn_m5_spacing           0.072
set pdn_m5_pitch             5.400
set pdn_m5_offset            0.300
set pdn_m6_width             0.288
set pdn_m6_spacing           0.096
set pdn_m6_pitch             5.400
set pdn_m6_offset            0.513

# The rows beside the SRAM columns start 2.8 um short of the first regular
# pair, and the macros' clock buffers and the table pins' input buffers
# stand in that gap. A pair at each such row end feeds them directly.
set pdn_row_end_straps       1

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chain_count         16
set scan_chain_first         0
set scan_max_length          1200
set scan_exclude_clock_ports {}
set scan_exclude_instances   {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density            0.70
set setup_margin             0.0

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
set image_resolution         0.1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Hold inside the partition reads a few ps worse in the top's flat timing,
# so the partition keeps that much in hand.
set hold_margin              10.0

# Each port's budget counts from the register nearest the clock's mean
# arrival, which sign-off picks with one corner loaded and the flow with
# both. On the release 1.1 outline sign-off read a pixel input 0.7 ps short
# where the routed stage read 0.0 ps, so the ECO stage repairs setup to a
# margin that covers the difference (and counts from sign-off's reference,
# fgs_grain_eco.tcl).
set eco_setup_margin         5.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Both transpose buffers feed the generator's logic west of them, and over
# them only M6 runs east and west. Their read data cross there at the
# height of that logic, one track over the adjusted capacity at up to eight
# gcell edges, each beside free tracks of the layer, which detailed routing
# takes.
set grt_overflow_limit       8

