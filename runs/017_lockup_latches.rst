.. ==========================================================================
.. 017_lockup_latches.rst - top with lockup latches, first whole sign-off
.. ==========================================================================

=========================================================
Run 017: top with lockup latches, first whole sign-off
=========================================================

1 Change
========

The stitch puts a low-transparent latch (``DLLx1_ASAP7_75t_R``) on the
chain's own phase in front of each of the 48 chain inputs of partitions 1
to 3, and the tree stage hangs the latches' clocks on their phase's mux
through one buffer, ahead of the branch's delay buffers. The chain ports'
budgets count from the phase's mean arrival at the latches, the top's
registers on that phase. With the mux output as the reference, as in
release 1.0, sign-off's port check read the budgets of all 96 ports of
phases 1 to 3 as [-0.077, 3.923] ns against the locked [0, 4] ns. The top
was laid out on the outline of run 016, with the hold repair of run 015.

2 Results
=========

The top's figures after the ECO stage are listed below, against run 016
(no latches) and release 1.0.

================================  ===========  ===========  ===========
Figure                            Run 014      Run 016      Run 017
================================  ===========  ===========  ===========
hold buffers, tree stage          4,301        3,859        3,090
hold buffers, global route        2,919        213          365
hold buffers in the routed top    8,095        about 5,270  4,529
setup, ECO stage, SS (ps)         +10.2        +14.8        +4.2
hold, ECO stage, FF (ps)          +6.8         +8.3         +9.9
placed cells                      22,083       19,735       18,592
router violations                 0            0            0
================================  ===========  ===========  ===========

The hold buffers of the routed top stand on these paths, by the targets
check's classes: 1,667 on other top paths, 1,360 on the partitions'
outputs into the top, 695 around the register port, 619 on the pixel
inputs, 185 on the chain ports and 3 into the partitions. The chain ports
took 1,276 in run 015. The scan shift simulation shifted all 68 chains,
and the targets check passed with the hold count listed as a miss.

3 Sign-off
==========

A whole sign-off run of this layout, with the partition's passing run of
run 016 beside it, took 86 minutes on 6 cores and passed 23 checks, among
them drc, lvs, levels, the goals (die 204,391 um2, 10,801 Msamples/s a
pipe, 28 cycles) and ir (1.36% on VDD and 1.81% on VSS against 1.95%). Its
``record`` check failed on the figures that the outline moved (die area
235,900 recorded, 204,391 now), and the items below failed::

    fail setup/func/SS: -0.007986 ns (at least 0), pix_out2_ready to
         u_edge2.u_out.single$_DFF_P_/D; 19 of 7950 endpoints miss
    pass hold/func/FF: 0.00967 ns (at least 0)
    pass hold/capture/SS: 0.028283 ns (at least 0)
    fail port_buffers 1 ports meet logic with no buffer or pad between: rst_n
    fail macros: 48 of 1434 macro inputs differ from the synthesised netlist:
         u_grain3/scan_in[0], ...
    fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[63]
         (asynchronous) to scan_lockup_63 (clk)

Setup. The ECO stage read the path at +4.2 ps. Its reference register,
which the layout picks with both corners loaded, reaches the slow corner
at 679.4 ps, where sign-off's, picked with the slow corner alone, reaches
it at 703.8 ps. The edge slices' control registers are clocked 50 to
110 ps ahead of either, and their input paths carry tree-stage hold
buffers that the routed arrivals no longer need (hold slack 40 ps at FF
through them). Section 4 lists what was tried.

Port buffer. ``rst_n``'s first load after global placement was a repair
buffer, which ``buffer_ports`` took for the port's own, and the later
repair removed it. The placement stage now runs ``buffer_ports -inputs``
again after its repairs (run 018).

Crossings. The chain inputs' static crossing entry named the partitions'
scan inputs. A second entry now names the latches, with the same reason.

Macro inputs. Sign-off compares the partitions' 48 scan inputs behind the
latches with the RTL's wires from the ports. Held open under
``[[inserted]]`` (``scan_lockup_*/CLK`` and ``DLLx1_ASAP7_75t_R/CLK`` at
0), they stayed unmatched, and ``[[inserted]]`` ports take only ports.
These two items stand in signoff/pending as the command's limit. The
project's equivalence proof passes the latches as wires after checking
that each reaches exactly one partition scan input, and the scan shift
simulation shows that they shift.

4 Trials on this layout
=======================

Each trial below reran the ECO stage alone on a copy of the routed
database, and is judged by the stage's own report.

=============================================  ==========  =======  =======
Trial                                          ECO         Setup    Hold
                                               buffers     SS (ps)  FF (ps)
=============================================  ==========  =======  =======
as run, default padding to 5 ps                753         +4.2     +9.9
misses alone, to 10 ps                         210         +4.4     +7.1
the same, with buffer removal in setup repair  210         +4.4     +7.1
misses alone to 10 ps, hold buffers taken off  98          +6.3     +4.5
paths under the setup margin first
the same, setup margin 25 ps                   67          +2.9     +7.2
=============================================  ==========  =======  =======

A further trial gave the stages a second maximum input delay from the
register that sign-off takes at the slow corner. The whole top then read
setup at -12.2 ps after the tree stage and -10.7 ps after global route,
on the same control registers, and global route left six tracks of
overflow against four allowed. None of these was kept. The control
registers' early clock is the cause to take on next.
