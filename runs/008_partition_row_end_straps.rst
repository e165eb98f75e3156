.. ==========================================================================
.. 008_partition_row_end_straps.rst - partition grid at the row ends
.. ==========================================================================

=====================================================
Run 008: partition grid at the row ends, second run
=====================================================

1 Run
=====

The partition was laid out again from the netlist of run 005 with one
change, M5 strap pairs at the row ends beside the SRAM columns, and the
sign-off command was run whole on the result with ``--record`` (4 cores,
33 minutes). A trial of a stage between detailed route and final, which
resized the output register's clock gate on the extracted design, was run
in a build folder of its own and was not kept.

2 IR drop
=========

The rows between the SRAM columns start at x = 42.768 um and end at
86.4 um, while the regular M5 pairs stand on a 5.4 um pitch from the core
edge, so the first pair inside those rows was 2.8 um away. The SRAMs'
clock buffers and the table pins' input buffers stand in that gap, and
their current ran along the 18 nm M1 and M2 rails to the nearest pair. All
13 nodes over the limit in run 007 were there, beside ``u_gen.u_tbuf1``.

The grid script now reads the rows and gives every row segment end
without a pair within 1.08 um a pair of its own on the M5 tracks just
inside the rails, at x = 42.912 and 85.968 um in the partition. The top
does not use the step, and its grid, bumps and feed points came out the
same byte for byte. The sign-off's drop fell from 1.11% to 0.38% (VDD)
and from 1.08% to 0.39% (VSS)::

    Percentage drop  : 0.38 %
    Percentage drop  : 0.39 %

3 Setup
=======

Setup now misses by 10.7 ps on four endpoints::

    fail setup/func/SS: -0.010663 ns (at least 0), pix_in_valid to u_in.accept_row[2]$_SDFF_PP0_/D;
         4 of 25220 endpoints miss, by 0.0132 ns in all

The path runs from ``pix_in_valid`` through ``hold17516`` (BUFx4, 40.6 ps),
which the hold repair after global route put on a branch that a setup path
shares, into a register clocked 33 ps before the mean arrival that the
port budgets count from. The other misses run from ``pix_out_ready`` to
``u_blend.out_hold``. The flow's own route report reads -7.3 ps.

The trial stage sized the gate ``u_blend.u_gate_out.u_icg`` by the slack on
both sides of its register bank (ICGx4 LVT to ICGx5 RVT), rerouted the
changed cells and gained on those paths, but the whole partition then read
-9.4 ps at sign-off (3 endpoints) and -12.8 ps in the flow, since moving
that bank moved the reference register of every port budget. The router's
own repair on extracted wires added about 1,900 hold buffers at a 10 ps
hold target, and ``repair_timing -setup`` in that stage added 525 cells
and made the worst path -13.2 ps. None of the three was kept.

4 Results
=========

The figures of the two whole runs are compared below.

====================================  ==================  ==================
Figure                                Run 007             Run 008
====================================  ==================  ==================
static drop VDD                       1.11%               0.38%
static drop VSS                       1.08%               0.39%
setup, SS func                        -4.9 ps, 23 ends    -10.7 ps, 4 ends
setup TNS                             -30.0 ps            -13.2 ps
hold, worst corner                    +4.3 ps             +8.6 ps
setup slow, flow after route          -9.1 ps             -7.3 ps
hold fast, flow after route           +6.4 ps             +9.3 ps
router violations                     0                   0
cell area                             8,708.6 um2         8,680.6 um2
power (sign-off's workload)           n/a                 101.5 mW
open checks                           slack, ir           slack
====================================  ==================  ==================

Every check but ``slack`` passes, among them grid, ir, drc (73 of 364
windows), lvs, gatesim, coverage, mutants and clocks.

5 Not checked
=============

The drc check ran on the windows that it draws, not on the whole die.
The resized gate was not tried together with a hold repair that keeps off
shared branches.
