.. ==========================================================================
.. 016_outline.rst - release 1.1 outline, partition and first top
.. ==========================================================================

=====================================================
Run 016: release 1.1 outline, partition and first top
=====================================================

1 Cause
=======

Release 1.0's partition was 129.168 x 272.16 um because its ten SRAMs
stood three high, with the transpose buffers above the west bank group.
The die followed at 686.88 x 343.44 um (235,902 um2) with a west column of
136 um. This run lays out the outline of the floorplan description
(sections 2 and 3): a partition of 141.264 x 248.40 um and a die of
639.36 x 319.68 um (204,391 um2), on the frozen RTL.

2 Transpose buffers
===================

The band above the two bank rows is 71.76 um high, so an upright buffer
does not fit there. Turned buffers were tried first, on a copy of release
1.0's floorplan with the router's pin access alone (no layout run). In R90
and R270, with the macro on and off the M5 and M4 tracks by 24 and 8 nm,
the router found no access point for any of the 267 signal pins::

    [ERROR DRT-0073] No access point for u_gen.u_tbuf1.u_ram/rd_out[0]
    (fakeram_256x128). 267 pins have none ... 267 pins of blocks lie on no
    track of their layer ..., or fixed metal shuts them in.

The pins are 24 nm squares on M4, whose wires run horizontally, and the
obstruction covers the rest of the macro, so a pin on a horizontal edge
can only be left wrong-way. The buffers therefore stand upright, back to
back, at the top of the datapath column, and reach 10.3 um down beside
the north bank row.

3 Partition
===========

The first layout of the new outline met setup at placement (+9.3 ps) but
missed it after the tree stage on one path::

    rst_n -> u_params.g_current_gate[24].u_gate.u_icg/ENA  -59.2 ps (tree)
                                                          -28.6 ps (global route)

The gate's clock reaches it 170 ps ahead of its registers, and the repair
had kept it in RVT, whose enable setup at SS is 75.6 ps against 51.1 ps in
LVT. Release 1.0's repair had taken 102 of the 120 gates to LVT. The
placement stage now starts every clock gate in LVT. Global route then met
setup (+0.1 ps), but left one track of overflow at eight gcell edges over
the transpose buffers, where M6 alone runs east and west::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks;
    all have free tracks.

Both buffers' read data (381 and 414 sink pins) go to the generator's logic
west of them, so the east buffer's data cross both buffers at the height
of that logic. The partition lets up to eight single tracks pass, and
detailed routing left no violation. The routed stage read setup at
-0.4 ps and the ECO stage at 0.0 ps, and sign-off's timing then read
-0.7 ps on a pixel input, because it picks the ports' reference register
with one corner loaded. With an ECO setup margin of 5 ps, sign-off read
+4.2 ps. The partition's whole sign-off run then passed every check but
``record`` (the wire length had moved by 7.7%), and a run with
``--record`` passed all 28 checks.

==============================  ===============  ===============
Figure                          Run 014          Run 016
==============================  ===============  ===============
die                             129.168 x        141.264 x
                                272.16 um        248.40 um
die area                        35,154 um2       35,090 um2
start utilization               62.9%            62.8%
placed cells, routed            53,892           54,812
setup, sign-off, SS             +3.0 ps          +4.2 ps
hold, sign-off, FF              +3.9 ps          +8.5 ps
IR drop, sign-off, VDD / VSS    0.35% / 0.37%    0.41% / 0.38%
router violations               0                0
==============================  ===============  ===============

The worst VDD node moved from the north-east corner to the clock root
buffer beside the transpose buffers at (69.9, 158.5) um, which the clock
pin above them feeds.

4 Top
=====

The top's outline follows from the partition: partitions at x = 42.336 +
151.2 k um, tables in a west column of 40.176 um, 13 x 7 bumps, the die
bound of 208,000 um2 and every core point within 60.3 um of a bump of
each net (floorplan check). With the hold repair of run 015 and no
lockup latches, the top routed with no violation, setup +14.8 ps and hold
+8.3 ps after the ECO stage, in 19,735 cells. Its tree stage added 3,859
hold buffers, global route 213 and the ECO stage about 1,200.

The project's two-level IR check on these layouts gave the figures below,
in percent of 0.70 V at the full load, along one supply path.

====  ==============  ==============  ==========  ==============
Rail  Top at the pin  Partition       Sum         Sum x 1.25
====  ==============  ==============  ==========  ==============
VDD   0.515           0.620           1.134       1.418
VSS   0.518           0.655           1.173       1.467
====  ==============  ==============  ==========  ==============

The partition's full-load figure rose from 0.537% and 0.556% with the
reshaped floorplan, and the top's grid, unchanged, stays below the
1.78% and 1.75% that the 2.40% leave it. No strap was changed.

5 Not run
=========

The top was not taken through sign-off in this run; runs 017 and 018 did
that with the lockup latches.
