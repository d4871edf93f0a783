===============================
Staurolite-ROC Specification
===============================

1. Design
=========

Staurolite-ROC is the readout and correction processor for one 128 x 128-pixel photon-counting chip on a detector
module. Each pixel of that chip has two 12-bit counters that alternate between counting and shifting, so every frame
must be read, corrected and sent while the next exposure runs. The ROC deserializes the 32 column chains of the pixel
chip, corrects each count for dead time with a 256-segment piecewise-linear table and for flat-field gain with a
per-pixel multiplier, flags masked pixels, buffers the frame in two frame buffers and sends it on a 24-lane link with
a frame header and a CRC-32. A timing port takes the exposure marker and issues the counter-swap strobe, and a
daisy-chained register ring loads the tables, reads status and runs the memory self-test.

The chip is built in IHP SG13G2 with a pad ring, 13 single-port SRAM macros and about 32,000 standard cells. Its main
figures are listed below.

==============================  ==========================================================
Item                            Value
==============================  ==========================================================
Process                         IHP SG13G2, slow corner 1.08 V, 125 C for setup
Core clock                      ``core_clk``, 9.708 ns (103.0 MHz)
Frame                           128 x 128 pixels, 12-bit raw counts, 16-bit corrected values
Frame period                    at most 25,600 core cycles, sustained
Input                           32 chains, one bit per ``pix_sclk`` cycle each (``core_clk`` / 4)
Output                          24 lanes, one word per ``lnk_clk`` cycle (``core_clk`` / 2)
Register ring                   1 bit each way on ``ring_clk`` (10 MHz, asynchronous)
Macros                          12 x 1024x64 and 1 x 256x32 single-port SRAM with BIST port
Standard cells                  about 32,000 (estimate until synthesis)
Die                             3,480 um square, 92 pad sites
==============================  ==========================================================

2. Levels and Modes
===================

The design is signed off as one level, ``roc_chip``, which holds the pad cells and the core module ``roc_core``.
There is no hardened partition, so every timing path is seen flat at the top and the IR-drop limit is not shared
between levels. The sign-off limits of the specification are kept in ``signoff/roc_chip.limits.toml``.

Three timing modes are signed off. Their names are used in the constraint file names and in the sign-off
configuration.

================  ===================================================  ===========================================
Mode              Use                                                  Clocks
================  ===================================================  ===========================================
``func``          readout, correction, link and ring access            ``core_clk``, ``div2_clk``, ``div4_clk``,
                                                                       ``lnk_clk``, ``pix_sclk``, ``ring_clk``
``scan_shift``    eight scan chains shifted at 25 MHz                  ``core_clk`` at 40 ns, the only clock
``mbist``         March test of every macro through its BIST port      as ``func``, with ``A_BIST_EN`` at 1
================  ===================================================  ===========================================

The ``mbist`` mode adds no path to ``func``, because the macros' Liberty has no timing arc on ``A_BIST_EN``. It is
kept so that the case analysis of the BIST pins is stated and the BIST pins are timed.

3. Clocks
=========

3.1 Clock Sources
-----------------

Every core register is clocked from ``core_clk`` or from a clock derived from it, except the ring node, which runs on
``ring_clk``. The dividers, clock gates, the clock mux and the reset synchronizers are in ``roc_clocks`` and are
reached only through the wrappers ``roc_clock_gate``, ``roc_clock_mux``, ``roc_sync`` and ``roc_reset_sync``.

The clocks are listed below.

============  =====================================================  ===========  ===================================
Clock         Source                                                 Period       Used by
============  =====================================================  ===========  ===================================
``core_clk``  pad                                                    9.708 ns     staging read, pipe, tables, frame
                                                                                  buffer, packer core side,
                                                                                  registers, MBIST
``div2_clk``  clock gate on ``core_clk``, one edge in two            19.416 ns    link output registers
``div4_clk``  clock gate on ``core_clk``, one edge in four           38.832 ns    lane receivers, timing port, pixel
                                                                                  and timing pin registers
``lnk_clk``   register ``lnk_clk_q`` to its pad                      19.416 ns    forwarded with the link
``pix_sclk``  register ``pix_sclk_q`` to its pad                     38.832 ns    shift clock of the pixel chip
``ring_clk``  pad, asynchronous to ``core_clk``                      100 ns       ring node
============  =====================================================  ===========  ===================================

A two-bit phase counter on ``core_clk`` steps through 0 to 3. ``div4_clk`` has a rising edge at every ``core_clk``
edge at which the phase goes from 3 to 0, and ``div2_clk`` at every edge at which the phase goes from 1 to 2 or from 3
to 0. The gate enables are registered values, as a latch-based clock gate requires. ``pix_sclk_q`` rises at the same
``core_clk`` edge as ``div4_clk`` and falls two ``core_clk`` cycles later, and ``lnk_clk_q`` rises with ``div2_clk``
and falls one cycle later, so both forwarded clocks have a 50% duty cycle and every ``pix_sclk`` rising edge is also a
``lnk_clk`` rising edge. Both registers drive their pads with no logic in between. The phase counter and both toggle
registers are cleared by ``rst_n`` alone, so the forwarded clocks keep their phase through a ring core reset and an
initialization.

3.2 Port Timing
---------------

The pixel and timing pins are timed against ``pix_sclk`` at its pin, and the link against ``lnk_clk`` at its pin,
because a forwarded clock is the only view of a divided phase that exists at the boundary. The ring pins are timed
against ``ring_clk``. Uncertainty is 0.3 ns for setup and 50 ps for hold on every clock, and 5% OCV is applied at both
corners. The budgets are given with the ports in the Staurolite-ROC Interface, Section 1.

3.3 Clock Gating
----------------

Clock gating has two levels, and at least 90% of all flip-flops are behind a gate. Level-1 gates (``u_gate_<unit>``)
sit in ``roc_clocks``, one for each of the lanes read side, the correction pipe, the tables, the frame buffer, the
packer core side, the registers and MBIST. The ``div2_clk`` and ``div4_clk`` gates count as level 1, and so does
``u_gate_lanes_div4``, which passes the ``div4_clk`` edges to the lane receivers' pin, shift and staging registers
only while the frame path asks for its clock, for three ``div4_clk`` edges after that (which take a frame's last pixel
into staging), and while a lane overflow clear is pending. Both gates give the same ``div4_clk``. A unit raises
its enable while it has work, and every enable is 0 when the chip is idle (no marker and no ring access), the level-2 enables too, so in idle no gate
but the ``div2_clk`` and ``div4_clk`` gates passes an edge. The two
band selects' busy flags reach the frame path's request through a register on ``core_clk`` each, so the frame path
opens one cycle after a lane stages a pixel while its clock is stopped, and the pixel waits in its entry. Level-2
gates sit in the units, one for each group of registers with a common enable, for example each staging entry of a
lane, a pipe stage group keyed by its valid bit, and the table read registers keyed by the read enable. The flip-flops
directly on ``core_clk`` are the phase counter, the gate enable registers, the two band busy registers, the reset
synchronizers, the core reset sequencer and the two toggle registers.

