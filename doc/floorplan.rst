.. ==========================================================================
.. floorplan.rst - floorplan, grid, scan chains and hand-off views of both levels
.. ==========================================================================

==========================
Midzor-FGS floorplan
==========================

1 Design
========

Midzor-FGS is laid out in two levels. The partition ``fgs_grain`` is placed
and routed once, and its abstract and timing views are placed four times in
the top ``fgs_top``, which also holds the shared tables, the pin slices and
the test logic. The requirements on the outline, the strips, the layers and
the grid are those of the specification (sections 5 and 6). This document
derives the sizes, places and grids that meet them.

All figures are in micrometres. Two grids recur. Heights and SRAM places
are multiples of 2.16 um, the least common multiple of the 0.27 um row and
the 0.048 um M4 pitch, so that rows and SRAM pins both stay on their grids.
Widths and partition places are multiples of 0.432 um, the least common
multiple of the 0.054 um site and the 0.048 um M5 pitch, so that every pin
of a partition lands on a track of the top.

The sizes of this document come from the placement of the first
synthesized netlists (run 002: 43,926 cells in the partition, 6,987 in the
top); the scan and placement figures are those of run 003. The
scripts derive every size from the netlist that they read, so the outline
follows a new synthesis without edits.

2 Partition fgs_grain
=====================

2.1 Size
--------

The core is sized for 63% utilization, counted as standard cells, taps and
SRAMs over the core, and its height is chosen so that the top comes out at
2:1 with a west column of 40 um (section 3.1). The derivation from the
netlist of release 1.0 is listed below.

==============================  ===============  ======================================
Item                            Value            Source
==============================  ===============  ======================================
standard cells after synthesis  6,870.3 um2      cell outlines of the netlist
SRAMs                           14,044.8 um2     10 x 16.72 x 84.0
taps and end caps               0.26% of core    cells of 0.029 um2 at 25 um
core area needed                33,336 um2       (6,870.3 + 14,044.8) / (0.63 - 0.0026)
core height for a 2:1 top       244.08 um        section 3.1, rounded up to 2.16
core height for the banks       170.16 um        2 x 84.0 + 2.16
core height                     244.08 um        the larger of the two
core width                      136.944 um       33,336 / 244.08, rounded up to 0.432
core margin                     2.16 um          each side
die                             141.264 x        core and margins (35,090 um2)
                                248.40
utilization at floorplan        62.8%            taps included
==============================  ===============  ======================================

The two bank rows need 170.16 um, and the core height that the top's shape
asks for leaves 71.76 um above them, less than an SRAM's 84 um. The
transpose buffers therefore stand upright in the datapath column and reach
down beside the north bank row (section 2.2). Release 1.0 stacked them
above the west group as a third SRAM row, which made the partition
272.16 um high and the top's west column 136 um wide.

2.2 SRAM placement
------------------

The ten SRAMs are fakeram_256x128 (16.72 x 84.0 um), with all pins on M4
along the left edge and obstructions on M1 to M4. They are found by master
and by instance name (``*bank*`` and ``*tbuf*``, ordered by the index in
the name). Their places on the release 1.1 outline are listed below, as the
lower left corner of the placed outline.

===============  ========  ==========  ======  ==========================================
Instance         x         y           Orient  Place
===============  ========  ==========  ======  ==========================================
u_bank0          23.868    2.16        MY      west group, inner column, south
u_bank1          23.868    88.32       MY      west group, inner column, north
u_bank2          2.16      2.16        MY      west group, outer column, south
u_bank3          2.16      88.32       MY      west group, outer column, north
u_bank4          100.656   2.16        R0      east group, inner column, south
u_bank5          100.656   88.32       R0      east group, inner column, north
u_bank6          122.364   2.16        R0      east group, outer column, south
u_bank7          122.364   88.32       R0      east group, outer column, north
u_tbuf0          52.812    162.00      R0      datapath column, west of the centre
u_tbuf1          71.712    162.00      MY      datapath column, east of the centre
===============  ========  ==========  ======  ==========================================

Every bank has its pins toward the blend datapath, which fills the 60.1 um
between the inner columns. The outer columns face a channel of 4.988 um
(4.968 um rounded up to the site) between the columns of their group. Their pins rise to M5 in the channel
and cross the inner SRAM on M6, over its M4 obstruction. The groups stand at
the core's edges (the east outer column 0.02 um short of it, on the site
grid), since rows under 14 um beside a macro get no tap.

The transpose buffers stand back to back at the top of the datapath
column, 2.18 um apart (2.16 um on the site grid) and centred between the
inner columns, with their tops 0.24 um below the core's north edge. Their pins face west and east into the
generator's logic, which fills the band above the groups on both sides.
Their lowest 10.3 um stand beside the north bank row, where each pin edge
faces an inner bank's pin edge across a corridor of 12.2 um. The
buffers' M4 supply bars run east and west as the banks' do and meet the
same M5 straps.

Turned transpose buffers (R90 or R270, 84.0 x 16.72 um) would fit into the
band above the groups, but their pins then lie along a horizontal edge on
M4, whose wires run horizontally, and the obstruction covers the rest of
the macro. The router's pin access found no access point for any of the
267 signal pins of a turned buffer, in both orientations and with the
pins placed on and off the M5 and M4 tracks, so that arrangement was not
taken.

