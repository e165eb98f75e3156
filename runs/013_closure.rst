.. ==========================================================================
.. 013_closure.rst - port hold credit, test-mode runs and closure
.. ==========================================================================

==================================================
Run 013: port hold credit, test-mode runs, closure
==================================================

1 Run
=====

Both levels were built from an empty build folder on 4 threads: synthesis,
the partition's layout, its whole sign-off run, the top's layout and its
whole sign-off run, both with ``--record``, and then every project check.
The partition's layout is that of run 012 (its final DEF is equal byte for
byte), and its run gave SIGNOFF PASS. The top was laid out twice: first
with the port hold credit of section 2.1, then once more with the ECO
stage's setup margin of section 2.1, from which its whole run was made.
Each step ran on its own, not as one ``make signoff``. The commit of each
step is given in section 7.

2 Setup at the top's port registers
===================================

2.1 Cause and fix
-----------------

In run 012 the top missed setup at sign-off by 22.8 ps on 50 endpoints,
all control registers of the edge slices::

    fail setup/func/SS: -0.022751 ns (at least 0), pix_out1_ready to
         u_edge1.u_out.read_select[3]$_DFF_P_/D; 50 of 7902 endpoints miss

Each of these paths started at a pin with a 333 ps input budget and went
through one or two gates into its register. Besides the logic, each held
40 to 90 ps of hold buffers. In shift and capture the port budgets count
from a reference register on the same test clock phase as the capture
register, so both clock paths share the divider, the repeaters and the
core's clock multiplexer, 350 to 620 ps at the slow corner. Sign-off's
timer removes the pessimism of that shared part at the pin that defines the
generated clock (50.9 ps in shift at FF, exactly the spread at
``u_testclk.u_mux_core.u_mux``). The layout tool's timer removes none on
hold paths from and to ports with a reference register, so its hold repair
padded these paths for a miss that sign-off does not see, and setup then
failed. A registered-ready queue, as first supposed, was not needed: the
paths' logic fits the budget once the padding is gone.

The layout stages now give each such port's early delay the credit that
sign-off's timer gives (floorplan description, section 6.3), in the top
alone. The credit is 57.8 ps in shift and capture on 397 input and 352
output ports. 162 ports whose registers cannot all be traced below the
multiplexer keep their delay. The constraints are unchanged.

With the credit the flow read +1.6 ps after the ECO stage, and sign-off's
slack check read -2.7 ps on one endpoint::

    fail setup/func/SS: -0.002684 ns (at least 0), pix_in3_data[75] to
         u_edge3.u_in.entry0_row[75]$_DFFE_PP_/D; 1 of 7902 endpoints miss

Sign-off picks each port's reference register, the one nearest the mean
clock arrival, with one corner loaded (``u_regs.access_rdata[16]`` at SS),
and the flow with both corners loaded, so the two counted this budget from
different registers. The top's ECO stage now repairs setup to a 10 ps
margin, which covers that difference.

2.2 Results
-----------

The figures of the top before and after are listed below, in ps at the slow
corner, with hold the worst over the modes and corners.

================================  ============  ============
Figure                            Run 012       Run 013
================================  ============  ============
sign-off setup, func, SS          -22.8         +8.3
sign-off hold, worst              +11.0         +9.5
flow setup, tree stage repaired   -24.4         -17.8
flow setup, global route          -55.7         +14.2
flow setup, routed                -57.1         -12.0
flow setup, after ECO             -28.1         +10.2
flow hold, after ECO              +4.4          +6.8
hold buffers, tree stage          4,790         4,300
hold buffers, global route        n/a           2,912
ECO buffers                       625           878
placed cells                      22,411        22,083
================================  ============  ============

2.3 Hold buffers of the tree stage
----------------------------------

The tree stage still takes 4,300 hold buffers, mostly on paths from the
top into the partitions in the test modes. ``make clock-arrivals`` reads
the phases' latencies on the routed top, listed below for capture at the
slow corner in ps (shift reads the same).

=========  =================  ==================  ===============================
Phase      Up to its mux      At its sinks        Earliest and latest sink
=========  =================  ==================  ===============================
scan_clk0  620 to 811         859 to 1,256        ``u_grain0/clk``, a top register
scan_clk1  687 to 794         815 to 940          ``u_grain1/clk``
scan_clk2  681 to 786         805 to 928          ``u_grain2/clk``
scan_clk3  640 to 737         807 to 928          ``u_grain3/clk``
=========  =================  ==================  ===============================

