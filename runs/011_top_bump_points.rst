.. ==========================================================================
.. 011_top_bump_points.rst - bumps fed along the M9 straps under each pad
.. ==========================================================================

=================================================
Run 011: bumps fed along the straps under the pad
=================================================

1 Run
=====

The top's power stage was changed and the top laid out again from the
netlist of run 010, on 4 threads. Its grid and its layout came out as in
run 010 (the same timing at every stage). The sign-off command was then
run on the top for the item ``ir`` alone (``--only ir``, 25 minutes).

2 Cause and fix
===============

In run 010 the sign-off read 2.26% of static drop on both rails against
the top's 1.8%, at the partition ``u_grain1``. Each bump fed its net at one
point on each M9 strap under its pad, two or three points a bump, so the
whole current of a bump entered the thin M9 at one spot. The plan models a
bump as feed points on the straps under its pad, and the power stage now
writes eight points along every strap under the 16 um pad, 1,176 for VDD
and 1,152 for VSS, which the top's configuration carries. The report lines
are::

    Percentage drop  : 0.71 %      (VDD)
    Percentage drop  : 0.88 %      (VSS)

3 Results
=========

The figures before and after are listed below.

=======================  ==============  ==============
Figure                   Run 010         Run 011
=======================  ==============  ==============
feed points VDD / VSS    147 / 144       1,176 / 1,152
static drop VDD          2.26%           0.71%
static drop VSS          2.26%           0.88%
limit                    1.8%            1.8%
=======================  ==============  ==============

4 Not run
=========

Only ``ir`` was run on this layout. The whole run of run 010 stands for the
other checks, since the layout is unchanged. The project's two-level IR
check was not run again, since it reads the bumps from the same file and
its figures of run 010 came from the same grid.

5 Correction
============

The analysis of this run drew 20 mW, the top's own cells only, since a run
of the ``ir`` item alone leaves out the partitions' power. The whole run of
run 012, with 427 mW, reads 1.87% (VDD) and 1.82% (VSS) on the same bump
points, and the ``ir`` row is back in the open-items list.
