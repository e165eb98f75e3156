.. ==========================================================================
.. interface.rst - ports, registers and protocols of fgs_top
.. ==========================================================================

==================================
Midzor-FGS interface specification
==================================

1 Ports
=======

The top-level ports of ``fgs_top`` are listed below, with p = 0 to 3 for the
four pipes. Pixel and core ports are synchronous to ``clk``, register port
signals to ``reg_clk``, and scan ports to their chain's scan phase.

========================  ===  =====  ===========================================
Port                      Dir  Width  Function
========================  ===  =====  ===========================================
clk                       in   1      core clock, 1.35 GHz
rst_n                     in   1      core reset, active low, asynchronous assertion
pix_in<p>_valid           in   1      input link of pipe p
pix_in<p>_ready           out  1
pix_in<p>_sop             in   1      start of picture (row 0 of its first block)
pix_in<p>_eos             in   1      end of stripe (row 7 of its last block)
pix_in<p>_eop             in   1      end of picture (row 7 of its last block)
pix_in<p>_comp            in   2      component
pix_in<p>_data            in   80     eight 10-bit samples, sample 0 in bits 9:0
pix_out<p>_valid          out  1      output link of pipe p
pix_out<p>_ready          in   1
pix_out<p>_sop            out  1
pix_out<p>_eos            out  1
pix_out<p>_eop            out  1
pix_out<p>_comp           out  2
pix_out<p>_data           out  80
reg_clk                   in   1      register port clock, at most 200 MHz, with any
                                      phase and frequency relation to clk
reg_rst_n                 in   1      register port reset, active low
reg_req                   in   1      request
reg_ack                   out  1      acknowledge
reg_write                 in   1      1 write, 0 read
reg_addr                  in   12     word address
reg_wdata                 in   32
reg_rdata                 out  32     valid while reg_ack is high after a read
test_clk                  in   1      test clock, 400 MHz, idle in functional mode
test_mode                 in   1      static: 1 selects the scan clocks
scan_en                   in   1      1 shift, 0 capture
scan_in                   in   68     chain inputs: 16k to 16k+15 partition k, 64 to 67 top
scan_out                  out  68     chain outputs, numbered as scan_in
========================  ===  =====  ===========================================

In functional mode either ``clk`` or ``reg_clk`` may stop low. A row or
register access in flight then completes once the clock runs again.

While ``test_mode`` is high the registers take the scan phases, and every
output follows the data of the scan chains. Section 7 gives the clocks,
resets, outputs and sequences of test mode.

2 Pixel links
=============

2.1 Transfers
-------------

A row moves when ``valid`` and ``ready`` are both high at a rising edge of
``clk``. The source may raise ``valid`` at any time and must hold the row and
its sideband until it moves. ``ready`` does not depend on ``valid`` in the
same cycle. Blocks, stripes and pictures are sent as the specification,
section 2.1, describes.

With the source always valid and the sink always ready, each pipe passes one
row per cycle (10,800 Msamples/s), across stripe and picture ends, as long
as no bank that a picture needs is being built.

A block's first output row leaves at most 28 cycles after its first input row
moved, when the rows of the block and of the next block of the stripe move
back to back, with the sink ready in every cycle since the pipe was last
empty. The last block of a stripe needs only its own rows. A pause of the
source anywhere after those rows, at a block boundary or inside a later
block, does not hold that row back.

2.2 Picture admission
---------------------

After a row with ``eop`` has moved, and after reset, ``pix_in<p>_ready`` stays
low until the pipe reports ``pic_ready``: every bank used by the set that the
next picture will take has been built. A held first row therefore waits at
the pin and never counts against the latency limit. A picture that begins
without an ``eop`` ending the one before is not held; it is blended with the
banks as they stand.

3 Register port
===============

3.1 Handshake
-------------

The port uses a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack`` high. The port registers the three fields at the
``reg_clk`` edge at which it takes ``reg_req``, and the core carries the
access out with those registered values. The port raises ``reg_ack`` once the
access is done, and after a read ``reg_rdata`` is valid while ``reg_ack`` is
high. The master then lowers ``reg_req`` and the port lowers ``reg_ack``. A
new request may be raised only after ``reg_ack`` has been seen low. Each
access is carried out once, in the ``clk`` domain. ``reg_rdata`` has no
defined value after a write. Status bits that follow the partitions (building,
pic_ready, built banks, the next flag) are sampled through a register and may
lag the partition by a cycle.

3.2 Register map
----------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Bits outside a register's fields read 0 and ignore writes. The global
registers are listed below.

