===================
Closure Runs T4-F16
===================

These runs start from run F10 (``make signoff`` at ``4199206``) and run F12 (the landed flow, judged by four checks).
Each was judged with ``signoff run signoff/roc_chip.toml --only slack,clocks,electrical`` on its final database.
T4 reuses F12's placement with the first tree changes. F13 is the flow from synthesis with the registered band busy
flags and the chains grouped by clock net. F14 and F15 reuse F13's placement with later tree changes, and F16 places
again with wider repair margins. Runs F13 to F15 used six or eight threads.

1. Clock Tree Structure
=======================

``div4_clk`` port skew was 2.01 ns in F12 (limit 1.165 ns) and scan-shift port skew 1.81 ns (limit 1.2 ns). The
sign-off check compares each port register with the mean clock arrival of all registers on its clock. In F12 the
32 lane pin registers sat at 5.0 to 5.5 ns at the slow corner, and the timing-port registers at 3.16 ns, the link
output registers at 2.85 ns and the ring node at 3.54 ns:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/div4_clk: 2.013 ns (at most 1.165), u_core/u_timing/init_request_q$_DFF_PN0_/CLK
        at 3.16, mean 5.173; 6 of 46 port registers over
   fail port_skew/scan_shift/slow_1p08V_125C/core_clk: 1.8119 ns (at most 1.2), u_core/u_packer/lnk_dout[12]$_DFF_PN0_/CLK
        at 2.852, mean 4.664; 27 of 76 port registers over

T4 and F13 gave each early port register delay cells toward the median of all port registers. That met both, but
moved the link output registers 1.8 ns away from the rest of the ``div2_clk`` registers:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/div2_clk: 1.8364 ns (at most 0.58248), u_core/u_packer/lnk_dout[16]$_DFF_PN0_/CLK
        at 5.44, mean 3.603; 25 of 25 port registers over

From F14 on the whole ``div2_clk`` tree is moved later by two delay cells at its gate, and the other port registers
are balanced toward the mean clock arrival of all registers (specification Section 3.5). Every port skew item
passes in F14 and F15.

The dead-time macro's ``A_BIST_CLK`` had 0.70 ns of slew at the fast corner in F12 (limit 0.38 ns), after the buffer
that F12 added on SRAM clock nets over the limit. In F12's tree database that pin hung on a trunk net of the core
clock 984 um from its driver, with four leaf buffers on the same net, and three frame macros' ``A_BIST_CLK`` pins
were 290 to 710 um from their leaf. ``A_BIST_CLK`` is not among the register clock pins that the timer lists, so the
tree builder never took it as a sink. Each macro's ``A_BIST_CLK`` now joins the net of its ``A_CLK``, and one
buffer at the macro drives both. In T4 a script fault joined the pins but inserted no buffer, and frame macro 3 then
had 0.74 ns at the typical corner; from F13 on, with the buffers, every SRAM clock pin meets its slew limit.

The two register clock pins over 150 ps at the typical corner (152 ps in F12) met the limit once the local clock
buffer threshold was lowered from 150 to 120 ps (F13).

=========================================  ======================  ======================  ======================
Item (slow corner unless named)            F12                     F14                     F15
=========================================  ======================  ======================  ======================
Port skew, ``div4_clk``                    2.01 ns, 6 of 46        met                     met
Port skew, ``div2_clk``                    met                     met                     met
Port skew, scan shift                      1.81 ns, 27 of 76       met                     met
Leaf clock slew, typical (150 ps)          152 ps, 2 pins          met                     met
Dead-time ``A_BIST_CLK`` slew, fast        0.70 ns                 met                     met
=========================================  ======================  ======================  ======================

The timing-port registers, ``pix_sclk`` and ``pix_swap`` now launch within the ``div4_clk`` limit of the mean of the
lane registers that they are checked with; their spread among themselves was not measured separately.

2. Hold
=======

The delay cells that the tree step's hold repair inserts were counted by the first pin that each chain of cells
drives:

=================================  ==========  ==========  ==========  ==========
First load                         T4          F13         F14         F15
=================================  ==========  ==========  ==========  ==========
Scan input (``SCD``)               6,690       6,085       6,275       6,280
Logic toward a data input          1,774       1,876       1,563       1,491
Register data input (``D``)        234         252         242         240
Macro BIST address                 12          10          10          10
Register reset                     2           2           2           2
All                                8,712       8,225       8,092       8,023
=================================  ==========  ==========  ==========  ==========

