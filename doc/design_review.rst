==============================
Staurolite-ROC Design Review
==============================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases through it: area and pad counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R10 come from the review of the first architecture and C1 to C5 from a second review of the
plan. G1 to G3 come from the review of release 1.2, ahead of its metal-only ECO. Each finding, its severity, the fix made to the architecture (or the reason for none) and the test or run
that covers it are listed below.

===  ======================================  ========  ======================================  ========================
ID   Failing case                            Severity  Fix, or reason for none                 Covered by
===  ======================================  ========  ======================================  ========================
R1   With each chain shifting column by      serious   Each chain shifts row by row (pixel n   testbench run workload
     column, row 0 is complete only after              is row n/4, column 4j + n mod 4). The   (last word of every
     385 x 48 = 18,480 cycles, and a                   packer reads a row as soon as it is     frame before the next
     row-major read after completion ends              complete, one row behind the writer,    marker), testbench run
     about 46,450 cycles after the marker,             and the bank r[1:0] keeps reader and    throughput
     long after the next exposure has ended            writer in different macros. The last
     at 25,600 cycles.                                 word leaves about 24,810 cycles after
                                                       the marker.
R2   The sign-off cell ceiling of 64,000,    minor     No change. The ceiling stops a runaway  cell count in the first
     with the 1.5 times allowance on                   netlist and is not the size target.     synthesis run record
     synthesis, would pass a 96,000-cell               Size is met by setting ``STAGE_DEPTH``
     netlist against a planned 32,000.                 within 4 to 12 and is recorded by the
                                                       project's own cell count.
R3   The core reset bit sat in ``roc_regs``  serious   The bit is held in ``roc_ring_node``    testbench runs
     on ``core_clk``. The reset cleared the            on the ring clock and joins ``rst_n``   core_reset (reset in
     bit and the core half of the ring                 at the core reset synchronizer. The     mid-frame, access in the
     handshake, the ring side missed the               node completes that write itself and    first cycle after it,
     acknowledge, and the request was taken            answers core accesses with ERROR until  each core_clk phase of
     again after every release, so the ring            the release. Minimum length three       pix_sclk) and
     hung until ``rst_n``.                             ``ring_clk`` cycles.                    reset_sweep
R4   The timing pins were timed against      moderate  The ``tim_*`` pins are timed against    sign-off timing in every
     ``div4_clk``, whose phase no pin                  ``pix_sclk`` at its pin. The dividers   mode, testbench run
     shows, and a core reset that restarted            are cleared by ``rst_n`` alone.         resets (``pix_sclk``
     the divider would move that phase                                                         phase kept through a
     unseen.                                                                                   core reset and an
                                                                                               initialization)
R5   With a 0.2 to 0.5 ns macro clock lead,  serious   The macro clock pins are on their own   clock-tree run record
     a register beside a macro (clock to               ungated branch, leading the registers   (measured lead, hold
     output 0.35 ns) misses the 1.05 ns                by at least 0.9 ns at the slow corner   slack on every macro
     hold of ``A_DIN`` and ``A_BM`` at the             and about 0.45 ns at the fast corner.   input at both corners)
     slow corner by 0.24 to 0.54 ns, on                Remaining misses get delay cells in
     about 2,800 pins.                                 the channels.
R6   The platform places the pad rows 140    serious   Each die side adds 360 um to the core,  CI floorplan check
     um inside the die edge and the pads               so a 2,730 um core needs a die of       (utilization, core and
     are 180 um deep, so a 3,250 um die                about 3,450 um. At RTL freeze the       die size)
     leaves at most a 2,577 um core, where             core is 2,751.84 um and the die 3,480
     the planned content reaches 59.5%                 um, from 53% utilization.
     utilization against 53%.
R7   The two monitor sites and 16 lane pads  moderate  Lanes 16 to 31 take the 16 south sites  CI floorplan check (pin
     need 1,440 um, which does not fit in              next to the monitor sites, and lanes 0  sides and order)
     the western half of the south side                to 15 the 16 west sites nearest the
     (about 1,400 um).                                 corner.
R8   MBIST could be started at any time. A   moderate  A start is refused with ERROR while     testbench run mbist
     start during readout overwrote both               ``tim_busy`` is high, a frame is on     (start during readout
     tables and the frames in flight,                  the link or a table command runs. The   refused and frame
     stalled the pipe and broke the rule of            controller holds ``A_MEN`` and          intact, then a passing
     no access one cycle on each side of an            ``A_BIST_MEN`` low for one cycle on     run and an injected
     ``A_BIST_EN`` change, with no error.              each side of every ``A_BIST_EN``        failure)
                                                       change.
R9   A table fill took one pipe cycle per    moderate  The pipe has priority at the tables,    testbench run
     write, so a 1,024-write gain fill                 and host accesses and fills use only    ring_tables (fills
     stalled the pipe for 1,024 cycles and             cycles in which the pipe reads          during readout with
     overflowed even 12-entry staging after            nothing. A staging overflow sets a      every frame checked,
     about 576 cycles.                                 sticky error on ``tim_error``, cleared  overflow forced by
                                                       from the ring or by an initialization.  PIPE_HOLD)
R10  An initialize request during readout    moderate  A request during a shift keeps          testbench run errors
     cleared the receivers part-way through            ``tim_busy`` high and takes effect      (request in mid-shift,
     a 12-bit count while ``pix_sclk`` ran,            when the shift ends. The interrupted    acknowledge, busy and
     misaligning every later pixel of the              frame is discarded.                     the next frame checked)
     frame.
