=====================================
Release 1.4: Staging Overflow Mended
=====================================

Release 1.4 mends three RTL defects of release 1.3 and is a full implementation of the mended RTL, with the flow of
release 1.2 and a post-route ECO stage that needed three changes on the new layout. The runs of this record are
listed below.

=====  ====================================================================  ==================================
Run    What                                                                  Result
=====  ====================================================================  ==================================
F27    ``make final chip-gds`` at ``6fc49f4``, resumed at ``5570e89`` and    stopped in the ECO's setup step
       ``caa6c70``                                                           (Section 3)
F28    ``make final chip-gds`` at ``303b913``, resumed at ``6f8ccd3``,       SIGNOFF FAIL: 25 passed,
                                                                             ``gatesim`` and ``clocks``
                                                                             failed (Section 4)
       ``f8bd37c``, ``a6af996`` and ``8232712``, then ``make signoff``
=====  ====================================================================  ==================================

1. The Defects
==============

Three defects were found against the interface specification after release 1.3, each with a case that the
testbench did not drive.

- After a staging overflow, frames left complete with a valid CRC and wrong pixels. ``roc_lane_rx`` took a pixel's
  row and column from its count of pops, so after a pixel dropped at a full FIFO every later pixel of that lane took
  the place of the one before it, and the lane's first pixels of the next frame the last places of the frame that
  had lost one. The row counters of ``roc_frame_buf`` counted every write into a buffer, so the writes of frame
  f + 2 completed frame f, which still waited in that buffer. At ``STAGE_DEPTH`` 12 a frame that lost pixels under
  ``PIPE_HOLD`` left with 15,359 of 16,384 pixels wrong, and so did every later frame until an initialization.
- ``FRAME_COUNT`` kept the old frame number while an initialize request was high and the clear waited for the end
  of a shift, up to 6,147 ``pix_sclk`` cycles, against Interface Sections 4 and 4.4.
- The frame buffer's assertion that the reader and the writer never meet in one macro fired on a collision that
  Interface Section 10 allows, when a ``PIPE_HOLD`` backlog lets frame N+1's reader run a few rows behind its
  writer. With assertions off both frames were correct, so the collision path itself worked.

2. The Mend
===========

A lane now takes no pixel after its first lost one until the next frame clear (``roc_lane_rx``, ``closed``), so no
pixel is ever written at another's place. Only the pixel that closes the lane sets ``STAGE_OVERFLOW``; the pixels
after it are lost without a new event (Interface Section 4.3). Each buffer has a generation bit that steps when the
packer releases it, and a lane's head is offered to its band select only when bit 10 of its pop count matches the
generation of its buffer (``roc_frame_buf``, ``roc_core``). The pixels of frame f + 2 therefore wait in staging
until frame f has been read, and never land in it or count toward its rows. A frame that lost pixels never
completes, and no later frame is sent before the initialization that ends it. The frame counter is held at 0 while
the request is sampled high (``roc_timing``). The frame buffer's assertion is replaced by one in the packer, which
checks that a refused read is issued again in the next cycle with the same address.

The change adds 66 flip-flops (32 lane ``closed`` bits, 32 pop count bits and two generation bits). A review of the
change, by reading and by simulation outside the bench, found that a closed lane whose FIFO was still full set the
flag again after a ring clear, against the interface; commit ``303b913`` mended it (design review H4). The review
found no deadlock of the generation gate in normal operation at the shortest marker spacing, under ``PIPE_HOLD``,
or with an initialization at 14 points of a shift and of the link tail.

The testbench gained three tests, written from the specification and the failing cases, not from the RTL. Sign-off's
design check allows at most 12 bench entries, so each test runs second in an existing entry, after a ``rst_n``
(``+test=ring_tables,collision``, ``+test=errors,init_count`` and ``+test=error_mask,overflow_frames``).

=================  ==========================================================  ===========================================
Test               What it drives and checks                                   On the RTL before the mend (``9016650``)
=================  ==========================================================  ===========================================
overflow_frames    Frame 1 loses pixels under ``PIPE_HOLD`` with               frame 1 sent 10,925 words with a valid CRC,
                   ``STAGE_OVERFLOW`` masked, released so that 4 to 22 lanes   6,619 of them wrong; frames 2 and 3 were
                   keep every pixel, then frames 2 and 3 at the shortest       sent; the kept lanes did not overflow in
                   spacing. Frame 1 must stop part-way without its CRC, its    frame 3
                   early rows and kept lanes' columns correct; frames 2 and 3
                   must send nothing; no new event from the closed lanes in
                   frame 2; every kept lane overflows in frame 3; the frame
                   after the initialization is checked in full.
