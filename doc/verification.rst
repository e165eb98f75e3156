.. ==========================================================================
.. verification.rst - reference model and testbench cases
.. ==========================================================================

======================================
Midzor-FGS verification cases
======================================

1 Reference model
=================

The reference model (``model/fgs_model.py``) is written in Python 3 with the
standard library only. It implements the function of the block bit-exactly as
the specification (section 2) gives it, together with the rules
of section 2.10 and of the interface specification that decide which set and
which patterns a picture uses. Every expected output row of the cases comes
from it. Its parts are listed below.

==================  ==========================================================
Part                Content
==================  ==========================================================
``step``            16-bit generator, with ``load_seed`` loading 0 as 1
``TRANSFORM``       64x64 matrix from the cosine table K
``build_pattern``   coefficient fetch, vertical and horizontal pass, clip
``ParamSet``        decode of the 32 set words, used banks, interval lookup
``Pipe``            current and next set, flag, build queue, release, picture
                    start, offsets with band save and restore, deblock, blend
``Top``             register map, Gaussian and parameter tables, staging
                    registers, refusals, four pipes
==================  ==========================================================

The model works on pictures and commits, not on cycles. A commit that is
acknowledged during picture j acts between pictures j and j+1, and a build
is finished by the time the model needs its pattern. This is exact for every
stream whose pictures end with ``eop``, because admission then holds a
picture until the banks of the set that it takes are built. Where a stimulus
leaves the outcome open, the model raises ``ModelError`` instead of guessing.
It does so for a read of a Gaussian word that was never written, a read of a
bank that may be under construction, a commit that names a bank while it may
be building, a picture start inside an open stripe, and a register read of a
NEXT or CURRENT half that was never written.

The largest vertical-pass value is 14,828 in magnitude (a column of -2048 and
2047 entries matched to the signs of the transform), well inside the 23,296
bound of the specification.

1.1 Unit tests
--------------

``model/test_model.py`` (unittest, under one second) checks the model against
values computed by hand from the specification and against its own
invariants. The groups are listed below.

=============  ================================================================
Group          Checks
=============  ================================================================
Tables         K[1], K[7], K[32], K[50] and K[63]; K against its formula; T
               against 64 sqrt(2) cos(pi (2n+1) k / 128); generator sequence
               from seed 1 (0x0002 to 0x111A) and period 65,535; zero seeds;
               sign and unused bits of Gaussian entries
Pattern        one coefficient (P[0][x] = 11, P[63][x] = -11); C[0][0] dropped;
               cutoffs; worst-case vertical pass against 23,296; range of
               random patterns; bank word and half-word layout
Block          deblock example; no filter across stripes; blend examples with
               and without shift; lookup order, count above 16, inverted
               interval; sideband pass-through
Offsets        band save and restore over six stripes; components with seed
               0x4000 and comp 3; pattern row and column of areas 0 and 1
Sets           reset state; take, release and rebuild of used and unused banks;
               no take without release; pattern of the requesting set; grain
               of an unmatched block
Registers      ID and unmapped addresses; GAUSS_DATA staging and wrap; shared
               NEXT staging and refusal; table write refused while building
=============  ================================================================

2 Case files
============

Each case is a folder ``tests/cases/<case>/`` of ``$readmemh`` files. Every
file starts with a comment line saying that it is generated, and a line holds
only hex digits unless it is a comment line starting with ``//``. The files
are listed below.

================  ==========  ==================================================
File              Digits      Content
================  ==========  ==================================================
``regs.hex``      20          register script, section 2.1
``in<p>.hex``     22          input rows of pipe p (0 to 3), section 2.2
``out<p>.hex``    22          expected output rows of pipe p, section 2.2
``outB0.hex``     22          commit_race only: every picture blended with set B
``setA.hex``      8           commit_race only: the 64 NEXT halves of set A
``setB.hex``      8           commit_race only: the 64 NEXT halves of set B
``build.hex``     5           build_time only: one line per commit, section 2.3
``param.hex``     16          partition cases: the sets, 32 words each, section 2.3
``commits.hex``   10          partition cases: when each set is copied, section 2.3
``gauss.hex``     32          partition cases: the 256 Gaussian table words
================  ==========  ==================================================

Every top-level case has all eight row files. A pipe without traffic has only
the end line. A partition case has ``in0.hex`` and ``out0.hex`` only.

2.1 Register script
-------------------

A script line is an 80-bit word: bits 79:76 hold the operation, 75:64 the
address, 63:32 a mask and 31:0 the data. The operations are listed below.

==  ==============================================================================
Op  Action
==  ==============================================================================
1   write data to the address
2   read the address and require (value & mask) == (data & mask)
3   read the address until (value & mask) == (data & mask), at most 200,000 core
    cycles
4   wait data ``reg_clk`` cycles
5   start all pixel streams; the script runs on concurrently
6   wait until pipe <address> has moved <data> input rows
7   wait until every expected output row has been received
15  end of script
==  ==============================================================================

Comment lines between operations name the step that follows. Reads compare
only the defined fields of a register, under the line's mask, so the bits
outside the fields, which read 0 (interface specification, section 3.2), are
not compared.

2.2 Pixel rows
--------------

An input or output row is an 88-bit word, laid out as below. The last line of
the file has bit 87 set and every other bit clear.

======  ======================================
Bits    Field
======  ======================================
79:0    eight samples, sample s in 10s+9:10s
81:80   comp
82      eop
83      eos
84      sop
86:85   zero
87      end marker
======  ======================================

Output rows carry the sideband of their input rows, so the two files of a
pipe have the same length and the same bits 87:80.

2.3 Other files
---------------

``setA.hex`` and ``setB.hex`` hold the NEXT window in address order. Data
line i (from 0, after the comment line) is the value for B+i, so line 2w
holds bits 31:0 and line 2w+1 bits 63:32 of set word w. ``gauss.hex`` holds
one 128-bit table word a line, address 0 first.

``param.hex`` holds the sets of a partition case in the order of their
copies, one 64-bit set word a line: data lines 32k to 32k+31 are words 0 to 31
of set k. A comment line names each set. ``commits.hex`` holds one 40-bit
line for each set, laid out as below.

======  ===================================================================
Bits    Field
======  ===================================================================
15:0    anchor: rows of picture j-1 that move before the copy starts, or
        0xFFFF to start it once every output row of picture j-1 has left
31:16   picture j, the first picture that takes the set (0 for set 0)
32      ``stat_pic_ready`` must be low 4 cycles after the flag rises
33      ``stat_pic_ready`` must be high 4 cycles after the flag rises
34      ``stat_building`` must stay low from the flag's rise until the first
        row of the last block of picture j-1 has moved
39:35   zero
======  ===================================================================

The model sets bit 32 when the set uses a bank of its own rebuild mask, and
bit 33 when every bank that the set uses is built and none is queued. It sets
bit 34 when the current set uses every bank of the mask, no earlier build can
still run and at least 160 rows separate the anchor from the last block, so
that the copy ends well before the release even with source gaps. The
comment line above each data line repeats the fields in words.

A ``build.hex`` data line is a 20-bit word for each commit that rebuilds
banks, in commit order, laid out as below. Every bank of the mask has the
same cutoffs. The comment line above each word gives the banks, H, V and the
cycle count of all the mask's builds at 24 lanes, ceil(64H/24) V +
ceil(4096/24) H for each bank, to which each build's D (at most 64) adds.

======  ==============================
Bits    Field
======  ==============================
3:0     hcode
7:4     vcode
15:8    rebuild mask
19:16   pipe
======  ==============================

2.4 Timing assumptions
----------------------

The cases are sized for sources that are always valid and sinks that are
always ready. Source gaps and back-pressure only make pictures longer, so
every expected row stays valid under them. A commit that a case places inside
a picture must be acknowledged
before the next picture's first row moves, so the script waits for the first
32 rows of the picture (op 6), checks that the flag is clear, writes only the
NEXT words that change and commits. The generator checks that each such
sequence ends within the picture when one register access takes at most 100
core cycles (15 ``reg_clk`` cycles), with 200 cycles to spare. A testbench
whose register accesses are slower must either be made faster or add source
gaps in those cases. After each commit the script requires the flag set and
SETS_TAKEN unchanged.

