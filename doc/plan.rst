.. ==========================================================================
.. plan.rst - Midzor-FGS specification and implementation plan
.. ==========================================================================

========================================
Midzor-FGS film grain synthesizer
========================================

1 Design
========

Midzor-FGS adds film grain to the four decode pipes of a video decoder,
following the frequency-filtering model of H.274 (Versatile supplemental
enhancement information messages for coded video bitstreams). Each pipe hands
the block 8x8 sample blocks in stripe order, one row of eight 10-bit samples
per cycle, and takes them back with grain added at the same rate. The block is
built in ASAP7 at 1.35 GHz (740.7 ps) as one hierarchical design with two
levels, listed in the table below.

=========  ==========  =============================  =======================================
Level      Module      Instances                      Macros
=========  ==========  =============================  =======================================
partition  fgs_grain   u_grain0 to u_grain3 in top    10 x fakeram_256x128
top        fgs_top     one                            1 x fakeram_256x128, 1 x fakeram_256x64
=========  ==========  =============================  =======================================

``fgs_grain`` holds one complete pipe and is hardened once. It has no
parameter that differs between its four instances. ``fgs_top`` holds the
register port, the parameter and Gaussian tables shared by the pipes, the
register slices between the pixel pins and the partitions, the test clock
divider and the reset synchronizers. Ports, registers and the order of events
at the ports are given in the interface specification.

The only sizing parameter is ``LANES``, the number of multiply lanes in each
pattern generator (accepted range 8 to 28). It is built at 28, the value
that brings the placed partition nearest its estimate (section 7).

2 Function
==========

This section is bit-exact. The reference model (model/) implements it, and
every output sample of the design must equal the model's.

2.1 Blocks, stripes and pictures
--------------------------------

A picture reaches a pipe as stripes, each one block (8 rows) high. A stripe
holds one or more 8x8 blocks of one component, left to right, and each block
is sent as its 8 rows, top to bottom, one row per transfer. Sample s of a row
is ``data[10s+9:10s]``, with sample 0 leftmost. Stripes of different
components may be interleaved in any order (for example Y0, Y1, Cb0, Cr0, Y2,
...), but the stripes of one component arrive top to bottom.

The sideband of each row is listed below.

======  =========================================================================
Signal  Meaning
======  =========================================================================
sop     row 0 of the first block of a picture
eos     row 7 of the last block of a stripe
eop     row 7 of the last block of a picture (eos is also set)
comp    component of the block: 0 luma, 1 Cb, 2 Cr; 3 is reserved and handled as 2
======  =========================================================================

Rows are counted modulo 8 from reset, so a block is any 8 consecutive rows.
The component of a block is the ``comp`` of its row 0; ``sop`` is honoured on
row 0 and ``eos`` and ``eop`` on row 7 only. Every output row carries exactly
the sideband of the input row that it was made from, and rows leave in the
order in which they entered.

2.2 Parameter set
-----------------

Each pipe works with a parameter set of 32 words of 64 bits, written by
software through the register port. Reserved bits are stored and read back
but have no effect. The words are listed below.

=======  =======  ===========================================================
Word     Bits     Field
=======  =======  ===========================================================
0-23     31:0     interval 2(w mod 8) of component w/8
0-23     63:32    interval 2(w mod 8)+1 of component w/8
24-27    31:0     descriptor of pattern bank 2(w-24)
24-27    63:32    descriptor of pattern bank 2(w-24)+1
28       15:0     picture seed
28       19:16    scale shift
28       24:20    interval count of component 0 (values above 16 act as 16)
28       29:25    interval count of component 1
28       34:30    interval count of component 2
28       42:35    rebuild mask, one bit per bank
29       9:0      luma minimum
29       19:10    luma maximum
29       29:20    chroma minimum
29       39:30    chroma maximum
30-31    all      reserved
=======  =======  ===========================================================

An interval has its lower bound in bits 9:0, its upper bound in bits 19:10,
its scale in bits 27:20 and its pattern bank in bits 30:28. A bank descriptor
has the horizontal cutoff code in bits 3:0, the vertical cutoff code in bits
7:4 and the pattern seed in bits 23:8. The cutoffs are H = 4(hcode+1) and
V = 4(vcode+1) coefficients. A bank is *used* by a set when some interval
i < count(c) of some component c names it.

