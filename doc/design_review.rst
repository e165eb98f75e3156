.. ==========================================================================
.. design_review.rst - findings against the plan and their cover
.. ==========================================================================

===========================
Midzor-FGS design review
===========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix taken
into the specification or the reason for none, and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``)
unless another bench is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The output stalls in the cycle after all eight banks were read for a
       row. No read is issued in the stall, the bank output turns undefined
       and the row's grain is lost. A generator paused behind a transpose
       read fails the same way.
     - serious
     - Each stage behind an SRAM keeps a second entry that takes the output
       in the first stall cycle (specification, section 3.3).
     - ``stalls``: stalls of 1 to 30 cycles starting in each row cycle of a
       block; partition bench run with random back-pressure.
   * - R2
     - A picture start in the middle of a 32-word commit copy takes half of
       the new set. A start between the copy's end and the acknowledge, or
       a plain exchange at each start, breaks the stated rule.
     - serious
     - A valid flag on the next set, cleared by the copy's first word and
       set by its last; a picture takes the set only while the flag is set.
       Writes to a committed set not yet taken are refused with a sticky bit.
     - ``commit_race``: commits acknowledged from 40 cycles before to 40
       after a picture start, each picture checked against both sets.
   * - R3
     - The last block of a picture has its compare after the next picture's
       first row has entered, so a swap at the picture start gives it the new
       bounds and seed.
     - serious
     - The set changes when the picture's first block reaches the lookup;
       scale, bank, shift and limits travel with each block.
     - ``pictures``: back-to-back pictures with different sets.
   * - R4
     - A rebuild of a bank in use starts at a cycle set by a clock crossing,
       so the output cannot be predicted; a Gaussian table write during a
       build mixes coefficients; the blender and the generator meet on one
       bank port.
     - serious
     - The rebuild mask travels in the committed set. A bank that the
       current set uses is rebuilt only after the set is released at the end
       of its picture, and the next picture is held at the pin until its
       banks are built. A bank being built belongs to the generator alone.
       Gaussian writes during a build are refused with a sticky bit.
     - ``rebuild``, ``admission``; assertion in the blender that no bank
       sees a read and a write in one cycle; formal proof of the rebuild
       control.
   * - R5
     - Changing between shift and capture gives a 2.5 ns runt phase and lets
       staggered edges reach partitions 1 to 3 after ``scan_en`` fell.
     - serious
     - ``scan_en`` changes only while ``test_clk`` is stopped, and the
       divider holds all phases low for 4 cycles before the new pattern
       starts with a full low phase.
     - Formal proof of the divider over every counter state at each change;
       assertions in the divider; ``testclk`` run.
   * - R6
     - ``rst_n`` falls just after an edge while ``valid`` and a registered
       ``ready`` are high, so a row is accepted in reset; ``reg_ack`` can
       stay high for up to 5 ns after ``reg_rst_n`` falls; the synchronizers
       were not on a chain.
     - serious
     - Each port's ready or acknowledge is gated by its domain's
       asynchronously cleared reset; the synchronizers shift through a scan
       multiplexer with the clear held off in test mode.
     - ``resets``: each reset alone and together, within a cycle, at its
       minimum length and in each phase of a register handshake.
   * - R7
     - At the slow corner an 8x9 multiply takes about 600 ps and the 3-tap
       filter about 200 ps more, against about 560 ps of logic per cycle.
     - serious
     - The filter gets one cycle and the multiply two. The budget was 27
       cycles with one spare, which the top's row register by each
       partition now takes.
     - Placed timing at the slow corner of each level; the latency goal
       (``workload``).
   * - R8
     - A partition synthesized at 67,000 cells places at about 80,600 once
       SRAM hold buffers, the tree and repair are added.
     - serious
     - ``LANES`` is set so that the placed partition comes nearest 67,000.
     - Synthesized and placed counts of each level in the run records.
   * - R9
     - The locked cell ceiling of 134,000 allows 201,000 synthesized cells,
       beyond what sign-off fits.
     - not changed
     - The figure is a ceiling at twice the estimate; the design is held to
       its estimate by ``LANES``.
     - Counts in the run records against 110,000 synthesized cells a level.
   * - R10
     - Rounds of 24 lanes leave 8 lanes idle at each line end, so eight
       worst-case patterns take 196,608 cycles.
     - minor
     - Rounds run across line boundaries; the build time is stated as a
       formula.
     - ``build_time``.
   * - R11
     - Four stacked banks do not fit the partition height, and in 2x2 groups
       the outer banks face the partition edge.
     - minor
     - 2x2 groups with the outer column mirrored toward a 5 um channel.
     - The first floorplan, its congestion map and layout picture.
   * - R12
     - Reading all eight banks every cycle inflates the IR load.
     - minor
     - All eight banks are read only in a lookup cycle. Sign-off counts each
       SRAM at its accessed figure as an upper bound.
     - The workload's power report and the project's IR script.
   * - C1
     - Software commits a set and then writes a rebuild command; a picture
       start in between pairs the new set with old patterns, and after a
       core reset the held first row and the waiting rebuild deadlock.
     - serious
     - No separate rebuild command: the mask is part of the committed set,
       and banks that the current set does not use build at once.
     - ``pictures``, ``rebuild``, ``resets`` (setup after a core reset).
   * - C2
     - A rebuild takes a bank at the next picture start while the previous
       picture's last block still has to read it, worse under a stall.
     - serious
     - The bank goes to the generator only after the block carrying eop has
       read its last grain row, stalls included.
     - ``admission``, ``rebuild``; formal proof of the rebuild control.
   * - C3
     - A held picture's first rows enter the pin slice, which has free
       entries, and then wait up to 175,000 cycles against the 28-cycle
       limit.
     - serious
     - An ``eop`` sideband marks the picture's last row. After it, the input
       slice keeps ``ready`` low until the pipe reports that the next
       picture's banks are built.
     - ``admission``.
   * - C4
     - The component order on the link is not stated, and one saved offset
       state fails when component stripes interleave (4:2:0 write-back).
     - serious
     - Stripes of different components may interleave; each component keeps
       its own offset state, band state and stripe count.
     - ``stripes`` (4:2:0 interleaved and whole planes).

