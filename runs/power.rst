=============================
Power and IR Drop of Run F21
=============================

The figures below come from ``make power-check`` on the final database and SPEF of run F21, the ``make signoff``
run of release 1.1 (``runs/recovery.rst``, Section 10). Release 1.0's figures (run F19, ``runs/closure.rst``,
Section 9) are given beside them where they differ. The check simulates the final netlist with three runs of the testbench (``workload``,
``idle`` and ``partial``), each of which passes on the netlist, and reads the activity of the run's own window into
OpenSTA with the extracted parasitics. Every pin of the netlist carries activity and every routed net carries
parasitics. Standard-cell power includes the clock network, which is also given on its own.

1. Power per Workload
=====================

The power of each workload is listed below in mW, over the window of each run, at the typical corner (1.20 V, 25 C)
and at the slow corner (1.08 V, 125 C), which is the corner of the specification's targets. The last column is
standard-cell power against that of full load at the same corner.

==========  ========  ===============  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Workload    Corner    Window (ns)      Total   Cells, all  Internal  Switching  Leakage  Clock   Macros  Pads    Cells /
                                                                                                                 full
==========  ========  ===============  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Full load   typical   253,651-743,453  59.53   15.88       9.90      5.97       0.012    6.46    18.59   25.06   100%
Idle        typical   24,488-64,252    7.35    1.79        0.95      0.82       0.011    1.47    0.014   5.55    11.2%
Partial     typical   104,512-601,562  31.50   8.46        5.29      3.15       0.012    3.92    8.78    14.26   53.2%
Full load   slow      253,651-743,453  47.87   13.17       8.38      4.74       0.054    5.08    14.27   20.43   100%
Idle        slow      24,488-64,252    6.04    1.45        0.74      0.66       0.051    1.16    0.067   4.52    11.0%
Partial     slow      104,512-601,562  25.43   7.01        4.45      2.50       0.054    3.09    6.79    11.63   53.2%
==========  ========  ===============  ======  ==========  ========  =========  =======  ======  ======  ======  =======

Idle standard-cell power is 11.2% of full load at the typical corner and 11.0% at the slow one (limit 15%), and
partial load 53.2% at both (limit 60%). Full-load standard-cell power at the typical corner is 15.88 mW against
release 1.0's 20.09 mW, 20.9% lower, and the clock network's part 6.46 mW against 10.38 mW. At the slow corner
it is 13.17 mW against 16.49 mW. Macro and pad power are unchanged, since the RTL, the workload and the pad ring are
the same. In release 1.0 idle was 10.1% and partial load 53.0% (typical). The pads' figures hold their I/O supply as well, as the Liberty of the pad cells gives it.

2. Macro Selects and Accesses
=============================

A macro is selected on a clock edge when ``A_MEN`` is high, and accessed when ``A_WEN`` or ``A_REN`` is high as well.
The counts of each window are listed below. Selects and accesses agree on every macro in every run, and no macro is
selected in the idle window.

=============================================  ====================  ====================  ====================
Macro                                          Full load             Idle                  Partial
=============================================  ====================  ====================  ====================
``u_core/u_dt_table/u_sram``                   32,768                0                     16,384
``u_core/u_frame_buf/g_macro[0..3].u_sram``    5,120 each            0                     0
``u_core/u_frame_buf/g_macro[4..7].u_sram``    5,120 each            0                     5,120 each
``u_core/u_gain_table/g_bank[0..3].u_sram``    8,192 each            0                     4,096 each
=============================================  ====================  ====================  ====================

3. Macro Power Against the Sign-off Figure
==========================================

Sign-off's power check gives a much lower macro power than the project's check for the same routed design, window and
corner: 4.848 mW for all 13 macros at the typical corner, on run F21 as on run F19, against the 18.59 mW of Section 1
at that corner.
The cause was traced on run F17, whose figures were the same, with the same duty and toggle rate on every macro pin in
both tools. The kit's Liberty puts almost the whole access energy on the rising edge of ``A_CLK``, under ``when``
conditions on ``A_MEN``, ``A_WEN`` and ``A_REN`` (110.92 pJ for a write and 91.83 pJ for a read of the 1024 x 64 macro
at the typical corner). OpenSTA weighs such a condition by the product of the pin duties, as if the pins were
independent. Here ``A_WEN`` and ``A_REN`` are only ever high with ``A_MEN``, so the product understates the access
edges by the factor 1 / duty(``A_MEN``): about 10 for a frame macro, 6 for a gain macro and 1.5 for the dead-time
macro. For frame macro 0 the counted write edges are 4,096 of 50,453 (0.0812), and the product of duties gives
0.00807.