2.3 Pseudo-random generator
---------------------------

Patterns and offsets share one 16-bit generator. A state s steps to
``{s[14:0], s[15]^s[14]^s[12]^s[3]}`` (polynomial x^16+x^15+x^13+x^4+1,
maximal length). Wherever a seed is loaded into a state, the value 0 is loaded
as 1.

2.4 Gaussian table
------------------

The Gaussian table holds 2048 entries G[i] in 256 words of 128 bits. Entry i
is bits 16k+11:16k of word i/8, with k = i mod 8, read as a signed 12-bit
number. Bits 16k+15:16k+12 are stored but unused.

2.5 Pattern generation
----------------------

Each of the eight pattern banks of a pipe holds one pattern P of 64x64 signed
8-bit samples, built from the bank's descriptor in the set that requested the
build. The coefficient block C[v][h] (v vertical frequency, h horizontal) is:

#. Load the pattern seed into state s.
#. For each column h = 0 to H-1 in order, step s once and take
   start = s[7:0]. Then C[v][h] = G[(8 start + v) mod 2048] for v < V.
#. C[0][0] = 0, and C[v][h] = 0 wherever v >= V or h >= H.

The transform matrix T[k][n] (k frequency, n position, both 0 to 63) is
T[0][n] = 64 and, for k >= 1, with m = (2n+1)k mod 256:

==============  ===============
m               T[k][n]
==============  ===============
1 to 63         K[m]
65 to 127       -K[128-m]
129 to 191      -K[m-128]
193 to 255      K[256-m]
==============  ===============

K[m] = round(64 sqrt(2) cos(pi m / 128)). The values for m = 1 to 63 are
listed below, eight to a line; m = 0, 64, 128 and 192 do not occur for k from
1 to 63.

::

    m  1-8:   90 90 90 90 90 90 89 89
    m  9-16:  88 88 87 87 86 85 84 84
    m 17-24:  83 82 81 80 79 78 76 75
    m 25-32:  74 73 71 70 69 67 66 64
    m 33-40:  62 61 59 57 56 54 52 50
    m 41-48:  48 47 45 43 41 39 37 35
    m 49-56:  33 30 28 26 24 22 20 18
    m 57-63:  15 13 11  9  7  4  2

The transform runs vertically first, then horizontally. With
rs(x, n) = (x + 2^(n-1)) >> n (arithmetic shift):

* Vertical pass: Q[y][h] = rs(sum over v < V of C[v][h] T[v][y], 9), for
  y = 0 to 63 and h < H. The magnitude of Q is at most 23,296, so Q fits
  16 bits unclipped.
* Horizontal pass: P[y][x] = clip(rs(sum over h < H of Q[y][h] T[h][x], 9),
  -128, 127), for y and x = 0 to 63.

Word a of a pattern bank holds row y = a >> 2, and byte j of the word
(bits 8j+7:8j) is P[y][16 (a mod 4) + j].

Zero coefficients beyond the cutoffs are skipped, so a build costs 64HV
multiply-accumulates in the vertical pass and 4096H in the horizontal pass.
The lanes take outputs in order across line boundaries, so a build takes

    ceil(64H / LANES) V + ceil(4096 / LANES) H + D

cycles, where D is at most 64. At 24 lanes the worst case (H = V = 64) is
21,888 + D cycles, and eight such patterns take about 175,000 cycles. At the
28 lanes built, the worst case is 18,816 + D cycles, and eight such patterns
take 8 x (18,816 + D), 150,528 to 151,040 cycles. The ``build_time`` run
measures them from one commit that rebuilds all eight banks of a pipe: the
banks read built 150,770 cycles after the commit acknowledge, with polls
142 cycles apart (figure ``eight_builds_cycles``).

2.6 Block mean and interval lookup
----------------------------------

