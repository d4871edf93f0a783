==========================================
Recovery Runs R1-R7, F20, X10 and F21
==========================================

Release 1.0 (run F19) met every sign-off item but the ``top_layer`` tool row with 58,783 placed standard cells
against 32,159 logic cells. These runs take the same RTL, outline, floorplan, limits and pad ring, and recover the
clock tree, the hold delay cells and the tie cells. R1 to R3 build the tree again on F19's placement
(``3_place.odb``) and are judged at the tree stage with placement parasitics. F20 is ``make signoff`` from a clean
checkout with the resulting flow; it failed one Activ density window. R6 and R7 are tree trials on F20's placement,
X10 fills F20's final database again, and F21, ``make signoff`` with the settings of R7 and X10, is release 1.1.

1. Cells of Release 1.0
=======================

``make tree-report`` on F19's final database, with the extracted parasitics of its last ECO step, counts the cells
below. The clock network took 10.38 of 20.09 mW of full-load standard-cell power at the typical corner
(``runs/power.rst``).

==================================================  ==========  ===============
Cells on F19's final database                       Count       Area (um2)
==================================================  ==========  ===============
Clock buffers (2,583 ``sg13g2_buf_16``)             2,816       -
Delay cells on signal nets                          8,522       -
Delay cells on clock nets                           57          -
Tie cells (``sg13g2_tiehi`` and one ``tielo``)      7,426       53,895
Scan flip-flops                                     7,928       503,705
All standard cells (``cell_area_um2``)              58,783      1,108,426
==================================================  ==========  ===============

The delay cells on signal nets are sorted below by the first load of their chain, as in ``runs/closure.rst``,
Section 2. A chain that drives pins of several classes counts as logic first, then macro, other, data, reset, and
scan input last.

=====================================  ==========
Class                                  Cells
=====================================  ==========
Scan input (``SCD``)                   6,299
Logic toward a data input              1,339
Register data input (``D``)            332
Macro BIST address                     10
Register reset                         1
Input pad chains (fixed)               280
Output pad chains (fixed)              261
All                                    8,522
=====================================  ==========

2. Clock Tree Plan
==================

The tree builder had no buffer list. Its inference took ``sg13g2_buf_16`` for the root, the sinks and its
characterization (CTS-0050 to CTS-0052), so that a lane entry's twelve flops behind their gate were clocked through
three ``buf_16``, with 17.0 fF on each input. The plan of the specification, Section 3.5, gives the builder
``sg13g2_buf_4`` for roots and leaves and ``buf_4`` to ``buf_16`` for its segments, and sizes each buffer after the
tree to the slew of its load.

=============================================  ================  ================  ================  ================
Tree on F19's placement                        F19               R1                R2                R3
=============================================  ================  ================  ================  ================
Root, sink buffer                              buf_16, buf_16    buf_16, buf_4     buf_4, buf_4      buf_4, buf_4
Sizing after the tree (slow corner)            none              none              0.12 ns           0.12 ns at clock
                                                                                                     pins, 0.25 ns on
                                                                                                     trunks
Buffers upsized                                -                 -                 495               453
Gated tree buffers, ``buf_16``                 2,459             1,764             111               102
Cell power, full load, typical (mW)            19.64             17.25             15.79             15.84
=============================================  ================  ================  ================  ================

Power here comes from ``scripts/check_power.sh`` on the tree database with placement parasitics, at the typical
corner, for the full-load window of the bench. F19's and R3's figures are from their tree databases after hold
repair, F19's with 8,579 delay cells (0.89 mW). R1 and R2 are before hold repair, with the 607 delay cells of the
fixed chains and the post-tree patches (0.44 mW).

3. Post-tree Patches
====================

Every patch of ``flow/post_cts.tcl`` was measured on the new tree before it is applied (R2's tree without sizing,
slow corner, placement parasitics). Each is still needed, so each is kept.