The tree stage brings the phases to the clock multiplexers at once, and
below each partition's multiplexer it aims the partition's pin, in the
functional mode, at the core's mean register arrival less the partition's
own insertion (265 ps, flow settings of the top). The table gives early
figures at the low ends and late ones at the high ends. The partition's
Liberty view shows its registers' own clock delay as a hold time of 143 to
147 ps at its data pins. In capture the worst path into each partition
needs about 170 ps of hold delay::

    u_edge0.u_in_stage.row[25] to u_grain0/pix_in_data[25]: launch clock
    953.3 ps, capture clock 984.9 ps at the partition's pin less 17.4 ps of
    pessimism removal, 147.3 ps of library hold time, two hold buffers,
    slack +6.0 ps

The launch and capture clocks part at the phase's root buffer, about
500 ps from the clock pin, and the 5% derates on the two unshared branches
alone cost about 50 ps. A trial on a copy of the placed top aimed each
partition's pin at the mean arrival of the 287 top registers that drive
its inputs instead of the core's mean. At the tree stage those registers
arrive at 706 to 716 ps, the core's mean being 706 ps, so the targets
hardly moved, and the stage still took 4,225 hold buffers (setup -51.9 ps
after repair, against -17.8 ps). The trial was not kept. The hold need
therefore does not come from where the feeding registers stand in the
core's tree, and it was not traced further in this run, so this part of
the closure stays open.

Correction, from run 014 (its record, section 3): counted by the paths
that they serve, the tree stage's buffers stand mostly on the partitions'
outputs into the top's registers and on the partitions' chain ports, not
on the top's paths into the partitions, which need almost none.

3 Static drop
=============

3.1 Figures
-----------

The shares of the static drop budget are 1.95% at the top and 0.45% in the
partition. The partition's run read 0.35% (VDD) and 0.37% (VSS). The top's
run is given in section 6.

3.2 Where the drop is lost
--------------------------

The top's worst drop lies at ``u_grain1``, where the partitions draw most
of the block's current. ``make ir-layers`` repeats the top's analysis of
the two-level check (its shift case, which carries the partitions' power,
49.9 mW in all) with one layer of the path from the bumps down to the
partitions' M6 pins at a negligible resistance at a time. The drop that
each layer removes is listed below, for VDD (0.892 mV in that case) and
VSS (0.750 mV), with its share and the same share of the 13.1 mV that
sign-off read at 427 mW in run 012.

=====  ============  ==========  =========  ============  ==========
Layer  VDD (mV)      VDD share   of 13 mV   VSS (mV)      VSS share
=====  ============  ==========  =========  ============  ==========
M9     0.239         27%         3.5        0.135         18%
V8     0.028         3%          0.4        0.029         4%
M8     0.276         31%         4.1        0.176         23%
V7     0.010         1%          0.1        0.008         1%
M7     0.200         22%         2.9        0.123         16%
V6     0.005         1%          0.1        0.007         1%
=====  ============  ==========  =========  ============  ==========

Together the three strap layers lose 80% of the VDD drop (57% of VSS) and
the vias between them 5% (6%). The rest (15% and 37%) lies below M7, in the
top's own rails and the partitions' pin straps as the top sees them. The shares come from
a lighter load whose current the partitions draw evenly over their pins,
so they are an estimate of the split at sign-off's load. The loss is
spread over the three meshes rather than gathered at one via, so a lower
drop needs wider or denser M7 to M9 straps over the partitions, not more
cuts. The ECO stage of run 013 added 878 buffers and changed no strap.

3.3 Feed points
---------------

The top's sign-off configuration carries the feed points that the power
stage writes. CI now compares the two (``make power-sources-check``) after
the top's layout, and the comparison was seen to fail on a copy of the
configuration with its first VDD point moved by 5 um.

4 Test-mode runs
================

The interface specification now has a section on test mode (section 7),
which states which registers each phase clocks, which clocks must run or
stop, what the resets do, which outputs toggle in shift (every pixel and
register output, and ``scan_out``) and the state after test mode.

Up to run 012 the top bench's ``testclk`` run expected every pixel and
register output to stay low and known in test mode. That expectation was
wrong, because the outputs follow the data that the chains shift, and it
failed in the four-state simulator on the RTL and on the routed netlist.
The run now checks the outputs only after test mode and both resets.

On the routed netlist the run then failed on an assertion inside a
partition::

    fail final/test=testclk: %Error: grain_gen_fetch.v:96: Assertion failed in
         fgs_top_tb.dut.u_u_grain1.u_gen.u_fetch: grain_gen_fetch: table answer
         without a request

The partition's inputs come from top registers that the chains had loaded.
The design's assertions describe functional operation, so the run turns
them off while it shifts the chains and on again after both resets. The
run also gained a capture drain with ``scan_en`` low, in which every pipe
must empty at the phase rate. The results are listed below.

=============================  ====================  ====================
Run                            Run 012               Run 013
=============================  ====================  ====================
testclk, four-state RTL        fail (unknown ready)  pass
testclk, RTL, two-state        pass                  pass
testclk, routed netlist        fail (test-mode       pass (24 of 25
                               outputs)              items, the 25th the
                                                     open-items row)