The mean of a block is the sum of its 64 samples shifted right by 6. For a
block of component c, interval i matches when i < count(c) and
lower(i) <= mean <= upper(i). The lowest matching interval gives the block's
scale and bank. A block with no match has zero grain and scale 0, and its
neighbours' deblocking (section 2.8) filters against that zero grain.

2.7 Offsets
-----------

Each component c keeps a generator state s(c), a saved band state b(c) and a
stripe counter n(c) from 0 to 3. A band is four stripes of one component,
and an area is 4 blocks of a stripe (32x32 samples over the band).

* At a picture start (the row with sop), for each c: s(c) and b(c) are loaded
  with the picture seed XOR (c << 14), and n(c) = 0.
* At block k of a stripe (k counted from 0 at each stripe start) with
  k mod 4 = 0: if k = 0, first b(c) = s(c) when n(c) = 0, or s(c) = b(c) when
  n(c) > 0. Then s(c) is stepped once and the area's offset word is r = s(c).
  Blocks k mod 4 = 1 to 3 use the offset word of their area.
* After a row with eos, n(c) = (n(c) + 1) mod 4 for the stripe's component.

The offset is ox = 8 r[2:0] horizontally and oy = r[8:3] vertically. Row i
(0 to 7) of block k takes its grain from pattern row (oy + 8 n(c) + i) mod 64,
columns starting at (ox + 8 (k mod 4)) mod 64. This is one aligned half of a
bank word: word ((oy + 8 n(c) + i) mod 64) * 4 + g/2, lower half (bits 63:0)
when g = (ox/8 + (k mod 4)) mod 8 is even.

2.8 Deblocking
--------------

Grain is filtered across each vertical edge between blocks k and k+1 of one
stripe. For each row, with l1, l0 the last two grain samples of block k and
r0, r1 the first two of block k+1 (all unfiltered):

    l0' = (l1 + 2 l0 + r0 + 2) >> 2
    r0' = (l0 + 2 r0 + r1 + 2) >> 2

Column 0 of a stripe's first block and column 7 of its last block are not
filtered.

2.9 Scaling and blending
------------------------

With g the deblocked grain sample, scale the block's scale and sh the set's
scale shift, the noise is n = (g scale + rnd) >> sh, where rnd = 2^(sh-1) for
sh > 0 and 0 for sh = 0. The output sample is min(max(x + n, lo), hi), with x
the input sample and lo, hi the luma or chroma limits of the set.

2.10 Parameter sets and rebuilds
--------------------------------

Each pipe holds a current set, which blocks use, and a next set with a valid
flag. A commit copies the next set from the top's table into the partition
word by word, at the times that the interface specification, section 3.4,
gives. The copy's first word clears the flag and its last word sets it. When
the flag rises, the banks in the new set's rebuild mask count as unbuilt and
are queued for a build with the new set's descriptors, and so is every bank
that the new set uses and that is neither built, queued nor being built.

* A queued bank that the current set does not use is built at once.
* A queued bank that the current set uses is built once the current set is
  released. The set is released when the block carrying eop has read its last
  grain row, stalls included, unless the next picture's first row has
  entered the partition since that eop, and it stays released until such a
  row enters. A build of such a bank starts no earlier
  than eight cycles after both the release and the flag's rise, and only if
  no picture's first row has entered the partition in those cycles.
* Banks are built one at a time, the lowest of those that may start first.
  While a bank is being
  built, its port belongs to the generator alone and no block reads it.
* A picture is marked to take the next set if, when its first row enters the
  partition, the flag is set, every bank that the next set uses is built and
  no picture ahead of it has already been marked to take that set. A marked
  picture takes the set as current when its first block reaches the interval
  lookup. The flag is then cleared and the count of sets taken rises. Any
  other picture keeps the current set.
* The pipe admits the first row of a picture only while every bank used by
  the set that it would take is built (status ``pic_ready``). The top's input
  slice holds the row at the pin until then, so the hold never counts against
  the latency limit.

Blocks of the previous picture that are still in the pipeline keep their own
set: bounds, offsets, scale, bank, shift and limits travel with each block.
Patterns in banks that are not rebuilt survive a set change. After a core
reset no bank is built, the current set is all zero (no intervals, so no
grain) and the flag is clear.

