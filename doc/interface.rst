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
reg_clk                   in   1      register port clock, 200 MHz, asynchronous to clk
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

While ``test_mode`` is high the registers take the scan clocks, and the
pixel and register outputs follow the data that the chains shift and
capture. They carry no meaning in test mode, and the fabric must ignore
them until ``test_mode`` is low and both resets have been applied.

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
as no bank that a picture needs is being built. A block's first output row
leaves at most 28 cycles after its first input row moved, with the rows of
the block and of the next block of the stripe moving back to back.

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
until it sees ``reg_ack`` high. The port raises ``reg_ack`` once the access is
done; after a read ``reg_rdata`` is valid while ``reg_ack`` is high. The master
then lowers ``reg_req`` and the port lowers ``reg_ack``. A new request may be
raised only after ``reg_ack`` has been seen low. Each access is carried out
once, in the ``clk`` domain. ``reg_rdata`` has no defined value after a
write. Status bits that follow the partitions (building, pic_ready, built
banks, the next flag) are sampled through a register and may lag the
partition by a cycle.

3.2 Register map
----------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
The global registers are listed below.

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
B+0x80         COMMIT        WO   bit 0: copy NEXT to the partition and to CURRENT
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
and to CURRENT. A write with bit 0 clear has no effect and is not refused. The write is acknowledged after the partition's next flag has
been seen set. The set is then taken by the first picture that reaches the
lookup with all of the set's used banks built (specification, section 2.10),
and it is in force for every picture whose first row moves after the
acknowledge.

4 Meetings on one resource
==========================

The outcome wherever requests can meet on one address or resource is listed
below.

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
NEXT write or COMMIT while the pipe's   Acknowledged without effect; PIPE_STATUS[16] is set.
copy runs or its next flag is set
GAUSS_DATA write while any pipe is      Acknowledged without effect (staging and count
building                                unchanged); STATUS[0] is set.
Register access against a commit copy   The access waits for the copy; the order is free.
on the parameter table
Generator reads on the Gaussian table   Round robin between pipes; one read per cycle.
Commit against a picture start          Pictures whose first row moves before the copy starts
                                        use the old set, and those that move after the
                                        acknowledge use the new one; a picture in between may
                                        use either, and SETS_TAKEN tells which.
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
rst_n       16 clk cycles            Clears the core domain: pipes, sets, built flags, staging,
                                     GAUSS_ADDR, sticky bits. Rows in flight are lost. Table
                                     contents are kept. ``pix_in<p>_ready`` and
                                     ``pix_out<p>_valid`` fall at once.
reg_rst_n   4 reg_clk cycles         Clears the handshake. ``reg_ack`` falls at once.
test_mode   held low                 Clears the test clock divider.
==========  =======================  ================================================================

After a core reset the current set of every pipe is all zero: no interval
matches and both limits are 0, so every output sample is 0 until a set has
been committed and taken. While a domain is in reset its ports accept
nothing. A register access that
meets an ``rst_n`` assertion is carried out after ``rst_n`` is released, on
the reset state, and then acknowledged. An access cut by ``reg_rst_n`` may or
may not take effect; after ``reg_rst_n`` is released the port accepts a new
request once the core has finished the old one. A reset of one domain alone
leaves the other domain's state as it is.