Scan inputs are the largest class. F13 stitches each chain so that the flip-flops of one clock net follow each
other. Before its hold repair, in scan shift at the fast corner, 79 of 7,928 scan inputs missed hold, 6,605 had 0.1
to 0.25 ns of slack, and 1,032 had 0.25 to 0.5 ns. Most of the cells on scan inputs therefore come from the 0.25 ns
repair margin on hops inside one branch, not from skew between branches.

The margin was then measured against what routing takes back. For every endpoint within 1 ns of its limit, the
hold slack at the fast corner with placement parasitics after the tree step (T4's tree database) was compared with
the slack on T4's final database with its extracted parasitics:

=========================  ==========  ==========  ==========  ==========  ======================
Endpoints                  Count       Median      99th pct.   Maximum     Missing after routing
=========================  ==========  ==========  ==========  ==========  ======================
Scan inputs                7,819       0.00 ns     0.20 ns     0.47 ns     2
Register data inputs       7,965       0.00 ns     0.20 ns     0.49 ns     1
Macro inputs               1,815       0.10 ns     0.78 ns     0.90 ns     30
=========================  ==========  ==========  ==========  ==========  ======================

Routing takes back up to 0.2 ns on 99% of register endpoints, so the 0.25 ns margin stays. The macro inputs lost
more, because in T4 frame macro 3's clock pins hung on a leaf 706 um away (0.71 ns of slew after routing against
0.21 ns estimated). With the buffer at each macro's pins (F13 on), no macro input misses hold. F14 missed hold by
0.35 ns at the slow corner on the frame buffer's pair data registers, whose level-2 gate drove a long wire to its
subtree root itself:

.. code-block:: text

   1  312.0511    1.9615    1.5169    4.6086 ^ u_core/u_frame_buf/g_pair[1].u_gate_pair/u_cell/GCLK (sg13g2_slgcp_1)
   fail hold/func/slow_1p08V_125C: -0.34655 ns (at least 0), u_core/u_frame_buf/read_select[1]$_DFF_PN0_/Q to
        u_core/u_frame_buf/pair_data[88]$_DFF_P_/D; 26 of 18778 endpoints miss

F15 puts a buffer at each gate output whose slew is over 0.25 ns with placement parasitics (six gates). Hold is then
met at the slow and typical corners, and one fast-corner endpoint misses by 7 ps.

3. Setup
========

F12's worst paths went from a lane read register through the band select's busy flag to the gate enable registers
in ``roc_clocks``, a single-cycle path across the die with weak gates on long wires:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.86698 ns (at least 0), u_core/g_lane[29].u_lane_rx/read_index[3]$_DFFE_PN0P_/Q
        to u_core/u_clocks/lanes_tail_q[1]$_DFFE_PN0P_/D; 10 of 18795 endpoints miss

The two band busy flags are now registered on ``core_clk`` before they join the frame path's clock request (an RTL
change after the freeze, with this report as its reason; specification Section 3.3). The bench passed with it, and
no path into the gate enable registers misses from F13 on.

The remaining misses (F15: -0.99 ns, 17 endpoints) run from the correction pipe's write bank and buffer registers
through the frame buffer's collision check into the packer's read row counter. The collision check compares a write
and a read in the same cycle, so the path is one cycle by design. In F13 the start register drove 0.23 pF and the
gates of the check drive up to 0.40 pF with single-drive cells, about 4 ns of the path, while the placement estimate
of the same nets was about half of the extracted load. F16 tests wider repair margins (Section 4).

4. Electrical
=============

F15 leaves 58 slew and 26 capacitance misses at the slow corner, on the frame buffer's read select and on register
outputs with long nets (``table_index_q`` drives 484 fF, limit 300 fF). A comparison of the placement estimate with
the extraction on a twentieth of F14's nets gave a total ratio of 1.01 over all nets, but 1.18 in total and 1.68
at the 90th percentile for nets of over 100 fF. The 20% repair margin covers the first figure and not the second,
so F16 repairs slew and capacitance with a 40% margin.

F16 meets every slew limit and leaves one capacitance miss, a register-block output at 343 fF (limit 300 fF). Setup
improves to -0.77 ns on 15 endpoints (TNS -7.1 ns), from -0.99 ns on 17 in F15, on the same paths.