3 Architecture
==============

3.1 Units
---------

The partition's units follow the data. They are listed below.

=============  ===========================================================
Unit           Function
=============  ===========================================================
grain_in       input skid, row counter, block sum, delay line to the blender
grain_params   current and next set registers, copy port, picture-start take
grain_lookup   interval compare of each block against its component's bounds
grain_offset   per-component offset generators with band save and restore
grain_gen      coefficient fetch, generator, lanes, transpose buffer, pattern writes
grain_blend    eight pattern banks, bank read and select, deblock, scale, add, clip, output
grain_ctrl     build queue, bank ownership, release, pic_ready, status
=============  ===========================================================

The top's units are listed below.

=============  ===========================================================
Unit           Function
=============  ===========================================================
top_regport    register port handshake in reg_clk and its crossing to clk
top_regs       register decode, status, commit sequencing
top_bounds     256x64 parameter table, commit copy to a partition
top_gauss      Gaussian table, register writes, round-robin reads
top_edge       input and output slices of the eight pixel links
top_testclk    test clock divider and the clock multiplexers
top_reset      reset synchronizers and the reset pipeline to each partition
=============  ===========================================================

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated
through wrapper modules (``fgs_sram_256x128``, ``fgs_sram_256x64``,
``fgs_clock_gate``, ``fgs_clock_mux``, ``fgs_sync``, ``fgs_reset_sync``).
Registers with an enable stand behind a clock gate, except in the edge
slices. Every slice register is a port register, which must stand within
30 ps of the mean clock arrival, and a slice's valid and ready come from the
far end of a link, too late for a gate's enable. The slices hold their rows
by multiplexers instead. Each slice is a two-entry queue with a registered
ready. An empty entry takes the pins in every cycle, so valid and ready move
only the pointers and the entry flags, and the rows load under enables that
are registers of their own. Each group of ten bits has its own copy of the
read select. The input slice stands by the pins and hands its rows to a
register by the partition (``top_edge_stage``), so that neither a late pin
valid nor the long wire to the partition shares a cycle with the read
multiplexers.

3.2 Partition ports
-------------------

The partition's ports are listed below. All are in the ``clk`` domain.

===================  ===  =====  ==================================================
Port                 Dir  Width  Function
===================  ===  =====  ==================================================
clk                  in   1      core clock, or the partition's scan phase in test
rst_n                in   1      synchronous reset from the top's reset pipeline
scan_en              in   1      shift enable; also holds the clock gates open
scan_in              in   16     scan chain inputs
scan_out             out  16     scan chain outputs
pix_in_valid         in   1      input link
pix_in_ready         out  1      registered
pix_in_sop           in   1
pix_in_eos           in   1
pix_in_eop           in   1
pix_in_comp          in   2
pix_in_data          in   80
pix_out_valid        out  1      output link, registered
pix_out_ready        in   1
pix_out_sop          out  1
pix_out_eos          out  1
pix_out_eop          out  1
pix_out_comp         out  2
pix_out_data         out  80
gauss_req            out  1      one-cycle request for a table word
gauss_addr           out  8      word address, valid with gauss_req
gauss_rvalid         in   1      one-cycle read data strobe
gauss_rdata          in   128
param_valid          in   1      one word of a commit copy
param_addr           in   5      word number, 0 to 31 in order
param_data           in   64
stat_next_valid      out  1      next set flag
stat_pic_ready       out  1      a picture's first row may be admitted
stat_building        out  1      the generator is building a bank
stat_built           out  8      bank built flags
stat_sets_taken      out  16     count of sets taken, wraps
===================  ===  =====  ==================================================

Every output is driven by a register. ``stat_built`` and ``stat_pic_ready``
follow a rise of ``stat_next_valid`` one cycle later. The partition has at
most one ``gauss_req`` outstanding, waits for ``gauss_rvalid`` before the
next, and raises ``stat_building`` at least four cycles before its first
request of a build. The top issues a copy only while ``stat_next_valid`` is
low.

3.3 Pipeline and latency budget
-------------------------------

