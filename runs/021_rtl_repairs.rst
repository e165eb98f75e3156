.. ==========================================================================
.. 021_rtl_repairs.rst - release 1.2's RTL repairs, trial layouts of both
..                       levels, and the top's table clocks
.. ==========================================================================

=====================================================
Run 021: RTL repairs, trial layouts and table clocks
=====================================================

1 Changes
=========

Five faults of release 1.1's RTL were repaired, each at its cause, and a
test for each went into the project's own checks (verification
description, sections 3.5 and 6.4), each seen to fail on release 1.1's RTL
and to pass on the repaired one:

- Rebuild queue (``grain_ctrl``). A committed set whose intervals named a
  bank that was neither built nor in its rebuild mask held the pipe until
  ``rst_n``. At the flag's rise every such bank is now queued with the
  set's descriptor. Test: ``unmasked_bank``, and a new invariant of the
  rebuild proof (``make formal``), which release 1.1's RTL fails in its
  base case.
- Latency (``grain_in``, ``grain_blend``). The pipe advanced only with
  real rows inside a stripe, so block 0's first output row waited for block
  2 (28 + N cycles for a pause of N). The pipe now advances in two halves
  (specification, section 3.3). Test: ``latency_gap``.
- Set of a picture (``grain_in``, ``grain_params``, ``top_edge``,
  ``top_regs``). A picture took the waiting set at its first block's
  lookup, however long its first row had waited. A picture is now marked
  as its first row enters the partition, and the top starts a commit's copy
  only while no first row is on its way there. Test: ``commit_bind``.
- Core reset at the port (``top_reset``). ``rst_n`` reaches the port
  through two ``reg_clk`` stages for both edges. Test: ``make
  check-xport``.
- Cut write (``top_regport``). The port registers the access fields with
  the request. Test: ``cut_write``.

The model queues the same banks as the RTL, and the ``regs`` case, which
had checked that such a set stayed unready, waits for its builds. Every
earlier run and check passes on the repaired RTL.

2 Partition
===========

The partition was laid out from the repaired RTL with the flow unchanged.
Sign-off's timing, electrical, routing, IR and crossing checks on that
layout (``--only``) passed, with the figures below against run 020.

=============================  ===============  ===============
Figure                         Run 020          Run 021
=============================  ===============  ===============
cells, synthesized             44,346           44,724
cells, routed                  54,812           54,291
setup, sign-off, SS            +4.2 ps          +9.9 ps
hold, sign-off, FF             +8.5 ps          +4.7 ps
=============================  ===============  ===============

The layout moved, and with it the partition's port timing: the hold
requirement of some ``param_data`` inputs rose by up to 80 ps, the clock
to output of ``pix_out_data`` fell by 19 ps on average (40 ps at most),
and the chain outputs moved by up to 74 ps either way, since the chains
are stitched by location.

3 Top
=====

The first top layout kept the flow. Its tree stage took 7,388 hold
buffers for 1,687 ends (run 019: 2,961), global route left -57.9 ps of
setup, and the ECO stage added 913 buffers. ``make hold-classes`` put the
largest new class on the two tables' write data
(``u_gauss.g_staging[2].word[21]`` into the Gaussian table's ``wd_in``,
-159.6 ps at FF). The SRAMs' clock pins are hung back on the tree on the
nearest ungated leaf, and both tables took leaf 30. A timing probe of the
built tree at FF, before repair, read:

=============================  ===============  ===============
Gaussian table at FF           Run 019          Run 021, first
=============================  ===============  ===============
staging register clock         212.3 ps         225.4 ps
table clock                    219.8 ps         252.3 ps
hold slack into ``wd_in``      +12.3 ps         -25.1 ps
=============================  ===============  ===============

The leaf above the staging registers sat below a copy of the clock mux
that the tree builder makes and the stage merges back later, so the old
rule could not find it. The clock tree stage now lets the top's tables
take the ungated leaf above most of the registers that drive their inputs,
traced by pin through clock gates and through such copies (floorplan
description, section 6.3). The second top layout, on the same partition,
gave the figures below.

=============================  ===============  ===============
Figure                         First            Second
=============================  ===============  ===============
table leaves                   30, 30           15 (105 source
                                                registers), 13
                                                (64)
hold buffers, tree stage       7,388            4,149
hold buffers, global route     648              458
buffers, ECO stage             913              244
setup, global route, SS        -57.9 ps         +0.7 ps
setup, final stage, SS         +4.7 ps          +6.2 ps
hold, final stage, worst mode  -35.1 ps         +9.2 ps
setup, sign-off, SS            +5.1 ps          +5.4 ps
hold, sign-off, worst mode     +4.7 ps          +7.7 ps
=============================  ===============  ===============

The first layout's final stage read -35.1 ps of hold in shift and capture
at FF on partition 0's chain outputs (``scan_out[13]``), but sign-off's
timing check passed on that layout, so the layout's own reading was
pessimistic there. Both sign-off rows come from ``--only slack`` runs.

The rest of the tree stage's rise comes from the register port's new
field registers, whose pins' hold need is now timed on ``reg_clk`` (45
ends, -62 ps at SS at the tree stage, about the need that the test modes
already had on the same paths), and from the partition's earlier
``pix_out_data`` (1,225 tree-stage buffers on the partitions' data outputs
against 936).

The repaired RTL then renamed one register of the edge slices (``inside``
is a SystemVerilog keyword that Verilator refuses), so the layouts of the
clean run (run 022) are new.
