# ===========================================================================
# fgs_grain_eco.tcl - partition settings of the ECO stage
# ===========================================================================

# The ECO stage reads these after the level's settings, and they are inputs
# of that stage alone.

# Sign-off, with u_in.in_bits[77] as the pixel inputs' reference at SS,
# read pix_in_data[14] to u_in.skid_bits[14] 1.3 ps short, where the routed
# stage read no end under +6.1 ps (run 024). The ECO stage adds budgets
# from the register nearest the slow corner's mean
# (port_setup_reference.tcl), as the top's does.
set port_setup_reference     1

# Hold at the ports likewise, from the register nearest each corner's mean:
# sign-off read param_data[29] to param_data_q[29] 4.9 ps short at FF, 26
# ends in all, where the ECO stage read +8.5 ps (run 025). The ECO pads
# the misses alone, to 5 ps, about what sign-off's extraction reads worse.
set port_hold_reference      1
set eco_hold_margin          5.0
set eco_hold_misses_only     1
