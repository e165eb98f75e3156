.. ==========================================================================
.. 007_first_signoff_partition.rst - first whole sign-off run of fgs_grain
.. ==========================================================================

==============================================
Run 007: first whole sign-off run of fgs_grain
==============================================

1 Run
=====

The sign-off command was run whole on the partition's layout of run 005
(routed, 0 router violations), on 4 cores, in 34 minutes, with ``--record``
so that runs/signoff.csv holds its figures. An earlier whole run, on the
layout of run 004, had found the router's shorts at the stacked banks and
88 ports without a buffer, which run 005 fixed.

2 Results
=========

Every check but two passes; the open-items list of the layout stages was
still the one written before any layout existed, so each check also
failed on its stale row, and the list was then reduced to what fails.
The two items that fail are::

    fail setup/func/SS: -0.004867 ns (at least 0), pix_out_ready to u_blend.out_bits[20]$_DFFE_PP_/D;
         23 of 25220 endpoints miss, by 0.02998 ns in all
    fail drop/VDD: 1.1121 % (at most 0.6), 7.78 mV at macro_clock_buffer7835 (43.308, 269.73)
    fail drop/VSS: 1.0797 % (at most 0.6), 7.56 mV at input3825 (43.281, 269.46)

The main figures are listed below.

=============================  ==============
Figure                         Value
=============================  ==============
setup slack                    -4.9 ps
hold slack                     +4.3 ps
synthesized cells              44,346
cell area                      8,708.6 um2
die area                       35,154.4 um2
power                          102.1 mW
wire length                    372,497 um
sustained rate                 10,800.6 Msamples/s
block latency (partition)      25 cycles
=============================  ==============

3 Diagnosis
===========

The setup misses end at the output register's data inputs, where
``pix_out_ready`` now selects the register's hold multiplexer (run 005).
The IR drop peaks on the north edge beside the transpose buffers, where
the partition's M6 straps end and the clock buffers of the SRAMs stand.
Both are open; the next runs are the grid's strap density at the north
edge and the output register's hold path.

4 Not checked
=============

The whole run was not repeated with the reduced list, so its verdict with
that list (open on setup and IR drop) rests on the items of this run.
