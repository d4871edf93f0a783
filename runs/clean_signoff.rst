=========================================
Runs F4 to F9: Sign-off from the Checkout
=========================================

Run F4 is the first ``make signoff`` from a clean checkout: a new clone of commit ``372441d`` with an empty HOME,
ten threads, every result rebuilt from synthesis to the filled chip GDS, then the project's own checks and one
``signoff run signoff/roc_chip.toml`` of every check in the modes ``func``, ``scan_shift`` and ``mbist`` at the slow,
typical and fast corners. Runs F5 to F8 then took the RTL changes and flow fixes that F4's reports called for, each
judged by ``signoff run --only slack,clocks,electrical,crossings`` on its final database. Run F9 is the second
``make signoff`` from a clean checkout, at the commit that carries them.

1. Run F4
=========

The flow took 40 minutes from the checkout to the final database (synthesis 33 s, global placement 55 s, detailed
routing 14 minutes with no violation left), the seal ring and fill 3 minutes, and the whole ``make signoff``
1 hour 45 minutes (21,167 CPU seconds; DRC was the longest check at 58 minutes, LVS 41 minutes). The verdict:

.. code-block:: text

   SIGNOFF FAIL roc_chip (not signed off): 21 passed; failed: drc, slack, clocks, record;
   open: mutants, crossings, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, size, structure, equiv, bench (15 of 15), placement, coverage, antenna, gatesim (22 of 22), grid,
parasitics, power, corners, macros, constrained, exceptions, sdc, ir, rtl, lvs (25 of 25) and goals. ``lock`` had
nothing to compare in the clone's folder. The project's own checks all ran: four-state, scan flush, TopMetal2
spacing, SRAM clock and signal layers passed, and power stayed open (idle 22.1% of full load, limit 15%; partial
59.0%).

The misses, with the tool's own lines:

.. code-block:: text

   fail rule/AFil.g2: 2 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
        at (800.00, 800.00) in roc_chip, (800.00, 2800.00) in roc_chip
   note: not counted: 1041 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   fail setup/func/slow_1p08V_125C: -2.5712 ns (at least 0), u_core/u_corr/write_buffer$_DFF_P_/Q to
        u_core/u_packer/read_row[2]$_DFFE_PN0P_/D; 49 of 18777 endpoints miss, by 43.22 ns in all
   fail recovery/func/slow_1p08V_125C: -0.12949 ns, u_core_reset_sync/sync_stage2 to g_lane[26] read_index[0];
        5 of 1600 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.064827 ns, 14 of 18695 endpoints miss
   fail hold/scan_shift/slow_1p08V_125C: -1.6867 ns (at least 0), u_core/u_clocks/core_in_reset$_DFFE_PN1P_/Q to
        u_core/u_ring_node/u_core_in_reset_sync/sync_stage1$_DFF_PN1_/SCD; 64 of 18773 endpoints miss
   fail slew/func/typ_1p20V_25C: 623.92 ps (at most 150), u_core/u_gain_table/g_bank[2].u_collar/bus_data$_DFF_P_/CLK;
        37 of 7920 pins over
   fail slew/func/slow_1p08V_125C: 102 pins over; worst u_pad_test_mode/p2c 2.555 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 28 pins over; worst u_core/u_regs/pipe_hold$_DFFE_PN0P_/Q 512 fF (at most 300)
   fail reset/rst_n: stage 1 of 2 (u_core.u_clocks.u_core_reset_sync.sync_stage1) must feed one flip-flop of its own
        clock and nothing else
   fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   error run: runs/signoff.csv has no row for roc_chip: run once with --record, and commit it

The density windows over the keep-out had 22.6% and 24.0% of Activ. The TopVia2 markers of run F2 at the east VDD
feed and the ten metal density windows were gone, and the port skew in scan shift, fixed in F3, passed (its two
pending rows failed the ``clocks`` check as stale). ``top_layer`` is still the 72 port terminals on the bond pads, so
it stays a tool row; ``make signal-layers-check`` passed on the same DEF.

The causes, read from the paths and the databases:

- Setup: on the worst paths, single-drive gates drive wires of 0.2 to 0.35 pF (``sg13g2_inv_1`` into 287 fF, 2.3 ns).
  With the slow corner alone and global-route parasitics the same paths met within 20 ps, so the repair had nothing
  to fix; extraction then gave those nets 1.35 to 2.1 times the estimated wire capacitance. Delay cells from the
  hold repair sit on the same paths.
