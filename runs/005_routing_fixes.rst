.. ==========================================================================
.. 005_routing_fixes.rst - router violations, port buffers and late enables
.. ==========================================================================

====================================================
Run 005: router violations, port buffers and enables
====================================================

1 Run
=====

The partition was taken again from synthesis through detailed routing and
its final views, and the top through placement on those views, after the
changes below. The first whole sign-off run of the partition (on the
layout of run 004) had reported, besides rows of the open-items list that
no longer failed::

    fail rules/Short/M4: 2 ... VSS and _012432_ at 89.484 86.220 um
    fail rules/Metal_Spacing/M4: 4 ... _011920_ and inst:u_blend.u_bank0.u_ram at 40.576 86.184 um
    fail port_buffers: 88 ports meet logic with no buffer or pad between: gauss_rdata[1], ...

2 Diagnosis and fixes
=====================

* The six router violations lay at y = 86.2 um, the edge between the
  stacked banks. The upper bank's lowest pin stands 48 nm above its edge,
  and with the banks abutting it had no legal access. Stacked banks now
  stand one 2.16 um grid step apart.
* Every switching port now meets a buffer of its own (``buffer_ports``
  before repair at placement).
* With the port buffers, setup after routing fell to -27.7 ps, on clock
  gate enables fed by link inputs that reach the pins late::

      u_blend.u_gate_spare.u_icg/ENA (ICGx3_ASAP7_75t_R)   811.08  838.81  -27.73
      u_params.g_word[10].u_gate.u_icg/ENA                 812.32  821.24   -8.92
      u_blend.u_gate_out.u_icg/ENA (ICGx3_ASAP7_75t_L)     826.80  835.26   -8.46

  ``pix_in_valid`` and ``pix_out_ready`` now drive no gate enable: the row
  registers' gates open whenever a row may arrive, and the output register
  holds through its own multiplexer. The parameter link is registered at
  the partition's pins.

3 Results
=========

The figures before and after are listed below.

==============================  ================  ================
Figure (partition)              run 004           run 005
==============================  ================  ================
synthesized cells               44,879            44,356
placed cells before the tree    48,687            48,058
cells after routing             52,981            53,886
setup slack, slow (ps)          -8.3              -9.1
setup TNS, slow (ps)            -20               -93.7
hold slack, slow and fast (ps)  +19.3, +4.4       +19.7, +6.4
router violations               6                 0
==============================  ================  ================

The remaining setup misses lie inside the generator's lane multiply and on
the output register's data inputs. The top places on the routed views at
-9.9 ps (686.88 x 343.44 um die).

4 Not checked
=============

The top was not taken past placement. Sign-off's whole run on this layout
is recorded in the open-items list as it stands after that run.
