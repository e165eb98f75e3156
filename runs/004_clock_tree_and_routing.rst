.. ==========================================================================
.. 004_clock_tree_and_routing.rst - clock tree, routing and GDS stages
.. ==========================================================================

==================================================
Run 004: clock tree, routing and GDS stages
==================================================

1 Run
=====

The partition was taken from its placement (run 003) through the clock
tree (7_cts), global route (8_grt), detailed route (9_drt) and the final
stage (10_final), which writes ``final.odb``, ``final.def``, ``final.v``
and the GDS, and then its abstract and its three timing views from the
routed layout. The top was taken through the clock tree and global route
on those views. Every stage after placement times the slow and the fast
corner in one session, with 5% derates and the uncertainties of the SDC.
The partition's flow leaves ``scan_en`` free, so that the shift paths get
hold repair in the functional mode. The top also times ``shift`` and
``capture`` at both corners once its tree stands. Repair aims at 10 ps of
setup after the tree, 5 ps at global route, and at a hold margin of 10 ps
in the partition and 5 ps at the top.

2 Partition
===========

2.1 Failing paths and fixes
---------------------------

The first tree (BUFx8 to BUFx12f of LVT, estimated on M5, ``-max_skew``
30 ps, SRAM clock pins hung on the register tree) had 254 to 267 ps of
latency and 13 ps of skew, and repair left the slow corner 69 ps short.
The worst ends were the enables of clock gates::

    u_in.u_gate_in.u_icg/ENA (ICGx8DC_ASAP7_75t_L)   804.06  872.89  -68.83
    u_in.u_gate_skid.u_icg/ENA (ICGx8DC_ASAP7_75t_L) 807.28  856.93  -49.66
    u_blend.u_gate_out.u_icg/ENA (ICGx8DC_ASAP7_75t_L) 809.55 846.36 -36.82

A gate is clocked about 95 ps before its registers, since its own subtree
lies below it, and repair had sized the synthesized ICGx1 up to ICGx8DC,
whose enable setup at the slow corner is 75 to 95 ps against 45 ps for
ICGx1 to ICGx3. The fixes, in the order tried, are listed below.

* Copies of the gates near their registers (``-clone_clock_gates``) made
  681 copies whose enables loaded the enable nets, and the miss grew to
  81 ps (TNS -11.3 ns). They were dropped.
* Useful skew under the 30 ps bound changed nothing in the tree and was
  dropped.
* A price of 10% of area for 1% of period and closing of the reachable
  ends halved the TNS (-560 ps) but not the worst end.
* The DC gates (``ICGx*DC``) are barred from the stages after placement.
  The miss fell to 9.8 ps after the tree and 8.1 ps after global route,
  with a third fewer hold buffers.

Sign-off's timing checks on that layout passed setup (+6.2 ps) and hold
(+7.2 ps) in all three modes, and failed two clock checks::

    slew/func/TT   106.94 ps (at most 60), u_params.next_used[0]$_DFF_P_/CLK; 48 of 11791 pins over
    port_skew/func/SS/clk  0.049221 ns (at most 0.037035), u_blend.hold_full$_SDFF_PP0_/CLK; 9 of 5320 port registers over

Both came from the SRAM clock pins, which had been connected straight to
the nearest leaf net, up to 61 um from its BUFx8. The slow edge on those
leaves also delayed their port registers. Each SRAM now gets a buffer of
the leaf's own cell, 3 um outside its pin edge and driven by the leaf's
parent net, so that it stands at the leaf depth and leaves the leaves
alone. Sign-off's timing checks on the adopted layout read::

    setup/func/SS  -0.004632 ns (at least 0), pix_in_valid to u_in.u_gate_in.u_icg/ENA; 2 of 25082 endpoints miss, by 0.008489 ns in all
    slew/func/TT   27.936 ps (at most 60), u_in.in_bits[78]$_DFF_P_/CLK; 0 of 11791 pins over
    port_skew/func/SS/clk  0.010539 ns (at most 0.037035); 0 of 5320 port registers over