- Clock slew: registers hang on long trunk wires of gated trees (the MBIST collars, the lane pin registers); the
  worst, 624 ps, sits on a 0.43 pF net behind a wire buffer.
- Electrical: ``test_mode`` is a constant in the flow's constraints, so the resizer left the pad driving the clock
  mux, synchronizer and scan mux selects across the die.
- Crossing and idle power: both need the RTL changes that F2 had already called for.

2. RTL Changes after the Freeze
===============================

Two RTL changes were made, each for a sign-off or own-check miss of runs F2 and F4. Every ``roc_reset_sync`` has three
stages; the second closes the clock gates, the third releases, and the release comes one edge later (the
specification and the interface's ``ring_din`` rule say so, and the testbench follows). A level-1 gate,
``u_gate_lanes_div4``, passes ``div4_clk`` to the lane receivers only while the frame path asks for its clock, for
three edges after, and while a lane overflow clear is pending. The testbench passes 15 of 15 runs with coverage of
99.8% of lines and 98.5% of branches. A second bench, ``roc_power_tb``, binds probes to the clock gate cells and the
SRAM models; with it the mutant check catches 27 of 30 in the main draw (bar 26) and 20 of 20 in the control draw.
The main bench alone catches 20 of 30, and a release counts the main bench alone.

3. Runs F5 to F8
================

F5 to F8 ran outside CI on the new RTL, eight threads each, F6 and F8 from F5's placement. Each was judged by
``signoff run --only slack,clocks,electrical,crossings`` on its final database and by ``make power-check``.

F5 repaired setup to a margin of 0.8 ns and buffered ``test_mode`` after the tree. Its tree step stopped at -2.24 ns
(slow corner alone, placement parasitics): the unit enable registers in ``roc_clocks`` are clocked from the root at
1.55 ns, while the lane registers whose state they sample are clocked at 4.74 ns. F5 was stopped at global route.

F6 gave each enable register three delay cells on its clock (-0.50 ns at the tree) and added shift-mode hold repair
after the tree. Its sign-off figures were worse than F4's:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.4142 ns (at least 0), u_core/u_timing/frame_clear$_DFFE_PN0P_/Q to
        u_core/g_lane[16].u_lane_rx/pop_count[6]$_DFFE_PN0P_/D; 311 of 18791 endpoints miss, by 566.5 ns in all
   fail recovery/func/slow_1p08V_125C: -1.374 ns, 257 of 1606 endpoints miss

The worst path carries four delay cells from the flow's hold repair, one of them on a 347 fF net (2.4 ns at the slow
corner). Loaded with the fast corner alone, the paths through those cells hold by 2.5 ns. With both corners in one
session the divided clocks take the slow corner's latency at the fast corner too (``u_packer`` CRC registers on
``div2_clk``: 1.2 ns more capture latency than with the fast corner alone), and the flow's hold repair filled paths
that never missed. F6's power check read 8.9% idle and 52.5% partial, but failed on 23 parasitics that did not fit the
netlist: gate cloning had copied a level-2 clock gate, ``u_gate_read`` of lane 30. The reset crossing passed.

F7, F6's flow with the local clock buffers below, was stopped at the tree once F6's cause was known. F8 turned the
flow's own hold repair off (margin -3 ns) and repaired hold after the tree in sessions of its own,
functional hold with the fast corner alone and shift-mode hold at both corners, with a margin of 0.05 ns. It also
gave 199 register clock pins over 0.15 ns of slow-corner slew a buffer of their own.

=================================================  ===========================  ===========================  ===========================
Item                                               F4                           F6                           F8
=================================================  ===========================  ===========================  ===========================
Setup, slow, ``func``                              -2.57 ns, 49 endpoints,      -3.41 ns, 311 endpoints,     -1.71 ns, 9 endpoints,
                                                   TNS -43.2 ns                 TNS -566.5 ns                TNS -5.09 ns
