.. ==========================================================================
.. 003_placement_28_lanes.rst - placement at 28 lanes and the top's closure
.. ==========================================================================

=====================================================
Run 003: placement at 28 lanes and the top's timing
=====================================================

1 Run
=====

Both levels were synthesized with ``LANES`` at 28 and placed with the flow
of run 002, at the slow corner with 5% derates, 22 ps setup uncertainty
and ideal clocks. Four rounds were made, each started from the stage that
the change touched.

2 Failing paths and fixes
=========================

The first round met setup in the partition (+10.3 ps) and missed it at the
top by 133.2 ps (TNS -723.8 ps). The top's worst paths were::

    scan_out[67] (output)                     422.70  555.90 -133.20
    u_edge0.u_in.ready$_DFF_P_/D              694.40  759.55  -65.15
    u_grain3/pix_in_eop (fgs_grain)           481.40  534.20  -52.80
    u_edge0.between$_DFF_P_/D                 677.84  722.09  -44.25

* ``scan_out[67]`` carried the pixel output budget in functional mode, where
  the chain pins carry no data. It now has a nominal 74 ps outside.
* The admission and ready registers of pipe 0's input slice stood at
  x = 358 um, pulled by the data pins, while their control pins lie at
  x = 12 to 36 um: the path from ``pix_in0_eop`` spent 220 ps in three
  buffers before its four gates. A placement region now keeps each side's
  control registers beside its control pins.
* The path into partition 3 spent 237 ps inside the partition, whose
  budget left it half the cycle. The pixel ports now get 490 ps outside,
  so the partition keeps its port registers at the pins. The table,
  parameter, status and reset ports keep 370 ps, since their fan-out inside
  is wide (the first attempt, 490 ps on every port, gave the partition
  -90.6 ps and a TNS of -112,699 ps on the parameter inputs).
* One reset synchronizer gated the pins at both ends of the die and the
  slices' partition side too. Each pin side now has its own synchronizer
  copy in its region, and the partition side is not gated, because it is
  reset by the same pipeline as the slice. ``rst_n`` is bound to two clk
  cycles across the die.

3 Results
=========

The figures before and after are listed below.

==============================  ============  ============  ============
Figure                          first round   fgs_grain     fgs_top
                                (top)         final         final
==============================  ============  ============  ============
worst setup slack (ps)          -133.2        +2.8          -16.4
setup TNS (ps)                  -723.8        0             -16.7
placed cells (taps excluded)    10,672        48,687        10,699
synthesized cells               7,041         44,879        7,015
utilization                     63.4%         66.6%         63.2%
SLVT share                      0.0%          0.6%          0.0%
==============================  ============  ============  ============

The remaining top path runs from an input slice to partition 2's
``pix_in_valid`` (-16.4 ps), within the 37 ps (5% of the period) that this
stage allows. The floorplan check passes at both levels.

4 Not checked
=============

Hold, the clock tree, routing and the placed partition count after the
tree and hold buffers were not run. At 48,687 placed cells before those,
the partition stays well below 67,000.
