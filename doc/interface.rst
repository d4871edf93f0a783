============================
Staurolite-ROC Interface
============================

Staurolite-ROC takes the 32 column chains of one pixel chip on its west and south sides, sends corrected frames on a
24-lane link on its east side, and talks to the timing system and to the register ring on its north side. The pixel
and timing pins run on the forwarded shift clock ``pix_sclk``, the link on the forwarded ``lnk_clk``, and the ring on
the asynchronous ``ring_clk``. Everything seen at these pins and in the registers is defined here. The reasons behind
the sizes, the clocking and the resets are given in the Staurolite-ROC Specification.

1. Ports
========

The chip ports are listed below. A budget is the external delay against the reference clock at its pin, and the
minimum external delay is 0 ns on every port. An input must be stable from its budget after the rising edge of its
reference to the next rising edge. An output changes only after the rising edge of its reference and is stable from
(period - budget) after it until the next rising edge.

=================  ===  =====  ==============  ===========  ======  ====================================================
Port               Dir  Width  Reference       Budget (ns)  Side    Function
=================  ===  =====  ==============  ===========  ======  ====================================================
``core_clk``       in   1      (clock)         -            north   core clock, 9.708 ns (103.0 MHz)
``ring_clk``       in   1      (clock)         -            north   ring clock, 100 ns, asynchronous to ``core_clk``
``rst_n``          in   1      asynchronous    -            north   reset, active low
``pix_din``        in   32     ``pix_sclk``    18           west,   chain j on bit j, [15:0] west and [31:16] south.
                                                            south   Scan inputs on [7:0] in test mode
``pix_sclk``       out  1      (clock)         -            west    shift clock of the pixel chip, 38.832 ns
                                                                    (``core_clk`` / 4)
``pix_swap``       out  1      ``pix_sclk``    17           west    counter-swap strobe, one cycle per frame
``lnk_dout``       out  24     ``lnk_clk``     8.7          east    link word, first bit on [23]. Scan outputs on [7:0]
                                                                    in test mode
``lnk_clk``        out  1      (clock)         -            east    link clock, 19.416 ns (``core_clk`` / 2)
``lnk_valid``      out  1      ``lnk_clk``     8.7          east    ``lnk_dout`` holds a word
``tim_marker``     in   1      ``pix_sclk``    16           north   exposure marker
``tim_init_req``   in   1      ``pix_sclk``    16           north   initialize request, a level
``tim_init_ack``   out  1      ``pix_sclk``    16           north   initialize acknowledge
``tim_busy``       out  1      ``pix_sclk``    16           north   no marker can be accepted
``tim_error``      out  1      ``pix_sclk``    16           north   an ``ERROR`` bit is set
``ring_din``       in   1      ``ring_clk``    45           north   ring packets in
``ring_dout``      out  1      ``ring_clk``    45           north   ring packets out
``test_mode``      in   1      static          -            north   0 in operation, 1 selects scan
``test_scan_en``   in   1      static          -            north   0 in operation. Scan shift enable in test mode
=================  ===  =====  ==============  ===========  ======  ====================================================

Every output drives a 5 pF board load. Every ``pix_sclk`` rising edge is also a ``lnk_clk`` rising edge. In a
zero-delay simulation the testbench drives each input a short delay after the rising edge of its reference clock,
and samples ``pix_swap`` and the ``tim_*`` outputs at the falling edge of ``pix_sclk`` and the ``lnk_*`` outputs at
the falling edge of ``lnk_clk``. In test mode every register is clocked from ``core_clk`` (40 ns in scan shift), and
the eight scan chains run from ``pix_din[7:0]`` to ``lnk_dout[7:0]``.

2. Pixel Side
=============

2.1 Chains and Pixel Order
--------------------------

Chain j (0 to 31) is on ``pix_din[j]`` and carries columns 4j to 4j+3. Pixel n (0 to 511) of chain j is row n/4,
column 4j + n mod 4, so each chain shifts row by row and, within a row, column 4j first. Each pixel is a 12-bit count
sent MSB first, so bit b of pixel n is bit 12n + b of the chain (bit 0 of a pixel is its MSB). A frame is
512 x 12 = 6,144 bits on every chain.

2.2 Shift Sequence
------------------

The ROC samples ``pix_din`` at every rising edge of ``pix_sclk``. ``pix_swap`` is launched at a rising edge and is high
for exactly one ``pix_sclk`` cycle. The pixel chip samples ``pix_swap`` at the rising edge of ``pix_sclk``. D rising
edges after the edge at which it sees ``pix_swap`` high (D = ``CONTROL.SWAP_DELAY``, 0 after reset) it drives bit 0
on every chain, moves on by one bit after each later rising edge, 6,144 bits in all, and then drives 0 until its next
swap.