=====================================  ==========================================================================
Patch                                  Measured on the new tree
=====================================  ==========================================================================
Enable register clock delay            enable registers at 1.96 to 2.10 ns against a mean register arrival of 5.66 ns
Reset synchronizer clock delay         last stage at 1.97 ns, on the root branch like the enable registers
Forwarded clock registers              ``lnk_clk`` and ``pix_sclk`` registers at 1.99 ns, the lane pin registers at
                                       about 6.2 ns
Ring root delay                        ``ring_clk`` registers at 2.60 to 3.13 ns
``div2_clk`` root delay                ``div2_clk`` registers at 3.64 to 3.77 ns, ``div4_clk`` ones at 6.22 ns mean
Gate output buffers                    3 gates over 0.25 ns (R3), against 6 in F19
Local clock pin buffers                194 clock pins over 0.12 ns after sizing (R3)
Macro clock buffers                    structural: ``A_BIST_CLK`` is not a sink of the tree builder
Fanout splits                          6 clock nets over a fanout of 8 (R3)
Port balance                           8 chains for early port registers (R3)
=====================================  ==========================================================================

The fixed delay chains behind the input pads and ahead of the output pads serve scan shift and the forwarded clocks,
which the flow does not judge; they are kept and measured at sign-off.

4. Hold Repair Margin
=====================

The pre-route margin was derived from F19 by timing each endpoint on its tree database with placement parasitics
and on its routed database with the extracted parasitics of the same corner, one corner a session. The loss is the
estimated slack less the extracted one. The table below gives it at the fast corner in the functional mode for
endpoints within 0.35 ns of the limit.

=====================  ==========  ==========  ==========  ==========
Class                  Endpoints   95th pct.   99th pct.   Maximum
=====================  ==========  ==========  ==========  ==========
Scan input             681         0.088 ns    0.177 ns    0.202 ns
Register data input    2,373       0.069 ns    0.163 ns    0.292 ns
Macro input            100         0.163 ns    0.191 ns    0.202 ns
Reset removal          7           0.061 ns    0.067 ns    0.068 ns
Clock gate enable      229         0.027 ns    0.042 ns    0.069 ns
=====================  ==========  ==========  ==========  ==========

About three fifths of the largest losses are skew that routing changes, so no pre-route margin covers them all, and
the post-route ECO repairs them with the extracted parasitics. F19's tree database was repaired again at each
margin, and F19's loss was subtracted from each endpoint's new slack:

=============  ==========  ====================  ==========================
Margin         Cells       Predicted misses      Below 0.1 ns after routing
=============  ==========  ====================  ==========================
0              497         81                    312
0.05 ns        622         28                    197
0.10 ns        762         17                    112
0.15 ns        1,023       7                     71
0.25 ns        7,981       1                     14
=============  ==========  ====================  ==========================

About 6,000 scan hops inside one branch hold by 0.15 to 0.25 ns at the fast corner, so the cell count rises
steeply above 0.15 ns. At 0.10 ns the repair covers the 95th percentile of register losses and leaves about 112
endpoints to the ECO, whose hold steps took 42 s of repair in F19 before their routing. The margin is 0.10 ns from
R2 on. Holding ``test_scan_en`` at 0 in the functional hold session changed nothing, since the kit's hold checks
on ``SCD`` and ``D`` do not depend on the scan enable.

=============================================  ==========  ==========  ==========
Delay cells of the tree step                   F19         R2          R3
=============================================  ==========  ==========  ==========
Functional session (fast corner)               7,777       702         725
Shift session (slow and fast corners)          204         116         130
=============================================  ==========  ==========  ==========

5. Scan Order
=============

After the tree, each chain keeps its flops and its first and last flop, and is reordered so that the flops of one
clock gate subtree follow each other, leaf by leaf (``flow/scan_order.tcl``). On R3 the hops between leaves fell
from 3,338 to 1,982 and the scan wire estimate from 525 to 407 mm:

=====  ==========  ==========  ==============  ==============
Chain  Hops        Hops        Wire (mm)       Wire (mm)
       before      after       before          after