3 Cases
=======

The cases are listed below, with the review item that each one answers.

============  ======  ===================================================================
Case          Review  Coverage
============  ======  ===================================================================
workload      R3      All four pipes at full rate, three back-to-back pictures each of
                      4:2:0 stripes of 8 to 32 blocks, full Gaussian table, 16 and more
                      intervals. Pipe 0, whose builds are the longest, has its first set
                      written ahead of the table and committed right after it, and the
                      four first sets are committed before any is polled. A second set
                      per pipe, equal to the first but rebuilding banks 4 to 7, is
                      committed during the first picture, so the generators build while
                      every pipe blends.
stalls        R1      All four pipes, four short pictures each with one set. The output
                      does not depend on timing, so the testbench adds back-pressure and
                      source gaps, which reach the input skid of every partition.
pictures      R3      Pipe 1, sets A, B and A' that differ in bounds, scales, seeds,
                      shift and limits, each committed during the picture before. B
                      rebuilds bank 5, which A does not use, so its first picture waits
                      at the pin. A' uses banks built for A and B.
rebuild       R4      Pipe 2, five pictures and four commits whose masks name banks that
                      the current set uses, banks that only the new set uses and banks
                      that neither uses. A Gaussian write during a build is refused
                      (STATUS[0] set, cleared by writing 1, GAUSS_ADDR unchanged) and
                      later patterns read the unchanged word. Sets use banks whose
                      descriptor they do not hold.
commit_race   R2      Pipe 0, 20 pictures of one stripe of 2 to 4 blocks. The testbench
                      issues the commits (section 3.1).
stripes               Pipe 0, stripes of 1, 2, 4, 5, 9 and 10 blocks in 4:2:0 and planar
                      order, up to ten stripes of a component (three bands), comp 3, a
                      one-block picture, a picture that starts with chroma, and comp
                      values on rows 1 to 7 that differ from row 0.
admission     R3      Pipe 3. The set committed during each picture rebuilds banks that
                      the picture uses, so the next picture waits at the pin until the
                      builds end. PIPE_STATUS shows those banks unbuilt and pic_ready low
                      during the picture.
regs          R6      Register map without pixel traffic: reset values (ID, GAUSS_ADDR,
                      STATUS, PIPE_STATUS, SETS_TAKEN), unmapped addresses, GAUSS_ADDR
                      staging and wrap, NEXT and CURRENT read back, shared NEXT staging,
                      COMMIT with bit 0 clear, refused NEXT write and COMMIT, sticky bits
                      and their clear, Gaussian write refused during a build. Two commits
                      follow a read of a pipe whose flag is set, and the committed pipe's
                      flag is read at once after each acknowledge.
build_time    R10     One build per pipe, (H, V) = (64, 64), (32, 8), (8, 32) and (4, 4),
                      one after the other. A one-block chroma picture on pipe 3, which
                      matches no interval, then takes and releases its set, and pipe 3
                      commits a set that rebuilds all eight banks at H = V = 64. The
                      testbench measures each commit from its acknowledge to the built
                      flags (section 3.3).
grain                 The partition alone (section 3.2), five sets and seven pictures.
                      All eight banks are built, with H and V from 4 to 64, and used.
                      Every component has 16 intervals, with blocks on and beside each
                      bound, counts below and above 16, overlapping and inverted
                      intervals, shifts 0, 3, 5, 6 and 8, and narrow limits. Pictures
                      are 4:2:0 and planar with two bands of a component, stripes of 1
                      to 40 blocks, a one-block picture and one that starts with
                      chroma, with full-range samples. Later sets rebuild banks that
                      the current set uses and banks that it does not, copied inside a
                      picture and after one.
grain_sets_a          The partition alone, 37 sets copied inside pictures. Each set's
                      rebuild mask names the seven banks that the current set names in
                      one interval slot alone, so no build may start before the release,
                      and the set uses them, so the next picture waits for pic_ready.
                      Over both halves every bank is the only one named in every slot
                      once. Four sets have counts below 16 and name their rebuilt bank
                      only past the count, so pic_ready stays high.
grain_sets_b          The second half of the slot schedule of grain_sets_a, 29 sets.
============  ======  ===================================================================

The sizes are listed below. Build cycles are the formula's, summed over the
pipes, without D, and accesses count the script's register operations.

=============  ========================  ========  ======  ============  ========
Case           Rows (pipe 0 to 3)        Pictures  Builds  Build cycles  Accesses
=============  ========================  ========  ======  ============  ========
workload       3072, 2880, 3072, 2880    12        32      78,012        1,325
stalls         464, 592, 680, 576        16        8       13,656        638
pictures       0, 5328, 0, 0             4         3       7,364         351
rebuild        0, 0, 12672, 0            5         14      26,844        812
commit_race    488, 0, 0, 0              20        3       3,772         165
stripes        2424, 0, 0, 0             6         4       7,072         243
admission      0, 0, 0, 4896             3         6       8,616         358
regs           none                      0         3       9,032         560
build_time     0, 0, 0, 8                1         12      205,952       334
grain          9056 (partition)          7         16      58,512        none
grain_sets_a   11136 (partition)         37        208     164,040       none
grain_sets_b   8544 (partition)          29        204     162,144       none
=============  ========================  ========  ======  ============  ========

The workload case writes the whole Gaussian table. The other top-level cases
write only the words that their builds read, except regs and build_time, whose
patterns are never read, so their builds may read words that were never
written. The partition cases serve the whole table.

3.1 Commit race
---------------

``regs.hex`` writes the table, commits set A with the rebuild mask of its
banks 0 to 2, waits until they are built and ends, with the flag still set.
The first picture takes A. ``setA.hex`` holds the same set with an empty
rebuild mask, and ``setB.hex`` a set with the same banks, no rebuild and
other bounds, scales, seed, shift and limits. The two differ only in set
words 0, 8, 16, 28 and 29. NEXT writes are refused while the flag is set, so
the testbench must see PIPE_STATUS[0] clear before it writes a set. Picture i
must equal the rows of picture i in ``out0.hex`` if it used A and in
``outB0.hex`` if it used B, which SETS_TAKEN tells.

3.2 Partition cases
-------------------

The partition cases drive ``fgs_grain`` alone. The testbench answers each
``gauss_req`` from ``gauss.hex`` after a random 3 to 8 cycles, copies set 0 on
``param_*`` after reset and then sends ``in0.hex``. Set k is copied once its
anchor has passed and ``stat_next_valid`` is low, one word a cycle or with
random gaps, and ``stat_sets_taken`` must then equal k. Four cycles after the
flag rises, the banks of the set's rebuild mask must read unbuilt on
``stat_built`` and ``stat_pic_ready`` must meet bits 32 and 33 of the set's
line. The first row of every picture is held until the copies due before it
have ended and ``stat_pic_ready`` is high, as the top's input slice holds it.
At the end every output row must have arrived, every bank named in a rebuild
mask must be built with ``stat_building`` low, ``stat_pic_ready`` high and
``stat_next_valid`` low, and ``stat_sets_taken`` must equal the number of
sets.

The runs are listed below. Full-rate runs also check every block's latency
against 26 cycles and the rate of every picture of 256 rows or more over its
middle three quarters. The 26 cycles are the specification's 28 (section
3.3) less the top's input and output slices. The row register by the
partition is not taken off, so this check leaves one cycle of slack, and the
bound of 28 cycles at the top's pins is checked by the top's runs.

=================================================  =============================
Run                                                Flow
=================================================  =============================
``+test=full +case=grain``                         full rate
``+test=backpressure +seed=1 +case=grain``         source gaps, back-pressure
``+test=full +case=grain_sets_a``                  full rate
``+test=backpressure +seed=2 +case=grain_sets_b``  source gaps, back-pressure
=================================================  =============================

The four runs take about 6 seconds together in Verilator, most of it in the
400 builds of the grain_sets cases. Each pair of bank and slot is checked by
one rebuild of that bank, so the 384 pairs cost 384 builds, and the schedule
is split between the two cases.

3.3 Build time
--------------