=======  ==========  ===  ====================================================
Address  Name        Acc  Function
=======  ==========  ===  ====================================================
0x000    ID          RO   0x46475331
0x001    GAUSS_ADDR  RW   [7:0] Gaussian table word; a write also empties the staging register
0x002    GAUSS_DATA  WO   one quarter of a table word, least significant first
0x003    STATUS      RW   [0] Gaussian write refused (sticky, write 1 to clear); [4:1] building, pipe 0 to 3 (read only)
=======  ==========  ===  ====================================================

Each pipe p has a window at base B = 0x100 (p + 1), listed below.

=============  ============  ===  =============================================
Address        Name          Acc  Function
=============  ============  ===  =============================================
B+0x00-0x3F    NEXT          RW   next set: B+2w is word w bits 31:0, B+2w+1 bits 63:32
B+0x40-0x7F    CURRENT       RO   the last committed set, in the same order
B+0x80         COMMIT        WO   bit 0: copy NEXT to the partition and to CURRENT; reads 0
B+0x81         PIPE_STATUS   RW   [0] next flag; [1] building; [2] pic_ready; [10:3] built banks; [16] refused (sticky, write 1 to clear)
B+0x82         SETS_TAKEN    RO   [15:0] count of sets taken by the pipe
=============  ============  ===  =============================================

3.3 Table writes
----------------

The tables have no write mask. A write to an even NEXT address loads a 32-bit
staging register that all four windows share, and a write to an odd address
writes the table word with the written data as bits 63:32 and the staging
register as bits 31:0. A read returns the stored half.

GAUSS_DATA writes fill a 96-bit staging register in quarters 0 to 2; the
fourth write stores the word {data, staging} at GAUSS_ADDR, and GAUSS_ADDR
then advances by one, wrapping at 255. GAUSS_DATA reads return 0.

3.4 Commit
----------

A write of 1 to COMMIT copies the 32 words of NEXT to the partition, in order,
and to CURRENT. A write with bit 0 clear has no effect and is not refused.
The top starts the copy only while no first row of a picture is on its way
from the pins to the partition. A commit written while such a row is on its
way therefore waits, and its copy starts once the row has entered the
partition. The write is acknowledged after the partition's next flag has
been seen set.

The set is taken by the first picture whose first row enters the partition
while the flag is set and every bank that the set uses is built
(specification, section 2.10). No commit written after a picture's first
row has moved at the pins changes that picture's set, wherever the row then
waits (in the top's slices, the partition's skid or a stalled pipeline). Until
a later set is taken or ``rst_n`` clears the pipe, the set is in force for
every picture that follows an ``eop`` or a reset and whose first row moves
after the acknowledge. A picture without an ``eop`` before it takes the set
only if its banks are built.

4 Meetings on one resource
==========================

The outcome wherever requests can meet on one address or resource is listed
below.

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
NEXT write or COMMIT while the pipe's   Acknowledged without effect (the shared staging
copy runs or its next flag is set       register unchanged); PIPE_STATUS[16] is set.
GAUSS_DATA write while any pipe is      Acknowledged without effect (staging and count
building                                unchanged); STATUS[0] is set.
Register access against a commit copy   The access waits for the copy; the order is free.
on the parameter table
Generator reads on the Gaussian table   Round robin between pipes; one read per cycle.
Commit against a picture start          Pictures whose first row moves before the copy starts
                                        use the old set, and those that move after the
                                        acknowledge take the new one as section 3.4 gives.
                                        A picture in between may use either. Those that use
                                        the new set follow every one that uses the old, and
                                        SETS_TAKEN counts the take.
COMMIT against the take of the          Refused or carried out, since the order is free.
waiting set                             PIPE_STATUS[16], cleared before the COMMIT, tells
                                        which.
Rebuild against blending                A bank that the current set uses is rebuilt only
                                        after the current set is released at the end of its
                                        picture. No output depends on the cycle in which a
                                        command crossed between clocks.
======================================  =====================================================

5 Internal links of the partitions
==================================

Gaussian reads use ``gauss_req``, ``gauss_addr``, ``gauss_rvalid`` and
``gauss_rdata``: a one-cycle request, answered by one read strobe 3 to 8
cycles later. Commit copies use ``param_valid``, ``param_addr`` and
``param_data``, one word a cycle or slower, words 0 to 31 in order.

6 Resets
========

The resets and their minimum lengths are listed below.

==========  =======================  ================================================================
Reset       Minimum low time         Effect
==========  =======================  ================================================================
rst_n       16 clk cycles, and at    Clears the core domain: pipes, sets, built flags, staging,
            least 2 reg_clk cycles
                                     GAUSS_ADDR, sticky bits. Rows in flight are lost. Table
                                     contents are kept. ``pix_in<p>_ready`` and
                                     ``pix_out<p>_valid`` fall at once.
reg_rst_n   4 reg_clk cycles         Clears the handshake. ``reg_ack`` falls at once.
test_mode   held low                 Clears the test clock divider.
==========  =======================  ================================================================