=====  ==========  ==========  ==============  ==============
0      353         212         71.8            53.3
1      412         269         78.6            59.5
2      442         278         58.3            47.2
3      402         225         66.6            51.6
4      439         258         70.6            54.7
5      460         258         63.4            49.9
6      436         260         57.4            44.8
7      394         222         58.4            45.5
=====  ==========  ==========  ==============  ==============

The order does not reduce hold cells. F19's tree is balanced: a hop inside a leaf holds by 0.19 ns at the median
at the fast corner, and hops between leaves of one subtree have under 50 ps of skew nine times in ten. On a copy of
F19's tree database, ordering by leaf position alone put neighbouring leaves of different gates next to each other
and raised the shift-mode misses from 74 to 219, so the order groups leaves by their gate first (76 misses).

6. Tie Cells
============

The floorplan's ``repair_tie_fanout`` gives every tied pin a tie cell. After global placement each tie-high or
tie-low pin now joins a group of up to eight pins (Liberty's fanout limit) within an 80 um half-perimeter, with one
tie cell at the group's centre (``flow/tie_share.tcl``). The kit sets no limit on the tie outputs but the library's
fanout of 8 and 0.3 pF, and a shared net still puts no gate on a supply rail. On F19's placement:

=============  ==========  ================  ==========================
Span           Tie cells   Pins a cell       Longest net after
                                             legalization
=============  ==========  ================  ==========================
none           7,426       1.00              -
40 um          1,813       4.10              93 um
80 um          1,019       7.29              130 um
100 um         972         7.65              168 um
=============  ==========  ================  ==========================

The target of one tie cell per eight tied pins cannot be met: the 7,425 tie-high pins need at least 929 cells at a
fanout of 8, and the one tie-low pin one more, 930 against 928.25. Chunking the pins along a space-filling curve
reaches 929 tie-high cells only with nets of up to 1.5 mm, so the 80 um span stands, at 7.29 pins a cell.

7. Closing Run F20
==================

F20 is ``make signoff NUM_CORES=8`` from a clean checkout with an empty HOME. It took three starts:

1. At ``333918a`` the tree step stopped on EST-0104 at the first ``insert_buffer`` after the clock buffer sizing,
   whose last round had still resized buffers and left the resizer's parasitics stale. ``b8f67b7`` estimates them
   again after the loop, which now runs until a round changes nothing.
2. A new clean checkout at ``b8f67b7`` ran synthesis, placement, the tree and routing, and the ECO's setup and
   functional hold steps. The setup step left one slew and one capacitance miss at the slow corner, on nets that
   it had changed and judged by placement estimates:

   .. code-block:: text

      u_core/u_frame_buf/g_macro[2].u_sram/u_macro/A_REN    0.60    0.61   -0.02 (VIOLATED)
      fanout16262/X                                          0.30    0.34   -0.04 (VIOLATED)

   ``repair_design`` in a session of its own on the extraction of that database left both (run R4), because the
   resizer judges a net that it may change by its placement estimate. Mending the driver of each pin that misses
   on the extraction (``nor2_1`` to ``nor2_2``, ``buf_1`` to ``buf_2``) cleared both, with no routing or antenna
   violation, in 4.6 minutes (run R5).
3. The run was stopped in its scan-shift hold step, the checkout was moved to ``9f1e3a9``, which adds that step as
   the ECO's last (``5_9_eco_electrical``), and ``make signoff`` was started again in the same checkout. It reused
   synthesis, placement, the tree and routing, whose inputs are the same at both commits, and ran the ECO, the
   final database, the chip GDS, the project's checks and ``signoff``.

The second ``make signoff`` took 2 hours 5 minutes, and the first part of the run 58 minutes. ``signoff`` ended in:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 1129 s
   PASS  clocks       27 of 27 items passed, 1126 s
   PASS  electrical   28 of 28 items passed, 823 s
   PASS  lvs          25 of 25 items passed, 2632 s
   FAIL  drc          3 of 4 items passed, 3612 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]:
           25.00.' at (800.00, 2800.00) in roc_chip
   SIGNOFF FAIL roc_chip (not signed off): 26 passed; failed: drc; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every item passed but two: the ``top_layer`` tool row, open as in F19, and one density window of the kit's