The partition's pipeline has two halves, each of which advances on its own.
The input half holds the partition input register and skid, the row sum and
block accumulate, the interval compare, the offsets, the bank reads and
select, the grain row register and the first 12 stages of the sample delay
line. The output half holds the eight-row grain delay, the deblock, the
scale, the add, round and clip, the output register and the last 11 stages
of the sample line.

Deblocking block n's last column needs block n+1's first grain column, so
block n+1's mean and lookup lie on the latency path. Block n+1's row 0 grain
is read from all eight banks in the cycle in which its lookup is registered,
and the eight-way select follows the SRAM output in the next cycle. Its rows
1 to 7 are read from the chosen bank alone.

The input half moves with the source's rows, and runs on empty slots while
the source pauses, up to 23 of them. Inside a block the first stages of the
sample line, as many as the block has rows in the line, keep those rows,
and the stage ahead of them takes the empty slot. The rows of a block
therefore stay together in the input half, and empty slots lie only
between blocks. The output half moves only when the block at its deblock
stage has the next block's grain row at hand or needs none, as the last
block of a stripe does. It takes a row from the input half only in a cycle
in which the input half advances too, so the rows of a block enter the
output half back to back. Each block therefore waits only for its own
right-hand neighbour, and a bubble enters the output half only behind a
block that needs no neighbour.

The latency limit of the interface specification, section 2.1, is 28 cycles
from a block's first row at the top's pins to its first output row. The
budget counts stages from block n's first row to its first output row, as
listed below.

============================================  ======
Stage                                         Cycles
============================================  ======
rows 1-7 of block n and 0-7 of block n+1       15
top input slice                                 1
top row register by the partition               1
partition input register                        1
row sum and block accumulate                    2
interval compare                                1
select of scale and bank, with the bank read    1
deblock                                         1
scale (grain times scale)                       2
add, round, clip                                1
partition output register                       1
top output slice                                1
total                                          28
============================================  ======

No cycle of margin remains. The last block of a stripe does not wait for a
neighbour. A full output slice stops the output half, and the input half
once its last stage holds a row. A bank's output is
undefined after a cycle without a read, so each stage behind an SRAM keeps a
second entry that takes the output in the first stall cycle; the generator
does the same behind the transpose buffer.

3.4 Memories
------------

All 42 macros are the kit's fakeram views, listed below. Their Liberty is a
single typical view, so sign-off derates them by 10% and timing figures that
rest on them are estimates.

=================================  ================  =====  ==============
Use                                Macro             Count  Size (um)
=================================  ================  =====  ==============
pattern banks, 8 per partition     fakeram_256x128   32     16.72 x 84.0
transpose buffer, 2 per partition  fakeram_256x128   8      16.72 x 84.0
Gaussian table                     fakeram_256x128   1      16.72 x 84.0
parameter table                    fakeram_256x64    1      16.72 x 42.0
=================================  ================  =====  ==============

The macros have no write mask. Pattern and transpose words are written whole
from staging registers, Gaussian words through a 96-bit staging register and
parameter words through a 32-bit one (interface specification, section 3).

4 Clocks, modes and resets
==========================

The clocks are listed below.

==============  ===========================  ========  ======================
Clock           Source                       Period    Modes
==============  ===========================  ========  ======================
clk             port clk                     740.7 ps  func
reg_clk         port reg_clk, asynchronous   5 ns      func
test_clk        port test_clk                2.5 ns    every mode (idle in func)
scan_clk0-3     divided from test_clk by 4   10 ns     shift, capture
==============  ===========================  ========  ======================

Setup uncertainty is 22 ps and hold uncertainty 8 ps on every clock. In
``shift`` the four phases stand a quarter period (2.5 ns) apart. Partition k
takes ``scan_clk<k>`` and the top, its register-port domain included, takes
``scan_clk0``. In ``capture`` the four phases are aligned. ``test_mode`` is
static in every mode and ``scan_en`` changes only while ``test_clk`` is
stopped. When ``test_clk`` runs after ``scan_en`` has changed, the divider
holds all four phases low for 4 ``test_clk`` cycles and then starts the new
pattern with a full low phase, so no phase has a pulse shorter than 5 ns and
no phase edge falls between the change and the new pattern's first edge.

