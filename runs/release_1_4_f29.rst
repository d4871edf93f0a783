=================================================
Release 1.4, Run F29: Clock Checks and Gate Level
=================================================

Run F28, the first implementation of release 1.4, failed two clock items and one gate-level bench run. Run F29 is a
clean checkout of the same RTL with a new first step in the post-route ECO and two testbench mends. It is listed
below.

=====  ============================================================  ==========================================
Run    What                                                          Result
=====  ============================================================  ==========================================
F29    ``make route`` at ``808c351``, ``make final chip-gds`` at      every item passed but ``top_layer``; the
       ``33c06ed`` (post-route ECO only), own checks at               verdict failed on F28's pending rows
       ``1945114``, ``signoff run signoff/roc_chip.toml --record``    (Section 4)
       at ``764ed72``
=====  ============================================================  ==========================================

Every stage up to the routed database was run before the ECO commit and its inputs did not change: F29's routed
database has the same wire length (3,905,275 um) and via count (343,416) as F28's, and its placement and tree
databases are identical to F28's byte for byte.

1. Port Skew and Clock Slew
===========================

Sign-off holds the port registers of each clock within 3% of its period of the mean clock arrival of the clock's
registers, and the clock pins of registers to 150 ps of slew at the typical corner. F28 read:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/div4_clk: 1.3424 ns (at most 1.165),
        u_core/u_timing/marker_sample_q$_DFF_PN1_/CLK at 3.384, mean 4.726; 6 of 46 port registers over
   fail slew/func/typ_1p20V_25C: 189.11 ps (at most 150), u_core/u_corr/stage1_index[2]$_DFF_P_/CLK;
        7 of 7996 pins over