Activ rule, which holds 24.84% Activ (158,971 um2 of the 640,000 um2 window from (400, 2400) to (1200, 3200) um,
1,029 um2 short of 25%). F20 has 13,541 fewer standard cells than F19. Rows without logic are taken by filler
cells, whose own Activ is small, and the chip fill keeps its Activ fill 1.6 um away from every cell with front-end
layers, the fillers among them, so no Activ fill goes into the rows. In F20's layout picture (``runs/roc_chip_route_f20.png``) that window covers the north-west corner of the core
above the lane logic, where the rows hold almost no logic cells. The cause was not confirmed by a measurement of the
window in both runs, and no fix was run. Decap cells, which carry much more Activ than fillers, in the empty rows
before detailed routing (where the kit's Metal1 rules stay clean) would raise that window without touching the chip
fill. Section 9 measures the window and mends it with the kit's larger fillers instead.
The recorded figures are in ``runs/signoff_f20.csv`` (``signoff run --record`` of F20; release 1.0's are in
``runs/signoff_f19.csv``).

Of the project's own checks, four-state, scan flush, power, TopMetal2 spacing and signal layers passed. The SRAM
clock check passed on the design (lead 1.18 to 1.87 ns slow and 0.42 to 0.89 ns fast, macro input hold +0.51 ns slow
and +0.09 ns fast), but its self-test failed: the planted clock latency of 3.0 ns on frame macro 2 no longer came
after the new tree's 2.4 to 3.0 ns, so that macro did not fail. ``d7258b9`` plants 5.0 ns, and
``make sram-clock-check`` at that commit on F20's final database passed, with the planted macro failing by -1.07 ns.
The ``make signoff`` target of F20 therefore failed on that self-test and on DRC.

=================================  ==============================  ==============================
Sign-off figure                    F19                             F20
=================================  ==============================  ==============================
Setup slack, slow                  +0.130 ns                       +0.441 ns
Setup slack, typical               +3.925 ns                       +3.977 ns
Setup slack, fast                  +5.877 ns                       +5.877 ns
Hold slack, slow                   +0.254 ns                       +0.224 ns
Hold slack, typical                +0.179 ns                       +0.145 ns
Hold slack, fast                   +0.103 ns                       +0.056 ns
Setup and hold TNS                 0 at every corner               0 at every corner
Leaf clock slew, typical           106 ps                          115 ps
Routed wire length                 4,338,989 um                    4,119,120 um
Cell area (``cell_area_um2``)      1,108,426 um2                   875,876 um2
DRC                                3 of 3                          3 of 4 (AFil.g2, one window)
=================================  ==============================  ==============================

The slack figures are the worst over the ``func``, ``scan_shift`` and ``mbist`` modes.

8. F20 Against F19
==================

The tables below compare the final databases of F19 (release 1.0) and F20. The clock and cell figures come from
``make tree-report`` with each run's extracted parasitics of its last ECO step (``runs/tree_report_f19.txt`` and
``runs/tree_report_f20.txt``, which also give the clock cells of every level), the power from ``make power-check``
and the slack and wire length from ``signoff``.

