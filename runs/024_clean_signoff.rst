.. ==========================================================================
.. 024_clean_signoff.rst - make signoff of the latency repair, stopped on
..                         the partition's outline and one pixel input
.. ==========================================================================

====================================================
Run 024: clean sign-off run of the latency repair
====================================================

1 Run
=====

``make signoff SIGNOFF_THREADS=8 PNR_THREADS=4`` ran in a fresh clone of
commit 7bf1428 beside the lock, with an empty build folder. The commit
holds the input half's empty slots inside a block (grain_in), the port
hold credit across the test clock muxes, and the register port's test
delay ahead of its mux. The run was stopped in the top's final stage,
since the partition had failed sign-off.

2 Partition
===========

Synthesis gave 45,023 cells against 44,714 in release 1.2, and the core
width that the outline script derives from the cell area rose by one
placement grid step. Global route then left 23 tracks of overflow at the
transpose buffers' west edge (limit 8), and with a limit of 24 the
partition routed with no violation. Its sign-off run with ``--record``
failed two checks:

::

    FAIL  slack        53 of 54 items passed, 369 s
            fail setup/func/SS: -0.001296 ns (at least 0), pix_in_data[14] to u_in.skid_bits[14]$_DFF_P_/D; 6 of 25226 endpoints miss, by 0.003413 ns in all
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 35197 (at most 35160)

The die was 141.696 um wide, one step over the outline frozen with the RTL.
The setup path counts its input budget from ``u_in.in_bits[77]``, the
register nearest the slow corner's mean in sign-off's session, and carries
four hold buffers. The routed stage read no end under +6.1 ps. The other
26 checks passed, the bench with a block latency of 25 cycles among them.

3 Top
=====

The top's layout closed in the ECO stage (setup +3.0 ps, hold +4.4 ps) with
5,128 hold buffers: 4,013 from the tree stage, 824 from global route and
291 from the ECO stage, more than release 1.2's 4,630. The tree stage's
hold classes (``make hold-classes``) showed the register port's inputs in
the test modes at -143.2 ps before repair (47 ends at SS), the links
between the register port's flops and the core's at up to -124 ps at FF,
and the test clock's phase 0 reaching the register port through a branch
that leaves the core's at the test clock root.

4 Outcome
=========

Run 025 follows with the partition held to the frozen outline, the ECO
stage's port references in the partition, and the top's chain order and
test-mode register port budget. No figure of this run stands in the
README.
