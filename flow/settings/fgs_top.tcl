# ===========================================================================
# fgs_top.tcl - top settings by stage
# ===========================================================================

set hardened_blocks          {fgs_grain}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set tap_distance             25.0
set core_margin              $top_core_margin

set routing_layers           {M2 M7}
set clock_layers             {M4 M7}
set pin_layer                M5
set pin_size                 {0.024 0.300}

set partition_master         fgs_grain
set gauss_master             fakeram_256x128
set param_master             fakeram_256x64
set macro_halo               2.16

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set pdn_rail_width           0.018
set pdn_m5_width             0.120
set pdn_m5_spacing           0.072
set pdn_m5_pitch             5.400
set pdn_m5_offset            0.300
set pdn_m6_width             0.288
set pdn_m6_spacing           0.096
set pdn_m6_pitch             5.400
set pdn_m6_offset            0.513
set pdn_m7_width             0.544
set pdn_m7_spacing           0.448
set pdn_m7_pitch             5.376
set pdn_m8_width             1.600
set pdn_m8_spacing           1.100
set pdn_m8_pitch             5.400
set pdn_m9_width             1.600
set pdn_m9_spacing           1.100
set pdn_m9_pitch             5.400
set bump_pitch               50.0
set bump_size                16.0
set bump_points              8

# Release 1.0's worst core point lay 69.11 um from a bump of its net, at a
# corner; the new outline may not do worse.
set bump_reach_limit         69.2

# The specification allows 235,910 um2; release 1.1 aims at 208,000.
set die_area_limit           208000.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chain_count         4
set scan_chain_first         64
set scan_max_length          1200
set scan_exclude_clock_ports {test_clk}
set scan_exclude_instances   {}

# The chain inputs are timed against clk, so no chain starts on a register
# port flop, which reg_clk clocks.
set scan_start_clock_ports   {clk}

# The register port's flops close each chain that holds any
set scan_end_clock_ports     {reg_clk}

# Partitions 1 to 3 shift on phases other than the top's, and their chain
# inputs count their budgets from the phase at its mux, about 665 ps ahead
# of the partition's registers at SS. Each such input gets a lockup latch.
set scan_lockup_blocks       {u_grain1 u_grain2 u_grain3}
set scan_lockup_cell         DLLx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density            0.60

