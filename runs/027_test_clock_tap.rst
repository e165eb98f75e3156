.. ==========================================================================
.. 027_test_clock_tap.rst - the register port's test clock on the core's
..                          tree, wire-length bound, top sign-off
.. ==========================================================================

==============================================
Run 027: test clock tap and top sign-off
==============================================

1 Causes traced on run 026's layout
===================================

- Slew: sign-off's extraction keeps a straight run of metal as one
  resistor, where the layout's splits it into 50-ohm pieces. The 256 um
  net into u_regs.pic_ready[3]/D (3.2 kohms in one run) read 321.5 ps at
  SS at sign-off and 210 ps in the layout on the same wires; the layout's
  timer read 321.6 ps with sign-off's parasitics. Global route now buffers
  nets over 200 um at the top (03b3f1b).
- Hold buffers: 922 of the tree stage's 3,148 went into the register port.
  Its test clock came through 18 RVT delay buffers ahead of its mux, which
  scale apart from the LVT tree between the corners, and the paths between
  port and core shared only the clock above the muxes: the layout's timer
  removed 12.4 ps of pessimism on them, sign-off's 54.8 ps (shift, SS).

2 Trials (work builds, top from the tree stage on)
==================================================

=====================================================  ======  ======  ======  ======  ==========
Top                                                    Tree    Global  ECO     Total   ECO setup
                                                               route                   (ps)
=====================================================  ======  ======  ======  ======  ==========
run 026                                                3,148   1,231   163     4,542   +10.1
wire-length bound alone                                3,148   1,190   182     4,520   +11.7
tap deep in the core's tree, SDC unchanged             2,723   1,127   n/a     n/a     -4.7
tap on the core mux's output, layout-only redefinition 2,531   1,109   456     4,096   +1.9
tap deep in the tree, SDCs let scan_clk0 pass (kept)   2,380   1,112   748     4,240   +1.4
=====================================================  ======  ======  ======  ======  ==========

The variant with the SDC unchanged was not counted after its ECO stage (572
ECO buffers in all). Hold buffers are counted as hold instances in each stage's DEF. The kept
variant (ae2721b) is the only one whose constraints give both timers the
same clock paths. Its ECO stage padded 282 buffers into partition 2's and
partition 0's inputs in capture (the test phases at their muxes moved in
routing), which the other variants padded at global route.

3 Sign-off (commit ae2721b, build reused from the trial)
========================================================

The top was laid out again from its floorplan at commit ae2721b with
4 threads and gave the same final DEF as the trial (8a51cf0997a0, GDS
c232f59054a2). The partition's stages ran again and wrote the same final
DEF and GDS as run 026 (7784c2e442e7, 72481d655a14), so its sign-off of
run 026 stands and was not run again. ``make signoff-top`` (``--record``):

::

    PASS  electrical   19 of 19 items passed, 1997 s
    PASS  slack        72 of 72 items passed, 2000 s
    PASS  sdc          31 of 31 items passed, 2525 s
    PASS  drc          3 of 3 items passed, 4291 s
    SIGNOFF OPEN fgs_top (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.2 ps, hold +5.5 ps, 431.0 mW, 25,761 timed ends. The open items
are the standing 'tool:' rows (the 48 latched partition scan inputs).

4 Project checks on these layouts
=================================

::

    scan check fgs_grain: PASS, 16 chains, 0 failures
    scan check fgs_top: PASS, 68 chains, 0 failures
    xreset check fgs_grain / fgs_top: PASS
    xport check fgs_top: PASS
    flat timing: PASS (func, shift, capture at SS and FF)
    targets check fgs_grain: PASS; fgs_top: PASS, 1 group listed as a miss (hold buffers)
    ir total: PASS (VDD 1.396%, VSS 1.381% at 1.25x)
    handoff: FAIL, missing or stale: build/fgs_grain/fgs_grain_typical.lib (older than final.odb)

The hand-off failed on the date rule of the reused build (the partition's
final.odb was written again, with the same content, after its typical
view); it was not run again. The early netlist run was stopped at landing
and ``make equiv`` did not run. No release run was made.