The sequence of one frame is listed below, with the rising edges of ``pix_sclk`` at its pin numbered from the edge E0
at which the ROC samples an accepted marker (Section 4.1). A cycle runs from one rising edge to the next.

==================  ================================================================================================
Edge or cycle       Event
==================  ================================================================================================
E0                  ``tim_marker`` sampled 1 after a 0 at E-1. Accepted when ``tim_busy`` is low in cycle E0 to E1
cycle E1 to E2      ``pix_swap`` high. ``tim_busy`` high from E1
E2                  the pixel chip sees ``pix_swap``. It drives bit 0 in cycle E2 + D to E3 + D
E3 + D + i          the ROC captures bit i of every chain, i = 0 to 6,143
E6146 + D           last bit captured (LSB of pixel 511)
from E6147 + D      ``tim_busy`` low, unless another busy condition holds (Section 4.2)
E6147 + D           earliest edge at which the next marker can be sampled and accepted
==================  ================================================================================================

D is ``CONTROL.SWAP_DELAY`` (Section 6.2), the number of extra cycles that the pixel chip takes before its first bit,
0 after reset. It is set once from the pixel chip's data, since a wrong value shifts every count by whole bits while
the CRC stays valid. In the rest of this document edge numbers are given for D = 0. The shortest marker spacing is
6,147 + D ``pix_sclk`` cycles (24,588 ``core_clk`` cycles at D = 0). A timing system that raises the marker only after
it has seen ``tim_busy`` low gets one or two cycles more.

3. Link
=======

3.1 Word Stream
---------------

Each frame is sent as 10,925 words of 24 bits. The stream is the frame number, then the 16,384 pixels in row-major
order (row 0 column 0 first, then row 0 column 1), 16 bits each, MSB first, packed MSB first into the words, then the
CRC-32. The bits are 24 + 262,144 + 32 = 262,200, which is 10,925 words exactly. The CRC follows the last pixel bit
directly and is not word-aligned. The words are listed below.

=============  ==================================================================================================
Word           Content
=============  ==================================================================================================
0              frame number [23:0]
1              bits [23:8] pixel (0, 0), bits [7:0] pixel (0, 1) [15:8]
2              bits [23:16] pixel (0, 1) [7:0], bits [15:0] pixel (0, 2)
...            three words for every two pixels, continuing row-major
10,923         bits [23:8] pixel (127, 127), bits [7:0] CRC [31:24]
10,924         CRC [23:0]
=============  ==================================================================================================

Bit 23 of a word is on ``lnk_dout[23]`` and is the first bit of the word in stream order. A pixel value is 0x0000 to
0xFFFE for a corrected count, and 0xFFFF for a masked pixel.

3.2 CRC
-------

The CRC-32 is computed over the 262,168 header and pixel bits in transmit order. The header and pixels are exactly
32,771 bytes, so the CRC is CRC-32/BZIP2 over those bytes. Its parameters are listed below.

=====================  =======================================
Parameter              Value
=====================  =======================================
Polynomial             0x04C11DB7
Initial value          0xFFFFFFFF
Input and output       not reflected, bits fed MSB first
Final XOR              0xFFFFFFFF
Transmission           MSB first, after the last pixel bit
Check value            0xFC891918 over ASCII "123456789"
=====================  =======================================

Two example frames follow, both with frame number 1. For a frame of zero pixels the CRC is 0xC962E300. For the ramp
frame, pixel (r, c) = (128r + c) mod 4096, the words begin 0x000001, 0x000000, 0x010002, 0x000300 and end 0xFD0FFE,
0x0FFF6D, 0x311736, and the CRC is 0x6D311736. The ramp frame is what identity tables (Section 7.3) produce from raw
counts (128r + c) mod 4096. ``model/roc_model.py`` computes the stream of any frame.

3.3 Link Timing
---------------

``lnk_dout`` and ``lnk_valid`` change after a rising edge of ``lnk_clk``, and the receiver samples them at the next
rising edge. One word is sent in each ``lnk_clk`` cycle in which ``lnk_valid`` is high, and ``lnk_dout`` is 0 while
``lnk_valid`` is low. The words of a frame leave in order with gaps while the packer waits for a row to complete.

A frame's header leaves only after ``lnk_valid`` has been low for at least 64 consecutive ``lnk_clk`` cycles, counted
from the last word before it, or from the end of ``rst_n``, of a ring core reset or of an initialization if that came
later. The header also waits for the first word of row 0, which follows it directly. Inside a frame ``lnk_valid`` is
never low for 64 cycles in normal operation, because a row completes every 96 ``lnk_clk`` cycles and takes about 86
of them to send. A gap of 64 or more quiet cycles therefore marks every frame boundary, and a receiver finds each
header by the gap in front of it, also after a frame that an initialization or a core reset cut short. A complete
frame is 10,925 words. ``CONTROL.PIPE_HOLD`` can stretch a gap inside a frame beyond 64 cycles, so framing is not
kept while the pipe is held.