2 Release 1.1 floorplan
=======================

The area recovery of release 1.1 (specification, section 5, and the
floorplan description, sections 2 to 4) was reviewed twice before its
layout. The first review read the plan for the new outline, and the
second read the changed sections of the floorplan description and worked
cases through them. The findings of both are listed below with the run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R13
     - A 12 x 6 bump array on the 639 x 320 um die leaves the east end of
       the last partition and the whole west column beyond the array, a
       point of the east edge 65.6 um from a bump of its net.
     - serious
     - The bumps keep release 1.0's rule, as many 50 um columns and rows
       as fit, centred (13 x 7), and the distance from every core point to
       a bump of each net is bounded.
     - The floorplan check's bump rows on the new outline, run 015.
   * - R14
     - Wider M8 and M9 straps cannot hold the top's share alone: they
       already cover 59% of those layers, and the bumps over a partition
       carry about release 1.0's current.
     - serious
     - The top's drop is analysed on the new outline before any strap
       changes, with the cuts and M7 over the partitions as the levers.
     - The top's drop at placement and at sign-off, run 015.
   * - R15
     - Sign-off's top figure (1.87%) and the project's partition figure
       (0.54%) sum to 3.01% at 1.25 times the load, over the limit.
     - serious
     - The two-level check takes both levels at the same full load and
       adds drops that lie on one current path; its partition figure sets
       the top's design target of 2.40% less that figure.
     - ``make check-ir-total`` on release 1.0 (1.15% and 1.23%) and on
       run 015 (verification description, section 9).
   * - R16
     - With about 450 ps of unshared clock on each side at SS the
       boundary's hold need cannot reach zero, and counting the chain
       budgets from the partition's registers moves 665 ps of hold onto
       the tester.
     - serious
     - The hold need is budgeted and counted by class. The chain budgets
       stay counted from the phase, and a lockup latch on the chain's own
       phase stands at each chain input of phases 1 to 3.
     - ``make hold-classes`` and the targets check, run 015.
   * - R17
     - A top register that captures a partition output, hung below the
       partition's clock mux, takes phase k in test. The netlist then
       differs from the RTL in test mode, and chains 64 to 67 would cross
       from phase 0 to phase k.
     - serious
     - The top's registers stay on the core's tree. The hold need of the
       boundary (about 53 ps a path at SS) is kept in the budget.
     - ``make hold-classes``, the scan definition and the equivalence
       proof, run 015.
   * - R18
     - A lockup latch clocked from the partition's branch near its pin
       closes about 400 ps after the mux output and saves none of the
       hold buffers. Clocked at the mux output it works in shift and
       capture, but in the functional mode its path into the partition's
       scan inputs misses hold by 50 to 200 ps.
     - serious
     - The latches are clocked from the phase mux's own output. The
       functional mode's hold check from a latch to a scan input, which
       ``scan_en`` held low makes false, is removed with a written reason.
     - Shift and capture timing at sign-off, the scan shift simulation
       through every chain, run 015.
   * - R19
     - The scan definition stops at a latch, which has two inputs that
       are neither the scan enable nor tied.
     - minor
     - A latch passes from D to Q, and the chain line names it.
     - ``make handoff`` on run 015, and a latch with its D input left
       open, which fails.
   * - R20
     - With the boundary registers kept on the core's tree and the
       latches' functional paths, the tree stage alone keeps about 3,600
       hold buffers.
     - minor
     - The buffers are counted by class and stage, and the targets check
       holds the total to 3,600. A miss stays listed with its classes.
     - ``make hold-classes`` and the targets check, run 015; 3,865 in the
       routed top of run 019, listed as a miss.
   * - R21
     - The floorplan keeps release 1.0's top grid and sets no target for
       the top on the new outline.
     - serious
     - The top's grid is designed for 2.40% less the partition's full-load
       figure at the partitions' pins (1.863% on VDD and 1.844% on VSS),
       and sign-off still holds each level to its share.
     - ``make check-ir-total`` and the top's sign-off, run 015.
   * - R22
     - Stated figures did not follow the grids: the start utilization
       (62.8% with taps), the channel (4.988 um), the west column's room
       (21.3 um) and the strap counts of the hand-off section.
     - minor
     - Corrected from the floorplan stage's log.
     - The floorplan check and ``make handoff``, run 015.