The sign-off figures before and after the SRAM leaf buffers are compared
below.

==========================  ================  ================
Figure                      leaf net          leaf buffers
==========================  ================  ================
setup slack (ns)            +0.0062           -0.0046
hold slack (ns)             +0.0072           +0.0012
clock latency (ns)          0.250             0.248
clock skew (ns)             0.061             0.023
clock slew (ps)             106.9             27.9
port skew (ns)              0.049             0.011
==========================  ================  ================

The global route stops the stage where any gcell overflows. The router
writes its congestion report only then, and the stage sums it, since
the router accepts a small overflow without an error, as it did at the
top.

2.2 Results
-----------

The figures of the adopted flow by stage are listed below. Slack is in
ps, cells are placed standard cells without taps and fillers, and hold
buffers are those added in the stage.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      placement   7_cts       8_grt       9_drt       10_final
==========================  ==========  ==========  ==========  ==========  ==========
worst setup, slow           +2.8 (a)    -20.0       -20.5       -8.3        -8.3
setup TNS, slow             0 (a)       -78.1       -75.3       -20.0       -20.0
worst hold, slow            n/a         +17.8       +17.6       +19.3       +19.3
worst setup, fast           n/a         +90.5       +91.6       +98.5       +98.5
worst hold, fast            n/a         +6.5        +3.0        +4.4        +4.4
overflow (tracks)           0           n/a         0           n/a         n/a
router violations           n/a         n/a         n/a         6           6
placed cells                48,687      51,312      52,981      52,981      52,981
hold buffers                n/a         1,010       1,669       0           0
tree cells (gates incl.)    n/a         742         742         742         742
run time (s)                30          124         45          13          3
==========================  ==========  ==========  ==========  ==========  ==========

(a) ideal clocks, slow corner only.

The tree has 612 buffers and the 10 SRAM buffers, 8 levels, 258 to 276 ps of latency and 18 ps of
skew by the tree builder (62 ps by the timer over all ways, derates
included), and 24,600 um of wire. Global route used 20.1% of the tracks,
with the tightest gcell at 103% of what detailed routing can fill. The
detailed route has 369,400 um of wire and ended with 6 violations. The
whole partition, from the placed design to the views, takes about 7
minutes on 4 threads.

The flow variants that were measured are compared below, at the slow
corner, in ps.

==============================  =================  =================  ================  ==============
Variant                         after tree         after repair       after detailed    hold buffers
                                (WNS / TNS)        (WNS / TNS)        route (WNS)       (all stages)
==============================  =================  =================  ================  ==============
first tree                      -97.5 / -4,783     -69.2 / -1,279     not run           1,774 (tree)
gate copies                     -107.3 / -8,864    -80.5 / -11,310    not run           1,103 (tree)
area price, reachable ends      -97.5 / -4,783     -68.8 / -560       not run           3,862
DC gates barred                 -72.8 / -3,127     -9.8 / -17.9       +3.6              2,565
same, a buffer on every port    n/a                -42.4 / -374       -17.7             2,728 (tree)
same, SRAM leaf buffers         -72.9 / -2,575     -20.0 / -78.1      -8.3              2,679
(adopted)
==============================  =================  =================  ================  ==============

2.3 Open items
--------------

* The 6 router violations are metal spacing and shorts on M4 at the
  lowest pin (``rd_out[0]``) of the four upper bank SRAMs. That pin is a
  24 nm square 48 nm above the macro's edge and 24 nm from the macro's own
  VSS bar, and the lower bank abuts at that edge, so the wire to it has
  no legal way in. Spreading off the tracks did not help. The stacked
  banks need a gap of at least one row between them in the floorplan.
