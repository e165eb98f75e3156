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
``build.hex``     3           build_time only: one build per pipe, section 2.3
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
only the defined fields of a register, because the interface specification
does not say what its other bits read.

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

A ``build.hex`` data line is a 12-bit word with the bank in bits 11:8, vcode
in bits 7:4 and hcode in bits 3:0, one line per pipe in pipe order. The comment line above each word gives H, V and the cycle
count ceil(64H/24) V + ceil(4096/24) H, to which the build's D (at most 64)
adds.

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
stalls        R1      Pipes 1 and 2, four short pictures each with one set. The output
                      does not depend on timing, so the testbench adds back-pressure and
                      source gaps.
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
                      and their clear, Gaussian write refused during a build.
build_time    R10     One build per pipe, (H, V) = (64, 64), (32, 8), (8, 32) and (4, 4),
                      one after the other. The testbench measures each from the commit
                      acknowledge to the built flag.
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
stalls         0, 592, 680, 0            8         5       9,116         392
pictures       0, 5328, 0, 0             4         3       7,364         351
rebuild        0, 0, 12672, 0            5         14      26,844        812
commit_race    488, 0, 0, 0              20        3       3,772         165
stripes        2424, 0, 0, 0             6         4       7,072         243
admission      0, 0, 0, 4896             3         6       8,616         358
regs           none                      0         3       9,032         558
build_time     none                      0         4       30,848        265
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
against 26 cycles (the specification's limit, section 3.3, less the top's two
slices) and the rate of every picture of 256 rows or more over its middle
three quarters.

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

The specification leaves the points below open or states them twice in
different ways. The model settles each one as given.

#. Block k takes pattern columns from (ox + 8 (k mod 4)) mod 64, and the word
   half is chosen with g = (ox/8 + (k mod 4)) mod 8, because the two
   formulas of section 2.7 differ by 32 columns for k mod 8 >= 4 and only
   the first keeps each area on one 32-column window.
#. A block with no matching interval has grain 0, and its neighbours' deblock
   filters against that 0, because no bank is named and the default bank
   may be unbuilt.
#. A picture start also starts a stripe (k restarts at 0), and the model
   rejects a ``sop`` block while a stripe is still open.
#. Before the first commit the current set is all zero, so its limits clip
   every sample to 0. No case sends pixels before a commit.
#. A refused NEXT write leaves the shared staging register unchanged, as the
   interface specification's "without effect" is read to include it.
#. A COMMIT write with bit 0 clear does nothing.
#. NEXT and CURRENT live in the parameter table, whose contents survive
   ``rst_n`` and are unknown after power-up, so no case reads a half before
   writing it.
#. PIPE_STATUS[1] (building) is set while a queued bank may be built, that is
   unless it waits for the release of the current set.

6 Scan and reset checks
=======================

Two checks stand beside the testbenches. ``make check-scan`` shifts a
pattern through every scan chain of the placed netlists, and
``make check-xreset`` runs the RTL from an all-unknown state through the
shortest resets. Their benches and scripts are in ``tests/checks``. Each
check prints a verdict line for each level and a closing line that counts
the levels passed and failed. It exits non-zero on any failure, and also
when an input file is missing, a line cannot be parsed or a simulation
runs longer than 300 s.

6.1 Scan shift
--------------

The partition's placed netlist is simulated alone. The top's placed
netlist is simulated with each ``fgs_grain`` replaced by a black box whose
outputs are all unknown, so only the top's own chains are shifted there.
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
The bench drives ``scan_in`` and samples ``scan_out`` on a falling edge of
``test_clk`` once every four cycles, between two scan clock edges. Both
resets are held low, which also shows that ``test_mode`` keeps the
synchronizers' clears off.

Each chain receives a pseudo-random sequence of its own for 1,264 shifts,
which is the limit of 1,200 flops plus a window of 64 shifts. The measured
length of a chain is the smallest delay at which ``scan_out`` repeats
``scan_in``, or its complement, on every later shift. A chain passes when
the measured length equals its line in ``scan_chains.txt`` and is at most
1,200, and when ``scan_out`` carries no X or Z from the listed length on.
A level also fails when its chain file does not list 16 chains (partition)
or 4 (top), or when its chains hold fewer flops than the netlist has scan
flops. A chain
of scan flops alone inverts when its length is odd, but a reset
synchronizer shifts as two flops and inverts once. The polarity is
therefore measured and reported rather than predicted.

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

The results on the current placement and RTL are listed below. Run times
are those of the simulations on two threads.

======  =========  ============================================  ========
Check   Level      Result                                        Time
======  =========  ============================================  ========
scan    fgs_grain  pass, 16 chains of 736 and 737 flops,         2 s
                   11,791 in all, every chain as listed
scan    fgs_top    pass, 4 chains of 715 and 716 flops,          7 s
                   2,861 in all, every chain as listed
xreset  fgs_grain  pass, all 30 output bits known                1 s
xreset  fgs_top    pass, 21 controls known for 200 cycles,       1 s
                   ID read 0x46475331
======  =========  ============================================  ========

The first run of the reset check failed at the top: ``pix_out<p>_sop``,
``_eos`` and ``_eop`` of every pipe stayed unknown after reset until a row
left, because the output slice's row register was loaded only by rows. The
slices now clear the sideband bits of that register in reset, and the
check passes.

Each check was seen to fail on a scratch input: a chain file with one flop
removed from chain 5, a netlist copy with one scan input left open, and an
RTL copy without the reset of the partition's ``pix_out_valid``.

The shift has no cell or wire delays beyond the 10 ps of the flops, so
hold on the chains is left to timing sign-off. Capture and the partitions' chains inside the top are not
simulated, and the divider's own flops lie on no chain.

7 Known weaknesses
==================

The mutant bars are met at both levels, but the draws left survivors. The
ones listed below change behaviour that no run observes, and each is open
for a better test.

==============================================  ==========================================
Mutant                                          Why no run sees it
==============================================  ==========================================
``u_grain*.u_in.flush_count[3]`` stuck at 1     only changes when the idle pipeline stops
                                                its clock gates
``u_testclk`` clock multiplexer test select     the RTL has no scan chains, so no run
stuck at 0 (partition 3)                        clocks a partition in test mode
``u_testclk.base_next`` stuck at 1              the same
``u_regs.commit_wait`` set stuck at 1           no run reads PIPE_STATUS in the cycle
                                                that it would change
``u_bounds.copy_write`` step condition          rewrites a CURRENT word with equal data
``u_grain*.u_in.in_next`` term stuck at 0       needs a stall pattern the runs lack
``u_blend.pat_we`` stuck at 1 (partition)       the bank is rewritten whole and never
                                                read while the generator owns it
==============================================  ==========================================

The four-state ``testclk`` run of the top bench fails and is listed as a
miss: in shift mode the unstitched RTL loads the never-reset next set into
the current set through the open clock gates, and ``pix_in<p>_ready``
turns unknown. Silicon shifts known scan data there, and the run passes in
the two-state simulator.