The last word of a frame leaves about 24,810, and at most 25,600, ``core_clk`` cycles after its marker edge at any
marker spacing while the pipe is not held (Staurolite-ROC Specification, Section 9.5). At full load it leaves before
the next marker.

4. Timing Port
==============

The timing port follows the busy, error and initialize conventions of the Serial Command Link Description (D-Zero Run
II Trigger DAQ System): the status signals returned by a section in "Information Transported from the Geographic
Section to the Hub-End", the initialization handshake in its Level 1 Framework list, item 6, and the steps in
"Sequence of Steps in the Initialization Process". A section that finds an error raises its error signal, the timing
system answers with an initialize request, the acknowledge rises when the request is received and falls when the
initialization is complete, the error drops during the initialization, and the count is held at zero while the
request is high. ``tim_init_ack`` is high for 16 ``pix_sclk`` cycles when nothing waits, not one turn, so the timing
system watches it at every ``pix_sclk`` edge.

All timing pins are sampled and launched at rising edges of ``pix_sclk``.

4.1 Marker and Swap
-------------------

The ROC samples ``tim_marker`` at every rising edge of ``pix_sclk``. A marker is a 1 sampled at edge E0 after a 0
sampled at the edge before. After a reset the ROC needs one 0 sample before it can see a marker, so a marker held
high through a reset is not a marker.

A marker sampled at E0 is accepted when ``tim_busy`` is low in the cycle from E0 to E1 and no initialize request is
sampled high at E0. Then the frame counter increments (24 bits, wrapping to 0), its new value is the number of this
frame, ``pix_swap`` is high in the cycle from E1 to E2 and the shift of Section 2.2 follows. The first frame after a
reset or an initialization has number 1. Frame f is written to buffer f mod 2.

A marker sampled while ``tim_busy`` is high is lost and sets ``ERROR.MARKER_LOST``. The exception is a marker sampled
while the initialize condition of Section 4.2 holds, alone or with other conditions, which is ignored without error.

4.2 Busy
--------

``tim_busy`` is a register on the ``pix_sclk`` phase. It is high while any of the conditions below holds, and falls one
``pix_sclk`` cycle after the last of them ends.

=======================================  =====================================================================
Condition                                Extent
=======================================  =====================================================================
Shift                                    from E1 after an accepted marker to the capture of the last bit at
                                         E6146
Initialize request                       from the cycle after ``tim_init_req`` is sampled high until it is
                                         sampled low and the initialization has ended
MBIST                                    from the start of a run until ``MBIST_RESULT.DONE`` is set
Reset                                    while ``rst_n`` is low or the core is in a ring core reset (reset
                                         value 1)
=======================================  =====================================================================

4.3 Error
---------

``tim_error`` is the OR of the ``ERROR`` bits whose ``CONTROL.ERROR_MASK`` bit is 0, registered on the ``pix_sclk``
phase: ``ERROR_MASK`` bit 0 (``CONTROL`` bit 2) keeps ``ERROR.STAGE_OVERFLOW`` off ``tim_error``, and ``ERROR_MASK``
bit 1 (``CONTROL`` bit 3) keeps ``ERROR.MARKER_LOST`` off it. ``tim_error`` rises within two ``pix_sclk`` cycles of
the event that sets an unmasked bit, or of the ring write that clears the mask bit of a set bit. It falls within two
``pix_sclk`` cycles of the ring write or the initialization that clears the last unmasked bit, or of the ring write
that masks it. ``ERROR.STAGE_OVERFLOW`` is set when a pixel finds its lane's staging full. That pixel is lost, and the
lane takes no further pixel until the next initialization, so that no later pixel takes its place. Those later pixels
are lost without a new event. The rows of that frame never all complete and its link output can stop part-way. Such a frame is
ended only by an initialize request, which is the expected answer of the timing system to ``tim_error``. No later
frame is sent before that initialization. ``ERROR.MARKER_LOST`` does
not disturb the running frame.

The mask acts on ``tim_error`` alone: ``ERROR`` and ``OVERFLOW_LANES`` record every event whatever the mask, and a
write of 1 to ``ERROR`` and an initialization clear them as when unmasked. A module whose controller polls ``ERROR``
can so keep a known error class from starting an initialization. The cases are listed below.

================================================  =================================================================
Case                                              Outcome
================================================  =================================================================
Event, bit unmasked                               The ``ERROR`` bit is set and ``tim_error`` rises within two
                                                  ``pix_sclk`` cycles.