=========================================  ======================  ======================  ======================
Item (slow corner)                         F14                     F15                     F16
=========================================  ======================  ======================  ======================
Setup, ``func``                            -1.32 ns, 18 endpoints  -0.99 ns, 17 endpoints  -0.77 ns, 15 endpoints
Hold, slow / fast                          -0.35 / -0.065 ns       met / -0.007 ns         met / -0.017 ns
Slew over the limit                        59 pins                 58 pins                 none
Capacitance over the limit                 27 pins                 26 pins                 1 pin
=========================================  ======================  ======================  ======================

The post-route ECO is Section 7.

5. Own Checks
=============

The power check's 25 unannotated parasitics in F10 came from an escaping mismatch. The tree builder copies one clock
gate as ``clone_1_u_core/g_lane[30]...`` with unescaped hierarchy separators, and neither the netlist's nor the
SPEF's form of that name could be found. The check now escapes such names in its session and in a copy of the SPEF,
and fails on a renamed or missing parasitic net (planted in ``tests/cases/power_bad.sh``). In F17 no name needed
escaping. The SRAM clock check passes from F15 on at both corners (F15: lead 1.12 to 1.70 ns slow and 0.48 to 0.87
ns fast, input hold +0.43 ns slow and +0.08 ns fast).

6. Main Testbench and the Mutant Bar
====================================

The clock-gating and macro checks of the gate and macro bench moved into ``roc_tb``. With the probes bound in the
main bench it caught 28 of 30 mutants, but sign-off's design check then failed on the binds (``bench/inside``), which
it does not allow in the main bench. The probes therefore come in a second build of ``roc_tb``, declared as the extra
bench with all eleven runs, and ``roc_power_tb`` is gone. At ``61343f6``: 28 of 30 with both builds, control 20 of
20; the main bench alone catches 23 of 30 by sign-off's count (a temporary configuration without the extra bench gave
25 of 30). Survivors 7, 16 and 20 can only be seen through probes. Survivors 14 (a lane pick that never matters,
since all lanes push together) and 29 (an enable that is ORed with the reset-open term) change nothing that the pins
or the probes can see. Both builds simulate for 37.7 s together. The new checks were each seen to fail: on mutants
0, 7, 15, 16, 18 and 20, and on six patched copies of the RTL (macro hold removed, ``A_BIST_EN`` unregistered, a
register gate without its reset-open term, one extra table read, a packer gate always on, ``div4_clk`` phase moved).
The patches were run by hand and are not kept in ``tests/cases``.

7. Post-Route ECO
=================

Run E1 applies ``flow/eco.tcl`` (rules in ``flow/eco.mk``) to a copy of F12's routed database, followed by the
flow's finish stage, on four threads. The ECO extracts the routed database in a session of its own, then repairs in
three sessions, each followed by an incremental detailed route of the changed nets: slew, capacitance and setup at
the slow corner with the functional SDC, functional hold at the fast corner, and shift-mode hold with both corners.
The causes found on the way:

- With the SPEF alone, every net that the resizer touched lost its parasitics (``EST-0027``, 107 ``RSZ-0075``
  rebuffer failures). Changed nets are now estimated from placement, scaled by sign-off's corner factor (1.12 slow,
  0.88 fast), and the SPEF is read again after each repair, since a net whose change was undone kept its estimate
  (0.195 pF in place of 0.091 pF extracted).
- ``detailed_route`` stopped at SRAM and pad pins once ``extract_parasitics`` had run in the same session, even with
  no edit:

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2431.68, 1044) end=(2432.16, 1049.47), layer Metal2

  The earlier draft had rerouted all 3,043 macro and pad nets to avoid it, which did not converge. Extraction now
  runs in its own session, and only the changed nets are rerouted.
- ``repair_design`` skipped the ``test_mode`` pad net, which case analysis holds constant (1.88 ns of slew, limit
  1.2 ns); the two test ports are freed for that step.
- Antenna repair before detailed routing stopped the router (``DRT-1231``); it now follows the detailed route.

=========================================  ============================  ============================
Item (sign-off, one corner at a time)      F12                           E1 (F12 with the ECO)
=========================================  ============================  ============================
Setup, slow, ``func``                      -0.867 ns, 10 endpoints,      -0.431 ns, 8 endpoints,
                                           TNS -6.76 ns                  TNS -2.95 ns
Hold, fast / typical / slow                -0.165 / -0.027 / +0.016 ns   +0.101 / +0.175 / +0.310 ns
Slew over the limit, slow                  48 pins                       5 pins
Capacitance over the limit, slow           27 pins                       1 pin
Router violations after each route         0                             0, 0, 0
Cells added                                -                             211 repair cells, 47 diodes
=========================================  ============================  ============================