3 Release 1.2 repairs
=====================

The repairs of release 1.2 change the rebuild queue and the set of a
picture (specification, section 2.10), the pipeline's advance (section
3.3) and the register port under resets (interface specification,
sections 2.1, 3.1, 3.4, 4 and 6). The changed sections were reviewed while
the repairs went through layout, by working cases through them against the
requirements. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R23
     - Stripe Y0 ends with block M, and the source pauses inside block P
       of the next stripe. Read literally, the output half could keep
       moving behind M and take repeats or gaps of block N's rows.
     - serious
     - The output half takes a row from the input half only in a cycle in
       which the input half advances, and the input half runs on empty
       slots only at a block boundary, so a block's rows enter the output
       half back to back (specification, section 3.3). The RTL was built
       that way. The text was incomplete.
     - ``stalls`` and the partition's back-pressure runs, whose sources
       pause inside blocks. ``latency_gap`` checks pauses at a block
       boundary.
   * - R24
     - The next picture's first row enters about nine cycles before the
       eop block's last read. The text let the set be released for that
       picture, so a commit could rebuild a bank that it reads.
     - serious
     - The set is not released when a first row has entered since the
       eop (specification, section 2.10). The rebuild control already
       worked so. The text was ambiguous.
     - ``make formal`` (the release against picture starts), ``rebuild``.
   * - R25
     - clk stops just after the flag is seen set. The COMMIT's
       acknowledge could come before the pins' admission sees the new
       pic_ready.
     - serious
     - No change. The acknowledge's done register and the input slice's
       ready register load on the same clk edge, both from the
       partition's status of the cycle before. A first row that moves
       after the acknowledge therefore meets the new pic_ready.
     - ``admission`` and ``commit_bind``.
   * - R26
     - A marked one-block picture is followed at once by a second picture
       that enters before the take. The seed and the intervals could come
       from different sets.
     - serious
     - No change. The set, seed included, becomes current at the marked
       picture's first block. The offset generators load the seed at that
       block too. The second picture is not marked and keeps the set that
       the take has made current.
     - ``commit_race`` and ``commit_bind``.
   * - R27
     - A block with eop and without eos would wait for a neighbour.
     - minor
     - No change. Section 2.1 sets eos with eop, and the partition ends a
       stripe on either flag.
     - ``pictures``.
   * - R28
     - "Built at once" and "in ascending order" disagree when a lower bank
       waits for the release.
     - minor
     - The lowest bank of those that may start is built first
       (specification, section 2.10).
     - ``rebuild``, ``make formal``.
   * - R29
     - The copy's start and a first row's entry into the partition are
       internal events, and the same edge is not decided.
     - minor
     - No change. The window between the copy's start and the acknowledge
       is the one in which a picture may use either set (interface
       specification, section 4). Section 3.4 gives when the copy starts.
     - ``commit_bind``.
   * - R30
     - A core reset after the acknowledge clears the set, against
       "in force for every picture ... after the acknowledge".
     - minor
     - The set is in force until a later set is taken or rst_n clears the
       pipe (interface specification, section 3.4).
     - ``resets``.
   * - R31
     - With reg_clk slower than about 84 MHz or stopped, an rst_n pulse of
       16 clk cycles can pass unseen by the register port.
     - serious
     - rst_n's minimum low time is 16 clk cycles and at least 2 reg_clk
       cycles (interface specification, section 6).
     - ``resets`` at 16 clk cycles with reg_clk at 200 MHz, which exceeds
       2 reg_clk cycles. No run slows reg_clk.
   * - R32
     - A Gaussian fourth-quarter write finished just before rst_n is
       carried out again after the release.
     - serious
     - No change beyond R31. The port takes a result at most two reg_clk
       edges after rst_n asserts. The core leaves reset at least three clk
       cycles after the release, by when the port's request has fallen in
       the core's domain.
     - By reasoning. ``resets`` and the register port's four-state check
       cover the reset at the taking edge, not this sequence.
   * - R33
     - A master that holds reg_req through reg_rst_n has its access taken
       again after the release.
     - minor
     - The master lowers reg_req while reg_rst_n is asserted (interface
       specification, section 6).
     - ``cut_write``.
   * - R34
     - Both resets together: "acknowledged once" and "may or may not take
       effect" disagree.
     - minor
     - Such an access follows the rule of reg_rst_n (interface
       specification, section 6).
     - ``resets``.
   * - R35
     - A commit copy could reach a partition that its reset pipeline still
       holds in reset.
     - minor
     - No change. The top's logic and the four partitions leave reset on
       the same clk edge, through reset pipelines of equal depth, and no
       copy starts before it.
     - ``resets``.
   * - R36
     - A pause inside a block can hold back rows of more than the two
       blocks before it.
     - minor
     - Interface specification, section 2.1, says "the blocks before it".
     - ``stalls``.
   * - R37
     - PIPE_STATUS[16] tells a refused COMMIT from a carried-out one only if
       it was clear before.
     - minor
     - Interface specification, section 4, says so.
     - ``regs``.