init_count         ``FRAME_COUNT`` read between I1 and C with the request      ``FRAME_COUNT reads 1 between I1 and the
                   high and the clear waiting for the shift; 0 also after C    clear``
                   while the request stays high; the next frame's number 1.
collision          ``PIPE_HOLD`` from push 501 to just after frame 2's first   ``Assertion failed in
                   push, frame 2 at 6,310 ``pix_sclk`` cycles; both frames     roc_tb.dut.u_core.u_frame_buf``
                   checked in full, no assertion, 63 words of frame 2 sent
                   while its writer was in the same bank.
=================  ==========================================================  ===========================================

``ring_tables`` changed where the mend changes what the ports show: after its overflow the closed lanes leave the pipe
idle, so its gain fill moved ahead of the hold, where the pipe still runs, and the second overflow, which a closed
lane can no longer give, became a check that the ring clear holds while the frame still shifts. On the mended RTL the
12 entries pass in 26.2 s of simulation (``signoff --only lock,design,bench``); the three tests alone take about
4.8 s.

The tests cannot see everything. The collision and the read issued again are inside the chip: the collision test
counts words sent while the writer is in the same bank, and the old RTL's assertion is the proof that it reaches a
collision. ``overflow_frames`` aims a ring write at a push, and fails when no lane or every lane keeps its pixels. It
runs at ``STAGE_DEPTH`` 12 only, since the bench sets no parameter. It does not check the stale pixels of the lost
lanes in later rows, which the specification leaves open, and judges "never sent" up to 2,000 cycles after frame 3's
shift. ``init_count`` reads the count once, about 270 ``pix_sclk`` cycles after I1.

3. Post-route ECO on the New Layout
===================================

The flow of release 1.2 ran unchanged up to routing. Its post-route ECO met three faults on the new layout, each
mended in ``flow/eco.tcl`` or ``flow/eco.mk``:

- Run F27's setup step stopped in its detailed route::

      [ERROR DRT-1231] Pin u_core/u_frame_buf/g_macro\[7\].u_sram/u_macro/A_BM[28] does not have access point

  on a net that the step had not changed. The route now captures the router's output, destroys that net's wire as
  well and routes again (``5570e89``). With that the route completed, but 77 shorts between nets of the repair's
  new buffers and wires of nets that the step had not changed stayed through all 64 iterations, and through three
  more routes of the violations' nets from their guides (``caa6c70``). A free site beside each new cell, tried
  outside the flow, changed them only to 66. The stage now routes the whole design again from its guides, once, when
  the incremental route leaves violations (``6f8ccd3``). F28's placement gave a clean incremental route in every
  step, so neither fallback ran there.
- In F28 the fast-corner hold step put a delay cell (``hold15622``, 0.65 ns) on the launch net of
  ``u_packer.frame_toggle``, whose fanout includes the collision path into ``u_packer.read_row``, and slow setup fell
  from +0.188 to -0.341 ns after the setup step. A setup step after the hold steps stopped in the global router
  (``GRT-0703``, as a second setup round had before), and the hold step with the slow corner loaded as well read
  1,464 hold misses from the mixed clock latencies (hold -4.37 ns at ``pix_swap``) and added 1,582 cells, so both
  were dropped. The last step now also mends the weak drivers of setup paths below zero, as the setup step does
  (``8232712``): on that path an ``a21oi_2`` drove 0.184 pF at 1.21 ns of slew.
- The ECO steps are now make targets of their own, so that a run resumes from the first step that changed.

The steps of F28's post-route ECO are listed below, each with the flow's extraction at the step's own corners.

====================  ======  ===============  ===============  =====  =====  ========
Step                  Corner  Setup (ns)       Hold (ns)        Cells  Nets   Time (s)
====================  ======  ===============  ===============  =====  =====  ========
5_5 setup             slow    -0.804 / +0.188  -0.192 / -0.191  30     64     519
5_6 hold              fast    +6.110 / +5.905  -0.119 / +0.083  80     160    466
5_7 scan-shift hold   both    +8.047 / +8.049  +0.058 / +0.083  15     30     497
5_8 slow hold         slow    -0.341 / -0.341  +0.127 / +0.127  0      0      78
5_9 electrical        slow    -0.341 / +0.129  +0.127 / +0.127  3      10     480
====================  ======  ===============  ===============  =====  =====  ========