Event, bit masked                                 The ``ERROR`` bit is set (and, for ``STAGE_OVERFLOW``, the
                                                  lane's ``OVERFLOW_LANES`` bit). ``tim_error`` stays low unless
                                                  another unmasked bit is set.
Mask bit set while its ``ERROR`` bit is set       ``tim_error`` falls within two ``pix_sclk`` cycles of the write,
                                                  unless another unmasked bit is set. The ``ERROR`` bit stays set.
Mask bit cleared while its ``ERROR`` bit is set   ``tim_error`` rises within two ``pix_sclk`` cycles of the write.
Mask write and a new event in one cycle           The event sets its ``ERROR`` bit. ``tim_error`` then follows the
                                                  written mask: high within two ``pix_sclk`` cycles if that bit is
                                                  written unmasked, low if it is written masked.
Write of 1 to ``ERROR`` while the bit is masked   The bit and, for ``STAGE_OVERFLOW``, ``OVERFLOW_LANES`` are
                                                  cleared as when unmasked. ``tim_error`` is unchanged (low, unless
                                                  another unmasked bit is set).
Write of 1 to ``ERROR`` and a new event at once   The bit stays set (Section 10).
Initialization with a mask bit set                ``ERROR``, ``OVERFLOW_LANES`` and the frame counter are cleared
                                                  and ``tim_error`` is low after the clear. ``CONTROL``, and with
                                                  it ``ERROR_MASK``, keeps its value.
``rst_n`` or a ring core reset                    ``ERROR``, ``CONTROL`` and ``ERROR_MASK`` are cleared, so every
                                                  bit is unmasked again.
================================================  =================================================================

4.4 Initialize Request and Acknowledge
--------------------------------------

``tim_init_req`` is a level, sampled at every rising edge of ``pix_sclk``. An initialization starts when the request
is sampled high at edge I0 after a low sample, or high at the first sample after a reset. The sequence is listed below.

=============================  ====================================================================================
Edge or cycle                  Event
=============================  ====================================================================================
I0                             ``tim_init_req`` sampled high
from I1                        ``tim_init_ack`` high, ``tim_busy`` high, frame counter 0. No further link word of
                               any frame not yet completely sent, and ``lnk_valid`` stays low until the header of
                               frame 1
clear start C                  I1 when no shift and no MBIST run is in progress. Otherwise the edge after the last
                               bit of the shift is captured (E6147), or the edge after the MBIST run ends
C to C + 16                    the frame path is held clear for 16 cycles. ``ERROR`` and ``OVERFLOW_LANES`` are
                               cleared, and ``tim_error`` falls
C + 16                         ``tim_init_ack`` low (it has been high for at least 16 cycles)
L                              ``tim_init_req`` sampled low, at or after C + 16 in normal use
L + 1                          ``tim_busy`` low. The next accepted marker starts frame 1
=============================  ====================================================================================

The timing system holds ``tim_init_req`` high until it has seen ``tim_init_ack`` rise and then fall. While the request
is high the frame counter stays 0 and markers are ignored without error. If the request is sampled low before C + 16,
the initialization still runs to its end and ``tim_busy`` falls one cycle after C + 16. A request that stays high
after the acknowledge has fallen starts nothing new. A frame whose shift was running at I0 is discarded: the shift
runs to its end so that the receivers stay aligned with the pixel chip, and the frame is not sent, nor is its CRC.

5. Register Ring
================

5.1 Packet Format
-----------------

The host and the ring nodes exchange packets of 53 bits. The fields are listed below in transmit order, each sent MSB
first. The line idles at 0.

==========  ======  ================================================================================
Field       Bits    Meaning
==========  ======  ================================================================================
start       1       always 1
hop         8       number of nodes still to pass before the target
op          2       00 none, 01 read, 10 write, 11 reserved
addr        8       register address
data        32      write data, or read data on return
status      2       00 not taken, 01 OK, 10 ERROR. The host sends 00
==========  ======  ================================================================================

5.2 Node Behaviour
------------------

Each ROC is one node, and the host reaches node k of the chain with hop = k. A node stores the whole packet and then
acts on it:

- With hop = 0, status = 00 and op 01 or 10, it executes the access, sets the status and, for a read, replaces the
  data field by the read data (0 on ERROR). A write packet returns with its data unchanged. Op 11 is answered with
  ERROR and its data unchanged.
- With hop not 0, it decrements hop and changes nothing else.
- With op 00, or a status other than 00, it forwards the packet unchanged apart from a nonzero hop being decremented.

The node launches the start bit of the outgoing packet between 1 and 64 ``ring_clk`` cycles after the edge that
sampled the last bit of the incoming packet. Address 0xFF is ``RING_CTRL`` in the node itself. Every other address is
a core register, reached by a four-phase handshake between the ring clock and ``core_clk``, and the node completes all
four phases before it sends the packet on. Only one packet may be in the ring at a time, so the host sends a packet
only after the previous one has returned. A packet that arrives while the node still holds one gives an undefined
result.

``ring_din`` is sampled at rising edges of ``ring_clk`` and ``ring_dout`` is launched at rising edges. The host keeps
``ring_din`` low while ``rst_n`` is low and for the first three ``ring_clk`` cycles after ``rst_n`` rises.

5.3 Error Status
----------------

An access gets the ERROR status in the cases listed below. On ERROR a write has no effect and a read returns 0.

==================================================================  ========================================
Case                                                                Access
==================================================================  ========================================
core register while the core is in a ring core reset (Section 9)    read or write of any address but 0xFF
unmapped address                                                    read or write
read-only register                                                  write
op 11                                                               any
``TABLE_CMD`` while ``TABLE_BUSY`` or ``MBIST_RUN`` is set          write
``TABLE_ADDR``, ``TABLE_DATA_LO`` or ``TABLE_DATA_HI`` while        write
``TABLE_BUSY`` is set
``MBIST_CTRL`` while ``MBIST_RUN`` is set                           write
``MBIST_CTRL`` with ``START`` = 1 while ``tim_busy`` is high, a     write
marker or initialize request has been sampled and not yet answered
by ``tim_busy``, ``STATUS.LINK_VALID`` is set, or ``TABLE_BUSY``
is set
==================================================================  ========================================

6. Registers
============

6.1 Register Map
----------------

The registers are 32 bits wide and are listed below. Bits not named in a field table read 0 and ignore writes.
Registers other than ``RING_CTRL`` are in ``roc_regs`` on ``core_clk``.

=======  ==================  ======  ==============  ===================================================
Addr     Name                Access  Reset           Function
=======  ==================  ======  ==============  ===================================================
0x00     ``ID``              RO      0x524F4302      identification ("ROC", version 2)
0x01     ``CONTROL``         RW      0x00000000      pipe hold, error mask, swap delay
0x02     ``STATUS``          RO      see below       busy, initialization, table, MBIST and link state
0x03     ``ERROR``           W1C     0x00000000      sticky error flags
0x04     ``FRAME_COUNT``     RO      0x00000000      frame counter
0x05     ``OVERFLOW_LANES``  RO      0x00000000      lanes whose staging overflowed
0x08     ``TABLE_ADDR``      RW      0x00000000      table select and entry index
0x09     ``TABLE_DATA_LO``   RW      0x00000000      entry data [31:0]
0x0A     ``TABLE_DATA_HI``   RW      0x00000000      entry data [63:32], gain table only
0x0B     ``TABLE_CMD``       WO      -               table command, reads 0
0x10     ``MBIST_CTRL``      RW      0x00000000      MBIST start and fault injection
0x11     ``MBIST_RESULT``    RO      0x00000000      MBIST outcome
0xFF     ``RING_CTRL``       RW      0x00000000      core reset, held in the ring node
=======  ==================  ======  ==============  ===================================================

Every other address is unmapped. ``rst_n`` and a ring core reset set every core register to its reset value.
``RING_CTRL`` is cleared by ``rst_n`` alone. An initialization clears ``ERROR``, ``OVERFLOW_LANES`` and
``FRAME_COUNT`` and keeps every other register.

6.2 Fields
----------

The fields of ``CONTROL`` are listed below.

=====  ==============  =====  ============================================================================
Bit    Field           Reset  Function
=====  ==============  =====  ============================================================================
0      ``PIPE_HOLD``   0      1 stops the pipe from taking pixels from either band. Staging then fills and
                              overflows after about ``STAGE_DEPTH`` x 48 ``core_clk`` cycles of readout.
                              Each lane keeps ``STAGE_DEPTH`` pixels in staging, and each band select one
                              more of each of up to two lanes. A lane's next pixel is dropped
3:2    ``ERROR_MASK``  0      bit 2 keeps ``ERROR.STAGE_OVERFLOW`` and bit 3 keeps ``ERROR.MARKER_LOST`` off
                              ``tim_error`` (Section 4.3). ``ERROR`` and ``OVERFLOW_LANES`` record events as
                              when unmasked. Kept by an initialization
5:4    ``SWAP_DELAY``  0      extra ``pix_sclk`` cycles D (0 to 3) that the pixel chip takes from seeing
                              ``pix_swap`` to driving bit 0. The capture of a frame starts D cycles later
                              (Section 2.2). Taken at each accepted marker
=====  ==============  =====  ============================================================================

The fields of ``STATUS`` are listed below. Each bit shows the state at the time of the read.

=====  ================  ====================================================================================
Bit    Field             Meaning
=====  ================  ====================================================================================
0      ``BUSY``          ``tim_busy``
1      ``INIT``          ``tim_init_ack``: an initialization is pending or in progress
2      ``TABLE_BUSY``    a table command is in progress
3      ``MBIST_RUN``     an MBIST run is in progress (same as ``MBIST_RESULT.RUN``)
4      ``LINK_VALID``    a frame is on the link, from its header to its last word, gaps included
5      ``CORE_READY``    always 1 (a read while the core is in reset gets ERROR instead)
=====  ================  ====================================================================================

The fields of ``ERROR`` are listed below. A bit is set by its event, cleared by a write of 1 to it and by an
initialization, whatever ``CONTROL.ERROR_MASK`` holds. When a write of 1 and a new event meet in one cycle, the bit
stays set. ``ERROR_MASK`` decides only which bits reach ``tim_error`` (Section 4.3).

=====  ===================  ======================================================================================
Bit    Field                Set by
=====  ===================  ======================================================================================
0      ``STAGE_OVERFLOW``   a pixel that finds its lane's staging full, the first that the lane loses (Section
                            4.3). Clearing it also clears ``OVERFLOW_LANES``
