.. ==========================================================================
.. 012_edge_queues_and_eco.rst - edge slices as queues, ECO stage, RTL freeze
.. ==========================================================================

========================================================
Run 012: edge slices as queues, ECO stage and RTL freeze
========================================================

1 Run
=====

The top's RTL, its placement regions and the clock tree stage were changed,
an ECO stage was added after detailed routing at both levels, and GDS is
now written without timestamps. Both levels were built again on 4 threads.
The partition's RTL and layout are unchanged (its stages gave the figures
of run 010), and its whole sign-off run was made again on its new GDS. The
top was built from synthesis, and its whole sign-off run was made with
``--record``.

2 Cause and fix
===============

2.1 Edge slices
---------------

In run 010 setup missed by 166 ps at the slow corner on the edge slices'
port paths. Each slice held its row in a head register and a skid register
whose load enable followed a late pin valid or partition ready, and the 85
registers of a row spread over 300 um. Each slice is now a queue of two
entries with a registered ready. An empty entry takes the pins in every
cycle under an enable that is a register of its own, so valid and ready
move only the pointers and the fill flags, and each group of ten bits has
its own copy of the read select. The input slice stands by the pins and
hands its rows to a register by the partition (``top_edge_stage``), which
takes the one cycle of latency margin (27 to 28 cycles, the limit being
28). The handshake at the pins is unchanged: a bounded comparison of the
old and the new slice over 16 cycles from reset found no difference in
ready, valid or a valid row, and the top bench and the mutant draw pass.

2.2 Placement and clock tree
----------------------------

Without a place of their own the partitions' row registers stood by the
pins, 500 um from their partition (setup -70.6 ps at the tree stage). A
stage region now keeps them in a 5 um band under each partition, and the
input slices' sideband bits join the control region by their pins (-67 to
-24 ps).

The test clock phases were balanced from arrivals read before the new
buffers were legalized. A repeater left over a partition read 380 ps late,
every other phase was padded to match, and in the placed design each
partition's clock reached it up to 430 ps after the core in test. The
top-to-partition paths then needed more hold delay than their functional
setup could give (hold -103 ps in shift after 9,444 hold buffers). Each
buffer is now legalized before the arrivals are read, and the tree stage
needs 4,790 hold buffers.

2.3 ECO stage
-------------

The routed top missed setup by 57.1 ps and test-mode hold by 10.4 ps on
its own extraction. The ECO stage repaired both on the routed database with
625 buffers and 1,042 changed cells, routed their 1,845 nets again with 0
violations, and left setup at -28.1 ps and hold at +4.4 ps. A second pass
on a copy gained 4 ps and was not kept. A trial that let the top's repair
use SLVT met setup at the tree stage, but the hold repair that followed
left -76.3 ps at global route with 7 tracks of overflow, and was dropped.

The ends that still miss are the slices' control registers behind
``pix_out<p>_ready`` and ``pix_in<p>_valid``. Their window lies between the
333 ps input budget at the slow corner and hold in the test modes, where
the reference and the capture clock share the long phase path without
pessimism removal, and about 90 ps of hold buffers stand on each path.

3 Results
=========

The flow's figures of the top are listed below, in ps at the slow corner,
with hold the worst over the modes and corners.

=======================  ============  ============  ============  ============
Figure                   tree          global rt.    routed        ECO
=======================  ============  ============  ============  ============
worst setup, run 010     -142.9        -189.3        -176.5        n/a
worst setup, run 012     -24.4         -55.7         -57.1         -28.1
setup TNS, run 012       -754.5        -4,114.5      -3,671.8      -993.7
worst hold, run 012      -29.5         +0.9          -10.4         +4.4
placed cells, run 012    18,720        21,786        21,786        22,411
=======================  ============  ============  ============  ============

The top synthesizes to 9,781 cells (3,345 registers), against 8,387 in run
010. Its chains hold 833 and 834 flops, and its clock's insertion delay is
548 to 680 ps at the slow corner.

4 Sign-off
==========

The partition's whole run (36 minutes on 4 cores, without ``--record``)
gave SIGNOFF PASS on its new GDS. Its figures equal those recorded for run
010 in runs/signoff.csv, setup +3.0 ps and hold +3.9 ps among them, so they
were not recorded again.

The top's whole run (``--record``, 121 minutes on 4 cores while CI ran
beside it) ended in SIGNOFF FAIL, with the results listed below. Its
worst hold is +11.0 ps.

=============  =======  =================================================================
Check          Result   Figure or reason
=============  =======  =================================================================
slack          open     setup/func/SS -22.8 ps, 50 of 7,902 endpoints, 371.7 ps in all,
                        from ``pix_out1_ready`` to ``u_edge1.u_out.read_select[3]``; TT
                        and FF pass, and hold passes in every mode and corner
ir             fail     1.87% (VDD) and 1.82% (VSS) against 1.8%, at ``u_grain1``
gatesim        open     the ``testclk`` run's test-mode expectation, as in run 010
drc            pass     483 of the die's 2,415 windows, as sign-off draws them
levels         pass     the partition's run of run 012 on the same GDS and RTL
other checks   pass     26 checks pass in all, among them lvs, clocks, crossings, equiv,
                        coverage, mutants and goals (latency 28 cycles, 10,800.6
                        Msamples/s)
=============  =======  =================================================================

The report lines of the two misses are::

    fail setup/func/SS: -0.022751 ns (at least 0), pix_out1_ready to
         u_edge1.u_out.read_select[3]$_DFF_P_/D; 50 of 7902 endpoints miss,
         by 0.3717 ns in all
    fail drop/VDD: 1.8723 % (at most 1.8), 13.1 mV at u_grain1 (341.928, 178.557)
    fail drop/VSS: 1.8154 % (at most 1.8), 12.7 mV at u_grain1 (341.928, 178.173)

The drop of run 011 (0.71% and 0.88%) was read from a run of the ``ir``
item alone, and its analysis drew 20 mW, the top's own cells only. The
whole run draws 427 mW with the partitions' power, and the eight feed
points a strap under each bump took the drop from 2.26% (run 010) to
1.87%, not below the limit. The open-items list now carries the ``ir``
row again. Closing it needs a lower resistance from the M9 straps to the
partitions' M6 pins, which the next layout run must find.

The project's own checks were run on the new layouts: the route checks of
both levels, the targets check (72 measures at the top, 80 in the
partition), scan shift (chains of 833 and 834 flops at the top), the
four-state reset check, flat timing (-22.1 ps of functional setup, hold at
the pixel output ports in the test modes as before) and the two-level IR
check (1.50% and 1.46% of 3%). Each miss stands in the open-items list.

5 RTL freeze
============

RTL freeze is declared with this run, at the commit that carries this
record. The remaining misses of the top lie in its layout, not in its RTL,
and the handshake at every port is that of the interface specification.
From here an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI.