2.3 Keep-outs and taps
----------------------

The keep-outs are listed below.

========================================  ==========  ============================================
Keep-out                                  Kind        Reason
========================================  ==========  ============================================
2.16 um halo round each SRAM              no rows     pin access, and the grid's M4 to M5 vias
channel between the columns of a group    hard        wires of the outer column's 267 pins only
gap between the transpose buffers         no rows     narrower than 14 um
6.48 um band in front of each pin edge    soft        room for the pins' wires and the hold
                                                      buffers of about 50 ps on each input
========================================  ==========  ============================================

The bands are soft because taps and end caps stand in them. Taps are
placed at a distance of 25 um with end caps at every row end, and row
pieces narrower than 14 um are removed.

2.4 Pins
--------

All pins are on M5, 0.024 x 0.3 um, on M5 tracks. The pixel links,
``stat_pic_ready`` and ``rst_n`` are on the south edge, all other pins on
the north edge. Their order from west to east is listed below.

======  ==================================================  ==================
Edge    Pins in order                                       Span (x)
======  ==================================================  ==================
south   pix_in valid, ready, sop, eos, eop, comp[0],        47.1 to 68.5
        comp[1], stat_pic_ready, data[0] to data[79]
south   rst_n                                               70.6
south   pix_out data[0] to data[79], valid, ready, sop,     72.8 to 94.2
        eos, eop, comp[0], comp[1]
north   gauss_req, gauss_addr, gauss_rvalid, gauss_rdata,   4.3 to 66.3
        param_valid, param_addr, param_data
north   clk                                                 70.6
north   scan_en, scan_in, scan_out, the other stat pins     75.0 to 136.9
======  ==================================================  ==================

The input link lies west of the output link, as the top's input half lies
west of its output half, and the bits of each link run least significant
first, as at the top's pins. Two pins leave the north edge for timing.
``stat_pic_ready`` gates the top's input slice, and the top's reset copy
for a pipe resets that pipe's edge slices as well as the partition. Both
slices stand in the south strip. On the north edge each path would run up
past the partition and back, about 600 um, and the first placement of the
top missed setup by 76 ps and 45 ps on them. So ``stat_pic_ready`` stands
beside ``pix_in_ready``, and ``rst_n`` between the two links at the centre
of the south edge. ``clk`` stands at the centre of the north edge, over the
gap between the transpose buffers. The 208 table pins stand west of it,
over the generator's logic and the west transpose buffer, whose
obstructions end at M4.

3 Top fgs_top
=============

3.1 Outline
-----------

The die is a 2:1 rectangle. Its height is set by the partitions and the
two strips, and its width is twice the height. The derivation is listed
below.

===========================  ==============  ===========================================
Item                         Value           Derivation
===========================  ==============  ===========================================
core margin                  2.16 um         each side
south strip                  41.04 um        pin slices and repeaters, 19 x 2.16
partition height             248.40 um       section 2.1
north strip                  25.92 um        table buses and test logic, 12 x 2.16
die height                   319.68 um       2 x 2.16 + 41.04 + 248.40 + 25.92
die width                    639.36 um       2 x 319.68
die area                     204,391 um2     at most 208,000 um2
partition row                594.864 um      4 x 141.264 + 3 x 9.936
west column                  40.176 um       639.36 - 2 x 2.16 - 594.864
===========================  ==============  ===========================================

A partition of width w and height h gives a west column of exactly 40 um
when w = h / 2 + 17.108, the constant being
(2 x 2.16 + 2 x 41.04 + 2 x 25.92 - 40 - 3 x 9.936) / 4. The partition's
outline solves this for its core area (section 2.1), and rounding to the
grids leaves the west column 0.176 um wider. The west column holds the two
tables, the register port's logic and the test clock divider. Release 1.0
had a die of 686.88 x 343.44 um (235,902 um2) and a west column of
136.080 um, because its partition was 272.16 um high.

3.2 Partitions and tables
-------------------------

The places of the macros are listed below.

==================  =========  ========  ======  ===================================
Instance            x          y         Orient  Place
==================  =========  ========  ======  ===================================
u_grain0            42.336     43.20     R0      pipe 0, west end of the row
u_grain1            193.536    43.20     R0      pipe 1
u_grain2            344.736    43.20     R0      pipe 2
u_grain3            495.936    43.20     R0      pipe 3, flush with the east core edge
u_gauss_ram         2.16       233.28    MY      west column, at the north edge
                                                 of the core
u_bounds_ram        2.16       190.08    MY      west column, below the Gaussian table
==================  =========  ========  ======  ===================================

