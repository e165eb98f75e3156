.. ==========================================================================
.. 026_clean_signoff.rst - release 1.3's make signoff, with the top laid
..                         out three times in the same checkout
.. ==========================================================================

=========================================
Run 026: sign-off run of release 1.3
=========================================

1 Run
=====

``make signoff SIGNOFF_THREADS=8 PNR_THREADS=4`` ran in a fresh clone of
commit 689c52d beside the lock, with an empty build folder. The top's
global route stopped on 6 tracks of overflow (limit 4), and the checkout
was brought to each later commit in turn, with the same build folder, so
that make rebuilt only the stages whose inputs' content had changed:

=======  =========================================================  =====================================
Commit   Change                                                     What ran
=======  =========================================================  =====================================
3283534  top overflow limit 8                                       partition sign-off, top flow, top
                                                                    sign-off (stopped)
7aaed45  SLVT cells in the top's ECO stage                          top ECO and final stage, top sign-off
                                                                    (stopped on its findings)
5fbc9a6  test-mode register port budget withdrawn, 5% slew margin   top flow from the floorplan, top
         at global route, ECO setup margin 10 ps                    sign-off and the project's checks
=======  =========================================================  =====================================

Each later commit left the partition's inputs unchanged but for scripts
whose new settings only the top takes. The partition's stages that ran
again wrote the same final DEF and GDS (7784c2e442e7 and 72481d655a14),
which its sign-off run had read.

2 Partition
===========

The partition's whole sign-off run with ``--record`` (commit 3283534) gave
SIGNOFF PASS on 28 checks:

::

    PASS  slack        54 of 54 items passed, 437 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fgs_grain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
Figure                             Run 022             Run 026
=================================  ==================  ==================
setup, func, SS                    +9.9 ps             +10.8 ps
hold, func, FF                     +4.7 ps             +5.5 ps
static IR drop, VDD / VSS          0.38% / 0.33%       0.33% / 0.33%
die                                35,090 um2          35,090 um2
placed cells                       54,291              54,737
synthesized cells                  44,714              45,023
block latency (bench)              25 cycles           25 cycles
mutants, all / control             27 of 30 / 18 of    27 of 30 / 18 of
                                   20                  20
=================================  ==================  ==================

3 Top
=====

With SLVT cells in its ECO stage (commit 7aaed45) the top's sign-off run
failed three checks:

::

    FAIL  electrical   16 of 19 items passed, 1500 s
            fail slew/func/SS: 20 pins over; worst load_slew3624/A 0.3315 ns (at most 0.32), load_slew3630/A 0.3305 ns (at most 0.32)
    FAIL  slack        71 of 72 items passed, 1500 s
            fail setup/func/SS: -0.003378 ns (at least 0), pix_in0_data[47] to u_edge0.u_in.entry0_row[47]$_DFFE_PP_/D; 2 of 8078 endpoints miss, by 0.006593 ns in all
    FAIL  sdc          29 of 31 items passed, 1796 s
            fail input_delay/shift: reg_addr[0], reg_addr[10], reg_addr[11] and 43 more: [2.5, 4] ns against the mean clock arrival at SS (min at most 0, max at least 4)

Sign-off holds every input of the test modes to a minimum of at most 0,
so the register port's test-mode budget of run 025's first trial top
(commit 4802362) is withdrawn. The routed stage had read no pin over the
slew limit and no setup end under +2.4 ps, so global route's design
repair now keeps 5% of the slew limit in hand and the ECO stage repairs
setup to 10 ps (commit 5fbc9a6).

With commit 5fbc9a6 the top was laid out again from its floorplan. Global
route left 7 tracks of overflow (limit 8) and detailed routing none, and
the ECO stage read setup +10.1 ps and hold +5.2 ps. The routed top holds
4,542 hold buffers: 3,148 from the tree stage, 1,231 from global route
and 163 from the ECO stage. The top's whole sign-off run with
``--record`` read:

::

    FAIL  electrical   16 of 19 items passed, 1469 s
            fail slew/func/SS: 1 pins over; worst u_regs.pic_ready[3]$_DFF_P_/D 0.3215 ns (at most 0.32)
    PASS  slack        72 of 72 items passed, 1469 s
    PASS  drc          3 of 3 items passed, 3910 s
    SIGNOFF FAIL fgs_top (not signed off): 26 passed; failed: electrical; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================  ==================
Figure                             Run 023             Run 026
=================================  ==================  ==================
setup, func, SS                    +5.8 ps             +19.7 ps
hold, func, FF                     +3.5 ps             +5.1 ps
static IR drop, VDD / VSS          1.36% / 1.80%       1.36% / 1.80%
power at sign-off's workload       431.4 mW            430.9 mW
placed cells                       19,138              19,217
hold buffers                       4,630               4,542
mutants, all / control             29 of 30 / 20 of    30 of 30 / 20 of
                                   20                  20
=================================  ==================  ==================

The slew check failed on one register input by 1.5 ps, where the routed
stage read no pin over the limit. Global route's design repair keeps its
5% margin against the global routes' estimate, and no later stage repairs
slew: the ECO stage repairs timing alone. Whether the ECO stage's own
changes reached this net was not traced. A slew repair with margin in the
ECO stage, then the top's sign-off and checks again, were not run in this
session. ``equiv`` and ``rtl`` stand open on the 48
latched partition scan inputs, as in every run since run 017.

4 Project checks
================

In the same build, after the top's sign-off:

::

    scan check fgs_grain: PASS, 16 chains, 0 failures
    scan check fgs_top: PASS, 68 chains, 0 failures
    xreset check fgs_grain: PASS, 30 controls known for 200 cycles
    xreset check fgs_top: PASS, 21 controls known for 200 cycles
    xport check fgs_top: PASS, 30 X windows, 6 at the take edge, 33 unknown first stages settled

The flat timing read, against the top's own final report:

::

    func     slow   setup      5.9 (flow     12.3,    -6.4)  hold     20.3 (flow     16.6,    +3.7)  0 ends
    func     fast   setup    164.9 (flow    172.7,    -7.8)  hold      9.2 (flow      5.2,    +4.0)  0 ends
    shift    slow   setup    654.2 (flow    654.2,    +0.0)  hold     14.1 (flow     11.1,    +3.0)  0 ends
    shift    fast   setup    689.4 (flow    689.4,    +0.0)  hold      9.2 (flow     10.1,    -0.9)  0 ends

In shift at FF the session credited 112 port delays across the test clock
muxes (27.8 to 47.7 ps). The capture sessions, the targets check, the
two-level IR check and the hand-off views had not finished when the
session ended, and no result of them stands for these layouts. No release
run (``RELEASE=1``) was made.
