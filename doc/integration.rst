.. ==========================================================================
.. integration.rst - integration notes of fgs_top for the chip
.. ==========================================================================

==============================
Midzor-FGS integration notes
==============================

1 Design
========

``fgs_top`` is a hard macro that adds H.274 film grain to the four decode
pipes of the video decoder. It is built in ASAP7 for 1.35 GHz and holds four
instances of the partition ``fgs_grain`` (one per pipe), the register port,
the shared tables, the pixel slices, the test clock divider and the reset
synchronizers. The function, ports and registers are given in the
specification and the interface specification.

This describes release 1.2: both levels are laid out on the outline of
section 2 and were rebuilt and taken through sign-off from a clean
checkout in run 022, and the top's routed database then went through the
ECO stage and sign-off again in run 023. The partition is signed off; the
top's sign-off stands open on one item of each of its equivalence checks,
a limit of the command (section 11).
Release 1.0, commit c386c4a, is the last release with both levels signed
off, and its figures are in the record of run 014. Every figure below names
the run that gave it (run records in runs/), and the open items are listed in section 11.

2 Outline
=========

The die is a 2:1 rectangle with its long side on the pixel edge (south).
Its height is the partition's height plus the two strips and margins of the
top, and its width is twice the height. The figures are listed below.

==========================  ====================  ===============================================
Item                        Value                 Derivation
==========================  ====================  ===============================================
partition die               141.264 x 248.40 um   Midzor-FGS floorplan, section 2.1
die height                  319.68 um             2 x 2.16 margin + 41.04 south strip + 248.40
                                                  partition + 25.92 north strip
die width                   639.36 um             2 x 319.68
die area, top               204,391 um2           limit 235,910 um2, aim 208,000 um2 (run 016)
die area, partition         35,090 um2            limit 35,160 um2 (run 016)
==========================  ====================  ===============================================

Release 1.0 had a die of 686.88 x 343.44 um (235,902 um2), with a
partition of 129.168 x 272.16 um.

The width is a multiple of 0.432 um and the height of 2.16 um, the steps on
which the kit's site, rows and M4 and M5 tracks all repeat. Placed on these
steps, the block keeps its pins on the chip's M5 tracks. The outline rests
on the size of the kit's fakeram abstracts (section 10.2).

3 Pins and layers
=================

Signals use M1 to M6 inside the partitions and up to M7 at the top. M8 and
M9 carry power alone. The chip routes no signal over the block. All 918
signal pins are 0.024 x 0.300 um rectangles on M5 at the die's edge, on M5
tracks. Their sides are listed below, west to east along each edge.

=====  ==================================================================  ==============
Edge   Pins in order                                                       x (um)
=====  ==================================================================  ==============
south  input half (348 pins): valid, ready, sop, eos, eop and comp of      12.1 to 314.7
       ``pix_in0`` to ``pix_in3``, then samples 0 to 7, each as pipes 0
       to 3 with bits least significant first
south  output half (348 pins): samples 0 to 7, each as pipes 0 to 3 with   324.6 to 627.3
       bits least significant first, then the control of ``pix_out0`` to
       ``pix_out3``
north  ``reg_*``, ``test_clk``, ``test_mode``, ``scan_en``,                west column
       ``scan_in[67:64]``, ``scan_out[67:64]``
north  ``clk``, ``rst_n``                                                  centre
north  ``scan_in`` and ``scan_out`` 16k to 16k+15, above partition k       over partition
=====  ==================================================================  ==============

The pixel order is that of the decoder fabric. The place of every pin is
given in ``fgs_top.pin_order.txt`` (section 9).

4 Power
=======

4.1 Bumps and grid
------------------

VDD and VSS bumps alternate on a 50 um checkerboard centred on the die,
13 columns by 7 rows, 46 VDD and 45 VSS bumps, with 16 um pads. The bump
of column i and row j stands at (19.68 + 50 i, 9.84 + 50 j) um and is VDD
where i + j is even. No point of the core lies more than 60.3 um from a
bump of either net. The power stage writes the list as ``bumps.txt`` in
the top's build folder. Each bump lands on the M9 straps of its net under
its pad. The top's mesh is listed below, in micrometres.

=====  ==========  ========  ========  =======  ===================================
Layer  Direction   Width     Spacing   Pitch    Use
=====  ==========  ========  ========  =======  ===================================
M7     vertical    0.544     0.448     5.376    mesh, feeds of the partitions' M6
M8     horizontal  1.600     1.100     5.4      mesh, power alone
M9     vertical    1.600     1.100     5.4      mesh, bumps, power alone
=====  ==========  ========  ========  =======  ===================================

