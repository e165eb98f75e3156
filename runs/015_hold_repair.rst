.. ==========================================================================
.. 015_hold_repair.rst - hold repair of the top, padding and order
.. ==========================================================================

=========================================
Run 015: hold repair of the top's stages
=========================================

1 Cause
=======

Release 1.0 spent 4,301 hold buffers at the top's tree stage, 2,919 at
global route and 878 in the ECO stage, 8,095 in the routed top. At global
route only 90 ends lay under the 5 ps margin after setup repair, which
resized 5,162 cells (3,570 larger), yet hold repair added 2,709 buffers::

    [INFO RSZ-0046] Found 90 endpoints with hold violations.
        final |     589 |    2709 |   0 |    +0.2% |   5.696 |   0.000 | u_grain0/pix_in_data[78]
    [INFO RSZ-0032] Inserted 2709 hold buffers.

The repair pads by default also the ends that meet the margin narrowly, so
most of those buffers went to paths that met. The ECO stage did the same
(878 buffers for 60 ends).

2 Fix
=====

At the top the tree and global-route stages now pad only the ends under
the margin (``hold_repair_misses_only`` in the top's settings). The margin
stays 5 ps, and the order at global route stays setup repair first, then
hold, then a second setup pass. The ECO stage keeps the default padding,
because with misses alone its hold read -0.4 ps at FF after the ECO's own
routing (section 4). The targets check now counts the routed top's hold
buffers by class and holds their total to 3,600.

3 Results
=========

The figures of release 1.0 (run 013) and of this run are listed below, on
the same placement, in ps, with hold the worst over modes and corners.

====================================  ============  ============
Figure                                Run 013       Run 015
====================================  ============  ============
hold buffers, tree stage              4,301         4,063
hold buffers, global route            2,919         640
hold buffers, ECO stage               about 875     about 1,610
hold buffers in the routed top        8,095         6,316
setup after the tree stage            -17.8         -17.8
hold after the tree stage             +1.2          +1.2
setup after global route              +14.2         +11.9
hold after global route               +5.7          +4.9
setup, routed                         -12.0         +16.1
hold, routed                          -46.4         -49.5
setup after the ECO stage             +10.2         +16.1
hold after the ECO stage              +6.8          +3.7
placed cells                          22,083        20,395
router violations                     0             0
====================================  ============  ============

The routed top's hold buffers stand on these paths, by the targets check's
classes.

=========================  ========  ========
Class                      Run 013   Run 015
=========================  ========  ========
partition outputs          1,962     1,669
other top paths            2,467     1,294
chain ports                1,386     1,276
register port              1,006     892
into the partitions        669       727
pixel inputs               605       458
=========================  ========  ========

Global route now adds 640 buffers, and the setup repair there still
resizes cells on met paths. Routing then took more hold back than in run
013, and the ECO stage's default padding added about 1,610 buffers, so the
routed top saves 1,779 buffers (22%) and 1,688 cells, not the 2,700 that
global route alone saved. Hold after the ECO stage is 3.7 ps in capture at
SS, under its 5 ps margin.

4 Trials
========

The trials below started from release 1.0's placed or tree-stage database
and were judged at the tree stage and global route.

==========================================  ========  ========  =========  ==========
Trial                                       Tree      Global    Setup at   Hold at
                                            stage     route     global     global
                                                                route      route
==========================================  ========  ========  =========  ==========
run 013, as released                        4,301     2,916     +14.2      +5.7
setup with ``-few_cells`` (failing paths    4,301     2,651     -8.7       +9.2
alone), hold, setup
the same, hold on misses alone              4,301     434       -8.4       +5.4
hold first, then setup                      4,301     2,865     -30.5      +9.2
setup, hold on misses alone, setup          4,301     534       +14.2      +5.5
tree stage on misses alone as well          3,963     810       +8.0       +5.4
partition pins 50 ps later than the core    3,800     n/a       -80.2 at   +2.3 at
mean less 265 ps in func, phase padding                         the tree   the tree
50 ps shorter                                                   stage      stage
==========================================  ========  ========  =========  ==========

The tree stage's own buffers are mostly on real misses: padding misses
alone there saved 262 of them. The last trial answered the tree stage's
own reading, in which the partitions' pins stand about 60 ps early against
the top's registers in func at both corners (top into a partition +75 to
+140 ps of hold slack, a partition's outputs into the top -55 to +20). It
took the func need at FF from 12,963 ps in 768 ends to 3,970 ps in 408,
but capture at FF, where the phases of partitions 1 to 3 reach their
multiplexers 80 to 110 ps early through the BUFx2 delays that align them
at SS, kept its 25,600 ps on the same paths, and setup after the tree
stage fell to -80.2 ps. It was not kept. With the ECO stage on misses
alone as well, that stage added 347 buffers, but hold ended at -0.9 ps at
FF and +0.9 ps in capture at SS, so the ECO stage keeps its default.

5 Open
======

- The routed top holds 6,316 hold buffers against the 3,600 of the
  targets check, which lists it under ``targets_hold_fgs_top``.
- Hold after the ECO stage (3.7 ps in capture at SS) is under the 5 ps
  margin. The layout was not run through sign-off.
- The tree stage's need is the derate on the unshared clock in capture at
  FF, with the phases of partitions 1 to 3 early there, and the register
  port's branch in test, whose BUFx2 delays track the core's tree at
  neither corner. Neither was changed in this run. A top register on a
  partition's branch is possible for partition 0 alone, since the branches
  of partitions 1 to 3 carry their own phases in shift.
- The partition's stages read the changed scripts and settings too, with
  the partition's behaviour unchanged, but it was not built again.
