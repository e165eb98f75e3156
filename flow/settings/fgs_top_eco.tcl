# ===========================================================================
# fgs_top_eco.tcl - top settings of the ECO stage on the routed database
# ===========================================================================

# The ECO stage reads these after the level's settings, and they are inputs
# of that stage alone, so a change here reruns the ECO and the final stage.

# After routing, sign-off read hold up to 5 ps worse than the routed
# stage's own extraction (run 010), and the ECO's own routing takes a few
# ps back (run 015). The ECO stage pads only the ends under 10 ps, to that
# margin: padding every end that met 5 ps narrowly as well took 753
# buffers, misses alone to 10 ps 210, and left 7.1 ps of hold (run 017).
set eco_hold_margin          10.0
set eco_hold_misses_only     1

# Each port's budget counts from the register nearest the clock's mean
# arrival, which sign-off picks with one corner loaded and the flow with
# both. The ECO stage adds budgets from the register nearest the slow
# corner's mean (port_setup_reference.tcl), which on run 018's top was
# sign-off's own, and repairs setup to 10 ps: sign-off read
# pix_in0_data[47] to u_edge0.u_in.entry0_row[47] -3.4 ps at SS where the
# stage read no end under +2.4 ps (run 026).
set port_setup_reference     1
set eco_setup_margin         10.0

# The top's synthesis spends no SLVT (0.00% of its cells, run 023), so its
# ECO stage may swap the last setup misses' cells to SLVT. With RVT and LVT
# alone it left pix_in3_valid to u_edge3.first_left[1] 5.7 ps short at the
# slow corner through five gates, and the register could not take a later
# clock, since its inputs kept 19.1 ps of hold against the 20 ps that the
# skew needs (run 026).
set eco_repair_flavours      {R L SL}

# Registers whose inputs still read less than eco_skew_margin of setup at
# the slow corner after that repair take their clock through a buffer of
# their own, where their outputs keep eco_skew_setup_need of setup and
# their inputs eco_skew_hold_need of hold in every scene. The pixel ports'
# control registers stand ahead of the reference register, and their input
# paths keep tree-stage hold buffers that the routed arrivals no longer
# need (run 017): the later clock gives that hold slack to setup. The
# buffer delays the clock by about 20 ps at the slow corner and 10 ps at
# the fast one. The setup need is that delay with 10 ps to spare; the hold
# need is that delay with the hold margin above, so that the hold repair
# does not pad the input back (on run 018, with 5 ps less, it did, and the
# skew gained nothing: run 019).
set eco_skew_margin          8.0
set eco_skew_buffer          BUFx2_ASAP7_75t_R
set eco_skew_setup_need      30.0
set eco_skew_hold_need       20.0

# A second round follows where the routed result lies under these floors:
# hold that sign-off may read 5 ps worse, and setup under the margin. On
# run 018's routed top one round left 3.6 ps of hold (run 019).
set eco_rounds               2
set eco_hold_floor           6.0
set eco_setup_floor          10.0

# Hold at the ports likewise, from the register nearest each corner's mean
# (port_setup_reference.tcl): sign-off read the pixel inputs' hold at -13.7
# ps where the ECO stage had read 10 ps and more (run 022).
set port_hold_reference      1

# The tree stage's setup repair removed the port buffer of pix_out3_ready
# (run 022), which sign-off's electrical check asks for. The ECO stage puts
# one back on every input whose net reaches no buffer.
set eco_port_buffer          BUFx2_ASAP7_75t_R