After a core reset the current set of every pipe is all zero: no interval
matches and both limits are 0, so every output sample is 0 until a set has
been committed and taken. While a domain is in reset its ports accept
nothing. A reset of one domain alone leaves the other domain's state as it
is.

The register port sees ``rst_n`` through a two-stage synchronizer clocked by
``reg_clk``, for its assertion as for its release, and no asynchronous clear
from ``rst_n`` reaches the port's registers. A register access that meets an
``rst_n`` assertion is acknowledged with its result if the port took the
result before the synchronizer showed the reset. Otherwise it is carried out
after ``rst_n`` is released, on the reset state, and then acknowledged.
Either way it is acknowledged once, since the port sees the reset before
the core leaves it: this is what the 2 ``reg_clk`` cycles of the minimum
low time are for. The pic_ready bit (PIPE_STATUS[2]) is 0
in reset and may still read 0 in an access carried out as ``rst_n`` ends.

An access cut by ``reg_rst_n`` may or may not take effect, and if it does,
it uses the fields that the port registered with its request (section 3.1).
The master, reset with the port, lowers ``reg_req`` while ``reg_rst_n`` is
asserted. After ``reg_rst_n`` is released the port accepts a new request
once the core has finished the old one. An access that meets both resets
follows the rule of ``reg_rst_n``: it may or may not take effect.

7 Test mode
===========

``test_mode`` is static. It is low in functional operation, where
``scan_en`` must also be low, and high for the whole of a scan test. It
changes only while ``test_clk`` is stopped and ``clk`` and ``reg_clk`` are
stopped low.
The scan chains are inserted in layout, so this section describes the
routed netlist. The RTL has no chains, and its ``scan_out`` stays 0.

7.1 Clocks
----------

While ``test_mode`` is high the clock multiplexers give every register a
phase divided from ``test_clk``, and ``clk`` and ``reg_clk`` reach no
register. The phases and the logic that each one clocks are listed below.

=========  ==========================================================  ============
Clock      Registers and SRAMs                                         Chains
=========  ==========================================================  ============
scan_clk0  partition 0, and the top's core and register port domains:  0-15, 64-67
           register port, register file, both tables, pixel slices,
           reset synchronizers and reset pipelines
scan_clk1  partition 1                                                 16-31
scan_clk2  partition 2                                                 32-47
scan_clk3  partition 3                                                 48-63
test_clk   the test clock divider alone, which lies on no chain        none
=========  ==========================================================  ============

Each phase has a period of four ``test_clk`` cycles (10 ns) and is high for
two of them. In shift (``scan_en`` high) phase k rises k ``test_clk`` cycles
after phase 0. In capture (``scan_en`` low) the four phases rise together.
``scan_en`` holds every clock gate open in shift, and in capture the gates
follow their enables.

The clock pins must be driven as listed below.

==========  ==============================  ===================  ===================
Pin         Shift and capture               Change of scan_en    Change of test_mode
==========  ==============================  ===================  ===================
test_clk    runs at 400 MHz                 stopped              stopped
clk         may run or stop, reaches no     may run or stop      stopped low
            register
reg_clk     may run or stop, reaches no     may run or stop      stopped low
            register
==========  ==============================  ===================  ===================

Each clock multiplexer is a plain AND-OR gate that relies on a static
select. ``clk`` and ``reg_clk`` must therefore be low while ``test_mode``
changes, because a change while the selected clock is high would cut its
pulse short.

7.2 Shift and capture
---------------------

``scan_en`` changes only while ``test_clk`` is stopped. It is compared with
its level at the last rising edge of ``test_clk``, so a pulse that ends while
``test_clk`` is stopped is no change. When ``test_clk`` starts again, a phase
that rose on the last edge before the stop stays high for one more cycle, so
that no pulse is shorter than 5 ns, and every other phase falls or stays low.
The divider then holds all phases low, and the new pattern's first rising edge
comes with the eighth rising edge of ``test_clk`` after the change. The phase
edges are listed below, counted in rising edges of ``test_clk`` after a change
of ``scan_en``, with n = 0, 1, 2 and so on.

=============  ==========================  ===================================
scan_en        Phase k rises on edge       Effect
=============  ==========================  ===================================
1 (shift)      8 + k + 4n                  shift n + 1 of the chains of phase k
0 (capture)    8 + 4n, all phases          capture pulse n + 1
=============  ==========================  ===================================

A single capture pulse therefore needs 8 to 11 rising edges of ``test_clk``
after ``scan_en`` falls, and ``test_clk`` must stop before the twelfth. A
load of L shifts ends with the last shift of phase 3 on edge 4L + 7. No chain
crosses a level or a phase. A chain takes ``scan_in`` at the rising edges
of its phase, and its ``scan_out`` changes after them. The ports' budgets
are given in the Midzor-FGS integration notes, section 8.