No scan chain crosses a level or a phase. Each partition has 16 chains and
the top 4, each of at most 1,200 flops.

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both assert asynchronously and release through synchronizers. The logic below
the synchronizers uses synchronous reset. The test clock divider is cleared
while ``test_mode`` is low. Reset lengths and the effect of each reset are
given in the interface specification, section 6.

5 Floorplan
===========

The die is a 2:1 rectangle with its long side on the pixel edge. The four
partitions stand in one row in pipe order with channels of at most 12 um,
the Gaussian and parameter tables stand in a column at the west end, a south
strip holds the pin slices and repeaters and a north strip the table buses.
Partitions start at 63% utilization, counted as standard cells, taps and
macros over the core. Partitions route on M1 to M6 and the top's signals on
M7, and M8 and M9 carry power only. SLVT cells are at most 25% of the cells
of each level. The sizes, macro places, pin order and grid are derived in
the floorplan description.

6 Power grid and IR drop
========================

VDD and VSS bumps alternate in a 50 um checkerboard over the die. The top's
grid uses M7 to M9 and joins the partitions' M6 straps, which are the
partitions' power pins. The limit is a static drop of 3% per rail at 1.25
times the heavier of two loads: full-load functional (all pipes blending
while all generators build) and shift at 50% flop toggle. Drop is linear in
current, so the limit equals 2.4% at the heavier load itself. The levels'
drops add, and the 2.4% is shared between them as listed below.

============  ========  =========================================
Level         Budget    Path
============  ========  =========================================
fgs_top       1.95%     bumps to the partitions' M6 straps
fgs_grain     0.45%     M6 straps to the cells
total         2.4%      at the heavier load (3.0% at 1.25 times)
============  ========  =========================================

The share follows the drops measured at sign-off on the layouts of run 012:
0.37% in the partition, whose M6 straps are fed from M7 every 5.4 um, and
1.87% at the top, whose current crosses the thin M9 from the bumps. The
first share, 1.8% at the top and 0.6% in the partition, left the partition
0.23 points unused while the top exceeded its share by 0.07. The sum and
the limit at 1.25 times the load are unchanged.

SRAMs are counted at 4 mW (256x128) and 2.5 mW (256x64) when accessed every
cycle and 0.4 mW when idle. Sign-off counts every SRAM at its accessed
figure, which bounds the functional load from above. The project's own
script computes both load cases from each instance's access rate in the
workload run, applies the factor of 1.25 and adds the drops of both levels.

7 Sizing
========

The design is built with ``LANES`` at 28, the top of the accepted range (8
to 28). The requirement's sizes are placed
cells, about 67,000 per partition and 25,000 for the top. The counts of the
routed levels of run 013 are listed below against them.

=========  ===========  ============  ============  ========
Level      Synthesized  Placed        Estimate      Share
=========  ===========  ============  ============  ========
fgs_grain  44,346       53,892        67,000        80%
fgs_top    9,775        22,083        25,000        88%
=========  ===========  ============  ============  ========

Each lane costs about 730 synthesized cells, and the clock tree, hold
buffers and repair add about 22% to a partition after synthesis. The
partition therefore stays below its estimate at the largest accepted
``LANES``, and no smaller value would come nearer to it. At 28 lanes the
eight worst-case builds of a new stream take 150,770 cycles, measured by
the ``build_time`` run (section 2.5), against about 175,000 at the planned
24 lanes.

8 Verification
==============

The reference model (model/) implements section 2 and writes the stimulus
and expected output of every testbench case into tests/cases/. The
top-level testbench (tb/fgs_top_tb.sv) and the partition's testbench
(tb/fgs_grain_tb.sv) check every output row against those files. The cases
and what each covers are listed in the verification description. The
workload run is the full-load case and prints
``FIGURE pipe_msps``, the lowest sustained output rate of the four pipes in
Msamples/s over its steady window, and ``FIGURE block_latency_cycles``, the
largest latency of the run from a block's first accepted row to its first
output row.