=============================  ====================  ====================

5 Flat hold at the pixel outputs
================================

In run 012 the flat timing missed hold at the pixel outputs in shift and
capture by 95.2 ps (slow) and 24.0 ps (fast) on 349 endpoints. The
arrivals showed that the flat script counted the budgets from another
register: with the partitions expanded, the SDC's mean arrival took in the
partitions' registers, later than the top's own, and moved every port's
reference. A first session of each mode and corner now reads the top with
the partitions as their views, as sign-off does, and writes the port delays
that the SDC sets there, and the flat session uses them, with the same
port hold credit as the layout. The verification description states the
reference (section 7.1). The check was seen to fail on a port delay file
with one added line that names no port.

The flat figures are listed below in ps, beside the top's own final report.

========  ======  ===========  ===========  ===========  ===========
Mode      Corner  Setup flat   Setup flow   Hold flat    Hold flow
========  ======  ===========  ===========  ===========  ===========
func      slow    +10.2        +10.3        +26.8        +29.9
func      fast    +177.6       +179.0       +8.9         +9.7
shift     slow    +706.1       +706.1       +6.3         +6.0
shift     fast    +724.4       +724.4       +8.9         +9.7
capture   slow    +706.1       +706.1       +6.3         +6.0
capture   fast    +724.4       +724.4       +8.3         +8.1
========  ======  ===========  ===========  ===========  ===========

Flat and flow figures agree within 3.1 ps. Run 012 read -95.2 ps of hold
in shift at the slow corner and -22.1 ps of setup in func.

6 Sign-off
==========

The partition's whole run (49 minutes on 4 cores) gave SIGNOFF PASS with
setup +3.0 ps and hold +3.9 ps, the figures recorded for run 010, and a
static drop of 0.35% (VDD) and 0.37% (VSS) against its 0.45% share. The
top's whole run (120 minutes on 4 cores, with ``--record``) gave SIGNOFF
PASS on all 29 checks that apply. Its report lines for the items that run
012 failed are::

    pass setup/func/SS: 0.008335 ns (at least 0), pix_in2_data[60] to
         u_edge2.u_in.entry0_row[60]$_DFFE_PP_/D
    pass hold/capture/SS: 0.025032 ns (at least 0),
         u_edge3.u_in_stage.row[69]$_DFFE_PP_/QN to u_grain3/pix_in_data[69]
    pass drop/VDD: 1.8723 % (at most 1.95), 13.1 mV at u_grain1 (341.928, 178.557)
    pass drop/VSS: 1.8154 % (at most 1.95), 12.7 mV at u_grain1 (341.928, 178.173)
    pass final/test=testclk: passes from seed1, seed2, seed3, ones
    pass goals die_area_um2: 2.359e+05 (at most 2.3591e+05)
    SIGNOFF PASS fgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst hold is +9.5 ps (func and shift at FF, inside the
parameter table's copy registers). The mutant draw, coverage, equivalence,
crossings, LVS and DRC pass as before. The partition's outline goal
(35,154 um2 against 35,160) and the top's (235,902 um2 against 235,910)
pass. The project's own checks pass on the same layouts: both route
checks, scan shift (chains of 741 and 742 flops in the partition, 833 and
834 at the top), the four-state reset check, flat timing (section 5), the
targets check (80 measures in the partition, 72 at the top), the
two-level IR check (1.44% and 1.48% of 3% at 1.25 times the full load) and
the hand-off views.

7 Steps and commits
===================

The steps and the commits at which they ran are listed below. Each step
ran from the build folder that the one before it left, which was empty at
the first. The layouts were not built again after the last layout step:
from commit 88c9cea a fresh clone ran CI from an empty folder (24 steps,
all passed) and built final DEFs equal byte for byte to those signed off.

=================================================  ==========  ============================
Step                                               Commit      Result
=================================================  ==========  ============================
synthesis, partition layout (``flow-route``)       388c5cb     +0.9 ps setup, 0 violations
partition's whole sign-off, ``--record``           388c5cb     SIGNOFF PASS
top layout with the port hold credit               388c5cb     +1.6 ps after the ECO stage
top's slack, electrical and clocks (``--only``)    388c5cb     setup -2.7 ps, one endpoint
top layout with the ECO margin                     adb01f8     +10.2 ps after the ECO stage
top's gate-level runs, slack (``--only``, copy)    9e6d950     pass
top's whole sign-off, ``--record``                 df72b96     SIGNOFF PASS
route, scan, reset, flat timing, targets checks    df72b96     pass
two-level IR check, hand-off views                 22ec2cf     pass
=================================================  ==========  ============================

No file that the partition's sign-off reads changed between 388c5cb and
df72b96. The steps did not run as one ``make signoff`` at one commit, so
the clean run that the closure asks for is still to be made. The tree
stage's hold buffers (section 2.3) remain open.