7.3 Resets
----------

Every reset synchronizer takes its reset pin ORed with ``test_mode``. The
synchronizers of ``rst_n`` in the core domain and of ``reg_rst_n`` take it as
their clear. The register port's synchronizer of ``rst_n`` (section 6) has no
clear and takes it as the data input of its first stage. While ``test_mode``
is high, ``rst_n`` and ``reg_rst_n`` therefore reach no register and their
level has no effect. Both stages of each synchronizer and the registers of the
reset pipelines into the partitions lie on the top's chains. In capture the
first stage of a synchronizer takes 1, the second stage takes the first, and
each pipeline register takes the one before it, so the reset state of a domain
during a capture is the one that the chains loaded.

The divider has a clear of its own. It holds the divider and all four
phases low while ``test_mode`` is low, asserts at once when ``test_mode``
falls, and releases on the second rising edge of ``test_clk`` after
``test_mode`` rises.

7.4 Inputs
----------

In shift the chains take ``scan_in`` and no register takes another data
pin. In capture the registers of ``scan_clk0`` take the pixel inputs
(``pix_in<p>_valid``, ``_sop``, ``_eos``, ``_eop``, ``_comp``, ``_data`` and
``pix_out<p>_ready``) and the register port inputs (``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata``). These pins must carry the
values that the test patterns assume.

7.5 Outputs
-----------

Every output of ``fgs_top`` is a function of registers alone, with no path
from an input, and every output can toggle while ``test_mode`` is high. The
outputs and what drives them are listed below.

=================================  ===========================================  ==============
Output                             Driven by                                    Changes after
=================================  ===========================================  ==============
pix_in<p>_ready                    slice ready register AND the pin-side        scan_clk0
                                   reset copy
pix_out<p>_valid                   slice head flag AND the pin-side reset copy  scan_clk0
pix_out<p>_sop, _eos, _eop, _comp  sideband of the head entry AND the head      scan_clk0
                                   flag
pix_out<p>_data                    the slice's two entries through its read     scan_clk0
                                   select
reg_ack                            acknowledge register AND the register port   scan_clk0
                                   reset synchronizer
reg_rdata                          read data register, whose clock gate         scan_clk0
                                   ``scan_en`` holds open
scan_out[c]                        last flop of chain c, through a buffer       phase of c
=================================  ===========================================  ==============

In shift the pixel and register outputs follow the data that moves through
their registers, and ``scan_out`` carries the chains. In capture every
output shows the state that the capture edge loaded. The pixel and register
outputs carry no meaning in test mode, and the fabric must ignore them
until ``test_mode`` is low and both resets have been applied. In
functional mode ``scan_out`` follows the functional state of each chain's
last flop, so it must not be sampled outside test mode either.

7.6 State after test mode
-------------------------

After test mode every register holds scan data. The SRAMs' enables come
from that data in shift as in capture, so all 42 SRAMs may have been
written: the Gaussian table, the parameter table with the NEXT and CURRENT
windows of every pipe, the pattern banks and the transpose buffers. Both
resets bring the registers to the state of section 6, which keeps the SRAM
contents. After test mode, software must therefore write all 256 words of
the Gaussian table and all 64 NEXT halves of a pipe before the pipe's first
commit. CURRENT reads undefined data until that commit. The built flags are
clear after ``rst_n``, so a bank is built again before a picture uses it.

7.7 Entry and exit
------------------

The state of the block is lost at entry, together with any row or register
access in flight. Test mode is entered in the steps listed below.

#. Stop ``clk`` and ``reg_clk`` low, with ``test_clk`` stopped.
#. Set ``scan_en`` for the first operation (1 to load the chains).
#. Raise ``test_mode``.
#. Start ``test_clk``. The divider's clear releases on its second rising
   edge, and the first phase edge comes on the tenth rising edge with
   ``scan_en`` high or on the ninth with it low.

Test mode is left in the steps listed below.

#. Stop ``test_clk`` and set ``scan_en`` low.
#. Assert ``rst_n`` and ``reg_rst_n``.
#. With ``clk`` and ``reg_clk`` stopped low, lower ``test_mode``. The
   divider is cleared and its phases fall at once, the multiplexers select
   ``clk`` and ``reg_clk``, and the synchronizers' clears take effect, so
   ``pix_in<p>_ready``, ``pix_out<p>_valid`` and ``reg_ack`` fall at once.
#. Start ``clk`` and ``reg_clk`` and hold both resets for at least the
   minimum lengths of section 6, counted in cycles of the running clocks.
#. Release the resets. The block is then in the reset state of section 6,
   with the SRAM contents of section 7.6.

The resets may also be asserted after ``test_mode`` falls. Until then the
outputs hold the last scan state, and they stay without meaning.
