.. ==========================================================================
.. 020_clean_signoff.rst - one make signoff from a clean checkout, release
..                         1.1, against release 1.0
.. ==========================================================================

==============================================
Run 020: clean sign-off run, release 1.1
==============================================

1 Run
=====

A fresh clone of commit 4e72d09, with an empty build folder and the lock
beside it, ran ``make signoff SIGNOFF_THREADS=8 PNR_THREADS=4``:
synthesis and layout of the partition, its whole sign-off run with
``--record``, synthesis and layout of the top, its whole sign-off run with
``--record``, then every project check and the hand-off views, as one
command. The times come from the files that each step wrote. The command
ended with ``signoff: 0 of 11 steps failed``. The commits after 4e72d09
change documents only.

=====================================  ==============  ==========
Step                                   Started         Minutes
=====================================  ==============  ==========
partition synthesis and layout         04:16           8
partition's whole sign-off             04:24           28
top synthesis and layout               04:52           12
top's whole sign-off                   05:04           79
project checks and hand-off views      06:23           37
=====================================  ==============  ==========

The final DEFs equal those of the runs they came from byte for byte: the
partition's that of run 016 (MD5 prefix b33612784b05) and the top's that of
run 019 (7bf011e0a171). A CI run from a fresh clone of c0b93e8 built the
same top.

2 Sign-off
==========

The partition's run gave SIGNOFF PASS on its 28 checks that apply, with
the figures of run 016, which it recorded again unchanged. The top's gave
SIGNOFF OPEN: 27 checks passed, and ``equiv`` and ``rtl`` stand open on
their ``macros`` item, the 48 partition scan inputs behind the lockup
latches (signoff/pending, a limit of the command). It recorded its new
figures in runs/signoff.csv. The report lines of the main items::

    pass setup/func/SS: 0.003678 ns (at least 0), pix_in3_valid to
         u_edge3.u_in.single$_DFF_P_/D
    pass hold/func/FF: 0.007257 ns (at least 0), u_bounds.staging[7]$_DFF_P_/QN
         to u_bounds.u_bounds_ram.u_ram/wd_in[7]
    pass hold/capture/SS: 0.022635 ns (at least 0),
         u_bounds.copy_data[0]$_DFF_P_/QN to u_gauss.g_staging[1].word[30]$_DFF_P_/SI
    pass drop/VDD: 1.361 % (at most 1.95), 9.53 mV at u_grain2 (415.368, 167.757)
    pass drop/VSS: 1.8073 % (at most 1.95), 12.7 mV at u_grain3 (566.568, 167.373)
    pass goals die_area_um2: 2.0439e+05 (at most 2.08e+05)
    pass goals bench_pipe_msps: 10801 (at least 10800)
    pass goals bench_max_block_latency_cycles: 28 (at most 28)
    pass lvs opens: 0 of 19109 nets open; shorts: 0 shorts
    pass levels fgs_grain: build/signoff/fgs_grain/report.json says PASS
    open equiv macros, open rtl macros: 48 of 1434 macro inputs differ,
         u_grain3/scan_in[0] and 47 more
    SIGNOFF OPEN fgs_top (not signed off): 27 passed; open: equiv, rtl;
         not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's drc ran its deck on 410 of the top's 2,048 windows, as its note
says, and passed. Its power at the workload is 432.2 mW at TT.

3 Against release 1.0
=====================

The figures below set release 1.1 (this run) against release 1.0 (run
014), both from a clean checkout.

================================  ================  ================
Figure                            Release 1.0       Release 1.1
================================  ================  ================
die (um2)                         235,902           204,391
partition outline (um)            129.168 x 272.16  141.264 x 248.40
top cells, routed                 22,083            17,890
hold buffers in the routed top    8,095             3,865
partition setup / hold at         +3.0 / +3.9 ps    +4.2 / +8.5 ps
sign-off
top setup / hold at sign-off      +8.3 / +9.5 ps    +3.7 / +7.3 ps
top drop VDD / VSS at sign-off    1.87% / 1.82%     1.36% / 1.81%
two-level drop at 1.25 times      1.15% / 1.23%     1.42% / 1.47%
the full load (own check)
top power at the workload, TT     426.8 mW          432.2 mW
top wire length                   476,111 um        451,351 um
top verdict                       SIGNOFF PASS      SIGNOFF OPEN (equiv,
                                                    rtl)
================================  ================  ================

The top's setup and hold slacks are smaller than 1.0's by 4.6 and 2.2 ps,
within the same uncertainties, derates and port budgets: the smaller
outline carries the same logic, and the ECO stage now pads hold misses
alone.

4 Project checks
================

Every project check passed in the same command: scan shift through all 68
chains (741 or 742 flops in each partition chain, 833 or 834 at the top),
the four-state reset check of both levels, flat timing in every mode and
corner (setup +2.6 ps and hold +23.7 ps in func at SS, hold +6.2 ps at FF,
+7.5 ps in shift and capture at SS), the targets check (81 measures in the
partition, 83 at the top, the hold count listed as a miss), the two-level
IR check (1.418% of VDD and 1.467% of VSS against 3% at 1.25 times the
full load) and the hand-off views in build/handoff/.

5 Release runs
==============

In the same checkout, ``make signoff-grain RELEASE=1`` ran the partition's
whole sign-off again under the release bars on 8 cores, after the top's
sign-off run had ended and while the project checks still ran; those read
no sign-off output. It passed in about 29 minutes::

    PASS  mutants      2 of 2 items passed, 1628 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fgs_grain: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its mutant check passed its bar with four surviving mutants noted (3, 10,
29 and 93: a bit of the fetch hold counter, the clock gate's clock pin,
the pattern write enable stuck at 1, and the offset band's advance stuck at
0). The benches stand in the lock as at release 1.0, so these stay listed
as weaknesses of the benches here and are not mended in this release.

``make signoff-top RELEASE=1`` then ran the top's whole sign-off under
the release bars on 8 cores, in about 76 minutes. The release bars fail
any open item, and the top keeps two (``equiv`` and ``rtl``, above); every
other check passed, the record's 20 figures among them::

    PASS  drc          3 of 3 items passed, 4235 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fgs_top (not signed off): 28 passed; failed: equiv, rtl;
         not applicable: frozen, antenna, rebuilt, faults

Release 1.1 therefore has a partition that passes its release run and a
top that fails its release run on the two items that signoff/pending gives
as a limit of the command.