C1   A core reset from the ring can corrupt  serious   The request is synchronized to          testbench run core_reset
     the gain and dead-time tables. The                ``core_clk``, and every ``A_MEN`` and   (frame after a mid-frame
     asynchronous clear of the registers               ``A_BIST_MEN`` is held low from         core reset checked
     behind ``A_ADDR`` and ``A_MEN`` comes             normally timed registers for two        without a reload of the
     at an arbitrary time against                      cycles before the reset and until one   tables)
     ``A_CLK``, so a selected macro can see            cycle after its release, so the tables
     its inputs change inside the setup and            are kept. ``rst_n`` still clears at an
     hold window and write or disturb a                arbitrary time, so the tables must be
     word.                                             loaded after it.
C2   An initialize request or a ring core    moderate  The packer sends a header only after    testbench link monitor
     reset cuts a frame short, and                     the link has been quiet for 64 lnk_clk  in every run (quiet time
     lnk_valid is also low in the gaps                 cycles, longer than any gap inside a    before each header, no
     between rows, so a receiver that                  frame, and sends the first word of row  long gap inside a frame)
     counts words cannot find the next                 0 right behind it, so a receiver finds  and its receiver that
     header.                                           every header by the gap in front of     frames the stream by the
                                                       it, also after a cut frame.             gaps alone
C3   If the forwarded clocks and the         serious   The specification fixes the core_clk    SDC edges, testbench
     divided clocks of one divider rose on             edge of every divided and forwarded     check of the pix_sclk
     different core_clk edges, the pixel               clock (pix_sclk with div4_clk, lnk_clk  and lnk_clk phase in
     inputs would have 1.4 ns instead of a             with div2_clk), and the SDC declares    every run
     full period, and an SDC that aligned              them with those edges.
     them would hide it.
C4   A marker arriving while MBIST owns the  serious   tim_busy is high for the whole MBIST    testbench run mbist
     macros would swap the counters and                run, a marker then is lost and sets     (marker lost during a
     lose the exposure.                                MARKER_LOST, and a marker and a start   run)
                                                       in one cycle give the marker and an
                                                       ERROR for the start.
C5   The number of pix_sclk cycles from      serious   The interface fixes the sequence from   testbench pixel chip
     pix_swap to the first bit of a frame              pix_swap to bit 0, and                  with each delay from 0
     was not defined, so the bench and the             CONTROL.SWAP_DELAY adds 0 to 3          to 3 and SWAP_DELAY set
     RTL could agree on one reading while              pix_sclk cycles that the pixel chip     to match, every frame
     the pixel chip follows another.                   may take before its first bit, so the   checked
                                                       receivers follow the chip's own delay.
G1   From release 1.1 to 1.2 the clock       minor     Cause found: the spare groups are       tree reports of F21 and
     network's power fell from 6.46 to                 fixed before global placement, which    F23, run record of
     5.81 mW and the ``buf_16`` count from             moved the registers. The correction     release 1.3, Section 8
     140 to 106 (147 to 109 with dummy                 pipe's stage clocks and ``regs_clk``
     loads) on the same tree plan, and the             came out in tighter clusters, so the
     record gave no cause.                             slew repair after the tree upsized 388
                                                       buffers instead of 436 and added 111
                                                       clock-pin buffers instead of 188.
G2   Run F23 was stopped and resumed at a    moderate  ``make eco-base`` rebuilds release 1.2  run record of release
     second commit, so release 1.2's                   at its commit in a git worktree. The    1.3, Section 2
     database had never been built in one              rebuild's final database, netlist and
     run, yet release 1.3 is an ECO on it.             DEF equal F23's byte for byte, and no
                                                       mask of the chip GDS differs.
G3   The clock-spread fix of run F24 put     moderate  None in release 1.3: a metal-only ECO   ``runs/spares.rst``,
     1.46 ns of hold delay on a launch net             cannot change the clock tree. The fix   Section 3 (open)
     that the frame-buffer collision path              stays open.
     shares, and missed setup by 0.033 ns.
H1   After a staging overflow, each later    serious   A lane takes no pixel after its first   testbench run
     pixel of the lane took the place of               lost one until the next                 overflow_frames
     the one before it, and frame f + 2's              initialization, and a lane's head is
     writes completed frame f, which left              taken only when its frame's generation
     with a valid CRC and wrong pixels.                matches that of its buffer, which
                                                       steps at each release.
H2   FRAME_COUNT kept the old number while   moderate  The counter is held at 0 while the      testbench run init_count
     an initialize request waited for the              request is sampled high.
     end of a shift.
H3   The frame-buffer assertion fired on a   moderate  The assertion checks what the           testbench run collision
     reader-writer collision that the                  interface promises, that a refused
     interface allows (PIPE_HOLD backlog).             read is issued again in the next
                                                       cycle.
H4   Review of the H1 fix: a closed lane     moderate  Only the pixel that closes the lane     testbench runs
     whose staging was still full set                  sets the flag.                          overflow_frames and
     STAGE_OVERFLOW again after a ring                                                         ring_tables
     clear, against the interface.
===  ======================================  ========  ======================================  ========================

2. Checked and Found Sound
==========================

The reviews recomputed the frame arithmetic (6,144 bits per chain, 24,576 cycles, 10,925 link words), the pipe stages
and widths, the write and read layout of the tables and frame buffer, the SRAM read budgets (about 0.5 to 0.9 ns of
slack with a buffer at each ``A_DOUT`` pin), the 1.6% IR-drop limit, the partial-load power of 57.5% when idle is at
15%, every staging depth from 4 to 12, the count of 92 pad sites, and that each of the three timing modes can be
constrained within the sign-off limits. No fault was found in these.