The top's abstract shows its M8 and M9 straps as supply pins.

4.2 Static IR drop
------------------

The limit is 3% of the supply per rail at 1.25 times the heavier of two
loads (full-load functional, and shift at 50% flop toggle), which is 2.4% at
the load itself. The levels' drops add, and the budget is shared as listed
below, in percent of 0.70 V.

=========  ========  ==========================================  ==================
Level      Budget    Path                                        Measured VDD / VSS
=========  ========  ==========================================  ==================
fgs_top    1.95%     bumps to the partitions' M6 straps          1.36% / 1.80%
fgs_grain  0.45%     M6 straps to the cells                      0.38% / 0.33%
total      2.4%      at the heavier load (3.0% at 1.25 times)    see below
=========  ========  ==========================================  ==================

The level figures are sign-off's (runs 022 and 023), at its
workload power, with every SRAM counted as accessed in every cycle and the
specification's 4 mW added to the fakeram's own Liberty power. The
two-level figure comes from the project's check on the layouts of run 023,
which takes both levels at the specification's full load and adds the
drops along one supply path: 1.124% (VDD) and 1.147% (VSS) at the load,
and 1.405% and 1.433% at 1.25 times (verification description, section 9).
The budgets count from the bumps, so the drop of the package and of the
chip's own bump connections comes on top of them.

5 Clocks
========

The clocks are listed below. Every clock has 22 ps of setup and 8 ps of
hold uncertainty in the constraints.

===========  ========  ==========  ==============================================  ============
Clock        Pin       Period      Relation                                        Modes
===========  ========  ==========  ==============================================  ============
clk          clk       740.7 ps    asynchronous to reg_clk                         func
reg_clk      reg_clk   5 ns        at most 200 MHz, with any phase and frequency   func
                                   relation to clk, crossings synchronized inside
test_clk     test_clk  2.5 ns      used in test mode alone, idle in func           shift,
                                                                                   capture
scan_clk0-3  internal  10 ns       divided from test_clk, a quarter period apart   shift,
                                   in shift and aligned in capture                 capture
===========  ========  ==========  ==============================================  ============

The clock tree of ``clk`` reaches the registers, the partitions' included,
212.4 to 702.9 ps after the pin at the slow corner and 127.3 to 439.3 ps at
the fast corner (targets check, run 023), against 551.4 to 685.1 ps and
326.3 to 415.1 ps at release 1.0. The lockup latches hang on their
phase's mux, ahead of the partitions' branches. The Liberty views carry these
delays in their arcs. In test mode ``clk`` and ``reg_clk`` reach no
register (section 7).

6 Resets
========

Both resets assert asynchronously in their own domains and release through
two-stage synchronizers inside the block, so the chip may release them at
any time of its clocks. The register port sees ``rst_n`` through a
synchronizer on ``reg_clk`` for its assertion as well, so ``rst_n`` may also
assert at any time of ``reg_clk`` (interface specification, section 6). The
resets are listed below.

=========  ======  =================  ================================================
Reset      Level   Minimum low time   Domain
=========  ======  =================  ================================================
rst_n      low     16 clk cycles and  core domain and the four partitions
                   2 reg_clk cycles
reg_rst_n  low     4 reg_clk cycles   register port handshake
=========  ======  =================  ================================================

Either reset may be applied alone, and the effect of each is given in the
interface specification, section 6. While ``test_mode`` is high neither has
an effect, and after test mode both must be applied (interface
specification, section 7.3).

7 Test mode and scan
====================

The chip's test control must drive ``test_mode``, ``scan_en``, ``test_clk``
and the 68 ``scan_in`` pins, read the 68 ``scan_out`` pins, and be able to
stop ``clk`` and ``reg_clk`` low. ``test_mode`` stays high for the whole
test, ``scan_en`` changes only while ``test_clk`` is stopped, and capture
runs with the four phases aligned. The clocks, resets, entry and exit
sequences and the edge counts of shift and capture are given in the
interface specification, section 7.

The chains are listed below, with the lengths of run 023.

=====================  ============  =========  ====================  ======
Chains                 Level         Phase      Flops per chain       Limit
=====================  ============  =========  ====================  ======
0-15                   u_grain0      scan_clk0  741 or 742            1,200
16-31                  u_grain1      scan_clk1  741 or 742            1,200
32-47                  u_grain2      scan_clk2  741 or 742            1,200
48-63                  u_grain3      scan_clk3  741 or 742            1,200
64-67                  fgs_top       scan_clk0  848 or 849            1,200
=====================  ============  =========  ====================  ======