The channels between partitions are 9.936 um (23 x 0.432), with a hard
placement blockage over each, so they carry wires only. The tables face
east, toward the register logic, and stand below the register port's pins.
Between the tables' pin edge and the first partition, 21.3 um of the
west column (19.1 um of rows beyond the tables' halo) are left for the
register port's logic and the test clock divider, and the column's lower 185 um hold no macro. The partitions are
found by master (``fgs_grain``) and ordered by the index in their names,
the tables by their masters.

3.3 Pins
--------

All pins are on M5 at the die's edge. The pixel pins fill the south edge in
the decoder fabric's order, listed below from west to east.

=============  ==============================================================  ================
Half           Order                                                           Span (x)
=============  ==============================================================  ================
input          control of pipes 0 to 3 (valid, ready, sop, eos, eop,           12.1 to 314.7
               comp[0], comp[1]), then samples 0 to 7, each as pipes 0 to 3
               in turn with bits least significant first
output         samples 0 to 7, each as pipes 0 to 3 with bits least            324.6 to 627.3
               significant first, then the control of pipes 0 to 3
=============  ==============================================================  ================

The 348 pins of each half stand about 0.87 um apart (0.93 um in release
1.0), 18 M5 tracks, which the pin slices' registers in the south strip
reach on M5 and M6. The north edge holds,
from west to east, the register port (``reg_*``), ``test_clk``,
``test_mode``, ``scan_en`` and the top's own chains (``scan_in[64]`` to
``scan_in[67]``, then ``scan_out[64]`` to ``scan_out[67]``), all over the
west column, about 0.33 um apart. ``clk`` and ``rst_n`` stand at the centre of the north edge.
Each partition's ``scan_in[16k]`` to ``scan_out[16k+15]`` stand straight
above that partition's own scan pins.

The floorplan writes the order of each level as ``pin_order.txt`` in the
level's build folder, one line per pin with edge, layer, x, y and port, and
places the pins from that file.

4 Power grid
============

4.1 Partition
-------------

The partition's grid runs from the rails to M6, whose straps are the
partition's supply pins. Its layers are listed below.

=====  ==========  ========  ========  =======  ==========================================
Layer  Direction   Width     Spacing   Pitch    Use
=====  ==========  ========  ========  =======  ==========================================
M1     horizontal  0.018     rows      0.54     rails on the rows
M2     horizontal  0.018     rows      0.54     rails on the rows, joined to M1
M5     vertical    0.120     0.072     5.4      straps over cells and SRAMs, vias to the
                                                rails and to the SRAMs' M4 supply bars
M6     horizontal  0.288     0.096     5.4      straps over the whole core, supply pins
=====  ==========  ========  ========  =======  ==========================================

Each SRAM's M4 supply bars meet every M5 strap that crosses it. M5 and M6
straps take 4.4% and 10.7% of their layers, and the rest of M5 and M6
carries signals, among them the outer SRAM columns' wires.

The rows between the SRAM columns start and end off the 5.4 um pitch, and
the SRAMs' clock buffers and the table pins' input buffers stand at those
row ends. Their current ran up to 2.8 um along the 18 nm rails to the
nearest pair, and that corner dropped 1.11%. The grid script therefore
reads the rows and gives each row segment end without a pair within
1.08 um an M5 pair of its own, just inside the rails, and prints each pair
that it adds in the grid stage's log. The top does not use this step.

4.2 Top
-------

The top's grid repeats the partition's layers over the strips and the west
column, and adds a mesh on M7 to M9 over the whole die. M7 crosses every
partition's M6 pins and joins them with V6 arrays. Its layers are listed
below.

=====  ==========  ========  ========  =======  ==============  ======================
Layer  Direction   Width     Spacing   Pitch    Cut pitch       Use
=====  ==========  ========  ========  =======  ==============  ======================
M5     vertical    0.120     0.072     5.4                      top's own cells
M6     horizontal  0.288     0.096     5.4      0.078 to M7     top's own cells
M7     vertical    0.544     0.448     5.376    0.078 to M6     mesh, partition feeds
M8     horizontal  1.600     1.100     5.4                      mesh
M9     vertical    1.600     1.100     5.4      0.114 to M8     mesh, bumps
=====  ==========  ========  ========  =======  ==============  ======================

The grid tool's default V6 and V8 arrays break the kit's cut spacing, so
the cut pitches are given. M8 and M9 straps of this length need 1.0 um of
spacing, and 1.1 um is used. M8 and M9 carry no signal. M7 straps take 20%
of M7, which the top also routes on. The platform gives M8 and M9 no
resistance, so a drop analysis inside the flow needs ``set_layer_rc`` on
both first, with the extraction rules' values (8.4e-3 and 8.9e-3). Sign-off
uses the kit's own values.

4.3 Bumps
---------

VDD and VSS bumps alternate on a 50 um checkerboard centred on the die,
with 16 um pads. The array holds as many columns and rows as fit on the die
with their pads, which gives 13 columns by 7 rows (46 VDD and 45 VSS) on
the 639.36 x 319.68 um die. A bump in column i and row j is VDD where i + j
is even. Each bump feeds its net on every M9 strap of that net under its
pad, at eight points spread over the pad's length. The power stage writes
the bumps as ``bumps.txt`` and the feed points as a ``[power]`` table for
sign-off (``power_sources.toml``) in the top's build folder.

The rule is that of release 1.0, whose 686.88 x 343.44 um die took
14 x 7. On that die it equals round(W / 50) by round(H / 50), and on the
new die it does not, since 319.68 / 50 rounds to 6 while seven rows fit.
The distance from each core point to the nearest bump of each net is
listed below for the arrays concerned. It was computed on a 2 um grid of
core points.