Each figure is before and after the step. The last step mended two slew drivers and buffered the three weak drivers
of the collision path (``_2075_``, ``_1825_`` and ``_1828_`` of ``u_frame_buf``). Every step routed without a
violation and without the fallbacks.

4. Sign-off
===========

The project's own checks ran on F28's results at ``8232712`` and every one passed; ``signoff run
signoff/roc_chip.toml --record`` ran at ``007578b`` and took about 55 minutes beside the own checks and a CI dry run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1271 s
   PASS  bench        16 of 16 items passed, 1724 s
   PASS  lvs          25 of 25 items passed, 2398 s
   PASS  slack        57 of 57 items passed, 2585 s
   FAIL  gatesim      23 of 24 items passed, 2648 s
           fail final/test=error_mask,overflow_frames,seed=12: fails from seed3: BENCH FAIL, ...
   OPEN  routing      5 of 6 items passed, 2670 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   FAIL  clocks       22 of 27 items passed, 2695 s
           fail port_skew/func/slow_1p08V_125C/div4_clk: 1.3424 ns (at most 1.165),
                u_core/u_timing/marker_sample_q$_DFF_PN1_/CLK at 3.384, mean 4.726; 6 of 46 port registers over
           fail slew/func/typ_1p20V_25C: 189.11 ps (at most 150), u_core/u_corr/stage1_index[2]$_DFF_P_/CLK;
                7 of 7996 pins over
   PASS  rtl          7 of 7 items passed, 2770 s
   PASS  mutants      2 of 2 items passed, 3069 s
   PASS  drc          3 of 3 items passed, 3181 s
   SIGNOFF FAIL roc_chip (not signed off): 25 passed; failed: gatesim, clocks; open: routing

The clock items fail in ``func`` and ``mbist`` at the slow corner (port skew) and in all three modes at the typical
corner (slew). Neither was reworked: each needs a change of the tree or of the port balance and another full run,
which did not fit before this release. Both stand in ``signoff/pending`` with their figures, and ``signoff run
--only clocks,routing`` on F28's results with those rows read ``OPEN  clocks  22 of 27 items passed``. The
``gatesim`` row was not run again.

The gate-level failure is on the final netlist, from the third of three random starts, in the first test after
power-up:

.. code-block:: text

   BENCH step at core cycle 45: identification and CONTROL fields
   CHECK FAIL t=196043 ns: tim_error stays low while CONTROL is written with ERROR clear

The same entry passes on the RTL, on the synthesized netlist from every start, and on the final netlist from the
other two random starts and from all ones; release 1.3's final netlist passed the test ``error_mask`` from every
start. The cause was not found, since it needs a traced build of the final netlist. The row in ``signoff/pending``
keeps it open.

The figures against release 1.3 are listed below, from ``signoff``, ``make power-check``, ``make sram-clock-check``
and ``make ir-map``.

============================================  ====================  ====================
Figure                                        F26 (release 1.3)     F28 (release 1.4)
============================================  ====================  ====================
Setup, slow / typical / fast (ns)             +0.382 / +4.110 /     +0.129 / +4.084 /
                                              +6.137                +6.111
Hold, slow / typical / fast (ns)              +0.102 / +0.117 /     +0.127 / +0.116 /
                                              +0.100                +0.083
SRAM clock lead, slow / fast (ns)             1.01-1.54 /           1.044-1.536 /
                                              0.42-0.75             0.362-0.750
Full-load cell power, typical (mW)            15.185 (clock 5.811)  15.472 (clock 6.157)
Idle and partial load, typical                11.1%, 53.2%          12.4%, 53.7%
IR drop at 1.25 x, typical, VDD / VSS         0.309% / 0.455%       0.343% / 0.562%
Scan chains                                   7 x 991, 1 x 993      4 x 1,000, 4 x 999
Synthesized cells (sign-off's count)          35,998                34,777
Standard-cell area (um2), utilization         904,257, 54.4%        892,906, 54.3%
Routed wire length (um)                       4,035,020             3,910,754
Mutants, both builds / main bench alone       28 of 30 / 76.7%      26 of 30 / 70.0%
============================================  ====================  ====================

The slow-corner setup margin fell from +0.38 to +0.13 ns: the collision path of the frame buffer into the packer's
read address, which the hold step's delay cell lengthened and the last ECO step then mended only to that margin.
Not run on F28: ``signoff run --release``, the kit's extra DRC rule sets, the strict antenna check and ``make
tree-report``. ``make handoff`` was run on F28's results, and every view passed its read-back check.

Run F29 passes the three failed items (``runs/release_1_4_f29.rst``).