The macro clock pins ``A_CLK`` and ``A_BIST_CLK`` are on their own branch from the root (``macro_clk``). That branch
is never gated and is not balanced to the register tree. It leads the registers around the macros by at least 0.9 ns
at the slow corner and about 0.45 ns at the fast corner (Section 9.4). Idle macros are deselected by ``A_MEN``.

3.4 Test Mode
-------------

With ``test_mode`` high, every register is clocked from ``core_clk``, the ring node through ``roc_clock_mux``. Every
clock gate passes its clock while ``test_scan_en`` is high, the reset synchronizers are bypassed so that ``rst_n``
acts directly, and the ring core reset request is kept out of the core reset. With ``test_scan_en`` low the gates keep their enables, so
``div2_clk`` and ``div4_clk`` keep dividing, and an initialization in test mode holds ``tim_init_ack`` for 16
``div4_clk`` cycles (64 ``core_clk`` cycles). The eight scan chains enter on
``pix_din[7:0]`` and leave on ``lnk_dout[7:0]``, where the flow inserts the output muxes under ``test_mode``.

Every flip-flop of the design is a scan flip-flop (``sg13g2_sdfrbpq``), and ``test_scan_en`` drives every scan
enable. Spare flip-flops are on no chain. The flow stitches the chains after global placement
(``flow/scan_stitch.tcl``). Chain j takes the j-th of eight bands of flip-flops from the south, with equal counts.
The chain lengths of the released layout, and with them the length of a shift, are given in the Staurolite-ROC
Integration Notes, Section 7. Within a band the
flip-flops of one clock net follow each other, so that most shift hops stay inside one branch of the tree, and the
groups and the flip-flops of each group run west to east through 40 um columns, up and down in turn. The stages of
each synchronizer are kept together, first stage first, so that no chain ends on a first stage and each stage but
the last feeds only the next. The shift is clocked at 40 ns.

3.5 Clock Tree
--------------