Recovery, slow, ``func``                           -0.13 ns, 5 endpoints        -1.37 ns, 257 endpoints      met
Hold, fast, ``func``                               -0.065 ns, 14 endpoints      -0.050 ns, 13 endpoints      -0.19 ns, 183 endpoints
Hold, slow, ``func``                               -0.082 ns, 1 endpoint        -0.031 ns, 5 endpoints       -0.10 ns, 27 endpoints
Hold, slow, ``scan_shift``                         -1.69 ns, 64 endpoints       -0.32 ns, 6 endpoints        -0.22 ns, 27 endpoints
Leaf clock slew, typical (limit 150 ps)            624 ps, 37 pins              469 ps, 117 pins             met
Port skew, ``func`` ``div4_clk``, slow             met                          1.86 ns, 6 of 46             1.84 ns, 6 of 46
Port skew, ``scan_shift``, slow (limit 1.2 ns)     met                          1.61 ns, 26 of 76            1.62 ns, 26 of 76
Slew and capacitance                               102 and 28 pins, slow        met                          met
Clock fanout (limit 8)                             met                          16, 3 root buffers           16, 3 root buffers
Reset crossing                                     open                         passed                       passed
Idle and partial power (limits 15% and 60%)        22.1%, 59.0%                 8.9%, 52.5%                  9.0%, 52.6%
=================================================  ===========================  ===========================  ===========================

F8's worst setup path runs through a chain of 57 ``rebuffer`` cells that the tree step's setup repair strung on one
band-select input; taking chains of four or more out again moved that step from -1.93 to -1.14 ns. The split gated
trees give ``div4_clk`` two roots, and the timing port's registers (``tim_busy`` at 2.95 ns) now lead the lanes' pin
registers (mean 4.79 ns). In scan shift the ``lnk_dout`` registers lead the mean port-register arrival by 1.6 ns. The
dead-time macro's ``A_BIST_CLK`` has 0.62 ns of slew at the fast corner (limit 0.38 ns). F8's power check still met
the cloned gate, which F8's tree step made before gate cloning was turned off.

4. Runs F9 to F12
=================

Run F9, ``make signoff`` from a clean checkout at ``eb24f25``, stopped in global routing, in the incremental route
after the antenna diodes:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_2_0_0_u_core\/regs_clk: heap underflow during 3D maze routing.

Clock nets now route without the tree's non-default rule; the same global route of F9's tree database then ended
cleanly (344 s). Run F10 is ``make signoff`` from a clean checkout at ``4199206``, which carries every change above:
the tree step removed one rebuffer chain of 57 cells and split three root clock buffers of 16 branches, and the
hold steps inserted 1,185 delay cells (functional, fast corner) and 172 (shift). The flow took 46 minutes to the
filled GDS, and DRT ended with no violation.

F10's verdict and own checks are in Section 5. Its hold misses (-0.43 ns slow, -0.34 ns fast, 196 endpoints at the
fast corner) show that routing takes back more than the 0.05 ns margin of the hold steps. F11 repeated F10's tree and
routing from F10's placement with a margin of 0.25 ns (8,142 delay cells at the fast corner), and F12 added a buffer
on each SRAM clock net whose slew was over the limit (four nets). Both were judged by ``signoff run --only
slack,clocks,electrical,crossings``:

=================================================  ===========================  ===========================  ===========================
Item                                               F10                          F11                          F12
=================================================  ===========================  ===========================  ===========================
Setup, slow, ``func``                              -1.08 ns, 25 endpoints,      -1.40 ns, 27 endpoints,      -0.87 ns, 10 endpoints,
                                                   TNS -17.2 ns                 TNS -22.6 ns                 TNS -6.76 ns
Hold, slow, ``func``                               -0.43 ns, 44 endpoints       met                          met
Hold, fast, ``func``                               -0.34 ns, 196 endpoints      -0.25 ns, 14 endpoints       -0.16 ns, 22 endpoints
Hold, fast, ``scan_shift``                         -0.34 ns, 200 endpoints      -0.25 ns, 16 endpoints       -0.16 ns, 24 endpoints
Dead-time ``A_BIST_CLK`` slew, fast (0.38 ns)      0.79 ns                      0.69 ns                      0.70 ns
Slew over the limit, slow                          49 pins                      62 pins                      48 pins
Capacitance over the limit, slow                   31 pins                      29 pins                      27 pins
Leaf clock slew, typical (limit 150 ps)            169 ps, 2 pins               177 ps, 2 pins               152 ps, 2 pins
Port skew, ``div4_clk``, slow                      2.26 ns, 6 of 46             2.20 ns, 6 of 46             2.01 ns, 6 of 46
Port skew, ``scan_shift``, slow                    1.99 ns, 30 of 76            1.95 ns, 30 of 76            1.81 ns, 27 of 76
Idle and partial power                             9.0%, 52.6%                  9.0%, 52.6%                  -
=================================================  ===========================  ===========================  ===========================