A load takes as many shifts as the longest chain holds flops, 849 shifts
or 8.49 us at 100 MHz. Chain c enters at ``scan_in[c]`` and leaves at
``scan_out[c]``. Chains 16 to 63 enter their partitions through a lockup
latch on the chain's own phase, which adds no shift. The flops of each
chain, in shift order, and its latch are in ``fgs_top.scan_chains.txt``
(section 9).

Every output can toggle in test mode, and ``scan_out`` also follows the
functional state of the chains' last flops in functional mode. The fabric
must ignore the pixel and register outputs until test mode has ended and
both resets have been applied (interface specification, section 7.5). In
capture the pixel and register port inputs are sampled, so they must carry
the values of the test patterns. After test mode the SRAM contents are
undefined, and software must write the Gaussian table and each pipe's NEXT
window again (interface specification, section 7.6).

8 Port budgets
==============

A budget is the time that a port leaves outside the block. It counts from
the clock's edge at the block's register nearest the mean clock arrival,
which the constraints take as reference. An input may arrive up to its
input budget after that edge, and an output arrives at the pin at least
its output budget before the next edge. Every minimum is 0, so an input
may change at the reference edge and an output does not change before
it. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with
a 5 fF load. The budgets of the three modes are listed below.

=========================================  ================  =================================  =======  =======
Ports                                      Mode              Clock and reference                Input    Output
=========================================  ================  =================================  =======  =======
``pix_in<p>_*``, ``pix_out<p>_*``          func              clk, mean arrival                  333 ps   296 ps
``reg_req``, ``reg_write``, ``reg_addr``,  func              reg_clk, mean arrival              2.5 ns   2.5 ns
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``scan_in``, ``scan_out``                  func              clk (outputs also reg_clk)         74 ps    74 ps
``scan_in`` and ``scan_out`` 0-15, 64-67   shift, capture    scan_clk0, mean arrival            4 ns     4 ns
``scan_in`` and ``scan_out`` 16k to        shift, capture    scan_clk<k>, mean arrival at the   4 ns     4 ns
16k+15, k = 1 to 3                                           lockup latches
pixel and register port pins               shift, capture    scan_clk0, mean arrival            4 ns     4 ns
=========================================  ================  =================================  =======  =======

The pixel and register port budgets of functional mode and the scan
budgets of the test modes are the specification's. The others are the
block's own. The chain inputs of phases 1 to 3 pass a lockup latch
beside their partition pin, which closes at the phase's rising edge and
opens at its falling edge. The latches are the block's registers on those
phases, about 625 ps at SS ahead of the partition's registers, so the
inputs may change at the edge itself and must settle within 4 ns. In functional mode the scan ports carry no data and nothing
outside may sample them. Their 74 ps keeps the chain ends off the pixel
budgets, and ``scan_in`` keeps only its hold check there.

The other inputs have no budget. ``test_mode`` is static, and ``scan_en``
is held at 0 in functional mode and at its level in each test mode. The
constraints bound the wire from ``rst_n`` inside the block to two ``clk``
cycles in functional mode and one in the test modes, and from
``reg_rst_n`` to 5 ns, without a hold check.

9 Hand-off views
================

``make handoff`` builds the views of both levels from the routed layouts
into ``build/handoff/<level>/``, for ``fgs_grain`` and ``fgs_top``. A
``README`` there names the generator and the commit of each file. The files
are listed below.

===================================  ======================================================
File                                 Content
===================================  ======================================================
``<level>.gds``                      layout, the top's merged with the partition and the
                                     standard cells
``<level>.lef``                      abstract with pins and obstructions, and for the top
                                     its M8 and M9 supply straps
``<level>_slow.lib``,                timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``<level>_typical.lib``,             and FF (0.77 V, 0 C), each written with one corner
``<level>_fast.lib``                 loaded, from the functional constraints without the
                                     clock port's driving cell
``<level>.v``                        routed netlist with the scan chains
``<level>.spef``                     extracted parasitics of the routed layout. The kit's
                                     extraction rules hold one RC corner, so this file
                                     serves as the minimum and the maximum corner
``<level>_func.sdc``,                constraints of each mode
``<level>_shift.sdc``,
``<level>_capture.sdc``
``<level>.scan_chains.txt``          every chain of the level (all 68 at the top):
                                     number, level, phase clock, ``scan_in`` and
                                     ``scan_out`` pins, length and the flops in shift order