Every clock reaches its registers through a buffered tree below its pad or clock gate. Leaves hold eight clock pins
at most (Liberty's fanout limit of 8 binds clock nets too) within a cluster of 50 um, and root wires are buffered
every 400 um. The cells of each level follow from its load, with the slews below taken from the kit's Liberty at an
input slew of 0.1 ns. The wire is 0.145 fF/um, the platform's clock estimate.

=====================  ==========================================  ==========  ================  ================
Level                  Load                                        Cell        Slew, slow        Slew, typical
=====================  ==========================================  ==========  ================  ================
Leaf                   8 clock pins of 2.9 fF, about 150 um of     buf_4       about 95 ps       about 65 ps
                       wire: about 45 fF
Root of a gated tree   2 to 4 leaf inputs of 3.7 fF and up to      buf_4       up to 95 ps       up to 65 ps
                       200 um of wire: up to 45 fF
Trunk                  up to 8 buffer inputs and 400 um of wire:   buf_4,      under 250 ps      under 160 ps
                       90 to 300 fF                                buf_8,
                                                                   buf_16
=====================  ==========================================  ==========  ================  ================

A clock gate (``sg13g2_slgcp_1``) drives like a single-strength buffer (200 ps of slew at the slow corner into
30 fF), so each gated tree begins with a buffer beside its gate. ``sg13g2_buf_2`` would give a leaf 200 ps at the
slow corner and 130 ps at the typical one, too close to the 150 ps limit at the clock pins once routed. The tree
builder is given ``sg13g2_buf_4`` for roots and leaves and ``sg13g2_buf_4`` to ``sg13g2_buf_16`` for its wire
segments. After the tree is built, each buffer whose slowest load pin exceeds 120 ps at the slow corner with
placement parasitics (a net into clock pins) or 250 ps (a trunk that drives only buffers) takes the next size.
Without a list the tree builder took ``sg13g2_buf_16`` at every level, whose input is 17.0 fF against 3.7 fF for
``sg13g2_buf_4``.

Sign-off holds the port registers of each clock within 3% of its period of the mean clock arrival of all registers
on that clock: 1.165 ns for ``div4_clk``, 0.58 ns for ``div2_clk`` and 1.2 ns for ``core_clk`` in scan shift, where
every register counts. The 32 lane pin registers hang at the end of the lanes' ``div4_clk`` tree, which spans the
west and south edges, about 5 ns from the clock pad at the slow corner and near the mean of all registers. The
timing-port registers, the link output registers, the toggle registers, the ring node and the scan chain ends sit on
shallower branches, up to 2.3 ns earlier. The link output registers must stay near the other ``div2_clk`` registers
of the packer, so the whole ``div2_clk`` tree is moved later by two delay cells at its gate (about 1.1 ns). After
that, every port register more than 0.8 ns below the mean clock arrival of all registers gets delay cells on its
clock pin, one cell for each 0.55 ns of the difference, with one chain for the registers of one clock net. The same
registers serve the functional and the scan-shift sets, so one balance meets both.

Both rules above act on placement parasitics. The first step of the post-route ECO applies them again on the
extraction at the slow corner, to the rules of sign-off: each port register more than half of its clock's limit below
the mean clock arrival of the registers on that clock gets delay cells (0.64 ns each), and register clock pins whose
slew exceeds 150 ps get one buffer for each net, placed at the centre of those pins. The typical corner reads about 0.81 times the slow
corner's slew at the clock pins, so 150 ps at the slow corner leaves about 30 ps of margin at sign-off.

Each macro gets one clock buffer at its pins, which drives ``A_CLK`` and ``A_BIST_CLK`` together. The tree builder
takes only ``A_CLK`` as a sink, so a tree of its own would leave ``A_BIST_CLK`` on a trunk net.

After the tree is built, the flops of each scan chain are ordered by clock gate subtree and then by leaf, so that
consecutive flops share a leaf where placement allows, and the chain keeps its first and last flop.

4. Resets
=========

4.1 Reset Sources
-----------------

Three resets act on the design. Each clears its own part and nothing else, and none of them disturbs the clock
dividers except ``rst_n``. Their scope and minimum length are listed below.

=================================  ==========================================================  ========================
Reset                              Clears                                                      Minimum length
=================================  ==========================================================  ========================
``rst_n`` (pin, active low)        every register, dividers and ring node included. SRAM       200 ns (two ``ring_clk``
                                   contents are not defined afterwards.                        periods)
Ring core reset                    everything in ``roc_core`` except the dividers, the core    three ``ring_clk``
(``RING_CTRL.CORE_RESET``)         reset sequencer, the ring node and the SRAM contents        cycles
Initialize request                 the frame path: lane receivers and staging, band selects,   16 ``div4_clk`` cycles,
(``tim_init_req``)                 pipe valid bits, frame buffer row counters and ownership,   set by the ROC
                                   packer, link outputs, ``ERROR`` and ``OVERFLOW_LANES``,
                                   frame counter. Tables, ``CONTROL``, the ring node and the
                                   MBIST result are kept.
=================================  ==========================================================  ========================

4.2 Power-on Reset
------------------

``rst_n`` is asserted asynchronously at every register and released through one ``roc_reset_sync`` for each domain:
the divider domain and the core domain on ``core_clk``, and the ring node on its clock. Each synchronizer has three
stages and releases three edges of its own clock after ``rst_n`` rises. Its first stage feeds only the second; the
second stage closes the clock gates that are held open in reset, one cycle before the release. The macros' select registers are cleared at an arbitrary time
against ``A_CLK``, so the table contents are not defined after ``rst_n`` and both tables must be loaded again.

The minimum low time of 200 ns covers every clock the reset must act on. The clear itself needs no clock edge, so
every pipeline register is cleared at once, but each clock gate holds its enable in a latch that follows the cleared enable only while its clock is low, so the pulse
must contain a low phase of every clock. Any pulse of two ``ring_clk`` periods contains at least one whole period of
the slowest clock, and more than twenty ``core_clk`` periods. Both halves of the ring handshake are cleared at the
same time, so no handshake is left half done. The host keeps ``ring_din`` low while ``rst_n`` is low and for the first
three ``ring_clk`` cycles after it rises, which is the time the ring node's reset synchronizer takes to release.

4.3 Ring Core Reset
-------------------

``RING_CTRL.CORE_RESET`` is held in ``roc_ring_node`` on the ring clock, so the core reset never clears the
handshake that carried it. A quiesce sequencer in ``roc_clocks``, reset by ``rst_n`` alone, synchronizes the bit to
``core_clk`` and acts in this order:

1. It raises ``macro_hold``, a registered signal that forces ``A_MEN`` and ``A_BIST_MEN`` of every macro low in the
   MBIST collars.
2. Two ``core_clk`` cycles later it asserts the core reset request, which joins ``rst_n`` at the asynchronous input
   of the core reset synchronizer. The asynchronous clear therefore never changes an input of a selected macro, and
   the gain and dead-time tables survive.
3. When the bit is written 0, the request drops, the core reset synchronizer releases three cycles later, and
   ``macro_hold`` drops one cycle after the release.

``core_in_reset`` is high from the request until one cycle after the release, and is synchronized back to the ring
clock. The ring node answers every access to a core register with the ERROR status while its own ``CORE_RESET`` bit
or the synchronized ``core_in_reset`` is high.

The bit must be set for at least three ``ring_clk`` cycles. The core side needs about seven ``core_clk`` cycles (68 ns)
to pass the bit through its synchronizer and the two-cycle macro hold, and ``core_in_reset`` then needs two
``ring_clk`` cycles to reach the ring node through its synchronizer, so that the node's error answer has no gap when
the bit is cleared. Inside the core the clear is asynchronous and reaches every pipeline register at once, and the
three ``ring_clk`` cycles hold about 31 ``core_clk`` cycles, in which every clock gate latch takes its cleared enable.
The length is always met in
operation, because the bit can only be cleared by a later packet, and a packet is 53 bits long. Between the
execution of two packets at one node at least 106 ``ring_clk`` cycles pass.

4.4 Initialize Request
----------------------

``tim_init_req`` is a level, sampled on ``div4_clk``. The initialization holds the frame path in its clear state for
16 ``div4_clk`` cycles, which gives 16 edges on ``div4_clk``, 32 on ``div2_clk`` and 64 on ``core_clk``. This covers
every frame-path pipeline, the longest being the correction pipe (8 stages), the frame read (3 cycles) and the
packer's gearbox and output registers, about 15 ``core_clk`` cycles in all. The clear is synchronous, so it needs
these edges. A request that arrives during a shift waits for the end of that shift, so the lane receivers are never
cleared part-way through a 12-bit count while ``pix_sclk`` runs. The handshake at the pins is given in the
Staurolite-ROC Interface, Section 4.4.

4.5 Ports in Reset
------------------

No port accepts a transfer while the logic behind it is in reset. The state of each port during each reset is listed
below. "Running" means that the forwarded clock keeps toggling with its phase unchanged.

==================  ===========================  ===============================  ==============================
Port                ``rst_n`` low                Ring core reset                  Initialization
==================  ===========================  ===============================  ==============================
``pix_sclk``        low                          running                          running
``pix_swap``        low                          low                              low
``pix_din``         ignored                      ignored                          captured to the end of a
                                                                                  running shift, then ignored
``lnk_clk``         low                          running                          running
``lnk_valid``       low                          low                              low
``lnk_dout``        0                            0                                0
``tim_marker``      ignored                      ignored                          ignored, no error
``tim_init_req``    ignored                      ignored until the release        (the request itself)
``tim_init_ack``    low                          low                              high
``tim_busy``        high                         high                             high
``tim_error``       low                          low                              unchanged until the clear C,
                                                                                  then low (errors cleared)
``ring_din``        ignored, held low by host    taken, packets forwarded         taken
``ring_dout``       low                          packets forwarded                packets forwarded
core registers      not reachable                ERROR status                     reachable
``RING_CTRL``       not reachable                reachable                        reachable
==================  ===========================  ===============================  ==============================

5. Units and Data Flow
======================

The units are listed below in data-flow order. Each module is in its own file, named after the module.

=======================  ======================  ===========================================================
Unit                     Module                  Function
=======================  ======================  ===========================================================
Lane receivers           ``roc_lane_rx``         32 instances. Deserialize 12-bit counts, MSB first, on
                                                 ``div4_clk`` and stage ``STAGE_DEPTH`` of them per lane
Band select              ``roc_band_sel``        2 instances (west lanes 0 to 15, south lanes 16 to 31).
                                                 Round-robin choice among registered lane requests
                                                 into two winner slots, so that a lane is popped
                                                 whenever a slot is free
Correction pipe          ``roc_corr``            dead-time lookup and interpolation, gain multiply, mask
                                                 flag, rounding and saturation
Dead-time table          ``roc_dt_table``        1 x 256x32 SRAM, pipe read port and host port
Gain table               ``roc_gain_table``      4 x 1024x64 SRAM, pipe read port and host port
Frame buffer             ``roc_frame_buf``       8 x 1024x64 SRAM, two buffers of four banks, row counters
                                                 and ownership
Link packer              ``roc_packer``          row-major frame read, header, 64-to-24-bit gearbox,
                                                 CRC-32, output registers on ``div2_clk``
Timing port              ``roc_timing``          marker, swap strobe, frame counter, initialize handshake,
                                                 busy and error
Ring node                ``roc_ring_node``       register ring on the ring clock, handshake into the core
Register file            ``roc_regs``            control, status, table windows and fill, MBIST control
MBIST                    ``roc_mbist``,          one controller and a collar at each macro
                         ``roc_mbist_collar``
Clocks and resets        ``roc_clocks``          dividers, clock gates, reset synchronizers, core reset
                                                 sequencer
=======================  ======================  ===========================================================

Chain j carries columns 4j to 4j+3. It shifts row by row, and within a row column 4j first, so pixel n of chain j is
row n/4, column 4j + n mod 4. All 32 chains shift together, one bit per ``pix_sclk`` cycle, so a pixel completes on
every lane at once every 12 ``pix_sclk`` cycles (48 ``core_clk`` cycles). Each lane pushes its completed count into
its staging FIFO, which is written on ``div4_clk`` and read on ``core_clk``. Both clocks come from ``core_clk``, so the
FIFO pointers are compared directly and timed by STA. A push into a full FIFO drops the pixel and sets the lane's
overflow flag. The FIFO then takes no push until the next frame clear. Those later pushes are dropped without setting the flag.
A pixel's row and column come from the lane's count of pops, so a pixel accepted after a gap would take the place of
the lost one.

Each band select offers its oldest ready lane, taking the lanes in turn from the one after the last served. The pipe
takes west and south in strict alternation, one pixel per ``core_clk`` cycle, and a band with no candidate in its slot
loses that slot. ``CONTROL.PIPE_HOLD`` stops the pipe from taking pixels from either band.

The pipe reads the dead-time entry addressed by raw[11:4] and interpolates base + ((slope x raw[3:0]) >> 4), then
multiplies by the 15-bit gain (unsigned, 14 fraction bits), rounds half up and saturates. A masked pixel is replaced
by the flag code 0xFFFF, and every other result is at most 0xFFFE. The arithmetic is defined exactly in the
Staurolite-ROC Interface, Section 7.3, and in ``model/roc_model.py``.

The gain table and the frame buffer share one layout. Pixel (row r, column c) is in word 32r + c/4, in bits
[16(c mod 4) +: 16]. The bank is r[1:0] and the address in the bank is {r[6:2], c[6:2]}. Frame f is written to
buffer f mod 2. Each pixel is one masked write of its 16-bit slot. Frames f and f + 2 share a buffer, so each buffer
has a generation bit that steps when the packer releases it, and a lane's head is offered to the band select only
when bit 10 of the lane's pop count equals the generation of its buffer. The pixels of frame f + 2 therefore wait in
staging until frame f has been read, and never land in it or count toward its rows.

Row r of a frame is complete when 128(r + 1) pixel writes of that frame have been made. The packer then reads the 32
words of row r in order, so the reader runs one row behind the writer. Because the bank is r[1:0], reader and writer
are in different macros in every cycle of normal operation. The two macros that face one pin channel (m and m + 2)
share a read register in that channel, behind a registered one-hot select of the two. The four channel registers meet
in one more register, which carries the word east to the packer. The packer sends the frame number, the 16,384 pixels
in row-major order and the CRC-32 as 10,925 words of 24 bits. ``lnk_valid`` is low in the gaps while the packer waits
for a row. A header leaves only after the link has been quiet for 64 ``lnk_clk`` cycles, longer than any gap inside a
frame, so that a receiver finds every frame boundary by the gap, also after a frame that was cut short.

6. Pipe Stages
==============

The correction pipe takes one pixel per ``core_clk`` cycle and has eight stages. The stages are listed below, with
the work that each does in its cycle.

=======  ==========================================================================================================
Stage    Work
=======  ==========================================================================================================
1        Band winner registered: raw count, lane j, row = index/4, column = 4j + index mod 4. Dead-time address
         raw[11:4], gain bank row[1:0], gain address {row[6:2], j} and slot index mod 4 registered
2        Dead-time and gain macros read
3        Read data registered beside the macros: dead-time word {slope[15:0], base[15:0]}, and the gain word in
         the register of the pin channel of its bank (banks k and k + 2 share a channel)
4        Gain channel and slot selected. Interpolation base + ((slope x raw[3:0]) >> 4) as a 17-bit sum, saturated to 0xFFFF
5        Gain multiply lin[15:0] x gain[14:0], first half
6        Gain multiply, second half, 31-bit product
7        (product + 0x2000) >> 14, saturated to 0xFFFE, replaced by 0xFFFF when masked. Write address, data, slot
         mask and buffer select registered
8        Frame write: one write with ``A_BM`` ones in bits [16 slot +: 16] into bank row[1:0] of buffer
         (frame number mod 2), address {row[6:2], j}
=======  ==========================================================================================================

Ahead of the pipe, a count is pushed into staging at the ``div4_clk`` edge that captures its last bit and reaches the
band select register in the next ``core_clk`` cycles. The read path of the frame buffer takes three cycles from the
read address register to the packer's input: macro read, channel register, register toward the packer.

7. Memories
===========

The macros are the PDK's single-port SRAMs with BIST ports. ``A_DLY`` is tied high, and ``A_MEN`` is high only in
cycles with an access (pipe read, host access, frame write or read, MBIST operation). The macros and their use are
listed below. Clock-to-output figures are the PDK's slow-corner Liberty values.

====================  ======================================  =====  ================  ==========  =====================
Use                   Macro                                   Count  Size (um)         Clock to    Accesses per frame
                                                                                       DOUT, slow
====================  ======================================  =====  ================  ==========  =====================
Gain and flag table   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    4      784.48 x 336.46   7.35 ns     16,384 reads
Frame buffer          ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    8      784.48 x 336.46   7.35 ns     16,384 writes,
                                                                                                   4,096 reads
Dead-time table       ``RM_IHPSG13_1P_256x32_c2_bm_bist``     1      416.64 x 118.78   5.19 ns     16,384 reads
====================  ======================================  =====  ================  ==========  =====================

The macro instances are ``u_gain_table/g_bank[k].u_sram/u_macro`` (k = 0 to 3), ``u_frame_buf/g_macro[m].u_sram/u_macro``
(m = 4 x buffer + bank, 0 to 7) and ``u_dt_table/u_sram/u_macro``, each inside the wrapper ``roc_sram_1024x64`` or
``roc_sram_256x32``. For MBIST and the ``MBIST_RESULT`` register, the macros are numbered 0 to 3 for the gain banks,
4 to 11 for the frame buffer (4 + 4 x buffer + bank) and 12 for the dead-time table.

Every macro read is registered beside the macro, with at most a one-hot AND-OR select in front of the register, so
the read registers sit in the pin channels (Section 9.3). The pipe has priority over the host at both tables. A host
access or a table fill uses a cycle in which the pipe reads nothing, and during readout 16 of every 48 cycles are such
cycles, so host accesses and fills never stall the pipe.

MBIST runs March C- on every macro through its BIST port, from a controller that broadcasts one operation per cycle to
13 collars. The controller holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each side of every change of
``A_BIST_EN``, as the PDK datasheet of the macros requires. A run takes about 10,300 ``core_clk`` cycles and overwrites
every table and frame word. The register interface is given in the Staurolite-ROC Interface, Section 8.

8. Floorplan
============

8.1 Die, Core and Pad Ring
--------------------------

The die and the core are square. The core side is set at RTL freeze from 53% utilization (cells and macros over the
whole core, keep-out included), at 2,751.84 um (Section 9.1). Each side of the die adds at least 360 um to the core:
a 70 um seal-ring offset, a 70 um bond pad, the 180 um pad cell and 40 um for the core ring and its spacing. The die
is 3,480 um square, with the core origin at (362.88, 362.88) in die coordinates. Between the 180 um corner cells, the
pads of a side are spread evenly with I/O filler between them, which also keeps supply pads from abutting other
pads.

The 92 pad sites are listed below by side, each in order from the corner named. Five ``VDD`` and five ``VSS`` pads are
the only core feeds, and the four ``IOVDD`` and four ``IOVSS`` pads feed the pad ring.

=======  ==========  =============================================================================================  =====
Side     From        Order                                                                                          Sites
=======  ==========  =============================================================================================  =====
West     southwest   ``pix_din[0]`` to ``pix_din[15]``, ``IOVDD``, ``pix_sclk``, ``VDD``, ``VSS``, ``pix_swap``,    22
                     ``IOVSS``
South    southwest   two monitor sites (I/O filler, no connection), ``pix_din[16]`` to ``pix_din[31]``,             22
                     ``IOVDD``, ``VDD``, ``VSS``, ``IOVSS``
East     southeast   ``lnk_dout[0]`` to ``[5]``, ``VSS``, ``lnk_dout[6]`` to ``[9]``, ``IOVDD``, ``lnk_dout[10]``,  30
                     ``[11]``, ``lnk_clk``, ``lnk_valid``, ``lnk_dout[12]``, ``[13]``, ``IOVSS``, ``lnk_dout[14]``
                     to ``[17]``, ``VDD``, ``lnk_dout[18]`` to ``[23]``
North    northwest   ``test_mode``, ``test_scan_en``, ``VDD``, ``ring_clk``, ``ring_din``, ``ring_dout``, ``VSS``,  18
                     ``IOVDD``, ``core_clk``, ``rst_n``, ``IOVSS``, ``VDD``, ``tim_marker``, ``tim_init_req``,
                     ``tim_init_ack``, ``VSS``, ``tim_busy``, ``tim_error``
=======  ==========  =============================================================================================  =====

``lnk_clk`` sits in the middle of the link lanes so that the lane-to-clock skew is even on both sides, and
``core_clk`` near the middle of the north side so that the clock root is central. Inputs use ``sg13g2_IOPadIn``,
outputs ``sg13g2_IOPadOut16mA`` (every output drives a 5 pF board load), and the supplies ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

8.2 Keep-out
------------

The southwest corner of the core is kept for the process and temperature monitor of the analog group, which is
bonded through the two monitor sites. The keep-out is a square of one sixth of the core side (458.64 um for the
2,751.84 um core). It holds a placement blockage and a routing blockage on Metal1 to Metal5, and no Metal5 strap
crosses it. Only TopMetal1 and TopMetal2 pass over it. The rows beside it start at the first site edge beyond it.

8.3 Regions and Macro Rows
--------------------------

The core is 2,751.84 um square in a 3,480 um die. It was sized at RTL freeze from 53% utilization (cells, taps
and macros over the core area) of the frozen netlist, on the 30.24 um grid that holds whole sites and rows. The
placement is listed below, south to north, in core coordinates. The lanes enter on the two edges that meet at the
keep-out, so the receivers and the pipe are placed around it, and the macros fill the middle with their pin edges
facing channels that open west towards the pipe.

=========================  =========================================  ================================================
Region                     Position (um)                              Contents
=========================  =========================================  ================================================
Keep-out                   x 0 to 458.64, y 0 to 458.64               nothing below TopMetal1
Lanes and pipe             west of x 760 and south of y 250, around   receivers, band selects, ``roc_corr``, placed
                           the keep-out                               by the placer from the pad and macro pins
Dead-time macro            x 296.7 to 713.3, y 955 to 1,073.8         R0, pins facing south towards the pipe
Macro rows 1 and 2         y 250 to 1,022.9, channel 586.5 to 686.5   gain banks 0 and 1 (row 1), 2 and 3 (row 2)
Macro rows 3 and 4         y 1,042.9 to 1,815.8, channel 1,379.4 to   frame buffer 0, banks 0 and 1 (row 3), 2 and 3
                           1,479.4                                    (row 4)
Macro rows 5 and 6         y 1,835.8 to 2,608.8, channel 2,172.3 to   frame buffer 1, banks as in buffer 0
                           2,272.3
Macro columns              x 760 to 1,544.5 and 1,744.5 to 2,529.0    even bank or macro west, odd east
Read spine                 x 1,544.5 to 1,744.5                       channel-register select toward the packer
Packer strip               x 2,579.0 to 2,751.8                       ``roc_packer``, held there by a region
=========================  =========================================  ================================================

Each row pair is placed MX below and R0 above, so that both pin edges (all signal pins of these macros are on one
long edge) face a channel of 100 um, and pairs are stacked with 20 um (two halos) between their supply edges. A pair
is 2 x 336.46 + 100 = 772.92 um tall, and three pairs above the 250 um south band reach y 2,608.76. The channels hold
the channel read registers, the MBIST collars and the write registers. The two macros that face one channel (m and
m + 2 in the frame buffer, banks k and k + 2 in the gain table) share one read register there (Section 5). The spine
between the columns is 200 um wide, because the channel-register select and the write data to the rows run through
it, and a first placement with an 80 um spine overflowed there. The packer is held to the east strip by a placement
region, since the placer otherwise pulled it into the spine. A 40 um gap separates the strip from the east column.

The trial placements with 80 um channels overflowed global routing where the frame read data leaves the east
column's channels. The channels are now 100 um, and soft placement blockages keep the placer out of the last
40 um at each end of every channel and out of the gap to the packer strip, while repair buffers may still go there.

8.4 Power Grid
--------------

The grid is on Metal5, TopMetal1 and TopMetal2, with the cells' own Metal1 rails. The parts of the grid are listed
below. Widths and pitches are first estimates and are set in the grid script against the IR-drop limit.

==================  ===============================================================================================
Part                Construction
==================  ===============================================================================================
Core ring           ``VDD`` and ``VSS``, 12 um each and 5 um apart, TopMetal1 on the west and east sides and
                    TopMetal2 on the south and north sides, joined to the ten core supply pads
Rails               Metal1 followpins on every cell row
TopMetal1           vertical straps over the whole core, keep-out included, joined to the rails by via stacks
TopMetal2           horizontal straps over the whole core, keep-out included
Metal5              horizontal straps over every macro, crossing the macros' Metal4 ``VDD!``, ``VDDARRAY!``
                    and ``VSS!`` pins (``VDDARRAY!`` joins ``VDD``), never over the keep-out
==================  ===============================================================================================

TopMetal2 lines wider than 5 um keep 5 um from each other where they run side by side for more than 50 um (the PDK's
TM2.bR), in the ring and in the straps alike. Signals stay on Metal1 to Metal5.

8.5 Spare Cells
---------------

Spare groups are spread over the standard-cell rows, so that a functional fix found after tape-out can be made by
changing Metal1 to Metal5 and their vias alone. Each group is one row of 14 cells, 62.88 um long, listed below from
west to east. The mix follows the changes that this design is most likely to need.

========================  ==========================  ========================================================
Cells                     Master                      Typical use
========================  ==========================  ========================================================
``flop_0``, ``flop_1``    ``sg13g2_sdfrbpq_1``        a flag delayed by one or two stages, a counter or CRC
                                                      bit, a register field bit (the design's own flop)
``inv_0``, ``inv_1``      ``sg13g2_inv_1``            polarity of an enable or a status bit
``nand2``, ``nor2``       ``sg13g2_nand2_1``,         a gate added to a control path
                          ``sg13g2_nor2_1``
``ao21``                  ``sg13g2_a21oi_1``          an AND-OR term, such as a qualified set or clear
``xor2``                  ``sg13g2_xor2_1``           a counter or CRC bit with ``flop_0`` or ``flop_1``
``mux2``                  ``sg13g2_mux2_1``           a register field select or a hold path
``buf4``                  ``sg13g2_buf_4``            drive for a long net
``tie_0`` to ``tie_3``    ``sg13g2_tielo``            the group's own ties
========================  ==========================  ========================================================

Every input of a group is tied low by one of its four tie cells, each of which drives at most eight inputs of the
same group, so the tie stubs stay within the group's 62.88 um and an ECO can cut them on Metal1 or Metal2. The flops
are therefore held in reset with their clock low, so they are on no clock net and in no scan chain. Outputs are left
open. Cells are named ``spare_gNNN_ROLE`` (for example ``spare_g012_nand2``), and the net of ``tie_K`` is ``spare_gNNN_low_K``.
The tie nets and the combinational cells carry ``dont_touch``, so that repair never buffers or resizes them. The flops
do not, because the tree builder stops on a ``dont_touch`` flop.

The groups are placed in the power grid step, before global placement, and fixed, so that placement and every
later repair work around them. Their sites follow a staggered lattice of 340 um by 140 um, in which every other line
is shifted by 170 um. A group of 62.88 um then reaches every point of open rows within about 140 um (x plus y). Each
lattice point takes the nearest free pair of row ends within 70 um, and points inside a macro are dropped. Rows that
the lattice does not reach within 145 um, beside the macros, in the channels and near the keep-out, take further
groups, each at the free site within reach of the farthest row point that reaches most of the rows still out of
reach. Last, groups whose every row point lies within reach of another group are removed. The rows include the
macro channels, the read spine and the packer strip, and exclude the macros with their halos, the keep-out and the
pad ring, which have no rows.

The requirement is that every standard-cell row site lies within 150 um (x plus y) of a group, and the 5 um left
over covers the sampling of the rows in the pattern script. The count follows from that reach. The lattice alone
needs about 110 groups, and the strips beside the macros and the keep-out about 40 more. The area is set by the two
flops, which are 53% of a group's 237.7 um2. The spare area must stay within 5% of release 1.1's
standard-cell area of 875,951 um2. ``make spare-check`` measures the reach from every row site, counts the
groups and their cells by master, and checks that no spare input floats or sits on a foreign net and that no spare
output has a load. The scan flush, clock-gating and tree reports count the spare flops apart.

9. Derivations
==============

9.1 Core and Die Size
---------------------

The core side follows from the content and 53% utilization. The macro areas are from the PDK LEFs. Before RTL
freeze the cell area was an estimate (about 6,000 scan flip-flops at 63.50 um2 and 26,000 other cells at 13.5 um2),
which gave a 2,730 um core. At RTL freeze the side was set again from the placed cell area of the frozen netlist
(trial run P9: 811,864 um2 of cells and taps, all 7,920 flip-flops already scan flip-flops), as listed below.

===============================  =======  ==============================  ==================
Content                          Count    Area each (um2)                 Area (um2)
===============================  =======  ==============================  ==================
1024x64 macros                   12       784.48 x 336.46 = 263,946.14    3,167,353.7
256x32 macro                     1        416.64 x 118.78 = 49,488.50     49,488.5
Cells and taps, placed (P9)                                               811,864
Total                                                                     4,028,706
===============================  =======  ==============================  ==================

The core area is 4,028,706 / 0.53 = 7,601,332 um2, and its side is the square root, 2,757.1 um. Core corners lie on
a 30.24 um grid (whole 0.48 um sites and 3.78 um rows), so the side is 91 x 30.24 = 2,751.84 um (53.2% on the P9
cell area). The die side is 2,760 + 2 x 360 = 3,480 um, from the requested side and the 360 um pad ring depth on
each edge. The pad ring is not the limit: the east side needs 30 x 80 = 2,400 um of its 2,840 um. The first placed
run on this core (F1) gave 53.4% with the scan muxes and the repair buffers of placement.

9.2 Keep-out
------------

The keep-out side is one sixth of the core side, 2,751.84 / 6 = 458.64 um, so its area is 210,351 um2, or 2.8% of
the core. It counts in the core area for utilization. The standard cells outside the macros and the keep-out then
have 7,572,624 - 3,216,842 - 210,351 = 4,145,431 um2, of which the placed cells use 20%. The bands and the pipe
around the keep-out are the densest part of that area.

9.3 SRAM Read Budget
--------------------

The read of a 1024x64 macro is the tightest path in the core. The budget below is at the slow corner with 5% OCV
(late derate 1.05 on the macro's clock-to-output) and 0.3 ns setup uncertainty. The items below the first subtotal
are estimates from the slow Liberty at moderate loads, with wire delays from the distances of Section 8.3, and stay
estimates until a placed run.

======================================================  ==========  ==========  ==========
Item (ns)                                               Gain        Frame       Dead time
======================================================  ==========  ==========  ==========
Period                                                  9.708       9.708       9.708
Setup uncertainty                                       -0.300      -0.300      -0.300
Clock to ``A_DOUT`` x 1.05 (7.35 and 5.19 ns)           -7.718      -7.718      -5.450
Left for wire, select and setup                         1.690       1.690       3.958
Macro clock lead after OCV (0.9 ns less 5% of both      +0.750      +0.750      +0.750
branches)
Buffer at the ``A_DOUT`` pin                            -0.300      -0.300      -0.300
Wire to the read register                               -0.400      -0.700      -0.100
One-hot AND-OR select of the two macros of a channel     -0.400      -0.400      0.000
Register setup                                          -0.300      -0.300      -0.300
Slack (estimate)                                        1.040       0.740       4.008
======================================================  ==========  ==========  ==========

Without the lead, the 1024x64 read leaves 1.69 ns for wire, select and setup, which is why its registers sit in the
pin channels and select only between the two macros that face each channel. A first placement with one register
behind an eight-way select missed by 6.3 ns at ideal clocks, because the select gates drove wires across four rows. The dead-time read has ample
margin.

9.4 Macro Clock Lead and Hold
-----------------------------

A register beside a macro launches on the register tree and the macro captures on its own branch. At hold, the data
arrives one clock-to-output after the register's clock, and must stay until the macro's hold time after the macro's
clock. The PDK's hold times, which are largest at sharp pin slews, are 1.05 ns on ``A_DIN``, 1.03 ns on ``A_BM`` and
0.85 ns on ``A_ADDR`` at the slow corner and 0.41 ns at the fast corner. With a register clock-to-output of 0.35 ns
(slow) and about 0.15 ns (fast), the lead that the macro branch must have over the register tree is:

    lead >= hold time + hold uncertainty (0.05) + OCV on the two branches - clock to output x 0.95

The OCV term is 5% of the two branch delays after their common point, about 0.10 ns at the slow corner (2 ns of
branches) and 0.05 ns at the fast corner. The required leads are listed below.

===========  ============  =============  ===========  ==============  ==============
Pin          Corner        Hold (ns)      Required     Lead built      Margin (ns)
                                          lead (ns)    (ns)
===========  ============  =============  ===========  ==============  ==============
``A_DIN``    slow          1.05           0.87         0.90            0.03
``A_BM``     slow          1.03           0.85         0.90            0.05
``A_ADDR``   slow          0.85           0.67         0.90            0.23
all          fast          0.41           0.37         0.45            0.08
===========  ============  =============  ===========  ==============  ==============

The lead shrinks with the corner as the branch buffers do, so the 0.9 ns built at the slow corner becomes about
0.45 ns at the fast corner. The margins are thin, so hold misses left after the clock tree are fixed with delay cells,
which count in the channel area. Paths into the macros lose the lead at setup but keep more than 4 ns of slack, since
the registers sit beside the pins. The read path gains the lead (Section 9.3). The clock-tree run record gives the
measured lead and the hold slack on every macro input.

9.5 Frame Timing
----------------

The frame arithmetic is listed below. Times are counted from the ``pix_sclk`` edge at which an accepted marker is
sampled, and cycle-exact events at the pins are given in the Staurolite-ROC Interface, Section 2.2. The frame-rate
figures are derived from these counts, not measured. The throughput run of the testbench measures the frame period.

=======================================  ==================================================  ==================
Quantity                                 Derivation                                          Value
=======================================  ==================================================  ==================
Bits per chain                           512 pixels x 12 bits                                6,144
Shift length                             6,144 ``pix_sclk`` cycles x 4                       24,576 core cycles
Marker to first captured bit             3 ``pix_sclk`` cycles                               12 core cycles
Row r captured on every chain            (r + 1) x 4 pixels x 12 bits x 4, from the shift    (r + 1) x 192 core
                                         start 2 ``pix_sclk`` cycles after the marker        cycles
Pipe load                                16,384 pixels at one per cycle, 32 of every 48      16,384 core cycles
                                         cycles                                              (66.7%)
Link stream                              24 + 262,144 + 32 bits = 10,925 words x 2           21,850 core cycles
                                                                                             (88.9%)
One row on the link                      128 x 16 / 24 = 85.3 words x 2                      170.7 of every 192
                                                                                             cycles
Last word after the marker (estimate)    24,584 (last bit captured) + 43 (drain and pipe)    about 24,810 core
                                         + 173 (last row and CRC) + 6 (read and output)      cycles
Frame period, limit                      25,600 x 9.708 ns = 248.5 us                        4,024 frames/s
Shortest marker spacing                  6,147 ``pix_sclk`` cycles (Interface, Section 2.2)  24,588 core cycles,
                                                                                             4,189 frames/s
=======================================  ==================================================  ==================

The link needs 170.7 cycles for each row and gets a new row every 192 cycles, so it never falls behind and idles
about 21 cycles per row with ``lnk_valid`` low. The last word of a frame therefore leaves about 222 cycles after its
last bit is captured, and about 790 cycles before the next marker at the frame period limit. Each frame is read,
corrected and sent during the next exposure.

9.6 Staging Depth
-----------------

Every ``STAGE_DEPTH`` from 4 to 12 sustains the frame rate. All 32 lanes push one pixel together every 48 core cycles,
and the pipe drains those 32 pixels in 32 cycles, 16 from each band in alternate cycles. The last lane of a band is
served within 32 cycles plus the band-select register, before its next pixel arrives, so no lane ever holds more than
one waiting pixel in normal operation, and 16 cycles in every 48 stay free for host accesses and fills.

Depth beyond that only covers a pipe that takes nothing. With every FIFO holding one pixel, a depth of D overflows at
the D-th push after the pipe stops, so a stop of up to about D x 48 core cycles loses nothing (384 cycles at a
depth of 8, 576 at 12). Each lane keeps ``STAGE_DEPTH`` pixels in staging, and each band select one more of each of
up to two lanes. A lane's next pixel is dropped. Each entry is 12 flip-flops in each of 32 lanes, so one step of depth is 384 flip-flops and
their read-mux cells, about 1,700 mapped cells.

``STAGE_DEPTH`` is a parameter of ``roc_core`` and was set after the first synthesis to bring the cell count nearest
32,000. The count is of standard cells without pads, macros, buffers and tie cells, since the buffers are removed and
rebuilt by repair. The flow's synthesis gave the counts below.

=============  ==================  =====================  ==============
STAGE_DEPTH    Standard cells      Buffers and ties       Logic cells
=============  ==================  =====================  ==============
8              27,305              3,385                  23,920
12             34,649              3,860                  30,789
=============  ==================  =====================  ==============

Depth 12, the largest accepted, comes nearest to 32,000 and is the default.

9.7 IR Drop
-----------

The requirements limit the static IR drop to 2% of the supply on each rail at 1.25 times full-load power. Sign-off
computes the drop at the power of the full-load workload itself, from its simulated activity at the typical corner,
so the limit is carried over to that power. Static drop is proportional to the current drawn, and at a fixed supply
the current is proportional to the power, so a drop of d at full load becomes 1.25 d at 1.25 times full load. The
limit at the full-load workload is therefore 2% / 1.25 = 1.6% on each rail, which is 19.2 mV at the typical supply of
1.20 V. The 0.4 points between the two figures are not a reserve and cover no other drop. They are the 25% power
margin of the requirement, expressed at the power that sign-off simulates. The chip is signed off as one level, so no
part of the 2% is given to another level. The drop is counted from the bond pads of the five ``VDD`` and five ``VSS``
pads, which are held at the supply, so the package, the bond wires and the board lie outside the limit. The pads' own
current is left out, because the Liberty power of a pad holds its I/O supply as well. The figure stands in the
sign-off limits as ``ir_drop_pct``.

9.8 Power Targets
-----------------

The power targets are ratios of standard-cell power to the standard-cell power of the full-load workload (a marker
every 25,600 cycles, random counts, every macro active). They are listed below.

==================================  ====================  =========================================================
Workload                            Limit                 Condition
==================================  ====================  =========================================================
Idle (clock running, no markers)    at most 15%           no macro selected, every level-1 enable low
Partial (one marker per 51,200      at most 60%           macros selected only in cycles that access them
cycles)
Clock gating                        at least 90% of       two levels (Section 3.3)
                                    flip-flops gated
==================================  ====================  =========================================================

A frame's work costs the same energy whatever the marker spacing, and between frames the chip is idle. The partial
load is therefore half full load and half idle, 0.5 x 100% + 0.5 x 15% = 57.5% when idle is at its limit, which is
2.5 points inside the 60% limit.

10. Targets and Checks
======================

The targets and the check that measures each are listed below. No figure in this specification is yet measured: the
cell area, the read and hold budgets and the frame latency are estimates until synthesis, a placed run and the
testbench give them.

==========================================  ================================  ====================================
Target                                      Limit                             Measured by
==========================================  ================================  ====================================
Setup and hold, every mode, slow and fast   slack at least 0, 5% OCV          ``signoff``
Frame period, sustained                     at most 25,600 core cycles        testbench run throughput
                                                                              (``FIGURE frame_cycles``)
Frame sent before the next marker           every frame at full load          testbench run workload
Static IR drop, full-load workload          at most 1.6% on each rail         ``signoff``
Idle standard-cell power                    at most 15% of full load          project script, testbench run idle
Partial-load standard-cell power            at most 60% of full load          project script, testbench run
                                                                              partial
Flip-flops behind clock gates               at least 90%, two levels          project script
No macro selected and every unit gate       in idle, and macros only on       testbench with probes (``roc_tb``
closed in idle                              their access cycles               with ``tb/roc_tb_probes.sv``)
Cells                                       about 32,000, by ``STAGE_DEPTH``  synthesis cell count
Utilization                                 53% at RTL freeze                 CI floorplan check
==========================================  ================================  ====================================

The testbench watches the clock gate cells and the SRAM pins from inside the chip through probes bound to the
kit's clock gate cell and to the macros, whose instance names survive synthesis, so the checks also run on the flat
netlist that the mutant check simulates. Sign-off does not let the main testbench reach inside the design, so the
probes are added only in a second build of the same testbench (``tb/roc_tb_probes.sv``), declared as an extra bench with
every run of the main one. Sign-off counts that build for coverage and mutants, but not at a release. In every run it
checks that both macro clock pins rise with every ``core_clk`` edge, that ``A_MEN`` is high only with exactly one of ``A_WEN``
and ``A_REN``, and ``A_BIST_MEN`` only with ``A_BIST_EN`` and exactly one of ``A_BIST_WEN`` and ``A_BIST_REN``, and that no macro is
selected in the cycle on either side of a change of ``A_BIST_EN``, in the two cycles before a ring core reset clears the
core, while the gates are held open in reset or in the two cycles after they close. It checks that ``div4_clk`` and
``div2_clk`` rise at every fourth and every second ``core_clk`` edge, together with ``pix_sclk`` and ``lnk_clk`` outside test mode,
that the lanes' ``div4_clk`` rises only with ``div4_clk`` outside reset, and that it gives at most three edges after the
frame path releases its clock. Once the chip has been quiet for 256 ``core_clk`` cycles (no marker, initialization,
frame, ring access, table command or reset), every level-1 enable must be 0, no level-2 gate may pass an edge and no
macro may be selected. Between two such idle windows with no reset or cut frame between them, the reads and writes
at each macro must equal what the frames, table commands and MBIST runs sent need: per frame 4,096 reads of each
gain bank, 16,384 of the dead-time table, and 4,096 writes and 1,024 reads of each bank of the frame's buffer, and
per MBIST run 5,120 BIST writes and 5,120 BIST reads of a 1024x64 macro and 1,280 of each at the dead-time macro.