The ``build_time`` run holds each commit that rebuilds banks to its line of
``build.hex`` and polls the pipe's PIPE_STATUS until every bank of the mask
reads built. The time is counted in core cycles from the COMMIT acknowledge
to the acknowledge of the poll that sees the banks built. The build may not
end fewer cycles after the COMMIT request than the formula of the
specification (section 2.5) at 28 lanes without D, and the last poll that
still sees a bank unbuilt may not come later than that formula plus 64
cycles a bank. The results are listed below.

===================  ===============================  ========  ===================
Figure               Commit                           Measured  Formula at 28 lanes
===================  ===============================  ========  ===================
build_cycles         one bank at H = V = 64, pipe 0   18,894    18,816 to 18,880
eight_builds_cycles  eight banks at H = V = 64,       150,770   150,528 to 151,040
                     pipe 3
===================  ===============================  ========  ===================

Both figures include the polling resolution, 142 cycles in this run. For the
eight builds the last poll that saw a bank unbuilt started 150,628 cycles
after the acknowledge, so the builds ended between 150,628 and 150,770
cycles after it, within the formula's 8 x (18,816 + D). Sign-off takes each
figure as ``bench_<name>`` and keeps it among the recorded figures, which a
whole run compares with ``runs/signoff.csv``. No goal bounds either figure.

The eight-build measure was seen to fail on a copy of ``build.hex`` whose
last line names banks 0 to 6 alone, and on a scratch copy of the RTL whose
build queue drops every queued bank at each launch, which built bank 0
alone until the poll timed out.

The top's bench already holds the twelve runs that sign-off allows, so the
eight builds extend the ``build_time`` run. They add about 151,000 cycles,
and the run ends after 193,844 cycles.

3.4 Reset and test mode runs
----------------------------

The ``resets`` run and its copy from a random start state use no case of
their own, except that the ``stripes`` case is cut by ``rst_n`` and then
set up again at their end. Among their steps, pipe 2 commits one set and
pipe 1 another, ``rst_n`` clears both flags, and pipe 2's NEXT is written
again. Its COMMIT is then cut by ``rst_n`` and ``reg_rst_n``, asserted
together 40 ``clk`` cycles after the request, which lands inside the copy
(30 of the 64 halves were new in the run). The interface specification lets
a cut access take effect or not, so every CURRENT half of pipe 2 must read
its old or its new value. No set of these commits names a bank to rebuild.

The ``testclk`` run changes ``scan_en`` in test mode with the functional
clocks stopped, then leaves test mode, applies both resets and passes a
zero-set stream. It then starts a four-block zero-set stream on every pipe
and stops ``clk`` and ``reg_clk`` as soon as the last input row has moved,
with 28 rows of each pipe in flight. ``test_mode`` rises with ``scan_en``
low, and 200 ``test_clk`` cycles give 50 periods of the aligned phases. With
``scan_en`` low throughout, every register takes its functional input on
its phase, and the sink stays ready, so each row must show on four falling
``test_clk`` edges. The divider's start after ``test_mode`` rises is not
specified, and a Verilator build with the kit's cell models saw it two
edges earlier than the four-state simulator and sign-off's build, so each
pipe is timed from its first eos row after the row that waits at the pins: the eop row must follow after four edges a row and show
on four edges, every row must carry data 0, and no row may be left at the
end. The run then leaves test mode, applies both resets and passes a
six-block stream. The interface specification (section 1) tells the fabric
to ignore the outputs in test mode, but in capture without a shift they
follow the functional logic, which is what the run relies on.

3.5 Repair runs
---------------

Five runs of the top bench check the rules of the specification, section
2.10 and 3.3, and of the interface specification, sections 2.1, 4 and 6,
that the repairs of releases 1.2 and 1.3 stand for. They use no case file. The bench
builds their pictures and sets and checks every output row against a
reference model of the specification, section 2, inside the bench. They
stand in a section of their own in the run list, since the bench's own
runs are at sign-off's limit of twelve, and sign-off runs them as an
extra bench of the same top for its coverage and mutant checks. The runs
are listed below, each with what failed on the RTL before its repair.

==================  ============================================  ===========================================
Run                 Checks                                        Before the repairs
==================  ============================================  ===========================================
``unmasked_bank``   pipe 0 after rst_n and the full Gaussian      0 of 384 rows 20,000 cycles after the
                    table, one set whose intervals name banks 0   acknowledge, PIPE_STATUS 0x00000009
                    and 3 with mask 0x01: both banks built
                    (0x09), both pictures through, flag clear,
                    SETS_TAKEN 1, every row as the model gives
``latency_gap``     a stripe of three blocks, blocks 0 and 1      block 0's first row after 29, 30, 35, 58
                    back to back, then a pause of 1, 2, 7, 30     and 388 cycles
                    or 360 cycles: block 0's and block 2's
                    first output rows within 28 cycles
``commit_bind``     a COMMIT of a set that needs no build right   P blended with the new set (every sample
                    after picture P's first row moved, with the   801) in both cases
                    source paused and with the sink ready one
                    cycle in seven: P keeps the old set, the
                    picture after it takes the new one,
                    SETS_TAKEN rises by one
``cut_write``       a GAUSS_ADDR write cut by reg_rst_n 0 to      the bus's value after the reset in 28 of
                    2.5 ns after the edge that takes the          40 cuts
                    request, the master driving another write
                    after the reset: the read gives the old or
                    the written value, in 40 cuts
``latency_inside``  a pause of 47 or 300 cycles after row k (1    block 0's first row after 28 + N cycles
                    to 7) of the block after block 0's            (75 and 328) in all 42 cases (release
                    neighbour: a stripe of one block, then a      1.2)
                    stripe of two (pause in block 1), and
                    stripes of two or three blocks (pause in
                    block 2); every block whose rows and whose
                    neighbour's rows moved unbroken leaves
                    within 28 cycles, the input moves as
                    planned, every row as the model gives
==================  ============================================  ===========================================

``latency_gap`` pauses at a block boundary and ``latency_inside`` inside a
block, so the two runs cover a pause at every row of the block after the
neighbour. ``cut_write`` writes the same address
before and after the reset, so only the data differs between the two
accesses.

4 Regeneration
==============

The command ``python3 model/gen_cases.py`` rewrites every case folder and
removes files that no case produces. It takes about six seconds and prints
the sizes above. The random values come from a fixed-seed generator of the
script's own, so two runs give identical files with any Python 3 version.
``python3 model/gen_cases.py --check`` writes nothing and exits 1 when a
case file on disk differs from what the model gives. The unit tests run with
``python3 -m unittest model/test_model.py``.

5 Points settled by the model
=============================

The model settles the points below as given.

#. A block with no matching interval has grain 0, and its neighbours' deblock
   filters against that 0, because no bank is named and the default bank
   may be unbuilt.
#. A picture start also starts a stripe (k restarts at 0), and the model
   rejects a ``sop`` block while a stripe is still open.
#. Before the first commit the current set is all zero, so its limits clip
   every sample to 0. No case sends pixels before a commit.
#. NEXT and CURRENT live in the parameter table, whose contents survive
   ``rst_n`` and are unknown after power-up, so no case reads a half before
   writing it.
#. PIPE_STATUS[1] (building) is set while a queued bank may be built, that is
   unless it waits for the release of the current set.

6 Scan and reset checks
=======================

Three checks stand beside the testbenches. ``make check-scan`` shifts a
pattern through every scan chain of the placed netlists,
``make check-xreset`` runs the RTL from an all-unknown state through the
shortest resets, and ``make check-xport`` makes ``rst_n`` unknown at the
register port's edges (section 6.4). Their benches and scripts are in
``tests/checks``. Each
check prints a verdict line for each level and a closing line that counts
the levels passed and failed. It exits non-zero on any failure, and also
when an input file is missing, a line cannot be parsed or a simulation
runs longer than 300 s.

6.1 Scan shift
--------------