================  ==========  ====================  ==================  =================
Die (um)          Array       Worst point, VDD      Worst point, VSS    Edge middles
================  ==========  ====================  ==================  =================
686.88 x 343.44   14 x 7      68.6 um, a corner     69.1 um, a corner   52.6 um
639.36 x 319.68   13 x 7      52.7 um, west edge    60.3 um, a corner   53.0 um
639.36 x 319.68   13 x 6      74.4 um, a corner     75.0 um, a corner   59.7 um
================  ==========  ====================  ==================  =================

Six rows would leave the south and north edges 34.8 um from the bump rows
and every corner further from a bump than in release 1.0, so the array
keeps seven rows. The floorplan check bounds the worst distance of each
net at 69.2 um, release 1.0's 69.11 um rounded up, and prints the
distances. On release 1.0's placed top it fails on the die area and on the
VSS reach at the old limit of 69.1 um.

4.4 IR drop budget
------------------

The budget of the specification (section 6) is 1.95% of the supply for the
top, from the bumps to the partitions' M6 straps, and 0.45% inside a
partition, from its M6 straps to the cells. In the partition no cell is
more than 2.7 um from an M6 strap, and each M6 strap is fed from M7 every
5.376 um along its length, so the partition's share is spent almost
wholly in the vias down to the rails. The partitions keep their power and
the bump pitch stays 50 um, so each bump over a partition carries about
the current that it carried in release 1.0, and the smaller die mostly
drops bumps over the west column, which draws little. The top's grid is
kept as in release 1.0 and its drop was analysed on the new outline before
any strap change. The partition's full-load figure there is 0.620% (VDD)
and 0.655% (VSS), which leaves the top 1.78% and 1.75% of the 2.40%. The
top's drop at the partitions' pins was 0.52% at the same load, and
sign-off read 1.36% and 1.81% against the 1.95% share (runs 016 and 017),
so no strap was changed. Should it have to fall, the cuts and M7 over the
partitions and the part of the drop below M7 are the levers, since M8 and
M9 straps already cover 59% of those layers. Sign-off judges each level's
drop from the workload's power at its locked share, and ``make
check-ir-total`` adds the two levels' drops on one current path at the
specification's heavier load (Midzor-FGS verification cases, section 9).

5 Scan chains
=============

Every positive-edge flop without asynchronous set or reset (``DFFHQNx1``
to ``x3``) becomes the scan flop of the same size and threshold (``SDFHx1``
to ``x3``) after the power grid. Both have QN alone, so the function is
kept and the chains invert at every stage. Flops whose clock comes from
``test_clk`` alone (the test clock divider) stay off the chains.

The chains are stitched after global placement. The flops are cut into
equal strips from west to east, one chain each, and each chain runs south
on the west half of its strip and back north on the east half, since the
scan ports lie on the north edge. A two-stage synchronizer shifts as one
element, first stage then second, so that no chain ends on a first stage.
At the top, whose chain inputs are timed against ``clk``, each chain starts
on the first element of that order whose flop ``clk`` reaches, so that no
chain input crosses into ``reg_clk`` (run 019), and ends on the register
port's flops, which ``reg_clk`` reaches, in their order. In test the
register port's clock branch leaves the core's at the test clock root, so
a chain then crosses between the two branches once (run 025).
A reset synchronizer's first stage has no scan input of its own. Its scan
mux input, tied low in the RTL, takes the chain. Where synthesis has folded
that mux into an inverter of ``scan_en``, the stitch puts it back as an OR
of the inverter and the chain. Every chain leaves through a buffer to its
``scan_out`` port, and every scan enable hangs on ``scan_en``, which the
placement's repair buffers.

The chains of run 003 (28 lanes) are listed below.

=========  =====================  ======  ========  ============  ============
Level      Ports                  Chains  Flops     Per chain     Limit
=========  =====================  ======  ========  ============  ============
fgs_grain  scan_in/out[15:0]      16      11,791    736 or 737    1,200
fgs_top    scan_in/out[67:64]     4       2,861     715 or 716    1,200
=========  =====================  ======  ========  ============  ============

The top's count holds 2,851 scan flops and the ten flops of five reset
synchronizers. The test clock divider's own reset synchronizer runs on
``test_clk`` and stays off the chains. The stitch writes each level's
chains as ``scan_chains.txt`` in its build folder.

The chain inputs of partitions 1 to 3 count their budgets from their own
phase at the top, where an input may change at the phase's rising edge.
The partition's registers take that edge about 665 ps after it leaves its
clock mux at SS, behind the branch, its delay buffers and the partition's
own tree. The stitch therefore puts a lockup latch
(``DLLx1_ASAP7_75t_R``) between each of these 48 ports and its partition
pin, named ``scan_lockup_<chain>``. The latch is transparent while its
clock is low, so it closes on the phase's rising edge and holds the old
bit for the partition, and it opens again half a period later. It adds no
shift to the chain. Its clock pin hangs on the partition's clock net,
which is the mux output until the tree is built, and it stands about 2 um
above its partition pin. The partitions and the cell are named in the
top's settings (``scan_lockup_blocks``, ``scan_lockup_cell``). The latches
are the top's only registers on phases 1 to 3, so the constraints count
those ports from the latch nearest the phase's mean arrival, as they count
phase 0 from the top's registers. The timing of a latch is listed below,
with the phase's rising edge at the latches taken as 0.

==================================  ==========================================
Check                               Edges
==================================  ==========================================
hold at the latch                   the port's next bit, launched at 0,
                                    against the latch closing at 0