Clock cells by clock, with the Liberty input capacitance at the typical corner of their clock inputs (dummy loads are
the tree builder's balance cells, whose outputs are open):

==========  ===================  ===================  ===================  ===================  ==============
Clock       Buffers, F19 / F20   Delay cells          Clock gates          Dummy loads          Depth
==========  ===================  ===================  ===================  ===================  ==============
core_clk    1,095 / 1,085        43 / 46              68 / 68              177 / 170            5-17 / 5-17
div2_clk    34 / 35              2 / 2                3 / 3                7 / 7                9 / 9-10
div4_clk    1,665 / 1,671        6 / 9                419 / 419            75 / 78              6-23 / 5-21
ring_clk    22 / 22              6 / 9                1 / 1                5 / 6                7-11 / 7-12
All         2,816 / 2,813        57 / 66              491 / 491            264 / 261            -
==========  ===================  ===================  ===================  ===================  ==============

=============================================  ==============  ==============
Clock buffers by master                        F19             F20
=============================================  ==============  ==============
``sg13g2_buf_4``                               219             2,115
``sg13g2_buf_8``                               14              565
``sg13g2_buf_16``                              2,583           133
Input capacitance of the clock cells           49,980 fF       19,208 fF
=============================================  ==============  ==============

The count of buffers hardly changed: at a fanout of 8, a gated tree of twelve flops still needs a root and two
leaves. Their size did, and with it the load on every level above.

Clock arrival at the register clock pins, from the clock edge at the chip port, propagated and without OCV derates
(ns). Skew is the maximum less the minimum over all registers of a clock, including the intended differences
between gated branches and the delayed port registers:

==========  ===================================  ===================================
Clock       Slow, F19: min / max / mean, skew    Slow, F20: min / max / mean, skew
==========  ===================================  ===================================
core_clk    1.52 / 4.53 / 3.41, 3.01             1.96 / 5.53 / 4.18, 3.57
div2_clk    4.03 / 4.16 / 4.12, 0.13             4.65 / 4.80 / 4.76, 0.16
div4_clk    2.97 / 4.98 / 4.62, 2.00             3.50 / 6.07 / 5.58, 2.57
ring_clk    2.69 / 4.02 / 3.06, 1.33             2.90 / 4.87 / 3.36, 1.97
==========  ===================================  ===================================

==========  ===================================  ===================================
Clock       Fast, F19: min / max / mean, skew    Fast, F20: min / max / mean, skew
==========  ===================================  ===================================
core_clk    0.68 / 2.11 / 1.53, 1.43             0.90 / 2.40 / 1.83, 1.51
div2_clk    1.76 / 1.81 / 1.80, 0.06             2.03 / 2.09 / 2.07, 0.06
div4_clk    1.32 / 2.25 / 2.06, 0.93             1.54 / 2.61 / 2.42, 1.06
ring_clk    1.15 / 1.72 / 1.32, 0.57             1.26 / 2.09 / 1.45, 0.83
==========  ===================================  ===================================

The smaller buffers add about 1 ns of insertion delay at the slow corner, and the port balance of the
specification, Section 3.5, follows the new mean (4.93 ns in F20's tree step against 4.63 ns in F19's).

Delay cells on signal nets by class, and tie cells:

=====================================  ==========  ==========
Class                                  F19         F20
=====================================  ==========  ==========
Scan input (``SCD``)                   6,299       239
Logic toward a data input              1,339       581
Register data input (``D``)            332         175
Macro BIST address                     10          8
Register reset                         1           1
Input pad chains (fixed)               280         280
Output pad chains (fixed)              261         261
All                                    8,522       1,545
Tie cells                              7,426       1,019
Scan hops between leaves               3,418       2,117
Standard cells                         58,783      45,242
=====================================  ==========  ==========

Standard-cell power of the three workloads (mW), from the final netlist and SPEF:

==========  ===================  ===================  ===================  ===================
Workload    Typical, F19         Typical, F20         Slow, F19            Slow, F20
==========  ===================  ===================  ===================  ===================
Full load   20.09 (clock 10.38)  16.41 (clock 7.02)   16.49 (clock 8.15)   13.59 (clock 5.52)
Idle        2.03, 10.1%          1.85, 11.3%          1.67, 10.1%          1.51, 11.1%
Partial     10.66, 53.0%         8.75, 53.3%          8.75, 53.1%          7.24, 53.3%
==========  ===================  ===================  ===================  ===================

Full-load standard-cell power at the typical corner fell by 18.3%, short of the 20% that this work aimed at
(16.07 mW). Of F20's 16.41 mW, the flip-flops take 6.29 mW, mostly the internal power of their clock pins, which the
RTL's clock gating sets, and the clock buffers 5.82 mW. Two further tree trials on F20's placement were judged at the
tree stage, where F20 itself read 15.85 mW with placement parasitics (3.5% below its final figure):

================================================  ======================  ==================================
Trial on F20's placement                          Cell power, tree stage  Note
================================================  ======================  ==================================
F20 (trunk slew 0.25 ns, buffers every 200 um)    15.85 mW                final 16.41 mW
R6: trunk slew 0.35 ns                            15.85 mW                405 buffers upsized against 407
R7: root wires buffered every 400 um              15.39 mW                15.86 mW routed, below
================================================  ======================  ==================================

R6 changed nothing, because the buffers that take ``buf_16`` drive the clock pins of the 491 clock gates, which are
held to 0.12 ns like the registers. R7 halves the buffers on the root wires. It was routed with F20's flow and taken
through the ECO's setup step (setup -1.752 ns before it and +0.664 ns after it at the slow corner with the flow's
extraction, no slew or capacitance miss, no routing violation), and stopped there for want of time. With the
extraction of that step, ``scripts/check_power.sh`` gives 15.86 mW of full-load standard-cell power at the typical
corner (clock 6.46 mW), 21.0% below F19, with idle at 11.2% and partial load at 53.2%. The ECO's hold steps, which
added 186 delay cells in F20, were not run, and R7 has had no ``signoff`` run, so it is the next closing run's
setting, not a result.

