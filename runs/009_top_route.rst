.. ==========================================================================
.. 009_top_route.rst - top test phases, slices by multiplexer, first route
.. ==========================================================================

===================================================================
Run 009: top test phases, slices by multiplexer and the first route
===================================================================

1 Run
=====

The top was synthesized again with the changed edge slices and taken from
the floorplan to GDS on the partition's views of run 008, each stage on 4
threads. The whole top took under 7 minutes. It is the top's first routed
layout, and the sign-off command was then run whole on it (section 5).

2 Causes and fixes
==================

2.1 Test phases at the clock muxes
----------------------------------

The tree is balanced in the functional mode, where every branch below a
mux starts on ``clk``. In capture the phases start at the divider and reach
the muxes over nets that no tree buffers. They arrived up to 550 ps apart
(338 ps at the mux of partition 1 against 883 ps at the core's), so the
partitions were clocked about 400 ps before the core::

    u_edge1.u_out.skid_row[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1142.53  734.21 -408.32 (VIOLATED)

Each phase net now gets repeaters every 80 um, and every mux but the
latest gets delay buffers ahead of its phase input, a path that carries a
clock only in test, until all seven muxes see the phase within 10 ps of
one another (835 to 853 ps at the slow corner). The branches that feed the
partition muxes from ``clk`` got repeaters too, since one 300 um wire alone
took 220 ps, and a branch whose mux input still comes late starts higher
up the tree. The partitions' pins aim at the core's mean arrival less
265 ps, the mean insertion delay of the routed partition's registers at
the slow corner (179 to 282 ps), where they had aimed at 338 ps.

2.2 Edge slices
---------------

Every slice register is a port register, and the slices' 144 clock gates
took the late valid and ready of the far link end as enables. The head now
takes its row under a multiplexer, and the skid opens on registered terms
alone, so no slice register stands behind a gate. The register clock pins
of the slices now lie within 6 ps of one another at the slow corner (641
to 652 ps, mean of all registers 655 ps), where run 006 had them spread over
176 ps.

2.3 Hold and the chain inputs
-----------------------------

Hold repair stopped at its cap of a fifth of the cells in run 006. The cap
is now half the cells at the top, and the repair then closed hold in
every mode (5,038 hold buffers after global route). The chain inputs need
about 250 ps of delay for hold in test, which then missed a functional
setup check that no register can see with ``scan_en`` at 0 (-117 ps). The
functional SDC keeps only their hold check, on the strength of the
equivalence proof with ``scan_en`` held at 0.

2.4 Congestion
--------------

The register port's delay chains now stand 2 um apart in a row, and the
global route's layer adjustment at the top is 0.20. One track over the
adjusted capacity remained at 2 to 4 gcell edges of the north strip in
every trial, each beside free tracks of the layer, and the stage lets up to
4 pass. Detailed routing finished with 0 violations.

3 Results
=========

The figures of the global route of run 006 and of each stage of this run
are listed below, in ps, with hold the worst over modes and corners.

=======================  ============  ============  ============  ============
Figure                   006 route     009 tree      009 route     009 routed
                         (global)                    (global)      (final)
=======================  ============  ============  ============  ============
worst setup, slow        -77.9         -144.0        -133.3        -149.3
setup TNS, slow          -9,099        -61,306       -51,934       -52,810
worst hold               -119.9        +1.3          +1.3          -9.2
hold buffers             4,179         4,752         5,038         5,038
overflow (tracks)        7             n/a           4             n/a
router violations        n/a           n/a           n/a           0
placed cells             20,183        17,488        23,586        23,586
=======================  ============  ============  ============  ============

4 Setup at the port registers
=============================

Setup fails on the slices' port paths alone, 340 endpoints in the input
slices and 316 in the output slices after global route. The worst path
runs from ``pix_in3_valid`` through the head's load term to the head
register::

    333.0 1052.7 ^ input external delay       (reference register at 719.7 ps, late)
     26.6 1089.6 ^ input3510/Y (BUFx6f_ASAP7_75t_L)
    ...
     42.1 1344.8 ^ rebuffer2894/Y (BUFx16f_ASAP7_75t_L)   fanout 48
     47.7 1420.1 v _10972_/Y (AO331x1_ASAP7_75t_L)
          1303.0   data required time      (capture clock at 602.7 ps, early)
          -117.3   slack (VIOLATED)

The registers themselves are balanced (2.2). The input budget of 333 ps
leaves 407 ps, and the port budget's reference register is read late and
the capture register early with 5% derates on a 655 ps tree, without
credit for their common path, which takes about 115 ps of it. In the
remaining 290 ps the load term crosses up to 300 um to reach the 85
registers of a slice, since the fabric's pin order spreads each pipe's
bits over half the south edge, and a row's ready from the partition (input
slices) or from the pin (output slices) comes late in the cycle too. The
fix lies in the link itself: a ready that is registered at both ends of
each top to partition link, with a skid that takes the rows of the extra
cycle, so that no late ready selects a register bank. That changes the
RTL of both levels and uses the latency margin, and is the next work.

5 Sign-off
==========

The whole run on this layout was stopped after 28 minutes, once the
following had shown, so that run 010 could take the fixes::

    FAIL  gatesim      23 of 24 items passed
        fail final/test=testclk: fails from seed1, seed2, seed3, ones: BENCH FAIL testclk:
             test mode, 8 test_clk cycles after scan_en change 17: reg_ack 1 pix_out valid 0011 ...
    FAIL  crossings    6 of 8 items passed
        fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[63] (asynchronous)
             to u_grain3.scan_in[15] (clk)
        fail clocked/capture: 32 registers whose clock pin can switch and takes no clock of the SDC:
             u_regport.rdata[0] ...

Lock, size, structure, design, rtl, equiv, coverage, bench, placement, lvs
and grid had passed. The 32 registers sat below a copy of the register
port's clock mux that the tree builder had made, which no generated clock
of the test modes reaches. The chain inputs had become asynchronous to the
crossings check when their functional setup check was removed. The
``testclk`` run of the gate-level simulation expects every pixel and
register output to stay quiet in test mode, which the RTL without chains
gives, but the routed netlist shifts its chains there.

6 Not run or not checked
========================

The partition was not taken through the changed tree stage, whose new
steps run only where the level's settings name the test clock muxes. The
rest of the whole run (drc, ir, slack, clocks and the others) was not
reached on this layout.
