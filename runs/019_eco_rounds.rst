.. ==========================================================================
.. 019_eco_rounds.rst - top: chain starts, ECO rounds against sign-off's
..                      reference register, hold padding of misses alone
.. ==========================================================================

=============================================================
Run 019: chain starts, ECO rounds and the top's setup closed
=============================================================

1 Changes
=========

The top of run 018 stood open on setup at SS (-2.6 ps on two pixel-input
control registers), on a crossing from ``scan_in[65]`` into a register-port
flop, and on 4,600 hold buffers against 3,600. Probes of run 018's routed
top came first:

- Reference register. With the slow corner's latencies alone, the register
  nearest the clock's mean is ``u_edge1.u_out.entry0_row[6]``, the one that
  sign-off took at SS. The layout's stages load both corners and take the
  register nearest both, which reaches the slow corner 8 ps earlier
  (675.9 against 683.9 ps late). Sign-off's extraction reads that register
  a further 13 ps late and the capture register 9 ps late, so the stages
  read the pixel inputs' setup about 12 ps better than sign-off.
- Corners in one session. The tree stage's hold misses at the fast corner
  were counted with the fast corner alone and with both corners loaded, as
  the stages load them: 902 against 912 in shift and 1,436 against 1,446 in
  capture. The divided test clocks do not take the slow corner's latency
  here, so the stages' hold repair is not inflated by it.
- Partition views. The partition's Liberty views are each written in a
  session of their own (timing_view.tcl), and their clock-to-output values
  differ by corner (first rising-edge arc 398.6 ps slow, 224.9 ps fast,
  288.0 ps typical).
- Register port in test. In shift at SS the register port's read data
  registers stood about 57 ps after the core's flops (1,196 against 1,139
  ps), about 100 ps below their clock gate.

The changes:

- Scan stitch. A level may name the clock ports that its chain inputs are
  timed against (``scan_start_clock_ports``, ``clk`` at the top). Each
  chain then starts on the first element of its order whose flop that
  clock reaches. Top chain 65 now starts on ``u_regs.access_rdata[7]``,
  moved from place 9, and no chain input crosses into ``reg_clk``.
- ECO stage. The stage's settings stand in a file of their own
  (flow/settings/fgs_top_eco.tcl), an input of that stage alone. The stage
  adds to each functional input budget a second maximum delay from the
  register nearest the slow corner's mean (port_setup_reference.tcl),
  repairs setup to 5 ps, gives a register whose input stays under 8 ps a
  clock buffer of its own where its outputs keep 30 ps of setup and its
  inputs 20 ps of hold, pads only hold misses under 10 ps, and runs a
  second round where the routed result stays under 6 ps of hold or 5 ps of
  setup.
- Register port balance. The tree stage measures the register port's
  branch and the core's depth at the flops below the clock gates instead
  of at the gates.

2 Trials on run 018's routed top
================================

Each trial reran the ECO stage alone on a copy of run 018's routed
database; its own reports give the figures. Setup is read with the
stages' reference register unless noted.

==================================================  =======  =======  ========
Trial                                               ECO      Setup    Hold
                                                    buffers  SS (ps)  FF (ps)
==================================================  =======  =======  ========
hold misses alone to 10 ps, clock buffers under     163      +11.9    +3.6
15 ps of setup (hold need 20 ps), one round
the same with clock buffers under 20 ps (hold need  306      +2.1     +9.1
15 ps), two rounds
sign-off's reference register, setup to 5 ps,       175      +6.6 *   +10.1
clock buffers under 8 ps (hold need 20 ps), two
rounds
==================================================  =======  =======  ========

\* read with the reference register nearest the slow corner's mean.

The second trial lost setup: with 15 ps of hold need the clock buffer left
the inputs under the 10 ps hold margin, and the hold repair padded them
back. The third is the one kept.

3 Results
=========

The partition is unchanged: its stages' scripts changed only where the top
reads its own settings, and it was not rebuilt in this run (the clean run
rebuilds it). The top was rebuilt from its floorplan with 4 threads.

================================  ===========  ===========
Figure                            Run 018      Run 019
================================  ===========  ===========
hold buffers, tree stage          3,079        2,961
hold buffers, global route        589          627
hold buffers in the routed top    4,600        3,865
setup after global route (ps)     -8.2         +8.6
setup, routed (ps)                -10.1        +1.1
setup after the ECO stage (ps)    +10.3        +14.5
hold after the ECO stage (ps)     +9.1        +7.4
ECO buffers                       673          339
placed cells                      18,696       17,890
router violations                 0            0
================================  ===========  ===========

The global-route stage's hold repair left shift and capture at the fast
corner 51.2 ps short on a few ends (TNS -371.7 ps), which detailed routing
brought to -13.9 ps and the ECO stage to +7.4 ps. The ECO stage read setup at +1.1 ps after routing and +2.6 ps after its
two rounds with the slow corner's reference register; the final stage,
with the stages' own reference, reads +14.5 ps. The targets check counts
3,865 hold buffers, by class 1,246 on the partitions' outputs into the
top, 1,194 on other top paths, 720 around the register port, 592 on the
pixel inputs, 112 on the chain ports and 1 into the partitions. The
register port's branch kept its 11 delay buffers under the new measure
(556.7 ps against 556.4), so that change moved nothing.

4 Sign-off
==========

Sign-off's timing and crossing groups (``--only timing,crossings``, 8
checks) ran on this layout with the partition's views of run 016. Every
item passed but one: the pending row of the setup miss, which nothing
under it fails any more, so the row came out. The main items::

    pass setup/func/SS: 0.003678 ns (at least 0), pix_in3_valid to
         u_edge3.u_in.single$_DFF_P_/D
    pass hold/func/FF: 0.007257 ns (at least 0), u_bounds.staging[7]$_DFF_P_/QN
         to u_bounds.u_bounds_ram.u_ram/wd_in[7]
    pass output_setup/func/SS: 0.014989 ns (at least 0),
         u_grain0/scan_out[3] to scan_out[3]
    PASS crossings 10 of 10 items; PASS constrained 26 of 26 items

Setup at SS reads +3.7 ps where the ECO stage read +2.6 ps with the slow
corner's reference register, so the stage's view now lies within about
1 ps of sign-off's on these paths. The whole runs of both levels are run
020, from a clean checkout.

5 Hold buffers left
===================

The partitions' outputs take the largest class. In run 019 their setup at
SS keeps 75 to 128 ps and the partitions' inputs keep 47 to 68 ps of hold
at the fast corner, so the partitions' clocks could stand some 20 ps later
and trade the inputs' spare hold for the outputs' hold buffers. The
functional mode's output budget of partition 0's chain outputs
(``scan_out[0]`` to ``[15]``) then binds: sign-off read 13.9 ps of setup
on them in run 018. That move was not made.