``<level>.pin_order.txt``            one line per pin: edge, layer, position and port
===================================  ======================================================

The views serve the uses listed below.

============================  =========================================================
Use                           Files
============================  =========================================================
chip floorplan and routing    ``fgs_top.lef`` with the kit's technology LEF
chip layout                   ``fgs_top.gds``
chip timing, functional mode  ``fgs_top_<corner>.lib`` as one cell
block timing in every mode    ``fgs_top.v`` and ``fgs_grain.v`` with the kit's Liberty
                              and the fakeram views, both levels' SPEF (the partition's
                              on each ``u_grain<k>``) and ``fgs_top_<mode>.sdc``, or
                              ``fgs_grain_<corner>.lib`` in place of the partition's
                              netlist and SPEF
scan pattern generation       both netlists and ``fgs_top.scan_chains.txt``
gate-level simulation         both netlists with the kit's cell models and SRAM models
============================  =========================================================

The Liberty views describe functional mode alone, so the test modes are
timed from the netlists. The SDC files take their reference registers from
the sign-off command's helper (``/opt/signoff/sdc.tcl``), which they
source. A session that reads them needs that file at that path and
propagated clocks, without which the budgets count from the ideal edge.
The SRAM masters (``fakeram_256x128`` and ``fakeram_256x64``) have no
layout in the kit, so the GDS holds them as empty cells, and the chip's
layout must supply them.

10 Results and estimates
========================

10.1 Results
------------

The results of the whole sign-off runs of release 1.2, both made with
``--record``, are listed below: the partition's from one ``make signoff``
from a clean checkout (run 022), the top's from its routed database after
the ECO stage of run 023.

================================  ==================  ======================  ================================
Figure                            fgs_grain           fgs_top                 Source
================================  ==================  ======================  ================================
setup slack, func, SS             +9.9 ps             +5.8 ps                 sign-off, runs 022 and 023
hold slack, worst mode and        +4.7 ps             +3.5 ps                 sign-off, runs 022 and 023
corner
setup and hold, shift and         met                 met                     sign-off, runs 022 and 023
capture, SS and FF
static IR drop, VDD / VSS         0.38% / 0.33%       1.36% / 1.80%           sign-off, runs 022 and 023
power at sign-off's workload      102.5 mW            431.4 mW                sign-off, runs 022 and 023
placed cells                      54,291              19,138                  runs 022 and 023
router violations                 0                   0                       runs 022 and 023
sign-off verdict                  SIGNOFF PASS        SIGNOFF OPEN, equiv     sign-off, runs 022 and 023
                                                      and rtl (section 11)
================================  ==================  ======================  ================================

10.2 Estimates
--------------

The SRAMs are the kit's fakeram macros, whose Liberty is a single typical
view (0.70 V, 25 C) and which have no layout. The figures listed below rest
on that model and are estimates.

=========================================  ==========================================================
Figure                                     Basis
=========================================  ==========================================================
slack of every path to or from an SRAM     typical view at every corner, derated by 10%
timing views at SS and FF                  the same typical SRAM view inside each partition
outline, SRAM places and partition size    the fakeram abstracts (16.72 x 84.0 um and 16.72 x 42.0 um)
power and static IR drop                   the specification's SRAM figures (4 mW per 256x128 and
                                           2.5 mW for the 256x64 when accessed in every cycle,
                                           0.4 mW idle)
SRAM layout in the GDS                     empty cells
=========================================  ==========================================================

11 Open items
=============

The items listed below are open in release 1.3. The hold buffers and the
latched scan inputs stand in signoff/pending with their figures.

=================================  ==================================================================
Item                               State
=================================  ==================================================================
slew at one top register           u_regs.pic_ready[3]/D reads 321.5 ps at SS at sign-off against
                                   the limit of 320 ps, where the routed stage read none over it
                                   (run 026)
hold buffers of the top            4,542 against an aim of 3,600: 3,148 from the tree stage, 1,231
                                   from global route and 163 from the ECO stage, against release
                                   1.1's 3,865 and release 1.2's 4,630 (run 026)
latched partition scan inputs      sign-off compares the 48 partition scan inputs behind the lockup
                                   latches with the RTL's wires and finds them unmatched, a limit of
                                   the command; the project's equivalence proof passes the latches
                                   as wires, and the scan shift simulation shifts through them
SRAM views                         every SRAM figure is an estimate (section 10.2)
=================================  ==================================================================
