.. ==========================================================================
.. 023_eco_hold_reference.rst - the top's ECO stage on run 022's routed
..                              database, whose sign-off and checks follow
.. ==========================================================================

==========================================================
Run 023: hold references and port buffers in the top's ECO
==========================================================

1 Change
========

Run 022's top failed sign-off on hold at the pixel inputs (-13.7 ps at SS,
-9.8 ps at FF) and on the port buffer of ``pix_out3_ready``. The ECO stage
of commit 22aae16 adds each functional minimum input delay again from the
register nearest each loaded corner's mean arrival, and puts a buffer
beside every input whose net reaches no buffer. The stage ran on a copy of
run 022's build, with the partition and the top's stages up to detailed
routing unchanged (only the ECO and final stages ran again), and then the
top's whole sign-off with ``--record`` and the project's checks ran in that
build, on commit 22aae16 and its document-only successors.

The stage read, before and after its two rounds:

::

    port hold reference: 348 inputs of clk, 0 ps from u_edge2.u_in_stage.row[54]$_DFFE_PP_/CLK (623.9 ps at the slow corner)
    port hold reference: 348 inputs of clk, 0 ps from u_gauss.u_gauss_ram.u_ram/clk (402.8 ps at the fast corner)
    eco: worst hold -35.63580322265625 ps, worst setup -34.58917236328125 ps over 6 scenes
    eco: 1 inputs without their port buffer: pix_out3_ready
    eco: after round 2, worst hold 8.29840087890625 ps, worst setup 3.4677734375 ps

2 Sign-off
==========

The top's whole sign-off run gave SIGNOFF OPEN: 27 checks passed, and
``equiv`` and ``rtl`` stand open on their ``macros`` item, the 48 latched
partition scan inputs that signoff/pending lists as a limit of the
command. The figures are listed below against run 022's.

=================================  ================  ================
Figure                             Run 022           Run 023
=================================  ================  ================
setup, func, SS                    n/a (stopped)     +5.8 ps
hold, func, FF                     -9.8 ps           +3.5 ps
hold, shift / capture, FF          passed            +9.1 / +6.2 ps
hold, func, SS                     -13.7 ps          passed
port buffers                       1 port without    every port
static IR drop, VDD / VSS          passed            1.36% / 1.80%
power at sign-off's workload       n/a               431.4 mW
placed cells                       18,839            19,138
mutants, all / control             n/a               29 of 30 / 20 of 20
=================================  ================  ================

3 Project checks
================

Scan shift through every chain (16 chains of 741 and 742 flops in the
partition, 4 of 848 and 849 at the top), both four-state checks, the
targets check and the two-level IR check passed. The targets check counts
4,630 hold buffers against 3,600 (3,458 from the tree stage, 513 from
global route, 659 from the ECO stage), listed in signoff/pending. The
two-level IR check reads 1.405% (VDD) and 1.433% (VSS) at 1.25 times the
full load.

The flat timing read -12.0 ps of hold on 661 pixel-input ends in shift and
capture at FF, 22.1 ps worse than the layout's own reading:

::

    shift    fast   setup    651.3 (flow    651.3,    +0.0) TNS        0.0     0 ends  hold    -12.0 (flow     10.1,   -22.1) TNS    -3107.1   661 ends

At FF the register nearest ``scan_clk0``'s mean is the register port's
``u_regport.port_addr[3]``, whose clock comes through the register port's
mux, so the flat session's port hold credit found no common defining pin
and kept 737 port delays without it (78 credited at FF, 704 at SS).
Sign-off's timing passes the same ends in every mode and corner. The two
items stand in signoff/pending, after which the flat timing passes.

The hand-off run first failed on dates alone: the project's staleness
rule had touched the partition's final database during the SPEF step of
this build, which the copy had made older than its sources. The partition's
typical view and the top's final database and GDS were written again by
their make rules, with the same content (final DEFs 778526447c09 and
20ce42b6a31b, typical view unchanged), and ``make handoff`` then passed.
``make doc-picture`` drew the README's pictures from these DEFs.

4 Not run
=========

The release runs (``RELEASE=1``) were not made for release 1.2, since the
top's two ``tool:`` items fail any release run. No ``make signoff`` from a
clean checkout has run with the ECO stage of commit 22aae16 from the
start; run 022 is the clean run, and this run follows it from its routed
top. A CI run from a fresh clone of commit fcb5f6f with an empty home
folder then passed 25 of 25 steps, and its flow, from an empty build with
this ECO stage, wrote the same final DEFs as runs 022 and 023
(778526447c09 and 20ce42b6a31b), on which this run's sign-off and checks
stand.
