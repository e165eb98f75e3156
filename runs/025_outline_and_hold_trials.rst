.. ==========================================================================
.. 025_outline_and_hold_trials.rst - partition outline, ECO port references
..                                   and the top's hold buffers, in trials
.. ==========================================================================

=====================================================
Run 025: outline, port references and hold trials
=====================================================

1 Partition
===========

The outline script now holds the core width to the frozen outline
(136.944 um of core, 141.264 um of die, 35,090 um2), and global route left
4 tracks of overflow at the transpose buffers' west edge, within the limit
of 8. The routed stage read setup +2.9 ps and hold +8.5 ps. Sign-off's
slack check alone (``--only slack``) on that layout, with the ECO stage's
setup reference of commit b57332a, read:

::

    FAIL  slack        51 of 54 items passed, 435 s
            fail hold/func/FF: -0.004885 ns (at least 0), param_data[29] to param_data_q[29]$_DFF_P_/D; 26 of 25226 endpoints miss, by 0.02531 ns in all

The ECO stage then also took the hold budgets from the register nearest
each corner's mean and padded the misses to 5 ps (36 buffers), and the
same check passed: setup +10.8 ps, hold +5.5 ps, 54 of 54 items.

2 Top
=====

Two trial layouts of the top ran on that partition in the work build. The
table gives the hold buffers by stage, counted as the repair's hold
instances in each stage's database (run 023's record counts the survivors
by the stage that placed them, 3,458, 513 and 659).

======================================  ======  ======  ======  ======  ===========
Top                                     Tree    Global  ECO     Total   Setup after
                                                route                   ECO (ps)
======================================  ======  ======  ======  ======  ===========
run 023 (release 1.2)                   3,618   570     442     4,630   +3.2
run 024                                 4,013   824     291     5,128   +3.0
trial 1: chain order, test budget       3,283   1,148   66      4,497   +1.4
trial 2: as 1, LVT delay buffers        2,527   1,678   393     4,598   -33.8
======================================  ======  ======  ======  ======  ===========

Trial 1 ends each chain on the register port's flops and gives the
register port's inputs a minimum of one ``test_clk`` period in the test
modes. At the tree stage the largest class left is the access fields'
loads from the port's field registers (``port_wdata`` to ``access_wdata``,
46 ends at -114 ps in shift and capture at FF): in the functional mode a
crossing, in the test modes a path between the register port's test clock
branch and the core's, which leave each other at the test clock root. At
global route the partitions' inputs in capture at SS (83 and 67 ends at up
to -95 ps into partitions 2 and 1) and partition 3's outputs at FF (142
ends) took most of the 1,148.

Trial 2 made the test clock's delay buffers LVT, like the tree's cells.
The tree stage needed fewer buffers, but global route added 1,678, mostly
into the partitions in the test modes, and the ECO stage read setup
-33.8 ps. It was not kept.

3 Outcome
=========

Run 026 takes trial 1's flow. Neither trial brings the top's hold
buffers to release 1.1's 3,865. Sharing the core's clock path with the
register port in test, by hanging the port mux's test input on the core's
tree, would remove the access fields' class at its source, but the test
modes' constraints define scan_clk0 at that mux, and the netlist-level
early runs would then see the port's flops without a clock. It was not
tried.