9. Activ in the Rows
====================

F20's failing window was measured before it was mended. An 800 um window at a 400 um step over the Activ layer of
F20's chip GDS, computed by a KLayout script of a few lines in a scratch folder (not kept in the repository), gave
24.84% at (400, 2400) um, sign-off's figure, and 27.51% to 30.6% in the next fourteen windows. The chip fill leaves
the rows alone, so Activ in the rows is the cells' own, and the rows that hold no logic are all filler. The flow
filled them with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, whose Activ is 24% and 29% of their area in the
kit's GDS (the tap stripes along both rails and a strip above the ground rail). ``sg13g2_fill_4`` and
``sg13g2_fill_8`` carry 34% and 37% in the same shapes, hold no device in the kit's netlist, and have no Metal1 but
the rails, as the smaller two.

Trial X10 took F20's final database, removed its fillers and placed ``sg13g2_fill_8``, ``fill_4``, ``fill_2`` and
``fill_1`` in that order (821,990 fillers became 233,950, 191,884 of them ``fill_8``), wrote the DEF, streamed it
with the flow's ``def2stream.py`` and ran ``flow/gds_fill.py`` on it. The same window measure then gave 30.22% in the
window that had failed, the lowest of the chip, and the kit's density deck (``density.drc``, as ``make gds-density``
runs it) wrote no marker, with Activ at 38.85% of the chip (35% to 55%) and GatPoly at 19.53% (at least 15%).
``33d96be`` sets the four fillers in ``FILL_CELLS`` and in the ECO's filler step. Decap cells, the other way to add
Activ to the rows, would have had to be placed before detailed routing and would have added devices and leakage;
the fillers need neither.

The same commit buffers the root clock wires every 400 um (trial R7, Section 8), and the specification's level plan
(Section 3.5) follows.

10. Closing Run F21
===================

F21 is ``make signoff NUM_CORES=8`` from a clean checkout at ``33d96be`` with an empty HOME, in one start. Its flow
differs from F20's in the two settings of Section 9: root clock wires buffered every 400 um, and the four fillers.
Synthesis and placement are F20's; from the tree on, the run follows R7 (Section 8), whose ECO setup step it
repeated to the figure (setup -1.752 ns before and +0.664 ns after the step at the slow corner, with the flow's
extraction). The ECO's steps then read:

=======================  ===========  ===================  ===================  ============  ====================
Step                     Corners      Worst before (ns)    Worst after (ns)     Cells added   Routing
=======================  ===========  ===================  ===================  ============  ====================
5_5 setup                slow         setup -1.752         setup +0.664         51            105 nets, 0 DRC
5_6 functional hold      fast         hold -0.155          hold +0.029          199           396 nets, 0 DRC
5_7 scan-shift hold      slow, fast   hold +0.029          hold +0.029          7             0 DRC, 0 antenna
5_8 functional hold      slow         hold +0.219          hold +0.219          0             skipped
5_9 slew, capacitance    slow         none                 none                 0             skipped
=======================  ===========  ===================  ===================  ============  ====================

The whole target took 2 hours 15 minutes: 25 minutes to the routed database, 36 minutes of ECO, 5 minutes to the
chip GDS, 21 minutes of the project's own checks and 48 minutes of ``signoff``, which ended in:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 910 s
   PASS  clocks       27 of 27 items passed, 905 s
   PASS  electrical   28 of 28 items passed, 855 s
   OPEN  routing      5 of 6 items passed, 1010 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   PASS  lvs          25 of 25 items passed, 2039 s
   PASS  drc          3 of 3 items passed, 2903 s
   SIGNOFF OPEN roc_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels,
   faults, record

Every item passed but the ``top_layer`` tool row, which was tried again and fails as in F19 and F20 on the 72 port
terminals over the bond pads. The density rules pass with the four fillers. Every project check passed: four-state
and scan flush on the final netlist, power, SRAM clock (lead 1.12 to 1.77 ns slow and 0.40 to 0.86 ns fast, macro
input hold +0.53 ns slow and +0.12 ns fast, and its self-test failing as it must on the planted faults), TopMetal2
spacing and signal layers. ``runs/signoff.csv`` holds F21's recorded figures (``signoff run --record``);
``runs/signoff_f19.csv`` keeps release 1.0's and ``runs/signoff_f20.csv`` F20's.

11. F21 Against F19
===================

The tables below compare the final databases of F19 (release 1.0) and F21 (release 1.1), as Section 8 does for F20.
The clock and cell figures come from ``make tree-report`` with the extraction of each run's last ECO step
(``runs/tree_report_f19.txt`` and ``runs/tree_report_f21.txt``), the power from ``make power-check``
(``runs/power.rst``) and the slack and wire length from ``signoff``.