1      ``MARKER_LOST``      a marker sampled while ``tim_busy`` is high (Section 4.1)
=====  ===================  ======================================================================================

``FRAME_COUNT`` [23:0] holds the number of the latest accepted frame, 0 after a reset or an initialization.
``OVERFLOW_LANES`` bit j is set with ``STAGE_OVERFLOW`` by a pixel of lane j (chain j), and is cleared with ``ERROR.STAGE_OVERFLOW``.

The fields of ``TABLE_ADDR`` and ``TABLE_CMD`` are listed below.

============  =====  ==========  ====================================================================================
Register      Bits   Field       Function
============  =====  ==========  ====================================================================================
TABLE_ADDR    12     ``TABLE``   0 gain table, 1 dead-time table
TABLE_ADDR    11:0   ``INDEX``   gain word 0 to 4,095, or dead-time entry 0 to 255 (bits 11:8 ignored)
TABLE_CMD     1:0    ``CMD``     0 none, 1 WRITE, 2 READ, 3 FILL (Section 7.4)
============  =====  ==========  ====================================================================================

The fields of ``MBIST_CTRL`` and ``MBIST_RESULT`` are listed below. Macro m is 0 to 3 for gain banks 0 to 3, 4 to 11
for frame buffer macros (4 + 4 x buffer + bank) and 12 for the dead-time table.

