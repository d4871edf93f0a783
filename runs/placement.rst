===========================================
Runs P1 to P9: Trial Placement at 9.708 ns
===========================================

These runs took the full-size chip through synthesis, floorplan, power grid, global and detailed placement with
``make place`` (eight threads, pinned to CPUs 0 to 7). Slack is the flow's own report at the end of detailed
placement: slow corner, ideal clocks, placement parasitics, 5% derates, 0.3 ns setup uncertainty, scan flops and
clock gates in place. The target for the trial netlist is a worst setup slack of at least -0.49 ns (5% of the
period) in ``func``.

1. Frame read across four rows (P1, P2)
=======================================

The first run on the full RTL missed by 6.74 ns. Every one of the worst paths was the frame-buffer read:

.. code-block:: text

   u_core/u_frame_buf/g_macro[7].u_sram/u_macro/A_DOUT[45]   7.56   7.56 v
   u_core/u_frame_buf/_1326_/Y (sg13g2_nand3_1)               2.01  10.33 v
   u_core/u_frame_buf/_1327_/Y (sg13g2_a221oi_1)              2.29  12.77 ^
   u_core/u_frame_buf/_1331_/Y (sg13g2_nand4_1)               1.90  14.74 v
   u_core/u_frame_buf/spine_data[45]$_DFF_P_/D                      15.31
   slack (VIOLATED)                                                  -6.29

The eight-way AND-OR in front of one spine register drove wires across the four frame-buffer rows, so each gate of
the select took about 2 ns. A scratch global route of P1 also overflowed by 10,675 tracks, mostly where the packer,
pulled by the read data, filled the 80 um spine between the macro columns. P2 held the packer to an east strip by a
placement region and widened the spine to 200 um and the pin channels to 80 um. A scratch global route then
overflowed by 1,503 tracks (Metal3 917, Metal5 325), and slack was unchanged.

Fix (commit 2959432): each pair of facing macros got its own read register in its channel, behind a two-way
select, and the four channel registers meet in the register toward the packer, so the read latency stays three
cycles. The gain table got one register per channel in the same way.

2. Logic paths between units (P3 to P6)
=======================================

With the read registered in the channels (P3, ``STAGE_DEPTH`` 12), the worst paths were logic that crossed units:
the frame buffer's row count into the packer's read request (-3.78 ns), the round-robin grant of a band select into
the lane pointers (-1.73 ns) and the packer's header select into the CRC (-0.55 ns). Commit 70bb2e1 registered
``rows_complete``, split the packer's next request over both outcomes of the current one, registered the band
requests and picked lanes with prefix ORs, and copied the header into the ``div2_clk`` domain. The pre-tree SDC
also gave the SRAM clock pins their planned 0.9 ns lead over the register tree, since the clock tree builds that
lead on a branch of its own. P4 then reached -0.59 ns.

P5 took ``frame_clear`` out of the band-select pop and came out worse (-1.35 ns): the placer moved the bands, and
the path became the pipe's take through the band's load into the lane pointers. P6 gave each band select two winner
slots, so that a lane is popped whenever a slot is free at the start of the cycle and the take no longer reaches the
lanes. The worst paths of P6 (-1.09 ns) were all on weak fanout trees (``sg13g2_buf_1`` chains of 1 to 2 ns)
between units, which placement with ``repair_design`` alone does not size for timing.

3. Setup repair at placement (P7)
=================================

P7 runs ``repair_timing -setup`` after ``repair_design`` and ahead of detailed placement (``flow/place_repair.tcl``).

The repair sized 15 cells, inserted 2 buffers and swapped pins on 8, and left 9 endpoints, all frame-buffer channel
registers (SRAM read data), with the worst at -0.199 ns:

.. code-block:: text

   final |  0 | 15 | 2 | 0 | 8 | +0.0% | -0.199 | 0.0 | -0.8 | 9 | u_core/u_frame_buf/pair_data\[131\]$_DFF_P_/D
   tns max -0.81
   wns max -0.19

The floorplan check then found 8,362 supply pins of the buffers from ``repair_design`` and ``repair_timing`` on no
net. ``global_connect`` at the end of the repair step connects them, and a rerun gave the same slack and utilization
with every supply pin connected.

The placed design meets the trial target. The remaining misses are SRAM reads that the clock tree's measured macro
lead decides; they are judged again after the tree. The floorplan check passes on P7 with a utilization of 54.4%
(809,894 um2 of cells and 3,216,842 um2 of macros over the 2,721.6 um core).

4. Link framing and swap delay (P9)
===================================

P9 placed the RTL of commit 5fcd89d, which adds the quiet time in front of each link header and the
``CONTROL.SWAP_DELAY`` setting. The worst paths are now the packer's next row and word after a read is accepted:

.. code-block:: text

   u_core/u_packer/read_row[2]$_DFFE_PN0P_/D   -0.48
   u_core/u_packer/read_word[4]$_DFFE_PN0P_/D  -0.41
   tns max -4.75
   wns max -0.48

The run is within the trial target by 0.01 ns. The acceptance comes from the writer compare in the frame buffer, so
the packer's row and word counters are the next place to cut if the tree does not recover it. The floorplan and
clock-gating checks pass on P9 (54.4%, 7,868 of 7,920 flops behind a gate).

5. Not checked
==============

No global route was run in the flow for P3 to P7, so their overflow is not known. Hold is not repaired before the
clock tree, and the hold counts are at ideal clocks. The placement of P1 and P2 was run with ``STAGE_DEPTH`` 8, the
later runs with 12.