setup at the latch                  the port's bit, launched at 0 with up to
                                    4 ns, against the latch opening at 5 ns
latch to partition, setup           launched at 5 ns, taken at 10 ns plus the
                                    branch and the partition's tree
latch to partition, hold            launched at 5 ns, against the edge at 0
                                    plus the branch and the partition's tree
==================================  ==========================================

In capture the same edges hold with the phases aligned. In the functional
mode ``clk`` passes the mux, and the latch closes ahead of the mean
arrival from which ``scan_in`` counts, so the port's hold check there is
met without delay and its setup check stays false. The path from the
latch to the partition is then a half-cycle path from the falling edge,
which sign-off reads with 379 ps of setup and 84 ps of hold slack at SS.

6 Placement
===========

6.1 Stages
----------

Each stage reads the last one's database and writes its own database and
DEF in the level's build folder. The stages are listed below.

=====================  ============================================================
Stage                  Work
=====================  ============================================================
1_floorplan            outline, SRAMs or partitions, blockages, taps, pin order
2_pdn                  power grid, and at the top the bumps and feed points
3_scan_swap            plain flops to scan flops
4_global_place         timing-driven global placement at the level's density
5_scan_stitch          chains by location, ports and enables
6_place                design repair, legalization, setup repair, report
=====================  ============================================================

Setup repair runs at the slow corner with the SDC's uncertainty, derates of
5% early and late on cells and nets, 10% on the SRAMs' cell delays, and
ideal clocks. New cells come from RVT and LVT only, since synthesis uses
most of the SLVT allowance (25% of the cells) and repair may not add to
it. The target density is 0.70 in the partition and 0.60 in the top.

At the top, global placement keeps two kinds of registers in regions. The
edge slices' control registers (ready, valid, fill flags, pointers, row
enables, row count and the pin-side reset copies) and the input slices'
sideband bits answer the valid, ready and sideband pins within one cycle, so they stand in the south strip within 20 um
of those pins' extent and 36 um of the core's south edge, at the west end
for the input links and at the east end for the output links. The row
register in front of each partition (``u_edgeN.u_in_stage``) stands in a
band 5 um deep right under that partition, above the control regions. A
pipe's input pins spread over the west half of the south edge, up to
530 um from its partition, and the two registers split that wire between
two cycles.

For the partition, the abstract LEF (``fgs_grain.lef``) closes every layer
up to M6 over the die, and the Liberty views (``fgs_grain_slow.lib``,
``_typical`` and ``_fast``) are written from the routed design with its
extracted wires and propagated tree, one corner a session, from the SDC
without its ``set_driving_cell`` lines. With
several corners loaded every view would take the slow clock-to-output, and
the port driver's delay would be counted into every arc.

6.2 Results
-----------

The results of the first placement (run 002, 24 lanes) are listed below,
and run 003 records the placement at 28 lanes. Placed cells leave out taps
and end caps. Congestion is that of a trial global route on the
placed design. The stacked banks were later parted by one 2.16 um grid
step (run 005), which raised the partition's core height to 267.84 um in
release 1.0.

===============================  ==============  ==============
Figure                           fgs_grain       fgs_top
===============================  ==============  ==============
worst setup slack (ps)           0.9             13.2
setup TNS (ps)                   0.0             0.0
placed cells                     48,225          10,731
cell area (um2)                  7,991.8         1,661.3
registers                        11,588          2,860
buffers                          1,928           3,747
SLVT share                       0.5%            0.0%
taps and end caps                2,836           7,984
utilization                      66.7%           62.8%
global route demand              14.3%           3.6%
global route overflow            0               0
===============================  ==============  ==============

Both levels meet setup with ideal clocks and route globally without
overflow. The partition's tightest paths run through the generator's
lanes, and the top's through the input slices' ``ready`` and the output
pins' ``valid``, where the interleaved pin order puts a pipe's pins up to
300 um from its partition. Hold is left to the clock tree stage. The
partition gains 4.2 points of utilization from scan (0.073 um2 a flop) and
from repair buffers. On four threads the partition's six stages take
about 30 s and its three timing views about 20 s, and the top's stages
about 15 s.

6.3 Clock tree and routing
--------------------------

After placement each level runs five more stages, listed below.

=====================  ============================================================
Stage                  Work
=====================  ============================================================
7_cts                  clock tree, test clock branches, setup and hold repair
8_grt                  global route, repair on the routes, a second setup pass
9_drt                  detailed route, router check
9_eco                  repair of the routed design on extracted wires, where needed
10_final               netlist, fillers, final database, DEF and GDS
=====================  ============================================================

The tree is built with BUFx8 to BUFx12f cells and a BUFx16f root, clock
wires estimated on M5, and a bound of 30 ps on skew. The SRAMs' clock pins
are taken off the net before the tree is built and hung on the register
tree afterwards, each behind a buffer of its own beside the pin, since the
tree builder would give them a tree that reaches them well before the
registers. In the partition each SRAM takes the nearest leaf. At the top
each table takes the leaf above most of the registers that drive its
inputs, traced through clock gates and through the tree builder's copies
of the clock mux, which are merged back later in the stage. The nearest
leaf there stood 27 ps later at FF than the Gaussian table's staging
registers, and the tree stage then padded both tables' write data, with
7,388 hold buffers against 4,149 with each table on its registers' leaf
(run 021).