==============  ======  ===========  ==========================================================================
Register        Bits    Field        Function
==============  ======  ===========  ==========================================================================
MBIST_CTRL      0       ``START``    write 1 to start a run, reads 0
MBIST_CTRL      28:16   ``INJECT``   bit 16 + m inverts ``A_DOUT[0]`` of macro m at the compare
MBIST_RESULT    12:0    ``FAIL``     bit m set when macro m had a mismatch in the last run. During a run
                                     ``FAIL`` shows the mismatches found so far
MBIST_RESULT    16      ``DONE``     set at the end of a run, cleared at the start of the next
MBIST_RESULT    17      ``RUN``      a run is in progress
==============  ======  ===========  ==========================================================================

The field of ``RING_CTRL`` is listed below. ``RING_CTRL`` answers OK at every time, core reset included.

=====  ================  =====  =============================================================================
Bit    Field             Reset  Function
=====  ================  =====  =============================================================================
0      ``CORE_RESET``    0      1 holds the core in reset (Section 9.2). Cleared only by a write of 0 or rst_n
=====  ================  =====  =============================================================================

7. Tables and Correction
========================

7.1 Gain Table
--------------

The gain table has 4,096 words of 64 bits, one word for four pixels of a row. Pixel (r, c) is in word w = 32r + c/4,
slot c mod 4, bits [16(c mod 4) +: 16]. A slot is {mask, gain[14:0]}: bit 15 is the mask and bits 14:0 are the gain,
unsigned with 14 fraction bits (0x4000 is 1.0, 0x7FFF is just under 2.0). Word w is in bank w[6:5] (= r[1:0]) at
address {w[11:7], w[4:0]}. ``TABLE_DATA_HI`` holds slots 2 and 3, ``TABLE_DATA_LO`` slots 0 and 1.

7.2 Dead-time Table
-------------------

The dead-time table has 256 entries of 32 bits. Entry k is {slope[15:0], base[15:0]} and covers raw counts 16k to
16k + 15. Its data is in ``TABLE_DATA_LO``.