The partition's placed netlist is simulated alone. The top's placed
netlist is simulated with each ``fgs_grain`` replaced by a model
(``grain_stub.v``) whose chains are one register each, clocked 665 ps
after its ``clk`` pin, and whose other outputs are all unknown. All 68
chains are shifted there. The placed top has no clock tree yet, so the
partition's pin stands at its phase's mux output, and the model's delay
stands for the branch and the partition's tree of the routed top at SS.
The kit's cell models cover RVT alone, so the check copies them once for
each threshold with the cell names renamed. The copies give flops and
latches a 10 ps clock-to-output delay. In a zero-delay simulation a flop
behind a clock gate is clocked a few deltas after its neighbour in the
chain, and without the delay it could take the neighbour's new value.
Functional inputs are held unknown during the shift, so that any path from
them into a chain shows at the chain's output. The shift conditions are
listed below.

=========  ==========================  ============================================
Level      Shift clock                 Other inputs
=========  ==========================  ============================================
fgs_grain  ``clk``, 10 ns              ``scan_en`` high, ``rst_n`` unknown
fgs_top    ``scan_clk[0]``, 10 ns,     ``test_mode`` and ``scan_en`` high,
           from ``test_clk`` (2.5 ns)  ``rst_n`` and ``reg_rst_n`` low,
                                       ``clk`` and ``reg_clk`` low
=========  ==========================  ============================================

At the top, ``test_mode`` rises while ``scan_en`` is already high. The
divider's clear is released on the second rising edge of ``test_clk``, the
third edge sees the change to shift and starts four cycles of hold, and
``scan_clk[0]`` first rises on the tenth edge and then on every fourth.
For the top's chains and those of partition 0 the bench drives
``scan_in`` and samples ``scan_out`` on a falling edge of ``test_clk`` once
every four cycles, between two scan clock edges. The chains of partitions
1 to 3 count from their phase at the lockup latches, whose clock pins
share the partition's clock net in the placed netlist, so the bench drives
them 50 ps after that phase rises at the partition's pin and samples them
1.25 ns after it. Each passes its lockup latch and the model's register in one
shift. Without the latch, or with a latch that is open while the clock is
high, the register takes the new bit in the same shift and the chain
measures 0. Both resets are held low, which also shows that ``test_mode``
keeps the synchronizers' clears off.

Each chain receives a pseudo-random sequence of its own for 1,264 shifts,
which is the limit of 1,200 flops plus a window of 64 shifts. The measured
length of a chain is the smallest delay at which ``scan_out`` repeats
``scan_in``, or its complement, on every later shift. A chain passes when
the measured length equals its line in ``scan_chains.txt`` and is at most
1,200, and when ``scan_out`` carries no X or Z from the listed length on.
The chains through the partition model (0 to 63) must measure 1. A level
also fails when its chain file does not list 16 chains (partition) or 4
(top), or when its own chains hold fewer flops than the netlist has scan
flops. A chain
of scan flops alone inverts when its length is odd, but a reset
synchronizer shifts as two flops and inverts once. The polarity is
therefore measured and reported rather than predicted.

The top's check was run on two bad inputs, and each failed on all 48
latched chains (``length 0, listed 1``): the placed top of release 1.0,
which has no lockup latches, and a copy of the new placed netlist with
every latch replaced by the high-transparent ``DHLx1_ASAP7_75t_R``.

6.2 Four-state reset
--------------------

The RTL of ``fgs_top`` is simulated with the SRAM models of ``tb/models``
and the kit's cell models, and every register starts unknown. The stimulus
is listed below.

=====================  ==========================================================
Input                  Value
=====================  ==========================================================
``clk``                0.7407 ns period
``reg_clk``            5 ns period
``rst_n``              low for the first 16 ``clk`` cycles (11.85 ns)
``reg_rst_n``          low for the first 4 ``reg_clk`` cycles (20 ns)
``test_clk``           low
``test_mode``          0
``scan_en``            0
valid and request      0, except for one read of ID
ready                  0 until 100 cycles into the watch, then 1
payloads               unknown while their valid or request is low
=====================  ==========================================================

The watch starts two ``clk`` cycles after the later release and lasts 200
``clk`` cycles (21.48 ns to 169.62 ns). During it every ``pix_in<p>_ready``,
``pix_out<p>_valid``, ``pix_out<p>_sop``, ``pix_out<p>_eos``,
``pix_out<p>_eop`` and ``reg_ack`` must stay known at every change, and
not only at clock edges. The ready inputs stay low for the first half so
that a valid left unknown by its reset cannot clear itself. The read of ID
starts with the watch. ``reg_rdata`` must be known whenever ``reg_ack`` is
high and must read 0x46475331, and ``reg_ack`` must fall after the request
is withdrawn.

``fgs_grain`` is checked alone in the same way, with ``rst_n`` low for 16
cycles and the watch from 13.33 ns to 161.47 ns. The outputs watched there
are ``pix_in_ready``, ``pix_out_valid``, ``gauss_req``, ``stat_next_valid``,
``stat_pic_ready``, ``stat_building``, ``stat_built`` and
``stat_sets_taken``.

6.3 Results
-----------

The results on the routed layouts of run 013 are listed below. Run times
are those of the simulations on two threads.

======  =========  ============================================  ========
Check   Level      Result                                        Time
======  =========  ============================================  ========
scan    fgs_grain  pass, 16 chains of 741 and 742 flops,         2 s
                   11,860 in all, every chain as listed
scan    fgs_top    pass, 4 chains of 833 and 834 flops,          5 s
                   3,333 in all, every chain as listed
xreset  fgs_grain  pass, 30 controls known for 200 cycles        1 s
xreset  fgs_top    pass, 21 controls known for 200 cycles,       1 s
                   ID read 0x46475331
======  =========  ============================================  ========

The first run of the reset check failed at the top: ``pix_out<p>_sop``,
``_eos`` and ``_eop`` of every pipe stayed unknown after reset until a row
left, because the output slice's row register was loaded only by rows. The
slices then cleared the sideband bits of that register in reset. Since run
012 an empty entry takes the pins in every cycle, and the slices drive
their sideband low while they hold no row, so the check passes.

Each check was seen to fail on a scratch input: a chain file with one flop
removed from chain 5, a netlist copy with one scan input left open, and an
RTL copy without the reset of the partition's ``pix_out_valid``.

The shift has no cell or wire delays beyond the 10 ps of the flops, so
hold on the chains is left to timing sign-off. Capture and the partitions' chains inside the top are not
simulated, and the divider's own flops lie on no chain.

6.4 Four-state register port check
----------------------------------

``make check-xport`` simulates the RTL of ``fgs_top`` in four states at six
phases of ``clk`` against ``reg_clk``. At each phase a clean read of
GAUSS_ADDR first finds the ``reg_clk`` edge at which the port takes the
result. The read is then repeated with ``rst_n`` unknown for 0.15 ns on
either side of that edge, of each of the three edges before it and of the
one after it, then low for 16 ``clk`` cycles and high again, 30 windows in
all. ``reg_ack`` must never be unknown, the port's request and acknowledge
registers must stay known, and the access must end with one rise of
``reg_ack``, with the read's value or the reset value. A first stage of a
synchronizer that takes the unknown would resolve within its cycle on
silicon, so a checker bound into ``fgs_sync`` replaces an unknown
``stage1`` after its clock edge by a random 0 or 1. On the RTL before the
repairs the check failed in 6 of 30 windows, every one at the taking edge
(request unknown, acknowledge 0), and it passes on release 1.2's RTL, on
which the windows three edges early read the reset value and the others
the data. The check names the port's request and acknowledge registers,
so it must follow a rename of either.

7 Flat timing of the hierarchy
==============================

Sign-off times each level alone, and the top sees each partition through
its Liberty view. ``make flat-timing`` times the top with the four partition
instances (``u_grain0`` to ``u_grain3``) expanded to the partition's routed
netlist, so that paths across a partition's edge are timed through the
cells and wires on both sides. Every mode (func, shift and capture) is timed
at the slow and the fast corner, one session each, as at sign-off.

7.1 Inputs
----------

The inputs of a session are listed below.

======================  =====================================================
Input                   Source
======================  =====================================================
top netlist             the top's final netlist
top parasitics          the top's SPEF view
partition netlist       the partition's final netlist, linked in each instance
partition parasitics    the partition's SPEF view, read once per instance
                        with the instance as its path