At the top the tree builder balances every branch in the functional mode,
where all branches start at ``clk``. The stage then fixes the test clock
branches, since in test the phases enter at the muxes. Each partition's
mux is hung from the tree net that ``clk`` reaches about when it reaches
the core's mux, the long branch wires get repeaters every 80 um, and delay
goes below the mux until the partition's pin stands at the core's mean
arrival less 265 ps, the mean insertion delay of the routed partition at
the slow corner. The phase nets from the divider get repeaters too, and
every mux but the latest gets delay buffers ahead of its phase input, so
that in capture the phase reaches all seven muxes within 10 ps. Each new
buffer is legalized before the arrivals are read again, since a repeater
left over a partition read 380 ps late, and the phases padded to match it
reached the partitions up to 430 ps after the core in the placed design. The
register port's branch gets the core's depth for ``scan_clk0``, which
clocks both in test. Its delay buffers stand ahead of the mux's phase
input, so that ``reg_clk``, which passes the mux in the functional mode,
keeps a short path to the port's registers. Copies of a mux that the tree builder
makes are merged back, because the test modes' clocks stand on the mux
that the SDC names.

The lockup latches' clock pins (section 5) are also taken off before the
tree is built, since the tree and the padding below the mux would put
them behind the delay buffers. Once the branches stand, each partition's
mux drives its 16 latches through one ``BUFx8`` among them, ahead of the
delay buffers. Hung on the mux itself, their load would slow the branch
that the stage has just balanced.

The ECO stage reads the routed design, extracts its wires and repairs
setup and hold only where the worst slack over all modes and corners lies
below the level's ECO margins. Cells that the repair leaves alone keep
their places and wires. New and resized cells are legalized, their nets'
wires are removed and routed again, and the stage writes its changes to
``9_eco_changes.txt``. Where nothing lies below the margins it passes the
routed design on unchanged. The top's ECO settings stand in a file of their
own (``flow/settings/fgs_top_eco.tcl``), an input of that stage alone:

- The pixel inputs' budgets count from the register nearest the clock's
  mean arrival, which the stages pick with both corners loaded and
  sign-off with one. The ECO stage adds to each such budget a second
  maximum delay from the register nearest the slow corner's mean
  (``flow/scripts/port_setup_reference.tcl``), which on run 018's top was
  sign-off's own, and repairs setup to 5 ps against it.
- A register whose input then stays under 8 ps of setup takes its clock
  through a ``BUFx2`` of its own, where its outputs keep 30 ps of setup and
  its inputs 20 ps of hold in every scene (``9_eco_skew.txt``). The pixel
  control registers stand ahead of the reference register, and their
  input paths keep hold buffers from the tree stage.
- Hold is padded only where it lies under 10 ps, to 10 ps.
- A second round follows where the routed result keeps less than 6 ps of
  hold or 5 ps of setup.

In run 019 the top's ECO stage took two rounds and 339 buffers and gave
three registers a clock buffer; sign-off then read setup at SS +3.7 ps,
where the stage read +2.6 ps.

The ports' budgets count from a reference register's clock pin. On a hold
path between such a port and a register, sign-off's timer removes the clock
reconvergence pessimism of a generated clock's source latency: the late
less the early arrival at the pin that defines the clock, where the
reference register and the path's register both lie below it (50.9 ps in
shift at FF, at the core's test clock mux; nothing in the functional mode,
whose clocks come from ports). The layout tool's timer removes none on
these paths, so at the top, whose test clocks reach the core's mux through
some 350 to 620 ps of divider and repeaters, hold repair padded the pixel
ports' paths with about 40 ps that sign-off did not ask for, and setup then
missed by 23 ps (run 012). Each stage of the top from the tree on
therefore raises the early delay of such a port by that spread, the least
over the mode's corners, once its parasitics are set
(``flow/scripts/port_hold_credit.tcl``). A register below another mux
that defines the same clock (the register port's, where the reference
stands below the core's) shares the reference's clock path only above both
muxes, and its port gets the spread at the last shared pin, which
sign-off's timer also removes (run 023's layout: +96.5 ps at sign-off
against +41.1 ps without the credit, 53.4 ps of spread). Ports with a
register that is not traced to the clock's defining pins keep their
delays, and the constraints' files are unchanged. The partition closed without the credit and leaves it
off. The flat timing check gives its port delays the same credit.

Hold is repaired in every mode at both corners, with 10 ps of margin in
the partition, which reads a few ps worse in flat timing, and 5 ps at the
top, where the repair may add buffers up to half the cells. At the top the
tree and global-route stages pad only the ends under that margin. By
default the repair also pads ends that meet it narrowly, and in release 1.0
that took 2,709 buffers for 90 ends at global route. The ECO stage pads
misses alone too, to 10 ps, since its own routing takes a few ps of hold
back; with the default it took 673 buffers in run 018, and 339 with misses
alone in run 019. Global
route repairs setup first and hold after it, because its setup repair
resizes cells on paths that met as well and so speeds some short paths. Global route
keeps 20% of each layer (25% in the partition) for detailed routing, and
the top lets up to four single tracks over that pass where the layer still
has free tracks.

7 Checks
========

