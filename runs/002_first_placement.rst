.. ==========================================================================
.. 002_first_placement.rst - first placement of both levels at 24 lanes
.. ==========================================================================

========================================
Run 002: first placement at 24 lanes
========================================

1 Run
=====

Both levels were taken from the first synthesis (run 001, 24 lanes)
through floorplan, power grid, scan flop swap, global placement, scan
stitching by location and detailed placement with timing repair, at the
slow corner with 5% derates, 22 ps setup uncertainty and ideal clocks.

2 Results
=========

The placed figures are listed below.

==============================  ===========  ============
Figure                          fgs_grain    fgs_top
==============================  ===========  ============
die (um)                        129.168 x    682.56 x
                                270.0        341.28 (2:1)
worst setup slack (ps)          +0.9         +13.2
setup TNS (ps)                  0            0
placed cells (taps excluded)    48,225       10,731
utilization                     66.7%        62.8%
SLVT share                      0.5%         0.0%
global route overflow           0            0
scan chains                     16 of 724    4 of 712
                                to 725       flops
                                flops
==============================  ===========  ============

The partition's worst path is a lane multiply of the generator::

    u_gen.g_lane[12].u_lane.product[20]$_DFF_P_/D  676.25  675.33  0.92 (MET)
    u_gen.g_lane[21].u_lane.sum[23]$_DFF_P_/D      678.51  671.76  6.75 (MET)

3 Diagnosis and fix
===================

With the partition's ``stat_pic_ready`` and ``rst_n`` pins on the north
edge, the top missed setup by 76 ps and 45 ps on the paths from those pins
to the input slices and the reset pipeline in the south strip. Both pins
were moved to the partition's south edge, next to the logic they feed, and
the top then met setup. The floorplan description records the exception.

The SRAM stack, not the logic, sets the partition's height (265.68 um
core), so the 2:1 die leaves a 131.8 um west column instead of the planned
40 um.

4 Not checked
=============

Hold, the clock tree, routing and IR drop were not run. The partition is
well below its placed estimate of 67,000 cells, which led to 28 lanes
(run 001).