libraries               the kit's cell libraries of the corner and the SRAM
                        views, but no view of the partition
constraints             the top's SDC of the mode, as committed
======================  =====================================================

``make spef`` writes each level's SPEF view from its final database with
the kit's extraction rules and via resistances. The views are also handed
off with the layout. The SDC's derates and clock uncertainty apply to the
partitions' cells as to the top's, clocks are propagated, and the port
budgets count from the mean clock arrival of the built tree, measured as
the top's own timing measures it: a first session of each mode and
corner (``tests/checks/flat_reference.tcl``) reads the top with the
partitions as their Liberty views, as sign-off does, and writes the port
delays that the SDC sets there, and the flat session replaces its own with
them. Read with the partitions expanded, the SDC would count from a mean
that the partitions' registers join. In run 012, before both changes
described here, the flat check missed hold at the pixel outputs in the
test modes by up to 95 ps, from that other reference and from the
pessimism that its timer does not remove. The timer
removes no clock reconvergence pessimism on hold paths from and to ports
with a reference register, which sign-off's timer does, so each port's
early delay gets the credit that the top's layout stages give it
(floorplan description, section 6.3), and the session prints how many
port delays took it. Where the reference register lies below another
test clock mux than a port's registers (in the test modes at FF the
register nearest ``scan_clk0``'s mean can be a register-port register),
the credit is the spread at the last pin that both clock paths pass, on
the divider's phase wire above both muxes. Sign-off's timer gives that
credit: on reg_wdata[29] to port_wdata[29] in shift at SS it read +96.5 ps
where the layout, without the credit, read +41.1 ps, and the spread at the
shared test clock root buffer was 53.4 ps (run 023's layout). Without it
the flat session read -12.0 ps of hold on 661 pixel-input ends in shift
and capture at FF on run 023's layout, and with it +9.3 ps (run 025's
record).

The target reads the levels' files where the layout left them and starts no
layout run. It fails on a missing netlist, SPEF, SDC, partition view or
flow report line, on a first session without port delays, on
a SPEF older than its database, on a partition instance that links to no
netlist, on a loaded net without parasitics (tie cells aside), and on a
session that ends without a result or runs over 30 minutes. It was seen to
fail on a port delay file with one added line that names no port, which
the flat session reports as a line it does not understand.

7.2 Results and verdicts
------------------------

Each session writes ``MODE_CORNER.txt`` in ``build/checks/flat_timing``
with the figures listed below, the 20 worst endpoints of each path group
and the worst setup and hold paths in full. It also adds one line to
``summary.txt`` in the same folder.

=========================  ===================================================
Figure                     Meaning
=========================  ===================================================
worst setup slack          worst late check (setup, recovery, clock gating and
                           maximum delay)
worst hold slack           worst early check
TNS                        sum of the negative slacks of each side
failing endpoints          endpoints with negative slack, counted once each
flow's worst slack         the same scene in the last section of the top's
                           final stage report, and the difference to it
worst path                 start and end of the worst path of each side
=========================  ===================================================

A mode and corner with negative setup or hold slack fails unless the
open-items list names it (``flat_setup_func_slow`` or
``flat_hold_capture_fast``, for example). A listed key whose slack is no
longer negative fails too, so that its row is removed.

7.3 Results
-----------

The routed layouts of run 013 gave the slacks listed below, in ps, against
the top's own final report. No figure is negative.

========  ======  ============  ============  ============  ============  ======
Mode      Corner  Setup flat    Setup flow    Hold flat     Hold flow     Time
========  ======  ============  ============  ============  ============  ======
func      slow    +10.2         +10.3         +26.8         +29.9         37 s
func      fast    +177.6        +179.0        +8.9          +9.7          36 s
shift     slow    +706.1        +706.1        +6.3          +6.0          302 s
shift     fast    +724.4        +724.4        +8.9          +9.7          284 s
capture   slow    +706.1        +706.1        +6.3          +6.0          316 s
capture   fast    +724.4        +724.4        +8.3          +8.1          311 s
========  ======  ============  ============  ============  ============  ======

Flat and flow figures agree within 3.1 ps. In run 012, before the
reference session and the credit, flat hold at the pixel output ports in
shift and capture read -95.2 ps (slow) and -24.0 ps (fast), because the
SDC, read with the partitions expanded, counted the budgets from a mean
arrival of ``scan_clk0`` that partition 0's registers joined (796 ps at the
slow corner, against the top's own 1,040 ps). ``FLAT_TOP_STAGE=7_cts`` (or
``8_grt``) takes a top's stage database instead of the routed one, with
parasitics estimated from its placement or its global routes, for trials
only.

In run 009, paths inside a partition timed exactly as in the partition
alone, with -9.1 ps of setup and +19.7 ps of hold at the slow corner in
each of the four copies, which showed that each copy's parasitics are read
in place. That comparison was not repeated for run 013.

Each flat session took 36 to 316 s on four threads in run 013, with the
reference session and the credit included, while a sign-off run shared
the machine.

No SDC of either level sets ``set_max_transition``, with ``-clock_path``
or otherwise, so no clock-path slew limit is checked here.

8 Layout targets
================

Several targets of the specification (sections 4 and 5) are not measured
by sign-off. ``make check-targets`` holds the routed layout of each level to
them. It runs the floorplan check at the stage ``final``, which reads the
level's ``final.odb`` with the slow and fast views and the functional
constraints, together with the chain file and the pin order file that the
layout flow writes in the level's build folder. Every check of the
floorplan and placed runs is repeated on the routed layout, and the
measures listed in section 8.1 are added. No layout or synthesis run is
started. A level without ``final.odb`` fails, and a database of another
stage, which can be given for a trial, never passes.

The report ``check_floorplan_final.txt`` is written beside the database. It
holds one line for each measure with its verdict, its figure and its limit.
The run fails on any failure, and also when a file is missing, a line of
the chain or pin order file cannot be parsed, the timer reports no latency
for a clock or the tool stops.

8.1 Measures
------------

The measures added on the routed layout are listed below, by the group
that names them in the open items.

==========  ===============================================  ===========================================
Group       Measure                                          Limit
==========  ===============================================  ===========================================
slvt        SLVT cells over the placed cells (taps, end      25%
            caps and fillers left out)
layers      highest layer of the signal wires and of the     M6 in the partition, M7 at the top
            clock wires, vias included
layers      nets of two or more pins without a wire          none
chains      chain file: one line for each chain, on its      16 chains (partition) or 4 (top), each
            own ports, each length equal to the traced one   of at most 1,200 flops
pin_order   every port at its place in the pin order file    0.002 um, same layer and edge
pin_order   order of the file along each edge, west to       floorplan description, sections 2.4 and
            east                                             3.3
clock       insertion delay and skew of each functional      none given, figures reported
            clock at SS and FF, from extracted parasitics
hold        hold buffers of every stage (``hold*``) in the   3,600 at the top, counts by class reported
            routed top, and their count by the paths that
            they serve
==========  ===============================================  ===========================================

At the top the order of the north edge is judged in three parts. The
register port, ``test_clk``, ``test_mode``, ``scan_en`` and the top's own
chain ports must come first, in that order and over the west column.
``clk`` and ``rst_n`` must stand side by side within 2 um of the centre, and
each partition's chain ports within 0.05 um of the partition's own pins.
The order inside the register port and among the partition's status pins
is not given by the floorplan description and is not judged.

Insertion delay is the earliest and the latest arrival of the rising edge
at the register clock pins, and skew is their difference. The SDC's
derates are removed first, so that the figures belong to the tree alone.
At the top the partitions' own trees count in, as their timing views give
them. Clocks of the test modes are not measured. A layout without routed
wires gets placement estimates, and the clock group then fails.

8.2 Open items
--------------

A failing group is a miss while signoff/pending lists it under the key
``targets_<group>_<level>`` (for example ``targets_clock_fgs_top``). A
listed group that passes fails the run, so that the row is removed. A
missing database fails under the group ``layout``, and the run's other
groups are ``settings``, ``utilization``, ``macros``, ``srams``,
``outline``, ``pins``, ``power`` and ``chains``.

8.3 Results
-----------

The results are listed below.