Clock cells by clock (dummy loads are the tree builder's balance cells, whose outputs are open):

==========  ===================  ===================  ===================  ===================  ==============
Clock       Buffers, F19 / F21   Delay cells          Clock gates          Dummy loads          Depth
==========  ===================  ===================  ===================  ===================  ==============
core_clk    1,095 / 996          43 / 46              68 / 68              177 / 185            5-17 / 4-15
div2_clk    34 / 34              2 / 2                3 / 3                7 / 8                9 / 9-10
div4_clk    1,665 / 1,648        6 / 9                419 / 419            75 / 84              6-23 / 5-18
ring_clk    22 / 22              6 / 9                1 / 1                5 / 6                7-11 / 7-12
All         2,816 / 2,700        57 / 66              491 / 491            264 / 283            -
==========  ===================  ===================  ===================  ===================  ==============

=============================================  ==============  ==============
Clock buffers by master                        F19             F21
=============================================  ==============  ==============
``sg13g2_buf_4``                               219             2,174
``sg13g2_buf_8``                               14              386
``sg13g2_buf_16``                              2,583           140
Input capacitance of the clock cells           49,980 fF       18,066 fF
=============================================  ==============  ==============

Clock arrival at the register clock pins, from the clock edge at the chip port, propagated and without OCV derates
(ns); skew is the maximum less the minimum over all registers of a clock, as in Section 8:

==========  ===================================  ===================================
Clock       Slow, F19: min / max / mean, skew    Slow, F21: min / max / mean, skew
==========  ===================================  ===================================
core_clk    1.52 / 4.53 / 3.41, 3.01             1.64 / 5.31 / 3.83, 3.67
div2_clk    4.03 / 4.16 / 4.12, 0.13             4.45 / 4.50 / 4.47, 0.06
div4_clk    2.97 / 4.98 / 4.62, 2.00             3.19 / 5.89 / 5.40, 2.71
ring_clk    2.69 / 4.02 / 3.06, 1.33             2.64 / 4.61 / 3.09, 1.97
==========  ===================================  ===================================

==========  ===================================  ===================================
Clock       Fast, F19: min / max / mean, skew    Fast, F21: min / max / mean, skew
==========  ===================================  ===================================
core_clk    0.68 / 2.11 / 1.53, 1.43             0.75 / 2.26 / 1.66, 1.51
div2_clk    1.76 / 1.81 / 1.80, 0.06             1.88 / 1.91 / 1.90, 0.03
div4_clk    1.32 / 2.25 / 2.06, 0.93             1.35 / 2.49 / 2.30, 1.14
ring_clk    1.15 / 1.72 / 1.32, 0.57             1.12 / 1.95 / 1.30, 0.83
==========  ===================================  ===================================

The wider buffer spacing takes back about 0.2 to 0.35 ns of F20's insertion delay at the slow corner. The wider
spread of ``core_clk`` and ``div4_clk`` holds the intended differences between gated branches and the delayed port
registers (specification, Section 3.5); every clock item of ``signoff`` passes.

Delay cells on signal nets by class, and tie cells:

=====================================  ==========  ==========
Class                                  F19         F21
=====================================  ==========  ==========
Scan input (``SCD``)                   6,299       249
Logic toward a data input              1,339       632
Register data input (``D``)            332         173
Macro BIST inputs                      10          50
Register reset                         1           1
Input pad chains (fixed)               280         280
Output pad chains (fixed)              261         261
All                                    8,522       1,646
Tie cells                              7,426       1,019
Scan hops between leaves               3,418       2,119
Standard cells                         58,783      45,401
=====================================  ==========  ==========

The macro BIST inputs take 50 cells against 10 in F19 and 8 in F20, on BIST address and enable pins where the
macros' fast-corner hold binds. Which clock arrivals moved them was not analysed; the SRAM clock check passes with
macro input hold of +0.53 ns at the slow corner and +0.12 ns at the fast corner.

Standard-cell power of the three workloads (mW), from the final netlist and SPEF:

==========  ===================  ===================  ===================  ===================
Workload    Typical, F19         Typical, F21         Slow, F19            Slow, F21
==========  ===================  ===================  ===================  ===================
Full load   20.09 (clock 10.38)  15.88 (clock 6.46)   16.49 (clock 8.15)   13.17 (clock 5.08)
Idle        2.03, 10.1%          1.79, 11.2%          1.67, 10.1%          1.45, 11.0%
Partial     10.66, 53.0%         8.46, 53.2%          8.75, 53.1%          7.01, 53.2%
==========  ===================  ===================  ===================  ===================

Full-load standard-cell power at the typical corner is 20.9% below F19's (target at least 20%), and at the slow
corner 20.1% below.

=================================  ==============================  ==============================
Sign-off figure                    F19                             F21
=================================  ==============================  ==============================
Setup slack, slow                  +0.130 ns                       +0.416 ns
Setup slack, typical               +3.925 ns                       +3.906 ns
Setup slack, fast                  +5.877 ns                       +5.827 ns
Hold slack, slow                   +0.254 ns                       +0.219 ns
Hold slack, typical                +0.179 ns                       +0.096 ns
Hold slack, fast                   +0.103 ns                       +0.029 ns
Setup and hold TNS                 0 at every corner               0 at every corner
Routed wire length                 4,338,989 um                    4,119,990 um
Cell area (``cell_area_um2``)      1,108,426 um2                   875,951 um2
Sign-off power (``power_mw``)      49.82 mW             45.65 mW
DRC                                3 of 3                          3 of 3
=================================  ==============================  ==============================

The slack figures are the worst over the ``func``, ``scan_shift`` and ``mbist`` modes; F21's worst setup path is the
west band's busy flag from a lane's write index, and its worst hold is a scan input of a lane shift register at the
fast corner. Every target of this work is met but the tie cells, whose bound is above the target (Section 6).