The project's check therefore stops the activity of ``A_CLK`` and ``A_BIST_CLK`` and adds the Liberty energy of each
clock edge by its counted state of ``A_MEN``, ``A_WEN`` and ``A_REN`` (``scripts/roc_power_report.tcl``). A check by
hand at the typical corner agrees with it: the access counts times the Liberty energies give 1.12 mW for each frame
macro, 1.54 mW for each gain macro and 1.74 mW for the dead-time macro, 16.84 mW in all, and the address, data and
mask pins add the rest of the 18.59 mW. Sign-off's frame macro figure comes to 32 pJ per access, below the cheapest
access in the Liberty. The figures reported here are the project's. Sign-off's ``power`` check has no limit on macro
power and passes, and its total is not used for a target. It is also the power from which sign-off computes its ``ir``
item, so that item is judged with the macro current understated by about 3.8 times. The own drop map of Section 4 uses
the counted macro power.

4. Static IR Drop
=================

``make ir-map`` sets every cell and macro of the final database to 1.25 times its full-load power at one corner and
solves each rail from the bond pads of its five supply pads. Pads are left out as in the specification, Section 9.7.
``IR_CORNER=typ``, the default, takes the power of the typical corner (43.09 mW in all at 1.25 times) on a 1.20 V
supply, and ``IR_CORNER=slow`` takes that of the slow corner (34.30 mW) on 1.08 V. Each drop is given as a
percentage of its own corner's supply. Both corners were solved on run F21's final database with the instance power
of the power check of Section 1, in under two minutes each. The results are listed below, with release 1.0's
(run F19) in the last column.

====  ========  ======================  ==================================================  ======================  ================
Rail  Corner    Worst drop at 1.25 x    Worst instance                                      At the full-load power  F19, at 1.25 x
====  ========  ======================  ==================================================  ======================  ================
VDD   typical   4.025 mV (0.335%)       slew buffer beside frame macro 0, (1812, 1826)      3.220 mV (0.268%)       0.384%
VDD   slow      3.558 mV (0.329%)       clock buffer of ``u_corr`` stage 5, (1810, 1826)    2.846 mV (0.264%)       0.376%
VSS   typical   4.231 mV (0.353%)       register clock buffer, (1110, 1066)                 3.385 mV (0.282%)       0.391%
VSS   slow      3.766 mV (0.349%)       register clock buffer, (1110, 1066)                 3.013 mV (0.279%)       0.385%
====  ========  ======================  ==================================================  ======================  ================

The slow corner draws about 20% less power (34.30 mW at 1.08 V against 43.09 mW at 1.20 V), so its drop is a
little smaller even as a share of the lower supply, near the same places. The requirement is 2% of the supply at
1.25 times full load (1.6% at full load), so both rails are well inside it at both corners. The map of the typical
corner is ``runs/roc_chip_ir_drop.png``, and ``make ir-map IR_CORNER=slow`` draws the slow one as
``runs/roc_chip_ir_drop_slow.png``, both now from F23 (Section 5). Sign-off's ``ir`` item on F21, at the typical corner and the full-load
power with its own macro figure, gives 0.19% on VDD and 0.20% on VSS, and passes.

5. Release 1.2 (Run F23)
========================

Run F23 is the ``make signoff`` run of release 1.2 (``runs/spares.rst``, Section 7). Its ``make power-check`` ran
as an own check of that run, on its final database and SPEF, and every item passed. The power of each workload is
listed below in mW, as in Section 1.

==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Workload    Corner    Total   Cells, all  Internal  Switching  Leakage  Clock   Macros  Pads    Cells /
                                                                                                full
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Full load   typical   58.84   15.18       9.56      5.61       0.012    5.81    18.59   25.07   100%
Idle        typical   7.25    1.69        0.93      0.75       0.012    1.36    0.014   5.55    11.1%
Partial     typical   31.12   8.07        5.12      2.94       0.012    3.55    8.78    14.27   53.2%
Full load   slow      47.33   12.62       8.12      4.45       0.055    4.57    14.27   20.44   100%
Idle        slow      5.97    1.38        0.73      0.60       0.052    1.08    0.067   4.53    10.9%
Partial     slow      25.13   6.70        4.31      2.33       0.055    2.79    6.79    11.63   53.1%
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======

Full-load standard-cell power at the typical corner is 15.18 mW, 4.4% below F21's 15.88 mW, and the clock
network's part 5.81 mW against 6.46 mW. The 151 spare groups add leakage only, since every input is tied and no
spare flop is clocked, and the placement around them came out with a shorter wire and fewer hold cells than F21's.
Idle is 11.1% and partial load 53.2% of full load at the typical corner, 10.9% and 53.1% at the slow one.

``make ir-map`` on F23's final database gives the drops below, at 1.25 times full load (42.22 mW in all at the
typical corner, 33.61 mW at the slow one).