7.3 Correction
--------------

Each pixel with raw count raw (12 bits) in row r, column c is corrected as below, with {slope, base} the dead-time
entry raw[11:4] and {mask, gain} the pixel's gain slot.

::

    lin = min(base + ((slope * raw[3:0]) >> 4), 0xFFFF)
    out = 0xFFFF                                          if mask = 1
    out = min((lin * gain + 0x2000) >> 14, 0xFFFE)        otherwise

The identity dead-time table has entry k = {16, 16k}, which gives lin = raw. The unity gain is 0x4000, which gives
out = lin, with 0xFFFF saturated to 0xFFFE. With both, out = raw. The file ``tests/cases/corr_cases.hex`` lists
corner cases of this arithmetic.

7.4 Table Commands
------------------

The host reaches a table through ``TABLE_ADDR``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI`` and a write to ``TABLE_CMD``.
The commands are listed below. ``STATUS.TABLE_BUSY`` is high from the command until it completes.

=========  ==========================================================================================  ================
Command    Action                                                                                      Completes
=========  ==========================================================================================  ================
WRITE      writes the entry at ``INDEX`` of the selected table: the 64-bit word {``TABLE_DATA_HI``,    within 64 cycles
           ``TABLE_DATA_LO``} for the gain table, ``TABLE_DATA_LO`` for the dead-time table
READ       reads the entry into ``TABLE_DATA_LO`` and, for the gain table, ``TABLE_DATA_HI``. A        within 64 cycles
           dead-time read leaves ``TABLE_DATA_HI`` unchanged
FILL       writes the same data to every entry of the selected table: 4,096 gain words (four banks at  see below
           one address per cycle) or 256 dead-time entries. ``INDEX`` is not used
=========  ==========================================================================================  ================

A gain fill takes about 1,030 ``core_clk`` cycles and a dead-time fill about 260 when the pipe is idle. During
readout only 16 of every 48 cycles are free, and they take about 3,100 and 800 cycles.

Table commands use only cycles in which the pipe reads nothing from that table, so they never stall the pipe, and
READ and WRITE complete within 64 cycles even during readout. A packet cannot reach the node within 64 ``core_clk``
cycles of the previous one, so a read of ``TABLE_DATA_LO`` in the packet after a READ always finds the data.

After ``rst_n`` and after MBIST the tables must be loaded again before frames are taken. A ring core reset and an
initialization keep them.

8. MBIST
========

MBIST tests every macro through its BIST port with March C- over 1,024 addresses: up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0), up (r0). A write puts the same bit on every data bit with every ``A_BIST_BM`` bit set,
and the collars of the 256-word macro ignore addresses 256 and above. The controller holds ``A_MEN`` and
``A_BIST_MEN`` low for one cycle before and after every change of ``A_BIST_EN``.

A write of 1 to ``MBIST_CTRL.START`` starts a run when none of the refusal cases of Section 5.3 holds. The start
clears ``FAIL`` and ``DONE`` and sets ``RUN``, and ``tim_busy`` is high for the whole run. A run takes about 10,300
``core_clk`` cycles. At its end ``RUN`` falls, ``DONE`` is set and ``FAIL`` holds one bit for each macro in which a
read differed from the expected value. ``INJECT`` bit 16 + m inverts bit 0 of macro m's read data before the compare
only, so a run with it set reports ``FAIL`` bit m and leaves the functional read path alone. After a run every table
and frame word holds 0, so the tables must be loaded again. The result is kept through an initialization and cleared
by ``rst_n`` and by a ring core reset.

9. Resets at the Ports
======================

The scope and minimum length of each reset and the state of every port while its logic is in reset are given in the
Staurolite-ROC Specification, Sections 4.1 and 4.5. This section gives what the pins show when each reset ends.

9.1 rst_n
---------

``rst_n`` must be low for at least 200 ns. After it rises, ``pix_sclk`` and ``lnk_clk`` start within 8 ``core_clk``
cycles, and ``tim_busy`` is low by the fourth ``pix_sclk`` rising edge. The pixel chip must be reset with
``rst_n``, because ``pix_sclk`` stops while ``rst_n`` is low. The first ring packet, whose start bit is
sampled at the fourth ``ring_clk`` rising edge after ``rst_n`` rises or later, is answered normally. The tables hold
undefined data and must be loaded.

9.2 Ring Core Reset
-------------------

A write of 1 to ``RING_CTRL.CORE_RESET`` puts the core in reset within a few ``core_clk`` cycles of its execution at
the node, and the packet returns with OK. Until a later packet writes 0, every access to a core register gets ERROR.
When the packet that writes 0 has returned to the host, the core is out of reset, ``tim_busy`` is low unless
``tim_init_req`` is high, and the next packet is answered normally. Core registers, ``FRAME_COUNT`` and the MBIST
result are at their reset values, and both tables are kept.

