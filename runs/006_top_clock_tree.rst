.. ==========================================================================
.. 006_top_clock_tree.rst - top clock tree, test clock branches, global route
.. ==========================================================================

===============================================
Run 006: top clock tree and test clock branches
===============================================

1 Run
=====

The top was synthesized again with the changed edge slice, placed, and
taken through the clock tree (7_cts) and global route (8_grt) on the
routed partition's views of run 005, which were not rebuilt. Every stage
ran on 4 threads in a build folder of its own. The placed top now has
+39.6 ps of setup slack with ideal clocks (-9.9 ps in run 005). The
testbench passes every run but ``testclk``, which stays a listed miss
for the reason that the open-items list gives. The global route still
stops the stage, on 7 tracks of overflow, so the top went no further.

2 Causes and fixes
==================

2.1 Slice clock gates
---------------------

Each slice had one head gate and one skid gate for its 85 row registers.
A slice's pins are interleaved with the other pipes' in groups of ten
along the south edge, so those registers spread over 300 um, and the gate
stood four or five levels above them::

    [WARNING CTS-0927] clk reaches a clock gate or divider 192.5 ps before its last register.

Each pin group (ten data bits, or the five sideband bits) now has a head
and a skid gate of its own, 18 gates a slice and 144 in all, each driving
ten registers or fewer from one leaf. The enables and their logic are
unchanged. The tree now reaches a gate 97.7 ps before its last register,
and the worst setup after global route rose from -143.8 ps (run 004) to
-77.9 ps.

2.2 Test clock branches
-----------------------

The tree builder treats the test clock muxes as gates and balances the
branch behind each one by delay ahead of it. It stood the partitions' pins
110 to 200 ps later than the core's registers less the partitions'
insertion, and put all of that ahead of the grain muxes::

    45.3  281.7 ^ clkbuf_5_0_0_clk/Y (BUFx8_ASAP7_75t_L)
    47.0  328.6 ^ clkbuf_6_0__f_clk/Y (BUFx8_ASAP7_75t_L)
    36.4  365.0 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
    41.5  406.5 ^ u_testclk.u_mux_grain0.u_mux/Y (AO22x2_ASAP7_75t_L)

In test the phases enter at the muxes, so none of that delay counted
there. After the tree, each grain mux is now hung from the net up its own
path that the clock reaches with the core mux, through a tree buffer at
the mux, and the delay goes below the mux in BUFx2 cells. Its aim is the
mean arrival of the core's registers less 338 ps, the middle of the 313 to
363 ps that the slow view gives the partition's clock pin. The first three
pins reach it (403 to 414 ps), while the fourth mux stands 280 um from the
clock port, and its pin stays at 471 ps.

The phase nets from the divider to the muxes carry a clock only in test,
so no tree buffers them. After this placement the core mux stood 300 um
south of the divider, behind an INVx1 and 380 ps of wire. Each phase net
now gets the root buffer at its driver and a tree buffer at each mux.

In test the register port and the core share scan_clk0, but reg_clk's own
tree is only 220 ps deep. The port's branch now gets the core's depth
below its mux, 13 buffers, and 17 more below the copy of that mux that
the builder makes. This costs nothing in the functional mode, where
reg_clk is asynchronous and its ports count from its own registers.

2.3 Scan chain ports
--------------------

The chain ports of phases 1 to 3 counted from the ideal edge, since no
top register is on those phases. They now count from the phase's mux
output. The partitions' chain inputs are then up to 171 ps short of hold
at the fast corner after the tree, which is the model's own hold at
``scan_in`` (102 ps) plus the delay now below the mux, and 14 to 24 ps
short after global route.

3 Results
=========

The figures after repair in each stage are compared below, in ps, with
hold at the fast corner. Run A had the fixes above but aimed each
partition's pin at the builder's own arrival. Run B is the adopted one.

=============================  ============  ============  ============  ============  ============  ============
Figure                         004 tree      004 route     A tree        A route       B tree        B route
=============================  ============  ============  ============  ============  ============  ============
worst setup, slow              -172.6        -143.8        -226.1        -154.6        -173.2        -77.9
setup TNS, slow                -1,853        -18,990       -9,905        -14,563       -5,804        -9,099
worst setup, fast              +33.2         n/a           +59.3         +95.0         +62.1         +112.8
worst hold, slow               -97.5         n/a           -85.0         -67.0         -85.1         -53.2
worst hold, fast               -68.1         -70.4         -64.1         -39.8         -64.2         -41.8
worst hold, shift slow         -434.8        n/a           -326.5        -109.9        -307.9        -96.7
worst hold, shift fast         -341.3        -115.6        -273.4        -66.2         -283.9        -84.9
worst hold, capture slow       -434.8        n/a           -326.5        -109.9        -323.4        -119.9
worst hold, capture fast       -341.3        -244.3        -273.4        -66.2         -283.9        -84.9
hold buffers                   3,616         3,615         3,857         4,270         3,845         4,179
placed cells                   14,504        19,505        15,315        20,196        15,332        20,183
tree cells                     333           333           417           417           404           404
overflow (tracks)              n/a           18            n/a           10            n/a           7
=============================  ============  ============  ============  ============  ============  ============

Setup in shift and capture has over 560 ps to spare in every run.

4 Open items
============

* Hold repair stops at its buffer limit in both stages, and leaves most
  of the misses::

      [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3799 buffers

  The largest share is the pixel inputs, whose budgets count from the
  register nearest the mean arrival, while the slice registers stand up
  to 85 ps after it (176 ps between registers by the timer).
* The overflow of run B lies in the north strip (7 gcell edges, each one
  track over the adjusted capacity, with free tracks left). Five of the
  edges lie at x = 153 um, around the register port's mux, where its two
  delay chains of 30 buffers in all stand. The chains can shrink to one
  if the builder keeps from copying that mux, and they can be spread out
  of the strip.
* The worst setup ends after global route are the enables of the output
  slices' skid gates and the head registers of ``u_edge1.u_out``, which
  take partition outputs. The fourth partition's pin stays 68 ps late,
  and the rest of the miss lies in the enable logic.
* In shift and capture the chain outputs of partition 0 (``scan_out[6]``
  to ``scan_out[12]``, -85 ps) and the partitions' chain inputs (up to
  -24 ps) still miss hold after global route.

5 Not run or not checked
========================

Detailed route, the final stage and sign-off were not run on the top. The
partition was not taken through the changed clock tree stage, whose new
steps run only where the level's settings name the test clock muxes.
Equivalence of the new slice against the old netlist was not checked.
The table of runs was not updated.