====  ========  ======================  ================================================  ======================
Rail  Corner    Worst drop at 1.25 x    Worst instance                                    At the full-load power
====  ========  ======================  ================================================  ======================
VDD   typical   3.705 mV (0.309%)       lanes clock root buffer, (1086.7, 1288.5)         2.964 mV (0.247%)
VDD   slow      3.304 mV (0.306%)       wire repeater, (819.8, 1288.5)                    2.643 mV (0.245%)
VSS   typical   5.463 mV (0.455%)       core_clk register clock buffer, (1924.1, 1731.6)  4.370 mV (0.364%)
VSS   slow      4.842 mV (0.448%)       core_clk register clock buffer, (1924.1, 1731.6)  3.874 mV (0.359%)
====  ========  ======================  ================================================  ======================

Both rails stay well inside the 2% limit. The VSS drop is higher than in F21 (0.353%) at one clock buffer in the
spine beside the frame macros, near no supply pad.

6. Release 1.3 (Run F26)
========================

Release 1.3 is the metal-only ECO of F23, with 35 spare cells in use. ``make power-check`` on F26's final database
and its SPEF gives the figures below.

==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Run         Corner    Total   Cells       Internal  Switching  Leakage  Clock   Macros  Pads    Share
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Full load   typical   58.84   15.19       9.56      5.61       0.012    5.81    18.59   25.07   100%
Idle        typical   7.25    1.69        0.93      0.75       0.012    1.36    0.014   5.55    11.1%
Partial     typical   31.12   8.07        5.12      2.94       0.012    3.55    8.78    14.27   53.2%
Full load   slow      47.33   12.62       8.12      4.45       0.055    4.57    14.27   20.44   100%
Idle        slow      5.97    1.38        0.73      0.60       0.052    1.08    0.067   4.53    10.9%
Partial     slow      25.13   6.70        4.31      2.34       0.055    2.79    6.79    11.63   53.1%
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======

Full-load standard-cell power at the typical corner is 15.185 mW against F23's 15.18 mW, within 0.1%: the
mask flops are clocked only on ring accesses, and the 5,031 um of new wire carries signals that are static in the
workloads. ``make ir-map`` on F26 gives the same worst drops as F23 at both corners, at the same instances: VDD
0.309% and VSS 0.455% at the typical corner, VDD 0.306% and VSS 0.448% at the slow one.

7. Release 1.4 (Run F28)
========================

Release 1.4 is a full implementation of the mended RTL, with 66 more flip-flops than release 1.3 and a new clock
tree. ``make power-check`` on F28's final database and its SPEF gives the figures below (mW).

==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Run         Corner    Total   Cells       Internal  Switching  Leakage  Clock   Macros  Pads    Share
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Full load   typical   59.12   15.47       9.72      5.74       0.012    6.16    18.59   25.06   100%
Idle        typical   7.48    1.91        1.03      0.87       0.011    1.60    0.014   5.55    12.4%
Partial     typical   31.36   8.31        5.24      3.06       0.012    3.83    8.78    14.26   53.7%
Full load   slow      47.55   12.85       8.24      4.55       0.054    4.84    14.27   20.44   100%
Idle        slow      6.15    1.56        0.81      0.70       0.051    1.26    0.067   4.52    12.1%
Partial     slow      25.32   6.89        4.41      2.43       0.054    3.02    6.79    11.63   53.7%
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======

Full-load standard-cell power at the typical corner rose from 15.19 to 15.47 mW, and the clock network's share from
5.81 to 6.16 mW. The idle share rose from 11.1% to 12.4%, almost all of it in the clock network (1.36 to 1.60 mW),
which runs in idle too. The tree of F28 was not compared cell by cell with F26's; ``make tree-report`` was not run on
F28. Both load shares stay inside their limits of 15% and 60% at both corners.

8. Release 1.4 (Run F29)
========================

Run F29 is F28's layout with the post-route ECO's clock step: 13 clock cells and 21 more hold cells than F28.
``make power-check`` on F29's final database and its SPEF gives the figures below (mW).

==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Run         Corner    Total   Cells       Internal  Switching  Leakage  Clock   Macros  Pads    Share
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======
Full load   typical   59.14   15.48       9.74      5.73       0.012    6.17    18.59   25.06   100%
Idle        typical   7.49    1.93        1.04      0.88       0.011    1.61    0.014   5.55    12.4%
Partial     typical   31.37   8.33        5.26      3.06       0.012    3.84    8.78    14.26   53.8%
Full load   slow      47.56   12.86       8.26      4.54       0.054    4.85    14.27   20.44   100%
Idle        slow      6.16    1.57        0.81      0.70       0.051    1.27    0.067   4.52    12.2%
Partial     slow      25.33   6.90        4.42      2.43       0.054    3.02    6.79    11.63   53.7%
==========  ========  ======  ==========  ========  =========  =======  ======  ======  ======  =======

Every figure is within 0.02 mW of F28's. Both load shares stay inside their limits of 15% and 60% at both corners.
``make tree-report`` was run on F29 with the hand-off SPEFs (``runs/tree_report_f29.txt``).