The larger hold margin cleared the slow-corner hold misses and most of the fast-corner ones, and left power unchanged.
F12's setup is the best of the three, but the macro clock buffers did not bring the dead-time ``A_BIST_CLK`` under
its limit (0.70 ns); where the buffer was placed, and why the slew stayed, was not examined. The remaining fast-corner hold misses are the BIST read enables and
addresses of the SRAMs whose clock slew is high, and ``u_timing`` (on ``div4_clk``) into ``u_regs``. F12's changes
are in the landed flow; no ``make signoff`` has run on them.

5. Sign-off of Run F10
======================

``make signoff`` at ``4199206`` took 1 hour 38 minutes from the clean checkout (DRC 56 minutes, LVS 39). The verdict:

.. code-block:: text

   SIGNOFF FAIL roc_chip (not signed off): 24 passed; failed: slack, clocks, electrical; open: routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Passed: design, size, structure, equiv, bench (15 of 15), crossings (8 of 8), coverage, gatesim (22 of 22),
placement, grid, parasitics, corners, antenna, power, macros, constrained, exceptions, sdc, mutants, ir, rtl,
lvs (25 of 25), drc (3 of 3: main, front end and density rules, with the extra rule sets left out) and goals. The
keep-out's Activ fill cleared both AFil.g2 windows. ``record`` wrote the run's figures to ``runs/signoff.csv``.
``slack``, ``clocks`` and ``electrical`` failed because F10's misses differed from the rows that ``signoff/pending``
held for earlier runs; the rows now give F10's figures, so the same run would end OPEN.

Own checks on F10's database: four-state, scan flush (8 chains, 991 flops in the longest), TopMetal2 spacing and
signal layers passed. Power read 9.0% idle and 52.6% partial load but failed, because 25 parasitics of one clock
gate that the database holds twice (``clone_1_u_core/g_lane[30].u_lane_rx/u_gate_read``) could not be annotated. The
SRAM clock lead was 1.23 to 1.76 ns at the slow corner with macro input hold of +0.001 ns there; at the fast corner
the lead was 0.49 to 0.87 ns and three macros missed hold on their BIST address pins (dead-time macro -0.43 ns).

The misses with their figures are in ``signoff/pending``:

======================================  ==================================================================================
Item                                    Run F10
======================================  ==================================================================================
Setup, slow (``func``, ``mbist``)       -1.08 ns, 25 endpoints (``roc_corr`` write buffer to the packer read rows)
Hold, every mode                        -0.43 ns slow (44), -0.29 ns typical (93), -0.34 ns fast (196 to 200 endpoints)
Port skew, ``div4_clk``                 2.26 ns slow, 1.44 ns typical (limit 1.165 ns), 6 of 46 port registers
Port skew, ``scan_shift``               1.99 ns slow, 1.29 ns typical (limit 1.2 ns), 30 and 19 of 76
Leaf clock slew, typical                169 ps, 2 of 7,926 pins (limit 150 ps)
Slew                                    49 pins at the slow corner (frame-buffer read select, 3.49 ns), dead-time
                                        ``A_BIST_CLK`` 0.79 ns fast and 0.94 ns typical
Capacitance                             31 pins at the slow corner (``table_index_q[4]``, 534 fF, limit 300 fF)
``top_layer``                           the 72 port terminals on the bond pads (tool row)
Power (own)                             figures pass; 25 parasitics of a copied clock gate unannotated
SRAM clock (own)                        fast-corner hold on BIST address pins, -0.43 ns
======================================  ==================================================================================

6. Not Run
==========

No ``make signoff`` ran on the commits after ``4199206`` (hold margin, SRAM clock buffers, no gate cloning in
placement); runs F11 and F12 judged those with four checks only, on F10's placement. F5 to F8, F11 and F12 had no GDS,
deck or own-check run, apart from the power checks of F6, F8 and F11. The post-route ECO (``flow/eco.tcl``) was not
run. The density deck was not run on a GDS with the keep-out fill before F10. The port skew of the split
``div4_clk`` tree, the dead-time macro's clock slew and the cloned clock gate's annotation were diagnosed as far as
stated above and are not fixed.