The tree step balances the port registers on placement parasitics, against the mean of all registers of every
clock (4.26 ns in F28's tree step). The 5,403 ``div4_clk`` registers, most of them in the lanes' deep tree, have a
higher mean (4.99 ns at the slow corner on F28's extraction), so the six timing-port registers at 3.58 ns stayed
within the step's 0.8 ns tolerance and failed sign-off by 0.18 ns. The seven ``u_corr`` registers hang on one leaf
buffer that the tree builder placed 200 um from them. Its net read under 120 ps at the slow corner with placement
parasitics, and 234 ps on the extraction (0.246 pF of wire).

A new first step of the post-route ECO (``5_4_eco_clock``, ``flow/eco.tcl``) applies both rules again on the
extraction at the slow corner, to sign-off's definitions. A port register more than half of its clock's limit below
the mean of that clock's registers gets delay cells on its clock pin, and register clock pins over 0.15 ns of slew
get one buffer a net at their centre. On F29 the step found:

.. code-block:: text

   ECO port register u_core/u_timing/marker_sample_q$_DFF_PN1_ early: 3.583 ns, mean of div4_clk 4.996 ns, 2 delay cells
   ...  (pix_swap, tim_busy, tim_error, tim_init_ack, init_request_q alike)
   ECO port_chains              3
   ECO clock pin u_core/u_corr/stage1_index[2]$_DFF_P_/CLK slew 0.234 ns
   ...  (16 pins on 4 nets: u_corr stage1, u_dt_table host_rdata, one MBIST collar register)
   ECO clock_pin_buffers        4
   ECO cells_added              13
   ECO drc_violations           0

The threshold of 0.15 ns at the slow corner comes from F28, where the typical corner read 0.81 times the slow one at
the clock pins (189 against 234 ps). On F28's routed database the tree step's 0.12 ns would have buffered 279 pins on
51 nets, most of them lane registers at 0.12 to 0.13 ns, which pass sign-off with about 45 ps to spare.

The later ECO steps repaired what the clock step moved. The fast-corner hold step added 101 cells, 21 more than in
F28, for paths into the delayed registers. The ECO steps of both runs are listed below (the flow's own view, placement
estimates for changed nets).

====================  =================  =================  =================  =================
Step                  F28 cells added    F29 cells added    F28 setup / hold   F29 setup / hold
                                                            after (ns)         after (ns)
====================  =================  =================  =================  =================
5_4_eco_clock         -                  13                 -                  -0.806 / -0.843
5_5_eco_setup         30                 30                 +0.188 / -0.191    +0.163 / -0.843
5_6_eco_hold (fast)   80                 101                +5.905 / +0.083    +5.908 / +0.051
5_7_eco_scan_hold     15                 15                 +8.049 / +0.083    +7.571 / +0.086
5_8_eco_slow_hold     0                  0                  -0.341 / +0.127    -0.330 / +0.142
5_9_eco_electrical    3                  3                  +0.129 / +0.127    +0.104 / +0.142
====================  =================  =================  =================  =================

2. The Gate-Level Failure
=========================

F28's final netlist failed ``+test=error_mask,overflow_frames +seed=12`` from the third random start:

.. code-block:: text

   BENCH step at core cycle 45: identification and CONTROL fields
   CHECK FAIL t=196043 ns: tim_error stays low while CONTROL is written with ERROR clear

A traced build of that netlist, with sign-off's simulator flags and the same start, failed the same check at the
same time. The trace shows the ``tim_error`` pin at its random start value 1 at time 0, low from the fall of
``rst_n`` at 0.5 ns, and low until the end of the trace at 200 us. The chip met the rule. The bench counts changes of
the pin at falling ``pix_sclk`` edges, against its last sample. The pin was high only at time 0, so the sample that
held 1 was taken at a falling edge at time 0, as the forwarded clock's register left its start state, and
``pix_sclk`` then stayed low through the power-on reset (to 354.5 ns). The first falling edge after it came at
441.7 ns, 5 ns after the test had taken its baseline at core cycle 45, so the return to 0 was counted as a change
inside the test. Of the four starts, only this one gave both conditions.

The bench now sets the last sample to the pin's reset level when ``rst_n`` rises (commit ``1945114``). With that
bench, the same entry on F28's final netlist passes from random starts 1, 2 and 3 and from all ones. The other
monitors of the bench that sample on a forwarded clock already skip samples while ``rst_n`` is low. Two more faults
of this kind were found in RTL runs from random starts while the test of Section 3 was written, and are mended in
``764ed72``: a ``pix_swap`` from the start state started the bench's pixel-chip model, and the link receiver judged
``lnk_clk`` edges from before the power-on reset.

In F29's sign-off every ``gatesim`` entry passed on both netlists from random starts 1, 2 and 3 and from all ones,
the entry that failed in F28 and the new ``+test=test_mode,generation_wait +seed=11`` among them.

3. The Test of the Generation Wait
==================================

Sign-off's mutant 0 of F28 holds the generation compare of one lane at 1: bit 12 of ``u_band_west``'s
``head_valid``, lane 12. In ``overflow_frames`` 12 lanes, the first few of each band, keep every pixel, and a lane
that has lost pixels takes none of the later frames, so the broken compare of lane 12 had no effect there.

The new test ``generation_wait`` runs second in the entry ``+test=test_mode,generation_wait +seed=11``. It holds
the pipe over a marker with ``CONTROL.ERROR_MASK`` bit 0 set and releases it just before push ``STAGE_DEPTH`` + 1, so
that the lanes the pipe reaches first keep every pixel of frame f and the rest close. After a write of 1 to
``ERROR.STAGE_OVERFLOW``, frames f + 1 and f + 2 follow at the shortest spacing. Frame f + 2 shares its buffer with
frame f, which never completes, so ``OVERFLOW_LANES`` must read the complement of its value after push
``STAGE_DEPTH``. Frame f may send no more words than its complete rows give, no word of f + 1 or f + 2 may leave
before the initialization, and the frame after it is checked in full. The release packet starts on a ``ring_clk``
edge, so the test picks the marker edge that puts the start within a core cycle of its aim, and two passes release
31 and 45 core cycles before the push.

Each lane's compare held at 1 in turn was run in RTL builds with sign-off's flags, outside the bench:

==================  ========================================  ========================================
``STAGE_DEPTH``     Lanes kept whole (pass 1 / pass 2)        Lane mutants caught
==================  ========================================  ========================================
12                  1-7, 17-22 / 1-13, 17-30                  27 of 32: all but 0, 14, 15, 16 and 31
4                   1-7, 17-22 / 1-13, 17-30                  27 of 32: all but 0, 14, 15, 16 and 31
==================  ========================================  ========================================

The entry passes on the RTL at ``STAGE_DEPTH`` 12 from random starts 1, 2 and 3 and all ones, and at
``STAGE_DEPTH`` 4 from random starts 1 and 3 and all ones. The wait is seen only on lanes that stay whole. Lanes 0
and 16 closed in every release tried, and the release 51 cycles ahead, the first that kept lanes 14, 15 and 31
whole, kept every lane whole, so that frame f completed. The test does not check frame f's pixels, which
``overflow_frames`` does.

4. Sign-off
===========

The project's own checks ran on F29's results at ``1945114`` and every one passed. ``signoff run
signoff/roc_chip.toml --record`` ran at ``764ed72`` and took 81 minutes beside the own checks, the hand-off views, the
IR maps and the clock tree report:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1851 s
   PASS  slack        57 of 57 items passed, 2372 s
   OPEN  routing      5 of 6 items passed, 3021 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   PASS  lvs          25 of 25 items passed, 3134 s
   FAIL  clocks       27 of 29 items passed, 3200 s
           fail pending/port_skew/*/slow_1p08V_125C/div4_clk: nothing fails under the pending row ...: remove the row
           fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
   PASS  mutants      2 of 2 items passed, 3748 s
   PASS  drc          3 of 3 items passed, 4206 s
   FAIL  gatesim      24 of 25 items passed, 4828 s
           fail pending/final/test=error_mask,overflow_frames,seed=12: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL roc_chip (not signed off): 25 passed; failed: gatesim, clocks; open: routing

Every item of ``clocks`` and ``gatesim`` passed; each failed only on the pending rows of run F28, under which
nothing failed any more. The rows were removed in ``1c507af``, and ``signoff run --only clocks,gatesim,routing`` at
that commit read:

.. code-block:: text

   PASS  clocks       27 of 27 items passed, 178 s
   OPEN  routing      5 of 6 items passed, 268 s
   PASS  gatesim      24 of 24 items passed, 1607 s
   SIGNOFF PARTIAL roc_chip (not signed off): 2 passed; open: routing; not run: ...

The clock items of F29 read:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/div4_clk  0.38796 ns (at most 1.165), u_core/g_lane[16].u_lane_rx/pin_q$_DFF_P_/CLK
                                            at 4.329, mean 4.717; 0 of 46 port registers over
   port_skew/func/typ_1p20V_25C/div4_clk    0.24957 ns (at most 1.165)
   port_skew/func/fast_1p32V_m40C/div4_clk  0.16522 ns (at most 1.165)
   slew/func/typ_1p20V_25C                  87.84 ps (at most 150), u_core/g_lane[19].u_lane_rx/g_entry[5].value[11]$_DFF_P_/CLK;
                                            0 of 7996 pins over

The figures of F29 against F28 are listed below, from ``signoff``, ``make power-check``, ``make sram-clock-check``
and ``make ir-map``.

============================================  ====================  ====================
Figure                                        F28                   F29
============================================  ====================  ====================
Setup, slow / typical / fast (ns)             +0.129 / +4.084 /     +0.104 / +4.069 /
                                              +6.111                +6.115
Hold, slow / typical / fast (ns)              +0.127 / +0.116 /     +0.142 / +0.126 /
                                              +0.083                +0.086
Port skew of ``div4_clk``, slow (ns)          1.342                 0.388
Clock pin slew, typical (ps)                  189.1                 87.8
SRAM clock lead, slow / fast (ns)             1.044-1.536 /         1.053-1.538 /
                                              0.362-0.750           0.362-0.751
Full-load cell power, typical (mW)            15.472 (clock 6.157)  15.484 (clock 6.170)
Idle and partial load, typical                12.4%, 53.7%          12.4%, 53.8%
IR drop at 1.25 x, typical, VDD / VSS         0.343% / 0.562%       0.343% / 0.568%
Standard-cell area (um2)                      892,906               893,467
Routed wire length (um)                       3,910,754             3,910,042
Mutants, both builds / main bench alone       26 of 30 / 70.0%      27 of 30 / 73.3%
============================================  ====================  ====================

The slow-corner setup path of F29 runs from the dead-time table's read data into the correction pipeline
(``u_dt_table/host_rdata[30]`` to ``u_corr/stage4_linear[1]``). ``make handoff`` on F29's results passed every read-back check, ``make pad-list`` and ``make spare-list``
changed nothing but the run name, and ``make tree-report`` ran with the hand-off SPEFs. Not run on F29:
``signoff run --release``, the kit's extra DRC rule sets and the strict antenna check.

A dry run of ``.ci/run`` on a clean clone of ``1c507af``, with an empty HOME and four threads, passed in 63 minutes
beside the rerun of the pending items. Its bench took 33.4 s, and its mutant check caught 27 of 30 (73.3% by the main
bench alone).