* The adopted flow misses setup by 8.3 ps (TNS -20 ps) on the enables of
  four clock gates fed by ``pix_in_valid`` and ``pix_out_ready``, and
  sign-off by 4.6 ps on two of them. These ports take 490 ps outside, and
  the enable, two gates and the ICG setup must fit in the rest, ahead of
  a gate clocked about 95 ps before the registers. A register on the
  enable, or a shorter outside budget on these two ports, would close it.
* Sign-off's ``port_buffers`` item fails on 86 ports that meet logic
  without a buffer (88 before the SRAM leaf buffers). A buffer on each of
  the 341 bare ports cost 21 ps of setup at the detailed route (the fifth
  variant above) and is not in the flow.
* The timing views and abstract are now written from the routed layout,
  with extracted parasitics and the tree propagated. The slow view gives
  the clock pin 313 to 363 ps of insertion delay, which the top's tree
  reads from it. The top's placement therefore follows the partition's
  route.

3 Top
=====

The top was placed again on the routed partition's views, at -12.3 ps
(TNS -59.1 ps) with ideal clocks, and taken through the clock tree and
global route. Its tree reached the partitions' clock pins at about
406 ps and balanced the top's registers against the partitions' inner
registers (406 ps plus their 313 to 363 ps), with registers from 436 to
720 ps and up to 19 levels. The tree was not usable, and the global
route stopped the stage on 18 tracks of overflow, so the top went no
further. The figures are listed below, in ps, with the test modes at the
fast corner.

=============================  ==============  ==============  ==============
Figure                         after tree      after repair    after global
                                                               route repair
=============================  ==============  ==============  ==============
worst setup, slow              -385.9          -172.6          -143.8
setup TNS, slow                -7,926          -1,853          -18,990
worst hold, fast               -69.0           -68.1           -70.4
worst hold, shift fast         -345.5          -341.3          -115.6
worst hold, capture fast       -441.9          -341.3          -244.3
placed cells                   10,781          14,504          19,505
hold buffers                   n/a             3,616           3,615
tree cells                     333             333             333
overflow (tracks)              n/a             n/a             18
=============================  ==============  ==============  ==============

The causes, from the failing paths, are listed below.

* Setup: the enables of the input slices' clock gates, for example::

      Startpoint: pix_in2_valid (input port clocked by clk)
      Endpoint: u_edge2.u_in.u_head_gate.u_icg
       745.5  745.5   clock network delay (propagated)
       513.5 1254.2   clock network delay (propagated)
             -172.6   slack (VIOLATED)

  Each slice gate drives 85 registers spread along the interleaved pins,
  up to 300 um, through 4 or 5 buffer levels, so it is clocked about
  230 ps before its registers. Copies of the gates made it worse (-484 ps
  after repair, on the earlier views). The gates in the slices need to be
  split by pin group in the RTL, or their registers kept together in a
  placement region.
* Hold in ``shift`` and ``capture``: the chain inputs of the partitions
  (``u_grain<k>/scan_in``) miss by about 105 ps, because the top has no
  register on ``scan_clk1`` to ``scan_clk3`` and their input delays count
  from the ideal edge. The register port's chain flops miss by up to
  341 ps, because ``scan_clk0`` reaches the port through the ``reg_clk``
  branch (175 ps) and the core through the ``clk`` branch (about 740 ps).
  The constraints need a reference for the partitions' chain inputs, and
  the tree needs the port and core branches balanced in test.
* The overflow comes after 3,615 more hold buffers at global route. It
  lies in the north strip, where the table buses run (y 314 to 319 um),
  one track over at each of 18 gcell edges, on M2 and M4.

4 Not run or not checked
========================

The top's detailed route and final stage were not run. Sign-off ran on
the partition's timing group only. Apart from the setup miss and
``port_buffers``, which stand under pending rows, it failed only on the
pending rows of ``parasitics``, ``corners``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, under which nothing fails any more.
Equivalence of the routed netlist, the gate-level simulation and the
KLayout DRC were not run for this record. The GDS was checked only for
its via cells and for the SRAM being its one empty cell.