=========  ========================================================  ========
Level      Result                                                    Time
=========  ========================================================  ========
fgs_grain  pass, 80 measures (run 008); SLVT 0.42% (226 of           11 s
           53,799 cells); signal and clock wires up to M6; 16
           chains as listed; 444 pins at their places in the
           description's order; clk at SS 194.2 to 290.6 ps, skew
           96.4 ps; at FF 129.3 to 185.5 ps, skew 56.2 ps
fgs_top    pass, 72 measures (run 012); SLVT 0.00% (0 of 22,411      12 s
           cells); signal and clock wires up to M7; 4 chains of
           833 and 834 flops; 696 fabric pins in order; clk at SS
           547.7 to 679.6 ps, skew 131.9 ps, with the partitions'
           registers; at FF 324.1 to 414.5 ps, skew 90.4 ps
=========  ========================================================  ========

Each added measure was seen to fail on a bad input: a chain file with one
length changed to 1,250 and an extra line that cannot be parsed, a pin
order file with two pins exchanged, a top pin order file with
``test_clk`` and ``test_mode`` exchanged and one partition chain pin moved
by 1 um, scratch copies of the check with the SLVT limit at 0.5%, the
partition's top layer at M5, the north order changed and a corner without
views, and the top's clock tree database, which has no routed wires. The lockup
latch measure failed on a placed top whose ``scan_lockup_20`` was clocked
from partition 2's latch clock net (47 on their phase, 1 wrong,
``u_grain1/scan_in[4]``). An
open-items list that named the failing groups turned them into misses, and
one that named a passing group failed the run.

9 Static IR drop of both levels
===============================

``make check-ir-total`` computes the static IR drop of each level at both
loads of the specification (section 6), adds the drops of the two levels
along one supply path, and judges the heavier load times 1.25 on each rail.
A path runs from the bumps through the top's grid to a partition's M6 pin
and on through the partition's grid to a cell, so its drop is the top's
drop at that pin plus the partition's drop from its pins to the cell. The
top's own cells have a path through the top's grid alone. The check reads
the partition's final database and the top's newest database from
placement on, and takes about six minutes on four threads. The analyses
are run in the router by ``tests/checks/ir_total.tcl``, and the verdict is
written to ``build/checks/ir_total/summary.txt``.

9.1 Loads
---------

Both levels are taken at the same load. The full load of the
specification has every pipe blending while every generator rebuilds
another bank. It comes from the workload run of each level
(``+test=full +case=grain`` for the partition and ``+test=workload`` for
the top), simulated on the netlist that is written from the level's
database. At the top the partitions are simulated from their RTL. A
monitor bound into the bench marks every cycle in which every pipe accepts
a row while its generator builds, and the longest run of such cycles is
the full-load window. A second run dumps the level's own nets and its
SRAMs' pins from one cycle before the window, and the router reads the dump
over the window alone. The check fails on a window shorter than 256 cycles
and on a dump that gives fewer than 95% of the pins an activity of their
own.

In shift the core and register-port clocks run at the scan clock's 100 MHz
and every other pin makes 0.5 transitions a scan cycle at a duty of 0.5.
The test clock keeps its period of 2.5 ns for the divider.

The SRAMs are counted as listed below. The access rate is the share of
core cycles in which the SRAM's enable is high.

=====  ==================================================================
Load   SRAM power
=====  ==================================================================
full   0.4 mW plus the accessed power less 0.4 mW, times the measured
       rate (accessed power 4 mW for the 256x128, 2.5 mW for the 256x64)
shift  the same at a rate of 0.5 x 0.7407 / 10 = 0.037, because an enable
       switches in half of the scan cycles like any flop's fan-out
=====  ==================================================================

All other cells take their power from the typical Liberty views at 0.70 V,
with the extracted wires of the routed partition or the placement estimate
of the top. The four partitions at the top draw the partition's own load
of the same case, so the four pipes are taken as equally loaded.

9.2 Grid, feed points and partition current
-------------------------------------------

The resistances are set on the database before each analysis, as listed
below. They are the platform's extraction values at each layer's minimum
width. The platform gives M8 and M9 no value, so they take that of M7, as
the sign-off does.

=====================  ================  ============  ================
Layers                 Ohm a square      Vias          Ohm a cut
=====================  ================  ============  ================
M1, M2, M3             1.268, 0.832,     V1 to V3      17.2
                       0.654
M4, M5                 0.487, 0.463      V4, V5        11.8
M6                     0.380             V6, V7        8.2
M7, M8, M9             0.401             V8, V9        6.3
=====================  ================  ============  ================

The partition is fed at its M6 supply pins, which the sign-off also takes as
its feed points. A rail without a pin fails the check, because the solver
would otherwise assume a bump pattern of its own. The top is fed at the
points of ``power_sources.toml`` that the power stage writes, each a
1.6 um square on its M9 strap. The top's sign-off configuration carries a
copy of these points, and CI compares the two (``make
power-sources-check``) after the top's layout. The comparison was seen to
fail on a copy of the configuration with its first VDD point moved by
5 um.

