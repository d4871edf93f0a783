================================================
Runs T1 to T3: First Clock Tree and Global Route
================================================

These runs tried the clock-tree hooks (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``) and the global-route layer
adjustments (``flow/pre_grt.tcl``) on copies of the placed databases, outside CI, with eight threads. Slack below is
measured one corner at a time with placement parasitics, since with both corners in one session the forwarded-clock
paths mix the two.

1. Tree on P7 (T1)
==================

The first attempt stopped in legalization (DPL-0036): the tree builder put clock buffers in the packer strip, which
only packer cells may use. The pre-tree hook now removes the strip, which has served global placement by then. With
buffers every 100 um on the root, slow setup was -0.91 ns, and every 200 um -0.72 ns. The worst paths then ended at
the seven unit-enable registers of ``roc_clocks``, which sit on the ungated root branch about 2.5 ns ahead of the
gated registers whose state they sample. A delay cell on each of their clock pins took slow setup to -0.05 ns:

.. code-block:: text

   final | 2 | 17 | 16 | 0 | 11 | +0.0% | -0.056 | -0.2 | -0.2 | 5 | u_core/u_clocks/tables_enable_q$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 133 hold buffers.

The tree builder gave the 26 SRAM clock pins their own ungated branch, not balanced to the registers. The measured
lead of each SRAM clock over the mean arrival at the registers that feed or take its data is listed below.

=======================  =================  =================
SRAM                     Lead, slow (ns)    Lead, fast (ns)
=======================  =================  =================
dead-time table          1.29               0.65
frame buffer, 8 macros   1.37 to 1.61       0.56 to 0.81
gain table, 4 macros     1.29 to 1.47       0.61 to 0.77
=======================  =================  =================

Every lead is above the planned 0.9 ns at the slow corner. Hold holds on all 2,446 timed SRAM input pins, with worst
slack +0.485 ns at the slow corner and +0.036 ns at the fast one (``A_BIST_ADDR``). 1,114 SRAM pins have no hold
check in ``func`` (``A_BM`` 288, ``A_BIST_BM`` 800, ``A_DLY`` and ``A_BIST_EN`` 13 each); why was not checked.

Open after T1: hold on the link outputs misses by 1.62 ns (slow) and 0.94 ns (fast), because ``lnk_clk_q`` drives its
pad directly and its pad delay is 5.03 ns against 3.12 ns for the data pads. The skew between root-branch registers
(1.6 to 1.9 ns) and gated leaves (up to 5.4 ns) is large.

2. Tree on P9 (T2)
==================

The same hooks on P9 gave SRAM leads of 1.09 to 1.81 ns (slow) and 0.46 to 0.96 ns (fast) and SRAM hold of +0.434
and +0.047 ns. Slow setup fell to -1.33 ns (TNS -50.9), because hold repair put a 2.29 ns delay chain on the trunk of
the core reset synchronizer, which then reaches the lane read gates, the enable registers and the recovery checks
late. The reset trunk must be kept out of hold repair, or its hold paths fixed at their ends.

3. Global route (T3)
====================

A global route of T1 with the layer adjustments of ``flow/pre_grt.tcl`` and 30 congestion iterations left an
overflow of 80 tracks (Metal2 8, Metal3 36, Metal4 12, Metal5 24), and the incremental route after ``repair_design``
stopped with GRT-0232 (congestion too high). The overflow stands in two places, x 2.10 to 2.24 mm and 2.80 to 2.90 mm
at y 1.60 to 1.90 mm: between the east frame-buffer macros and at the west edge of the packer strip, on frame read data
and packer nets. Soft placement blockages at the channel mouths, and a wider gap to the packer strip, are the next
fixes to try at placement.

4. Not run
==========

Detailed route, extraction, sign-off timing and the clock slew at the typical corner were not run on these trees.
