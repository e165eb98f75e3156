.. ==========================================================================
.. 022_clean_signoff.rst - one make signoff from a clean checkout of the
..                         repaired RTL, stopped on two items of the top
.. ==========================================================================

===================================================
Run 022: clean sign-off run of the repaired RTL
===================================================

1 Run
=====

``make signoff SIGNOFF_THREADS=8 PNR_THREADS=4`` ran in a fresh clone of
commit 1d32768 beside the lock, with an empty build folder. The partition's
layout equals run 021's (final DEF 778526447c09), since the partition's
RTL and flow did not change after it. The top's layout is new (final DEF
9b9170e83d10), because the edge slices' rename and the tables' clock leaves
came after run 021's first top. The tables took leaves 1 and 5, with 64
and 96 of their source registers below them.

2 Partition
===========

The partition's whole sign-off run with ``--record`` gave SIGNOFF PASS on
28 checks, with the figures below.

=================================  ==================
Figure                             Run 022
=================================  ==================
setup, func, SS                    +9.9 ps
hold, every mode, FF               +4.7 ps
static IR drop, VDD / VSS          0.38% / 0.33%
power at sign-off's workload       102.5 mW
die                                141.264 x 248.40 um (35,090 um2)
placed cells                       54,291 (44,714 synthesized)
mutants, all / control             27 of 30 / 18 of 20
lines and branches covered         100% / 100%
=================================  ==================

3 Top
=====

The top's flow closed at its ECO stage (setup +3.6 ps, hold +10.1 ps or
better in every mode), with 3,458 hold buffers from the tree stage, 513
from global route and 206 cells from the ECO stage. Its whole sign-off
run passed every check that it reached but two, and was then stopped:

::

    FAIL  slack        69 of 72 items passed, 1168 s
          fail hold/func/SS: -0.013667 ns (at least 0), pix_in2_data[31] to u_edge2.u_in.entry0_row[31]$_DFFE_PP_/D; 31 of 7988 endpoints miss
          fail hold/func/TT: -0.009813 ns (at least 0), pix_in2_data[31] to u_edge2.u_in.entry0_row[31]$_DFFE_PP_/D; 69 of 7988 endpoints miss
          fail hold/func/FF: -0.009761 ns (at least 0), pix_in1_data[1] to u_edge1.u_in.entry1_row[1]$_DFFE_PP_/D; 236 of 7988 endpoints miss
    FAIL  electrical   18 of 19 items passed, 1168 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_out3_ready

The checks lock, size, structure, design, placement, coverage, bench,
crossings, gatesim, grid, lvs, power, mutants, parasitics, corners,
macros, clocks, constrained, exceptions, sdc, ir and routing passed. The
checks drc, equiv, rtl, levels, goals and record, and the project's own
checks, were not run in this run.

Hold. Sign-off counts each input's minimum delay from the register
nearest its own corner's mean arrival. The layout's stages take the
register nearest both corners, which the setup side of the ECO stage
already corrects for (run 019). On the pixel inputs the stages read hold
at 10 ps and more where sign-off read -13.7 ps at SS.

Port buffer. ``pix_out3_ready`` had its buffer at placement
(``input2963``), and the tree stage's setup repair removed it; the net
then reached an AND gate alone.

The ECO stage now adds each functional minimum input delay again from the
register nearest each loaded corner's mean, and puts a buffer beside every
input whose net reaches no buffer (commit 22aae16). Run 023 takes that
stage on run 022's routed top.