The partition analysis writes a load map: the power and box of every
instance and the boxes of the M6 supply pins. ``ir_total.py probe-loads``
puts a probe on each pin every 1.344 um (a quarter of the top's M7 pitch)
and gives each probe the power of the cells nearest it. An SRAM draws
evenly through the probes over its box. At the top each partition draws
nothing itself, and a copy of every probe is placed on each partition's
pins as a block of one M6 square. The probes therefore draw the
partition's current where its cells draw it, and their voltages give the
top's drop along the partitions' pins. The check fails where the probes
of a rail do not carry the partition's whole power or a partition has no
probe.

9.3 Verdict
-----------

For each rail and load the check takes the larger of two figures. The
first is the largest sum, over every node of the partition and every
partition at the top, of the node's drop from the pins and the top's drop
at the probe nearest the node. The second is the worst drop of the top's
own cells. The load with the larger figure is the heavier one, and that
figure times 1.25 must not exceed 3% of the supply. The budgets of 0.45%
and 1.95% are printed beside each level's figures but are not judged here.

A rail over the limit fails unless ``signoff/pending`` lists
``ir_total_VDD`` or ``ir_total_VSS``, and a listed rail that passes fails
too. The check also fails on a missing input, a workload run that does not
pass, an analysis that stops and a figure that its log does not hold.

9.4 Difference to sign-off
--------------------------

On the release 1.0 layouts the sign-off and the first form of this check
disagreed at both levels. The first form added the partition's worst node
to the top's worst node anywhere on the die, with each partition's
current spread evenly over its pins. Both tools feed the partition at its
M6 pins and the top at the same 1.6 um squares on M9, with the
resistances of section 9.2, so the difference lies in the load, in how a
partition's current enters the top's grid and in the solver. The figures
of the 1.0 layouts are listed below, drops in percent of 0.70 V.

=========  ======================  ==========  =======  =======  ================================
Level      Analysis                Power (mW)  VDD (%)  VSS (%)  Worst VDD node
=========  ======================  ==========  =======  =======  ================================
fgs_grain  sign-off                101.5       0.350    0.366    clock buffer at (108.8, 244.9)
fgs_grain  this check              49.6        0.537    0.556    root clock buffer of the blend
                                                                 datapath at (64.9, 75.3)
fgs_top    sign-off                426.8       1.872    1.815    centre of ``u_grain1`` at
                                                                 (341.9, 178.6)
fgs_top    first form, worst cell  214.0       0.616    0.629    top cell in the south strip at
                                                                 (382.9, 32.1)
fgs_top    this check, at pins     214.0       0.523    0.632    pins of ``u_grain2``
=========  ======================  ==========  =======  =======  ================================

The sign-off's partition load is its whole workload run of 55,747 cycles,
in which the pipe accepts a row in 16% of the cycles, and it is not the
full load of the specification. Its cells draw 23.7 mW there against
36.8 mW in the 1,442-cycle full-load window. The root buffer of the blend
datapath's gated clock, where this check finds the worst node, draws
36.2 uW in the window and 5.9 uW over the whole run. The 4 mW
macro figure of the sign-off configuration comes on top of the Liberty
view's 3.77 mW, so each 256x128 SRAM draws 7.77 mW there, and the ten
together 77.8 mW. The sign-off
adds its macro figure to the Liberty power instead of replacing it. The
SRAMs take their current from the M5 straps through their M4 bars and do
not load the rails where the drop is largest. With every SRAM at 7.77 mW and
the cells at the full load, the partition's worst drop stays at 0.537% and
0.556%. The router's solver, given the sign-off's instance powers, reads
0.410% and 0.453% at the sign-off's worst VDD node, so it reads 17% to
24% above the sign-off's solver at the same load. The partition's figure
of this check is the right one, because it is taken at the specification's
full load and its solver is the more pessimistic of the two.

At the top the sign-off counts each partition at the power of its
sign-off run, 101.5 mW, twice the full load for the reasons above. Its solver also
joins a block to the grid only at the node of each pin shape nearest the
block's centre, so 118 mA of the 148 mA of ``u_grain1`` enters through
the two M7 straps at x = 339.2 and 344.5 um, and the worst node is the
partition's centre. No cell draws its current there. In the router, with
the partitions at 101.5 mW and the top's cells at the shift load, the drop
at the pins is 0.59% with the current
spread evenly over the pins and 2.03% with it drawn along the centre line,
so the sign-off's figure is that of its load and of its model of a block.
The first form of this check spread the current evenly and took the worst
top cell, which lies in the south strip on no partition's path. The
partition's current is far from even. Over tiles of 50 um its density is
0.29 to 2.7 times the mean, and placed where its cells draw it, the
current raises the top's drop at the pins from 0.290% to 0.523% (VDD) and from 0.298% to
0.632% (VSS). The top's figure at the pins of this check is therefore the
right one at the full load, and the sign-off's top figure bounds it from
above. The locked shares of 0.45% and 1.95% are still judged by the
sign-off alone.

The sum of the sign-off's top figure and this check's partition figure,
(1.87 + 0.54) x 1.25 = 3.01%, adds two loads and two places that lie on no
common path, and is not a figure of the design.

9.5 Results
-----------

The results on the release 1.0 layouts, run 014, are listed below. Drops
are at the load itself, in percent of 0.70 V. The top's figure is its
worst probe on the partitions' pins.

=========  =====  ==========  ===========  ===========
Level      Load   Power (mW)  VDD (%)      VSS (%)
=========  =====  ==========  ===========  ===========
fgs_grain  full   49.6        0.537        0.556
fgs_grain  shift  11.5        0.063        0.082
fgs_top    full   214.0       0.523        0.632
fgs_top    shift  49.8        0.083        0.084
=========  =====  ==========  ===========  ===========

The top's own cells drop 0.611% (VDD) and 0.619% (VSS) at the full load,
at a clock buffer and a register of the south strip. The full load is the
heavier one on both rails, and the worst paths are listed below.

====  ========  ==========  ===========  ==========  ============  =====  =======
Rail  Top (%)   Partition   Path (%)     Path x      Worst node    Limit  Verdict
                (%)                      1.25 (%)                  (%)
====  ========  ==========  ===========  ==========  ============  =====  =======
VDD   0.384     0.537       0.921        1.151       ``u_grain2``  3.0    pass
                                                     at (64.9,
                                                     75.3)
VSS   0.578     0.403       0.981        1.226       ``u_grain3``  3.0    pass
                                                     at (107.6,
                                                     231.1)
====  ========  ==========  ===========  ==========  ============  =====  =======

Release 1.0 meets the 3% limit at 1.25 times the full load with 1.23% on
its heavier rail. The worst VDD path ends at the partition's worst node,
where the top adds 0.384%. The worst VSS path ends at a clock buffer of
``u_grain3``, where the top adds 0.578% and the partition 0.403%. The
partition's figure at the full load, 0.537% (VDD) and 0.556% (VSS), leaves
1.863% and 1.844% of the 2.40% for the top's grid.

The check was seen to fail on a copy of ``power_sources.toml`` that keeps
the feed points west of x = 343.44 um alone (600 of VDD and 552 of VSS).
The summary then ended as below::

    rail heavier  top (%) grain (%)  path (%) x1.25 (%) limit (%)  verdict
    ----------------------------------------------------------------------
    VDD  full      17.511     0.378    17.888    22.361      3.00  FAIL
    VSS  full      17.850     0.403    18.253    22.817      3.00  FAIL

    ir total: FAIL

It also failed, in its first form, on a copy of ``power_sources.toml``
that keeps three feed points of each rail, on a partition folder without
a final database, on an analysis log without its worst drop, and on an
open-items list that names both rails while they pass.

9.6 Limits of the check
-----------------------

A partition node is paired with the probe nearest it, which stands for
the pin where its current enters. The sum is therefore a close figure for
each cell, but the top's drop between two probes is not interpolated.
The partition's load map has no wire current of its own, so the power of
a cell enters at its nearest probe, and an SRAM's evenly over its box.
The four partitions carry the same load map. Nets that stay unknown
through the whole window in the four-state simulation are counted as not
switching. Only the typical corner is analysed, and neither dynamic drop
nor current density is judged.

9.7 Drop by layer
-----------------

``make ir-layers`` repeats the top's shift-case analysis once for each of
M9, V8, M8, V7, M7 and V6 with that layer at 1e-4 ohm a square or a cut,
and prints the worst drop of each rail beside the drop with every layer as
drawn. The partitions' shift current is placed on their pins as in
section 9.2. It reads the inputs that ``check-ir-total`` leaves and fails
without them (seen on an empty folder). It judges nothing. On run 013,
with the partitions' current spread evenly, the M9, M8 and M7 straps took
27%, 31% and 22% of the top's VDD drop, and the vias between them 5%
(runs/ record of run 013, section 3.2).

10 Known weaknesses
===================

10.1 Mutants
------------

Sign-off draws each level's mutants from the text of its RTL. The
survivors of the draws are listed below, with the run that now catches
each one or the subsection that explains why no run can. Each catch was
seen once with the mutant applied by hand to a scratch copy of the RTL,
in the four-state simulator, and the same runs pass on the RTL itself.

======================================  =========  ===========  ===========================================
Mutant                                  Level      Caught by    Failure with the mutant applied
======================================  =========  ===========  ===========================================
``u_testclk.u_mux_grain3``, select      top        ``testclk``  Pipe 3's eop row never left in capture, and
input of the scan phase (B2) stuck                              a row stayed valid at the end.
at 0
``u_testclk.base_next`` stuck at 1      top        ``testclk``  No pipe's eop row left in capture.
``u_regs.commit_wait`` held at 1 after  top        ``regs``     The flags of pipes 1 and 2 read 0 at once
reset (its hold term stuck at 1)                                after their commits were acknowledged.
``u_bounds.copy_write``,                top        ``resets``   CURRENT halves 62 and 63 of pipe 2 read
``copy_step != 1`` stuck at 1                                   pipe 1's word 31 after the cut COMMIT.
``u_grain3.u_in.in_next``, hold terms   top        ``stalls``   Rows of pipe 3 from block 3 on were wrong
``~in_free | skid_valid`` stuck at 0                            (applied to a copy of ``grain_in`` that
                                                                only ``u_grain3`` uses).
``u_grain*.u_in.flush_count[3]``        top        none         No port sees it (section 10.2). It is not
stuck at 1                                                      in the present draw.
``u_blend.pat_we`` stuck at 1           partition  none         No port sees it (section 10.2).
``u_gen.u_fetch.hold[1]`` inverted in   partition  none         No port sees it (section 10.2).
``hold - 3'd1``
clock pin of                            partition  none         No port of a simulation without delays
``u_params.g_current_gate[11]``                                 sees it (section 10.2).
inverted
``u_offset.band`` of component 0 not    partition  none         No port sees it for streams that keep to
loaded at a picture start of another                            the specification (section 10.2).
component
======================================  =========  ===========  ===========================================

Sign-off's function checks (lock, design, bench, mutants and coverage) were
run on these benches, one level at a time, with the results listed below
(release 1.2: the partition in the clean run 022, the top in the CI lane's
run on the same commit). Both levels cover every line and branch of their
RTL. The control draw leaves out the mutants that sign-off finds
equivalent or sets aside.

=========  ==============  ======================  ==============================
Level      All modules     Control logic           Survivors
=========  ==============  ======================  ==============================
fgs_grain  27 of 30 (90%)  18 of 20 (90%)          ``pat_we``, ``hold[1]``, the
                                                   clock of ``g_current_gate[11]``,
                                                   ``band`` and the reset of
                                                   ``capture``, all of section
                                                   10.2
fgs_top    29 of 30        20 of 20                ``flush_count[3]`` of partition
                                                   2 (section 10.2)
=========  ==============  ======================  ==============================

The multiplexer and divider mutants change only test mode, and the RTL has
no chains, so only the capture drain of the ``testclk`` run (section 3.4)
sees them. The ``commit_wait`` mutant raises done for every access while
the pipe of the previous access has its flag set and no copy runs, so a
COMMIT that follows such an access raises done two cycles after it starts
and is acknowledged before its copy ends. The ``copy_write`` mutant writes the copy
register, which still holds word 31 of the previous copy, into CURRENT
word 31 in step 1 of every copy. Step 65 writes the right word, so only a
copy that both resets cut shows it. The ``in_next`` mutant loses a row that
waits in the input register or the skid entry while the pipeline stalls,
and pipe 3 met back-pressure in no top-level run before the ``stalls`` case
took in all four pipes.

10.2 Mutants that no port shows
-------------------------------

The reasons are given below, one mutant at a time.

``flush_count[3]`` stuck at 1 (in the partition's draw and, for
partition 2, in the top's). The count of the input half's empty advances
at a block boundary stops that half once it reaches 23. With bit 3 forced
the count never reads 23, so an idle input half keeps advancing empty
slots until the next row arrives. After 12 empty advances every valid flag
of the input half (its line stages, the row sum, the lookup and the read
path) is already 0, so further advances move only its data registers. The
output half moves on its own condition (specification, section 3.3), takes
a row from the input half only when the input half's last line stage holds
one, and reads the grain register only beside such a row, so no output
changes.

``pat_we`` stuck at 1. A bank is written only while the generator owns it,
so the mutant writes the owned bank in every cycle of its build, at the
address and with the data of the last word that the pack stage completed.
The vertical pass's words land there too, but the horizontal pass then
writes all 256 words of the bank, and after its last word the address and
data hold, so later cycles write that word again with itself. At the start
of a build the pattern bank select still names the previous bank for one
cycle, which the generator no longer owns. No block reads an owned bank (an
assertion in the blender checks it), a build cut by ``rst_n`` leaves the
bank unbuilt, and a bank marked again during its build is built again. The
bank therefore holds the same words as in the design when ownership ends.

``hold[1]`` inverted. ``hold`` delays a build's first table request and is
only compared with 0. Loaded with 4, it steps 4, 3, 2, 1, 0 in the design
and 4, 1, 2, 3, 0 with bit 1 of each decrement inverted, so both reach 0 on
the same cycle and stay there.

Clock of ``g_current_gate[11]`` inverted. The gate clocks CURRENT word 11
(intervals 6 and 7 of component 1). Inverted, it opens at the falling edge
in the middle of the take cycle instead of the rising edge at its end, and
loads the same next-set word, which no copy can change while the flag is
set. In reset both versions load 0. The word's only reader is the lookup's
interval compare, which registers a result only for a valid block, and the
lookup holds no valid block in the take cycle, since the picture's first
block enters it on the next edge. The mutant moves a load by half a cycle,
which a simulation without delays cannot show at the ports.

Reset of ``capture`` in the generator's accumulate stage left out. The
register takes ``valid_acc & last_acc``, and the same reset clears
``valid_acc``, so from the second cycle of any reset it reads 0 in both
versions. ``rst_n`` lasts at least 16 cycles (interface specification,
section 6), so the first cycle's difference has gone before the reset ends.

``band`` of component 0 not loaded. At a picture start whose first block is
chroma, the luma band state is no longer loaded with the picture's seed.
The band state is read only to restore a later stripe of a band, once the
stripe count of the component is not 0, and the same picture start clears
the count. The picture's first luma stripe therefore has count 0 and saves
the band state from the luma state, which the picture start did load. This
holds for every stream whose stripes each keep one component, as the
specification requires (section 2.1).

10.3 Other weaknesses
---------------------

The top bench's ``testclk`` run drives test mode with the functional
clocks stopped, changes ``scan_en`` after every count of ``test_clk``
cycles from 0 to 13 and after 64, leaves test mode, applies both resets and
then checks the register port and a stream. Up to run 012 it also expected
every pixel and register output to stay low and known inside test mode.
The interface specification (section 7) does not ask that: there the
outputs follow the data that the chains shift and capture and carry no
meaning. That expectation failed in the four-state simulator (the RTL,
which has no chains, loads the never-reset next set into the current set
through the open clock gates, and ``pix_in<p>_ready`` turns unknown) and on
the routed netlist at sign-off (the chains shift there, and ``reg_ack`` and
``pix_out<p>_valid`` follow the scan data). The run now checks the outputs
only after test mode and both resets, as the specification asks, and
passes in the four-state simulator. On the routed netlist at sign-off
(run 013, before the change) it then failed on an assertion inside a
partition (``grain_gen_fetch``: a table answer without a request), whose
inputs come from top registers that the chains had loaded. The design's
assertions describe functional operation, so the run turns them off while
it shifts the chains and on again once both resets have been applied. Its
capture drain (section 3.4) reads the outputs inside test mode, but only
in capture with ``scan_en`` low throughout, where every register takes its
functional input. The whole run passes on the RTL in both simulators and
on the synthesized and routed netlists at sign-off (run 013).

The top's tree stage takes 4,301 hold buffers and its global-route stage
2,919 more. ``make hold-classes`` places them (runs/ record of run 014,
section 3): 39% on the partitions' outputs into the top's registers, 23%
on the partitions' chain ports, 14% around the register port in test, and
almost none on the top's other paths into the partitions, so the earlier
reading (paths into the partitions) was wrong. Most of the need comes from
the 5% derates on the two levels' own clock trees below their branch
point, from the chain inputs of phases 1 to 3 counting from their clock
multiplexer, and from the global-route stage's setup repair, which
speeds short paths. Two attempts did not remove it at its cause; counting
the chain budgets from the partition's registers saves 541 cells but was
not carried through sign-off. The item stays open.

Release 1.1's top pads hold misses alone at every stage, and its chain
inputs of phases 1 to 3 pass a lockup latch. Its routed top (run 019)
holds 3,865 hold buffers against the specification's 3,600: 2,961 from
the tree stage, 627 from global route and 277 from the ECO stage; by class
1,246 on the partitions' outputs into the top, 1,194 on other top paths,
720 around the register port, 592 on the pixel inputs, 112 on the chain
ports and 1 into the partitions. The miss is listed in signoff/pending.

Release 1.2's routed top (run 023) held 4,630 hold buffers, and release
1.3's (run 026) holds 4,542: 3,148 from the tree stage, 1,231 from global
route and 163 from the ECO stage, counted as the repair's hold instances in
each stage's database. Release 1.3 ends the chains on the register port's
flops and puts the port's test clock delay ahead of its mux. The largest
class that release 1.2 added remains: the access fields' loads from the
register port's field registers, which are crossings in the functional
mode and, in the test modes, paths between the register port's test clock
branch and the core's, which part at the test clock root (46 ends at
-114 ps at FF before repair, run 025). Hanging the port mux's test input on
the core's tree would remove that class at its source; it was not tried,
since the test modes' constraints define scan_clk0 at that mux and the
netlist-level early runs would then see the port's flops unclocked. The
miss is listed in signoff/pending.

The latency runs pause a single pipe, with the sink ready throughout, and
pause once in each picture. That a Gaussian
table write finished just before ``rst_n`` is not carried out again rests
on the reasoning of review item R32, which no run follows step by step,
and no run slows ``reg_clk`` below 200 MHz. ``make check-xport`` names two
registers of the port and must follow a rename of either.

The two-level IR check takes the top's
full-load window from 326 cycles of its workload and spreads each
partition's current evenly over its supply pins.