``flow/scripts/check_floorplan.tcl`` reads a stage's DEF and holds it and
the flow's settings to this document. It runs on the floorplan and on the
placed design, and fails on any of the items listed below.

================================  =============================================================
Item                              Rule
================================  =============================================================
settings                          top routing layer as in the level's limits, pin layer on or
                                  under it, channel at most 12 um, 16 or 4 chains from
                                  ``scan_in[0]`` or ``scan_in[64]``, at most 1,200 flops each
start utilization                 63% +- 1 in the partition at the floorplan
SLVT share                        at most 25% of the placed cells
macros                            R0 or MY, SRAM pins off the core's edges, no cell in a halo
partition SRAMs                   8 banks in the south, 2 buffers in the north between the
                                  inner columns, 4 columns with 4 to 6 um channels, each
                                  bank facing the datapath
top outline                       2:1, partitions in pipe order in one row, channels at most
                                  12 um, strips of 38 to 42 and 23 to 27 um, tables west,
                                  die area at most the settings' bound (208,000 um2)
bumps                             50 um checkerboard of alternating nets centred on the die,
                                  every core point within 69.2 um of a bump of each net
pins                              on M5, pixel pins south, others north but for the
                                  partition's two south pins, ``clk`` and ``rst_n`` within 2 um
                                  of their edge's centre, fabric order at the top
power                             partition supply pins on M6 only, top grid up to M9, no
                                  signal shape on M8 or M9
chains                            each traced from ``scan_out`` to ``scan_in``, within the
                                  limit, all scan flops on chains, no chain ending on a
                                  first stage, every scan enable from ``scan_en``, one
                                  lockup latch from its port at each chain input of
                                  partitions 1 to 3, clocked from the partition's own mux
================================  =============================================================

8 Hand-off views
================

Each level is handed to chip integration as the views listed below, which
``make handoff`` writes into ``build/handoff/<level>/`` from the level's
routed database and the committed constraints. The target is the last step
of ``make signoff`` and starts no layout run.

==============================  ==================================================  ==========================
File                            Content                                             Written by
==============================  ==================================================  ==========================
``<level>.gds``                 layout, the top's with the partition in its four    the final stage
                                places
``<level>.lef``                 abstract: size, signal pins, supply straps as       ``abstract.tcl``
                                pins, obstructions
``<level>_slow.lib``,           timing view at SS, TT and FF, one corner a          ``timing_view.tcl``
``_typical``, ``_fast``         session
``<level>.v``                   routed netlist without fillers                      the final stage
``<level>.spef``                parasitics of the routed wires                      ``spef.tcl``
``<level>_func.sdc``,           constraints of each mode, as committed              ``constraints/``
``_shift``, ``_capture``
``<level>.scan_chains.txt``     every chain with its flops in shift order           ``scan_def.tcl``
``<level>.pin_order.txt``       edge, layer, place, size and direction of every     ``pin_list.tcl``
                                signal pin
``README``                      each file with what wrote it, and the run           the target
==============================  ==================================================  ==========================

Every file but the GDS begins with a comment line that names its generator,
the commit of the run (``git describe --always --dirty``) and the time. The
scripts lie in ``flow/scripts``. The target removes the views of an earlier
run first, and the sessions write into ``build/handoff_work``, whose
``logs`` folder keeps one log for each session. The views reach
``build/handoff`` only once every session has passed. Both levels take
about 85 s on four threads.

8.1 Layout and abstract
-----------------------

The final stage merges the partition's own GDS into the top's at each of
its four instances. The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``)
have no layout in the kit, so they stay empty cells in both levels' GDS,
and integration must place the memories' own layout there.

The partition's grid writes a pin on each of its 46 VDD and 46 VSS straps
on M6. The top's grid runs its straps to the die edge and gives each strap
a pin only 40 nm deep at its ends, which an abstract would offer as the
only place to join the supply. ``supply_pins.tcl`` therefore turns the
top's pins on M8 and M9 into the whole straps (58 VDD and 58 VSS on M8,
117 VDD and 118 VSS on M9), in a copy of the database in the work folder. The
stubs on M7 stay as the grid wrote them. ``abstract.tcl`` then writes both
abstracts alike, each layer in use closed over the die (M1 to M6 in the
partition and M1 to M9 at the top), so the supply pins lie inside the
obstruction of their own layer, as the partition's always have.

``check_abstract.tcl`` reads each abstract beside its database and fails
unless the size equals the die, every signal port is a pin with the same
direction and a shape, no pin lacks a port, the supply pins have their use,
each of their shapes on the supply layers is a whole strap of the layout
and every such strap is a shape, and an obstruction exists. The partition
has 444 signal pins and the top 918.

8.2 Timing views
----------------

The timing views of both levels are written as section 6.1 describes for
the partition, from the functional constraints without their
``set_driving_cell`` lines, with extracted wires and propagated clocks, one
corner a session. The top reads the partition's view of the same corner.
The partition's views and abstract are written again from its routed
database and must equal those in its build folder, which the top was laid
out against and sign-off read. The rising clock-to-output delay of the
partition's ``pix_out_valid`` at the smallest load and slew, in release
1.2's views (run 022), is listed below, in ps.

=========  ========  =========  ======
Level      SS        TT         FF
=========  ========  =========  ======
fgs_grain  343.1     255.4      205.4
=========  ========  =========  ======

