.. ==========================================================================
.. 014_clean_signoff.rst - one make signoff from a clean checkout, release
.. ==========================================================================

=====================================================
Run 014: clean sign-off run, release 1.0, hold needs
=====================================================

1 Run
=====

A fresh clone of commit c386c4a, with an empty build folder, ran
``make signoff SIGNOFF_THREADS=6``: synthesis and layout of the partition,
its whole sign-off run with ``--record``, synthesis and layout of the top,
its whole sign-off run with ``--record``, then every project check and the
hand-off views, as one command. The layout steps ran on 4 threads, as in
every run; the sign-off runs used 6 cores. The times are listed below.

=====================================  ==============  ==========
Step                                   Started         Minutes
=====================================  ==============  ==========
partition synthesis and layout         10:44           6
partition's whole sign-off             10:50           29
top synthesis and layout               11:19           11
top's whole sign-off                   11:30           97
project checks and hand-off views      13:07           31
=====================================  ==============  ==========

Both final DEFs are equal byte for byte to those of run 013 (MD5 prefixes
26432969d0e2 for the partition and 4a65bafcdede for the top), so the
figures of run 013 are those of this run, and the two sign-off runs wrote
the same figures into runs/signoff.csv, which is unchanged.

The partition's run gave SIGNOFF PASS on its 28 checks that apply, and
the top's on its 29. The report lines of the main items are::

    pass setup/func/SS: 0.00299 ns (at least 0), pix_in_valid to
         u_in.eop_enter$_SDFF_PP0_/D
    pass hold/func/FF: 0.003916 ns (at least 0), pix_in_valid to
         u_in.accept_row[1]$_SDFF_PP0_/D
    pass drop/VDD: 0.34971 % (at most 0.45), 2.45 mV at _067045_ (108.783, 244.89)
    pass drop/VSS: 0.36557 % (at most 0.45), 2.56 mV at clkbuf_leaf_11__013224_
         (96.174, 252.72)
    pass goals die_area_um2: 35154 (at most 35160)
    SIGNOFF PASS fgs_grain: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

    pass setup/func/SS: 0.008335 ns (at least 0), pix_in2_data[60] to
         u_edge2.u_in.entry0_row[60]$_DFFE_PP_/D
    pass hold/func/FF: 0.009512 ns (at least 0), u_bounds.copy_data[8]$_DFF_P_/QN
         to u_bounds.copy_data[60]$_DFF_P_/SI
    pass hold/capture/SS: 0.025032 ns (at least 0),
         u_edge3.u_in_stage.row[69]$_DFFE_PP_/QN to u_grain3/pix_in_data[69]
    pass drop/VDD: 1.8723 % (at most 1.95), 13.1 mV at u_grain1 (341.928, 178.557)
    pass drop/VSS: 1.8154 % (at most 1.95), 12.7 mV at u_grain1 (341.928, 178.173)
    pass final/test=testclk: passes from seed1, seed2, seed3, ones
    pass goals bench_pipe_msps: 10801 (at least 10800)
    pass goals bench_max_block_latency_cycles: 28 (at most 28)
    pass goals die_area_um2: 2.359e+05 (at most 2.3591e+05)
    SIGNOFF PASS fgs_top: 29 passed; not applicable: frozen, antenna, rebuilt,
         faults, record

Every project check passed in the same command, with the figures of run
013: scan shift through all 68 chains (16 of 741 or 742 flops in each
partition, 4 of 833 or 834 at the top), the four-state reset check of both
levels, flat timing in every mode and corner within 3.1 ps of the top's own
figures (setup +10.2 ps and hold +26.8 ps in func at SS, hold +6.3 ps in
shift and capture at SS), the targets check (80 measures in the partition,
72 at the top), the two-level IR check (1.44% of VDD and 1.48% of VSS
against 3% at 1.25 times the full load) and the hand-off views.
The command ended at 13:38 with ``signoff: 0 of 11 steps failed``. The
hand-off views were built into build/handoff/ with a README there that
names the generator of each file and commit c386c4a.


2 Release runs
==============

In the same checkout, after ``make signoff``, ``make signoff-grain
signoff-top RELEASE=1`` ran ``signoff run --release`` at each level on 6
cores, one after the other: the whole sign-off again under the release
bars, in which nothing may be open and every recorded figure is compared
with runs/signoff.csv. Sign-off refuses ``--record`` in a release run, so
the release runs could not be the runs of ``make signoff`` themselves. The
partition's run started while the last project checks and the hand-off
views of ``make signoff`` still ran; those read no sign-off output. Both
passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fgs_grain: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fgs_top: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults

The partition's release run took 29 minutes (13:31 to 14:03), the top's 90
(14:03 to 15:33). Release 1.0 is commit c386c4a.

3 Hold needs of the top
=======================

3.1 Where they stand
--------------------

``make hold-classes`` (new in this run) reads the top's tree before the
tree stage repairs it and the tree stage's result routed globally before
the global-route stage repairs it, and groups each scene's hold endpoints
by the unit that launches and the unit that captures. It also counts the
hold buffers that each stage added by the unit or port that drives them.
Its figures below come from the layout of run 013, rebuilt at commit
4fb4b7e in the project's own build folder with the same final DEFs.

The 4,301 hold buffers of the tree stage stand on these paths:

=============================================  =======  =======================================
Paths                                          Buffers  Worst need before repair
=============================================  =======  =======================================
partition outputs into the top's pixel         1,667    -39.1 ps (func, FF), -90.7 ps
output slices, status registers and tables              (capture, FF, from phases 1 to 3)
chain ports of the partitions (``scan_in``     976      -406.4 ps (shift and capture, SS,
and ``scan_out``)                                       chain inputs of phases 1 to 3)
register port and its neighbours in test       590      -121.2 ps (shift and capture, SS)
other paths inside the top, among the          579      -82.5 ps (shift, FF)
tables, the bounds and the register file
pixel inputs into the input slices, through    488      -26.9 ps (func, FF), -29.7 ps (test)
their input buffers
top logic into the partitions, chains aside    1        -16.7 ps (one chain input of
                                                        partition 0)
=============================================  =======  =======================================

The reading of run 013 (its record, section 2.3), that the buffers stand
mostly on paths from the top into the partitions, is therefore wrong. Those
paths need almost nothing. The need comes from three sources:

- The partitions' outputs reach the top's registers early. The partition's
  registers and the top's share the clock only down to the branch below
  the clock pin (about 35 to 55 ps at SS), and below it each side has about
  450 ps of its own at SS, which the 5% derates set apart. In capture the
  phases of partitions 1 to 3 come from divider registers of their own and
  reach their multiplexers over wires that the tree stage pads to the
  latest phase (8 to 15 delay buffers), so those paths bear derates on up
  to 700 ps more of unshared clock.
- The chain inputs of phases 1 to 3 count their budget from the phase's
  multiplexer output (integration notes, section 8), which stands about
  665 ps at SS ahead of the partition's registers, so each input needs that
  delay less its wire.
- In test the register port's registers and the core's hang below
  different multiplexers, each with its own tree; the port's branch is
  padded to the core's depth.

The global-route stage added 2,919 more hold buffers, although only 120
endpoints lay under its 5 ps margin before its repair, with 4.5 ns of
slack short in all. Its setup repair first resized 2,592 cells, mostly
larger, which speeds the short paths as well, and its hold repair then
spent most of its buffers on paths that met before (939 on top logic into
the pixel slices, 730 of them into ``u_edge3``).

3.2 Attempt: test clock cluster and the chain reference
--------------------------------------------------------

The first attempt (run 013, section 2.3) aimed each partition's pin at its
feeding registers and changed nothing. The second, made on a copy of the
top from the placement inputs of run 013, placed the divider and all six
clock multiplexers in a 16 x 6 um region at the ``clk`` pin, and counted
the chain budgets of phases 1 to 3 from the mean arrival of the partition's
registers (on the layout, where the partition is a view, from its clock
pin). The phases then reached the multiplexers within 6 ps of one another
with no delay buffer (15 before), and the tree stage took 3,187 hold
buffers (4,215 in run 013) with setup at -2.9 ps after its repair (-17.8).
The global-route stage, however, added 6,396 hold buffers (2,709) for 186
endpoints under its margin and left -16.0 ps of hold in capture at FF,
with 3 tracks of overflow; the top then held 24,811 cells after global
route (21,205). With the core's multiplexer at the ``clk`` pin the core's
tree and the register port's branch were built anew, and the stage's
repair, as above, spent its buffers on paths that had met. The attempt was
not kept.

3.3 Attempt: the chain reference alone
--------------------------------------

The third attempt kept run 013's placement and changed only the chain
budgets' reference of phases 1 to 3 as above. It was carried through
detailed routing and the ECO stage on a copy of the top:

==================================  ============  ============
Figure                              Run 013       Attempt
==================================  ============  ============
hold buffers, tree stage            4,215         3,820
setup after the tree stage's        -17.8         -20.0
repair (ps)
hold buffers, global route          2,709         2,428
flow setup after the ECO stage      +10.2         +9.4
(ps)
flow hold after the ECO stage,      +6.8          +8.7
worst (ps)
router violations                   0             0
placed cells                        22,083        21,542
==================================  ============  ============

It saves 541 cells (2.4%) with timing as before, but it changes the
integration notes' reference of 48 chain inputs and outputs and the top's
layout, which then needs a new whole sign-off. It was not taken into
release 1.0, whose layout is that of run 013, and it was not run through
sign-off. The hold needs of sections 3.1 remain open: two attempts beside
run 013's did not remove them at their cause, since most of the need comes
from the derates on the two levels' own clock trees, which any partition
bears, and from the global-route stage's repair.

4 Not run, open
===============

- The hold needs of section 3 remain open. Attempts 2 and 3 ran on copies
  of the top to the global-route and the ECO stage respectively; neither
  went through sign-off, and attempt 3's layout was not written to GDS.
- The project's two-level IR check reads the partition at 0.537% (VDD) and
  0.556% (VSS) in its own full-load window, above the 0.45% share that
  sign-off judges at 0.35% and 0.37%. The difference is not traced.
- Every SRAM figure rests on the kit's typical-only model (integration
  notes, section 10.2).
- Commit 4fb4b7e, after the release commit, makes the tree stage also save
  its tree before repair, for ``make hold-classes``. The project's build
  folder rebuilt both levels at that commit to the same final DEFs, and a
  fresh clone of it ran CI with an empty home folder (24 steps passed).
- The sign-off runs used 6 cores, where run 013 used 4; their figures are
  equal to run 013's.