# The slices' admission, ready, valid, pointer and enable registers, the
# input slices' sideband bits and the reset copies that gate them answer
# the control pins within one cycle of a 333 ps input or 296 ps output
# budget. They are kept in the south strip beside those pins, at the west
# end for the inputs and at the east end for the outputs.
set control_regions {
    input_control pix_in*_[vrse]* {
        u_edge*.u_in.ready* u_edge*.u_in.head_valid* u_edge*.u_in.entry_valid*
        u_edge*.u_in.write_pointer* u_edge*.u_in.read_pointer*
        u_edge*.u_in.entry?_open* u_edge*.u_in.full* u_edge*.u_in.single*
        {u_edge*.u_in.entry?_row*\[8[0-4]*}
        u_edge?.between* u_edge?.row* u_reset.u_pin_in_sync.*
    } 20.0 36.0
    output_control pix_out*_[vrse]* {
        u_edge*.u_out.ready* u_edge*.u_out.head_valid* u_edge*.u_out.entry_valid*
        u_edge*.u_out.write_pointer* u_edge*.u_out.read_pointer*
        u_edge*.u_out.entry?_open* u_edge*.u_out.full* u_edge*.u_out.single*
        u_reset.u_pin_out_sync.*
    } 20.0 36.0
}

# The row registers in front of each partition stand in a band right under
# it, above the control regions, so that the slice by the pins takes the
# long wire in one cycle and the partition's input in the next.
set stage_regions {
    stage0 u_grain0 {u_edge0.u_in_stage.*} 5.0
    stage1 u_grain1 {u_edge1.u_in_stage.*} 5.0
    stage2 u_grain2 {u_edge2.u_in_stage.*} 5.0
    stage3 u_grain3 {u_edge3.u_in_stage.*} 5.0
}
set setup_margin             0.0

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
set image_resolution         0.25

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The test clock tree and the clock muxes are timed in shift and capture
# as well, each mode at both corners.
set stage_modes              {shift capture}
set hold_margin              5.0

# The two tables take the leaf above their input registers. The nearest
# leaf put the Gaussian table's clock 27 ps after its staging registers' at
# FF, and the tree stage then took 7,388 hold buffers against 4,149.
set macro_clock_leaf         sources

# The pixel inputs' hold budget and the test modes' branches take about
# 4,000 hold buffers, over the default cap of a fifth of the cells.
set hold_buffer_percent      50

# The tree and global-route stages pad only the ends under the hold
# margin. Padding the ends that met it as well took 2,709 buffers for 90
# ends at global route (run 014). The ECO stage's settings stand in
# fgs_top_eco.tcl.
set hold_repair_misses_only  1

# The routed top holds at most this many hold buffers, from every stage
# (targets check).
set hold_buffer_limit        3600

# The ports' hold paths get the clock reconvergence credit that sign-off's
# timer gives them and the layout tool's does not (port_hold_credit.tcl).
# Without it, hold repair in the test modes padded the pixel ports' paths
# with about 40 ps that sign-off did not need, and setup missed (run 012).
# The partition closed without it and leaves it off.
set port_hold_credit         1

# The test clock muxes split clk into the core and one branch for each
# partition, and reg_clk's branch for the register port. In test they all
# start at the divider, so the delay that balances each branch must lie
# below its mux. The branch buffer's delay is the estimate of one tree
# level over the distance between the muxes.
set test_core_mux            u_testclk.u_mux_core.u_mux
set test_grain_muxes         {
    u_testclk.u_mux_grain0.u_mux u_testclk.u_mux_grain1.u_mux
    u_testclk.u_mux_grain2.u_mux u_testclk.u_mux_grain3.u_mux
}
set test_port_mux            u_testclk.u_mux_port.u_mux

# The register port's mux takes its test input from the core's tree
# (cts.tcl; the test SDCs then let scan_clk0 pass the mux). With 18 delay
# buffers of test_delay_buffer ahead of the mux instead, the phase came
# 359 ps later at the slow corner to meet the core's depth (run 026); those
# scale apart from the tree's cells between the corners, the timers removed
# only the pessimism above the muxes from the paths between port and core
# (12.4 ps in the layout's timer, 54.8 ps in sign-off's, shift at SS), and
# 922 of the tree stage's 3,148 hold buffers went into the register port.
set test_port_tap            1

set test_branch_delay        45.0

# The routed partition's registers are clocked 179 to 282 ps after its
# clock pin at the slow corner, 265 ps on average.
set test_grain_insertion     265.0
set test_delay_buffer        BUFx2_ASAP7_75t_R

# Delay buffers stand 2 um apart in a row from their mux, since thirty of
# them in one spot overflowed the north strip. Branch wires longer than
# 80 um get repeaters.
set test_delay_spacing       2.0
set test_repeater_distance   80.0

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# At 0.25 the north strip overflowed by one track at 13 gcell edges, each
# with 15 to 27 tracks, around the table buses and chain port buffers.
set grt_adjustment           0.20

# The last one or two tracks over that adjusted capacity, at two to six
# edges in the north strip, came back in every run, each beside free tracks
# of the layer, and detailed routing takes them (six edges of one track in
# run 026, at x 385 to 407 um and 50 um).
set grt_overflow_limit       8

# Slew over the long wires between the partitions reads higher at
# sign-off: load_slew3624/A read 331.5 ps against the limit of 320 ps at SS,
# where the routed stage read no pin over it (run 026). Global route's
# design repair keeps 5% of the limit in hand.
set grt_slew_margin          5

# Sign-off's extraction keeps a straight run of metal as one resistor,
# where the layout's splits it into pieces of 50 ohms: the 256 um net into
# u_regs.pic_ready[3]/D, with 3.2 kohms in one run, read 321.5 ps of slew
# at SS in sign-off and 210 ps here, on the same wires, and 321.6 ps here
# with sign-off's parasitics (run 026). Besides it, 15 nets ran over 200 um
# without a buffer, all under 135 ps at sign-off. Global route's design
# repair buffers nets longer than this.
set grt_max_wire_length      200