The layout tool leaves exceptions with ``-to`` or ``-through`` out of a
timing model. The top's views therefore time the bounded crossings between
``reg_clk`` and ``clk`` and the register port's access fields as ordinary
paths, which is tighter than the SDC.

8.3 Parasitics
--------------

The kit's extraction rules hold one model, and the platform's RC script
one set of layer values, so ASAP7 offers a single RC corner. Each level's
SPEF is that one extraction, and its header line states that it stands for
both the minimum and the maximum corner. No other corner is derived from
it.

8.4 Scan definition
-------------------

``scan_def.tcl`` traces every chain in the routed database from its
``scan_out`` port back to its ``scan_in`` port. Buffers and inverters pass,
a scan flop is entered at SI, a reset synchronizer's stage and a lockup
latch at D, and at a scan multiplexer the chain is the one input that
neither ``scan_en`` nor a tie cell drives. A partition's ``scan_out[c]``
pin leads on from the same instance's ``scan_in[c]``, and the partition's
own definition gives its flops. The phase clock of a chain is the shift
mode's clock at the clock pins of its flops, or of its partition, and of
its lockup latch, so a latch on another phase fails the chain. A chain
line gives number, level, partition instance, clock, ports and length. A
``lockup`` line follows for the chain's latch, with instance, cell, input
pin and clock, and then one line for each flop, nearest ``scan_in`` first,
with the instance name as the netlist reads it (a partition's after its
instance and a ``/``), cell and scan input pin. The latch passes its D to
Q while its clock is low and adds no shift, so it is not counted in the
length. Every scan flop has QN alone, so the data inverts at every flop.
The chains are listed below.

==============  =========  ============  ===========  ========  ==========  ====================
Chains          Level      Instance      Clock        Length    Flops       Lockup latch
==============  =========  ============  ===========  ========  ==========  ====================
0 to 15         fgs_grain  u_grain0      scan_clk0    741, 742  11,860      none
16 to 31        fgs_grain  u_grain1      scan_clk1    741, 742  11,860      ``scan_lockup_16-31``
32 to 47        fgs_grain  u_grain2      scan_clk2    741, 742  11,860      ``scan_lockup_32-47``
48 to 63        fgs_grain  u_grain3      scan_clk3    741, 742  11,860      ``scan_lockup_48-63``
64 to 67        fgs_top                  scan_clk0    833, 834  3,333       none
==============  =========  ============  ===========  ========  ==========  ====================

The top's 3,333 flops are its 3,323 scan flops and the ten stages of its
five reset synchronizers. The partition's own file lists its 16 chains on
``clk``. The script fails on an open or undriven net, a loop, a chain that
begins at another port, a multiplexer without exactly one chain input, a
lockup latch after the chain's first flop, a chain with no flop, more than
one clock or flops of two levels, a scan flop on no chain, and a chain
whose length differs from the stitch's ``scan_chains.txt``.

8.5 Pin order
-------------

``pin_list.tcl`` lists every signal pin of the routed database by edge
(south, east, north, west) and along each edge west to east or south to
north, with layer, centre, shape size and direction. It fails on a port
with other than one shape, a pin off the die edge, and a pin that is not at
the edge, layer and place (within 2 nm) of the floorplan's
``pin_order.txt``, or missing from it. The supply pins are the abstract's
strap shapes and are not listed.

8.6 Failures
------------

The target fails on a missing or empty input, on an input older than one
it is made from (the top's database against the partition's views, each GDS
against its database), on any session that stops with an error, on a
partition view that differs from its build folder's, and on an empty view.
It was run on the bad inputs listed below, each in a copy of the build
folder or with a changed file, and failed as shown.

===============================================  ==========================================================
Bad input                                        Failure
===============================================  ==========================================================
``fgs_grain_typical.lib`` removed from the       ``missing or stale: .../fgs_grain/fgs_grain_typical.lib``
partition's build folder
the partition's typical view replaced by a copy  the top's database reported older than the
of its slow view, dated after the top's layout   partition's typical view
the same copy, with the typical view's own date  the partition's typical view reported to differ
                                                 from the one the top was laid out against
the partition's database with one flop's SI      ``chain 0: open net ahead of ...data\[60\]$_DFF_P_``,
left open                                        then ``FAIL in scan_def of fgs_grain``
the top's abstract from its database as routed   124 VDD shapes on M8, none of them a whole strap,
(pins at the strap ends)                         against 62 straps, and the same on M9 and for VSS
the partition checked for supply pins on M8      0 VDD shapes on M8 against 0 straps
the partition given supply pins on M7            ``fgs_grain has no VDD strap on M7``
chain 3 listed as 740 flops in the stitch's      ``chain at scan_in[3] holds 741 flops, ... lists 740``
list
the top's ``scan_lockup_20`` clocked from the    ``chain 20 is clocked by scan_clk2, scan_clk1 in shift``
clock net of partition 2's latches
``pix_in_ready`` planned 48 nm east of its pin   ``pix_in_ready at south M5 47.244 0.150, planned south M5
                                                 47.292 0.150``
every session replaced by a command that         ``.../fgs_grain/fgs_grain.lef is missing or empty``
writes nothing, the partition's views left out
of the comparison
===============================================  ==========================================================
