.. ==========================================================================
.. 010_signoff_both_levels.rst - second setup pass, whole runs of both levels
.. ==========================================================================

========================================================
Run 010: second setup pass and whole runs of both levels
========================================================

1 Run
=====

Both levels were laid out again from their netlists of run 009 with two
changes of the layout scripts, and the sign-off command was run whole on
each, the partition first, both with ``--record``. The partition's run
passes every check. The project's own checks (flat timing, targets, the
two-level IR drop, scan shift, four-state reset and the route checks) ran
on both routed levels.

2 Causes and fixes
==================

2.1 Setup after hold repair
---------------------------

In run 008 the hold repair after global route put a 40.6 ps buffer
(``hold17516``) on a branch of ``pix_in_valid`` that a setup path shares,
which left the partition 10.7 ps short at sign-off. The global route stage
now repairs setup once more after hold repair, by sizing and moving cells
and without removing buffers, so the hold buffers stay. The partition then
read +0.9 ps after detailed routing (-7.3 ps before) and +3.0 ps at
sign-off. The top's figures moved with the partition's views (section 4).

2.2 Copies of the test clock muxes
----------------------------------

The tree builder had copied the register port's clock mux
(``clone_1_u_testclk_u_mux_port_u_mux``), and the 32 ``u_regport.rdata``
registers below the copy had no clock in shift and capture, since the test
modes' generated clocks stand on the mux that the SDC names::

    fail clock/shift: 32 register clock pins have no clock: u_regport.rdata[0]$_DFF_P_/CLK, ...
    fail endpoints/shift: 1 endpoints are unconstrained: u_reset.u_core_port_sync.u_stage1/D

The tree stage now hangs a copy's loads back on the mux and removes the
copy, and the register port's delay below the mux is padded once (11
buffers, where two chains took 9 and 14). The early run's constrained
check then passed 26 of 26 items on the routed top.

2.3 Chain inputs in the crossings check
---------------------------------------

With only their hold check left in the functional mode, the chain inputs
into the partitions counted as asynchronous in the crossings check. They
are listed as static in that mode, on the reason that ``scan_en`` holds
every flop on its functional input, as the equivalence proof of the layout
with ``scan_en`` at 0 shows.

3 Partition
===========

The partition's whole run passed every check (31.7 minutes, 4 cores)::

    SIGNOFF PASS fgs_grain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures are listed below, against run 008.