The pixel chip is not reset. A frame whose shift was running is lost, and the pixel chip completes that shift of
6,144 bits. The timing system must not send the next marker earlier than 6,147 ``pix_sclk`` cycles after the marker
of the lost frame. The ROC does not enforce this, since ``tim_busy`` falls as soon as the core is out of reset.

9.3 Initialize Request
----------------------

The initialization ends with the fall of ``tim_init_ack`` and the frame path is clear from that edge on (Section 4.4).
The first accepted marker after ``tim_busy`` falls starts frame 1 in buffer 1.

10. Concurrent Requests
=======================

Wherever two requests can meet on one address or resource, the outcome is listed below, or the order is stated to be
free.

================================================  =================================================================
Requests                                          Outcome
================================================  =================================================================
Host and pipe at the dead-time table              The pipe has priority. The host access waits for a cycle in which
                                                  the pipe reads nothing and completes within 64 cycles. Which pixel
                                                  of a running frame first uses a written entry is free.
Host and pipe at the gain table                   As at the dead-time table. The four banks count as one table.
Fill and pipe at either table                     The fill uses only cycles in which the pipe reads nothing. Each
                                                  pixel of a frame corrected during a fill uses either the old or
                                                  the new entry, in free order.
Table command while a table command or MBIST      ERROR, no effect. The running command is not disturbed.
runs
Write to a table window register during a         ERROR, no effect, so the running command's data stays stable.
table command
Frame buffer reader and writer                    Always in different macros in normal operation (the reader is one
                                                  row behind, bank = r[1:0]). If both ever address one macro in one
                                                  cycle, the write goes first and the read is issued again in the
                                                  next cycle. No data is lost and the link order is unchanged.
Frame f + 2 and frame f in one buffer             The pixels of frame f + 2 wait in staging until the last word of
                                                  frame f has been read from the buffer. They are never written
                                                  into frame f or counted toward its rows. If frame f never
                                                  completes, staging overflows (Section 4.3).
Next frame's header and the running frame         The header of frame N+1 follows the last word of frame N.
Marker while ``tim_busy`` is high                 The marker is lost and ``ERROR.MARKER_LOST`` is set. The running
                                                  frame, the frame counter and ``pix_swap`` are unchanged.
Marker and initialize request at one edge         The request wins. The marker is ignored without error.
Marker during an initialization                   Ignored without error while the request is high or the
                                                  initialization is pending or in progress. The counter stays 0.
                                                  A marker sampled at L, or at C + 16 after an early drop, is lost
                                                  and sets ``MARKER_LOST``.
Initialize request during a shift                 ``tim_init_ack`` rises at once, the clear waits for the last bit
                                                  of the shift, and the frame is discarded (Section 4.4).
Initialize request during the link tail of a      The clear starts at once and the frame is cut short. The next
frame                                             frame on the link is frame 1.
Initialize request during MBIST                   ``tim_init_ack`` rises at once and the clear waits for the end of
                                                  the run. The run completes and its result is kept.
MBIST start during readout                        ERROR, no effect, while ``tim_busy`` is high, a frame is on the
                                                  link or a table command runs. The frame is not disturbed.
MBIST start and a marker in one ``pix_sclk``      The marker is accepted and the start gets ERROR.
cycle
MBIST start and an initialize request in one      The request is answered and the start gets ERROR.
``pix_sclk`` cycle
Ring access to a core register in reset           ERROR, write ignored, read data 0. ``RING_CTRL`` is always
                                                  served.
Ring core reset during a frame                    The frame is lost and the link stops at once (``lnk_valid`` low).
                                                  Every macro is deselected for two cycles before the clear and
                                                  until one cycle after its release, so both tables survive. See
                                                  Section 9.2 for the next marker.
Ring core reset during a table command            The command stops. A fill leaves a mix of old and new entries.
Ring core reset during MBIST                      The run stops and its result is cleared. The tables hold test data
                                                  and must be loaded again.
Ring core reset during an initialization          The initialization is abandoned (``tim_init_ack`` low). A request
                                                  still high at the release starts a new one.
``rst_n`` at any time                             Everything stops and every register is cleared. The tables are
                                                  undefined and must be loaded again.
``ERROR`` write of 1 and a new event at once      The bit stays set.
``CONTROL.ERROR_MASK`` write and a new event at   The event sets its ``ERROR`` bit, and ``tim_error`` follows the
once                                              written mask (Section 4.3).
Two packets in the ring                           Not allowed (Section 5.2).
================================================  =================================================================