The ECO took 46 minutes, about 7 minutes of which is each detailed route even for a few nets. E1's remaining setup
path is F12's lane busy path, which the registered band busy flags remove from F13 on. The clocks, antenna, DRC, LVS,
IR and power checks and the own checks were not run on E1.

Run E2 applies the same stage (``make WORK=... 5_route_eco.done`` on eight threads) to a copy of F17's routed
database, then the finish stage, and was judged with ``signoff run --only slack,clocks,electrical``. The stage took
about 34 minutes and ended each of its three routes with no router or antenna violation.

=========================================  ============================  ============================
Item (sign-off, one corner at a time)      F17                           E2 (F17 with the ECO)
=========================================  ============================  ============================
Setup, slow, ``func`` and ``mbist``        -0.767 ns, 15 endpoints,      -0.064 ns, 3 endpoints,
                                           TNS -7.1 ns                   TNS -0.16 ns
Hold, slow / typical / fast                +0.180 / +0.075 / -0.017 ns   +0.255 / +0.179 / +0.103 ns
Slew and capacitance over the limit        0 and 1 pins                  none
Clock items                                27 of 27                      27 of 27
=========================================  ============================  ============================

From the next commit on, ``make final`` runs the ECO before the finish stage. No ``make signoff`` has run with it,
and antenna, DRC, LVS, IR, power and the own checks were not run on E2. The last setup miss is the same collision
check path, 64 ps short.

Run E3 gave the setup step a margin of 0.25 ns in place of 0.05 ns, on the same copy of F17's routed database (six
threads). It repaired 75 endpoints in place of 57 and ended where E2 did: +0.30 ns in the resizer's own view, -0.029
ns once the extraction was read again, and -0.084 ns after the ECO route. The resizer judges its own rebuffering from
placement estimates, and in its log one iteration (a buffer removed and a cell resized) took the worst slack from
-0.10 ns to +0.30 ns. No margin reaches the two slow stages that the path keeps through every round:

.. code-block:: text

     5    0.225    1.422    1.258    4.759 ^ u_core/u_corr/write_bank[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.105    1.879    1.627    8.976 v u_core/u_frame_buf/_2727_/Y (sg13g2_nand4_1)

The register drives 225 fF to the frame buffer's write decode, and the ``nand4_1`` drives 340 um of wire to the
``nor3`` at the packer's edge; together they take 2.9 ns of the 8.1 ns path. The launch clock also arrives 1.13 ns
after the capture clock, since the correction unit's write registers sit behind two clock gates and the packer's
behind one. After the resizer's round and a fresh read of the extraction, the setup step now takes every driver on a
path that still misses with an output slew over 0.8 ns (``ROC_ECO_DRIVER_SLEW``), and gives it the next drive
strength of its family, or, where there is none, a ``buf_8`` beside it that drives the whole net. A ``make signoff``
at ``224078b``, which carried the 0.25 ns margin, was stopped in its ECO stage once E3 had shown that it gained nothing. In run E4 (E3's
copy again, margin 0.05 ns) that upsized the register to ``sdfrbpq_2`` and buffered the ``nand4_1``:

=========================================  ============================  ============================
ECO setup step, flow's extraction, slow    E3 (margin 0.25 ns)           E4 (weak drivers mended)
=========================================  ============================  ============================
Setup before the step                      -0.767 ns, 15 endpoints       -0.767 ns, 15 endpoints
Setup after repair, extraction read again  -0.029 ns                     +0.193 ns
Setup after the ECO route                  -0.084 ns, 3 endpoints        +0.130 ns
Cells added, nets rerouted                 39, 105                       42, 105
Router and antenna violations              0 and 0                       0 and 0
=========================================  ============================  ============================

E4 then ran both hold steps and the finish stage, and ``signoff run --only slack,clocks,electrical`` met every item
but the pending rows that it asked to remove. The worst setup item is now recovery of the timing unit's frame start
(+0.130 ns slow); the worst register path is the frame buffer's SRAM read into its pair data (+0.338 ns). Hold is
+0.254 ns slow, +0.179 ns typical and +0.103 ns fast, no pin is over its slew or capacitance limit, and all 27 clock
items pass. The pending rows of slack and electrical were removed for the next ``make signoff``.

8. Closing Run F17
==================

Run F17 is ``make signoff NUM_CORES=8`` from a clean checkout at ``6f01984`` with an empty HOME. It took 1 hour 55
minutes. With the thread count pinned it reproduced F16 exactly (the same tree, 7,777 and 204 hold cells, and the
same slack figures). ``signoff`` ended in:

.. code-block:: text

   PASS  clocks       27 of 27 items passed, 542 s
   OPEN  slack        52 of 57 items passed, 422 s
   OPEN  electrical   22 of 28 items passed, 416 s
   OPEN  routing      5 of 6 items passed, 701 s
   PASS  drc          3 of 3 items passed, 3435 s
   PASS  lvs          25 of 25 items passed, 2475 s
   SIGNOFF OPEN roc_chip (not signed off): 25 passed; open: routing, slack, electrical

The worst slack at each corner, over ``func``, ``scan_shift`` and ``mbist``:

==========  ==========================================  ==========================================
Corner      Setup                                       Hold
==========  ==========================================  ==========================================
slow        -0.767 ns, 15 endpoints, TNS -7.1 ns        +0.180 ns
typical     +3.474 ns                                   +0.075 ns
fast        +5.754 ns                                   -0.017 ns, 1 endpoint
==========  ==========================================  ==========================================

Of the own checks, four-state, power, TopMetal2 spacing, SRAM clock and signal layers passed. ``scan_flush`` failed:
all eight chains delivered their patterns in simulation, but the structural trace stopped at chain 2's last flop,
which also drives a functional mux input, so the target failed. The trace (and the floorplan check, which had the
same fault and failed the CI dry run of ``6f01984``) now take the mux that selects on ``test_mode``; the scan flush
check then passed on F17's final netlist and still fails on the netlist with a broken chain. Every row of
``signoff/pending`` carries F17's figure. F17 used the testbench of ``6f01984``; the new testbench of ``61343f6`` was
run with ``signoff --only lock,design,bench,coverage,mutants`` and with ``make power-check`` on F17's database, and
both passed.

9. Closing Run F19
==================

Run F19 is ``make signoff NUM_CORES=8`` from a clean checkout at ``71f041c`` with an empty HOME. Before its
``signoff run`` began, the checkout was moved to ``828a1bd``, which changes only ``signoff/pending`` and the run
records, so that the pending list held the one row that E4 left. The flow took 32 minutes to the routed database,
the ECO stage 31 minutes and the filled chip GDS 8 more; the whole target took 2 hours 42 minutes, with other runs sharing
the machine. With the thread count pinned, the flow reproduced F17's
routed database byte for byte (the same MD5 sum of the router's database), and the ECO stage reproduced E4's figures
exactly:

.. code-block:: text

   ECO driver u_core/u_corr/write_bank[1]$_DFF_P_/Q sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   ECO driver u_core/u_frame_buf/_2727_/Y sg13g2_nand4_1 buffered, 1 loads
   setup_wns_after_ns       0.130      (setup step: 42 cells added, 105 nets rerouted)
   hold_wns_after_ns        0.103      (functional hold step: 21 cells added, 39 nets rerouted)
   hold_wns_after_ns        0.103      (shift hold step: nothing to repair)

Every own check passed: four-state and scan flush on the final netlist (eight chains of 991 flops), power
(``runs/power.rst``), SRAM clock (lead 1.07 to 1.58 ns slow, 0.38 to 0.78 ns fast, macro input hold +0.51 ns slow
and +0.11 ns fast), TopMetal2 spacing and signal layers. ``signoff`` ended in:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1217 s
   PASS  slack        57 of 57 items passed, 1242 s
   PASS  clocks       27 of 27 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1382 s
   OPEN  routing      5 of 6 items passed, 1416 s
   PASS  ir           2 of 2 items passed, 1529 s
   PASS  lvs          25 of 25 items passed, 2922 s
   PASS  drc          3 of 3 items passed, 3847 s
   SIGNOFF OPEN roc_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels,
   faults, record

The worst slack at each corner, over ``func``, ``scan_shift`` and ``mbist``:

==========  ==============================================  ==========================================
Corner      Setup                                           Hold
==========  ==============================================  ==========================================
slow        +0.130 ns (recovery), +0.338 ns register paths  +0.254 ns
typical     +3.925 ns                                       +0.179 ns
fast        +5.877 ns                                       +0.103 ns
==========  ==============================================  ==========================================

Slew, capacitance and fanout are met at every corner, and all 27 clock items pass. The one pending row is the
``top_layer`` tool row, and the mutant check passes with both builds of the testbench (28 of 30, control 20 of 20).
The release run on the same results is recorded in ``runs/release.rst``.