=============================  ==============  ==============
Figure                         Run 008         Run 010
=============================  ==============  ==============
setup slack, SS                -10.7 ps        +3.0 ps
hold slack                     +8.6 ps         +3.9 ps
static drop VDD / VSS          0.38% / 0.39%   0.35% / 0.37%
cell area                      8,680.6 um2     8,715.4 um2
placed cells (final check)     53,799          53,892
power (sign-off's workload)    101.5 mW        101.5 mW
router violations              0               0
=============================  ==============  ==============

The drc check ran on 73 of the die's 364 windows, which it draws, and the
markers of the 12 rules that stock blocks also break were not judged.

4 Top
=====

The top routed with 0 violations. Its flow figures at each stage are
listed below, in ps, with hold the worst over the modes at each corner.

=======================  ============  ============  ============
Figure                   tree          global rt.    routed
=======================  ============  ============  ============
worst setup, slow        -142.9        -189.3        -176.5
setup TNS, slow          -56,825       -78,528       -56,715
worst hold, slow         +3.1          +4.0          -9.4
worst hold, fast         +1.0          +1.0          -2.9
hold buffers added       5,759         4,723         n/a
placed cells             19,843        28,609        28,609
overflow (tracks)        n/a           2             n/a
=======================  ============  ============  ============

Setup fails on the edge slices' port paths alone, as in run 009, and the
fix lies in the link's handshake (record of run 009, section 4). The second
setup pass after hold repair gained nothing there, since those paths have
no slack to trade. On the new partition's views the tree stage added 5,759
hold buffers, against 4,752 in run 009. After
detailed routing one functional hold end misses by 0.8 ps at the fast
corner, the scan input of ``u_bounds.g_link[2].data[32]``.

5 Own checks
============

The results are listed below. Every miss is listed in the open-items
list.

======================  ==========================================================
Check                   Result
======================  ==========================================================
route, partition        pass: 0 violations, setup +0.9 ps, hold +7.8 ps (fast)
route, top              0 violations; setup -176.5 ps and hold -0.8 ps (fast),
                        both listed
flat timing             setup -134.7 ps in func at SS (3,821 endpoints, slices'
                        port paths and the Gaussian table's link into the
                        partitions' fetch gates); hold -3.8 ps in func at FF;
                        hold -188.4 ps at the pixel outputs in shift and capture,
                        where the flat mean arrival includes partition 0
targets                 pass at both levels; SLVT 0.40% and 0.01%; clk at SS
                        190.6 to 287.5 ps (partition) and 542.8 to 681.7 ps
                        (top, with the partitions' registers)
IR drop, both levels    pass: 1.58% (VDD) and 1.59% (VSS) at 1.25 times the full
                        load, against 3%
scan shift              pass, every chain of both levels
four-state reset        pass, both levels
======================  ==========================================================

6 Sign-off of the top
=====================

The top's first complete whole run (4 cores, ``--record``) took the
partition's passing run for its levels check. Every check passes but
three, each now listed in the open-items list::

    OPEN  gatesim      23 of 24 items passed
        fail final/test=testclk: ... BENCH FAIL testclk: test mode, 8 test_clk cycles after
             scan_en change 17: reg_ack 1 pix_out valid 0110 pix_in ready 1111
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.2574 % (at most 1.8), 15.8 mV at u_grain1 (341.928, 178.557)
        fail drop/VSS: 2.2559 % (at most 1.8), 15.8 mV at u_grain1 (341.928, 178.173)
    FAIL  slack        66 of 72 items passed
        fail setup/func/SS: -0.166 ns (at least 0), pix_in0_valid to u_edge0.u_in.head_row[78]$_DFFE_PP_/D;
             1001 of 6958 endpoints miss, by 51.42 ns in all
        fail setup/func/TT: -0.012656 ns, 3 of 6958 endpoints miss
        fail hold/func/FF: -0.00181 ns, u_gauss.g_link[2].data[24]$_DFF_P_/QN to u_regs.sets_taken[47]$_DFF_P_/SI
        fail hold/capture/SS: -0.004416 ns, u_edge3.u_in.head_row[69]$_DFFE_PP_/QN to u_grain3/pix_in_data[69]

The setup miss is that of the flow (section 4). The hold misses are under
5 ps on four scan and boundary ends, which an ECO on the routed database
can take. The ``testclk`` run expects quiet outputs in test mode, which
the routed netlist, which shifts its chains there, does not give (record of
run 009, section 5).

The static drop is judged at the top with each partition's whole power
from its own run, 101.5 mW with every SRAM at its accessed figure, entering
on the line through the partition's centre, so that 145 mA a partition
spreads from there along the M6 pin straps and up the M7 to M9 mesh. The
heaviest segments are the partition's M6 straps next to that line (1.3 mA
each) and the M9 straps at the nearest bumps (9.5 mA). The project's own
two-level check, which spreads each partition's full-load power (50 mW,
SRAMs at their measured access rates) over its pins, reads 0.73% for the
top. Run 011 found the larger part of the drop in the model of the bumps,
each of which fed the M9 straps at one point, and took the drop to 0.71%
and 0.88%.

Lock, size, structure, design, rtl, equiv, bench, coverage, grid,
placement, crossings, mutants, lvs, power, macros, electrical, parasitics,
corners, constrained, clocks, exceptions, sdc, routing, drc (on 483 of the
die's 2,415 windows, which it draws), levels and goals pass. The run took
91 minutes::

    SIGNOFF FAIL fgs_top (not signed off): 26 passed; failed: ir, slack; open: gatesim;
        not applicable: frozen, antenna, rebuilt, faults, record
