.. ==========================================================================
.. 018_port_buffer.rst - input buffers after placement repair, both levels
.. ==========================================================================

==============================================
Run 018: input buffers after placement repair
==============================================

1 Change
========

Sign-off's port check found ``rst_n`` at the top meeting an OR gate with
no buffer between (run 017). After global placement its first load was a
repair buffer, which ``buffer_ports`` took for the port's own, and the
placement stage's repair then removed it. The stage now runs
``buffer_ports -inputs`` again after its repairs. A first version that also
repeated ``-outputs`` put a second buffer on each of the partition's 139
outputs and changed its layout, so only inputs are repeated.

2 Results
=========

The partition rebuilt by the committed scripts has the DEF (MD5 prefix
b33612784b05), GDS and timing views of run 016, so its passing sign-off
run stands. The top's figures are listed below against run 017.

================================  ===========  ===========
Figure                            Run 017      Run 018
================================  ===========  ===========
hold buffers, tree stage          3,090        3,079
hold buffers, global route        365          589
hold buffers in the routed top    4,529        4,600
setup after global route (ps)     -5.0         -8.2
setup, routed (ps)                -12.0        -10.1
setup after the ECO stage (ps)    +4.2         +10.3
hold after the ECO stage (ps)     +9.9         +9.1
ECO buffers                       753          673
placed cells                      18,592       18,696
router violations                 0            0
================================  ===========  ===========

The routed top's hold buffers stand on these paths: 1,621 on other top
paths, 1,360 on the partitions' outputs into the top, 748 around the
register port, 666 on the pixel inputs, 201 on the chain ports and 4
into the partitions. The targets check passed with the hold count listed
as a miss.

3 Crossing of a scan port
=========================

Sign-off's whole run of run 017 also found a crossing from ``clk`` to
``reg_clk`` without a bound::

    fail crossings/func: clk to reg_clk: no bound on the paths to
         u_regport.rdata[14]$_DFF_P_/SI

On the 40 um west column top chain 65 starts on a register-port flop, and
the functional mode holds the chain inputs' setup false. Narrowing that
exception to ``-to [get_clocks clk]``, so that the crossing's
``set_max_delay 740.7 -ignore_clock_latency`` bounds the path, gave
-315.8 ps after the tree stage, since the port's arrival still counts the
reference register's 892 ps. The change was taken back and the crossing
stands in signoff/pending.

4 Sign-off
==========

Sign-off's slack, electrical, constrained and sdc checks on this layout
gave::

    fail setup/func/SS: -0.002633 ns (at least 0), pix_out3_ready to
         u_edge3.u_out.entry_valid[1]$_DFF_P_/D; 2 of 7950 endpoints miss
    PASS  electrical   19 of 19 items passed
    fail crossings/func: clk to reg_clk: no bound on the paths to
         u_regport.rdata[14]$_DFF_P_/SI
    PASS  sdc          31 of 31 items passed

The ECO stage had read the worst path at +10.3 ps, so sign-off still reads
the pixel inputs about 12 ps worse than the stages. This layout was not
taken through a whole sign-off run.
