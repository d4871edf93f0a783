# ============================================================================
# error_mask.tcl -- release 1.3 metal fix: ERROR_MASK and ID version 2
# ============================================================================

# Edit list of flow/eco_metal.tcl on release 1.2's final database. Line
# numbers refer to the release 1.3 RTL. Groups are those nearest the logic
# that each step joins (doc/spare_groups.rst gives their places).

# ----------------------------------------------------------------------------
# CONTROL[2], ERROR_MASK bit 0: spare_g061 beside the CONTROL flops
# ----------------------------------------------------------------------------

# roc_regs.sv:209 error_mask_q[0] <= ring_wdata[2] on a CONTROL write. The
# flop takes pipe_hold's leaf clock and reset. The mux holds the bit while
# u_regs/_0224_ (not a CONTROL write, also the select of pipe_hold's mux)
# is high.
eco_net     eco_mask0
eco_net     eco_mask0_next
eco_cut     spare_g061_flop_0 CLK
eco_cut     spare_g061_flop_0 RESET_B
eco_cut     spare_g061_flop_0 D
eco_cut     spare_g061_flop_0 SCD
eco_cut     spare_g061_flop_0 SCE
eco_connect spare_g061_flop_0 CLK     clknet_5_28__leaf_u_core/regs_clk
eco_connect spare_g061_flop_0 RESET_B u_core/net8340
eco_connect spare_g061_flop_0 Q       eco_mask0
eco_connect spare_g061_flop_0 D       eco_mask0_next
eco_cut     spare_g061_mux2 A0
eco_cut     spare_g061_mux2 A1
eco_cut     spare_g061_mux2 S
eco_connect spare_g061_mux2 A0 u_core/ring_wdata[2]
eco_connect spare_g061_mux2 A1 eco_mask0
eco_connect spare_g061_mux2 S  u_core/u_regs/_0224_
eco_connect spare_g061_mux2 X  eco_mask0_next

# Scan: the flop joins pipe_hold's chain between pipe_hold and u_regs/_1910_.
# Its scan enable is the SWAP_DELAY flops' branch (u_core/net14033), since
# pipe_hold's branch runs on Metal4 and Metal5, which the fix leaves alone
# where it can.
eco_connect    spare_g061_flop_0 SCE u_core/net14033
eco_connect    spare_g061_flop_0 SCD u_core/pipe_hold
eco_disconnect u_core/u_regs/_1910_ SCD u_core/pipe_hold
eco_connect    u_core/u_regs/_1910_ SCD eco_mask0
eco_chain      spare_g061_flop_0 {u_core/u_regs/pipe_hold$_DFFE_PN0P_}

# ----------------------------------------------------------------------------
# CONTROL[3], ERROR_MASK bit 1: spare_g054 below the CONTROL flops
# ----------------------------------------------------------------------------

# roc_regs.sv:209 error_mask_q[1] <= ring_wdata[3], as bit 0. The flop takes
# the SWAP_DELAY flops' leaf clock and the reset net of swap_delay[1], since
# swap_delay[0]'s reset net has eight loads already.
eco_net     eco_mask1
eco_net     eco_mask1_next
eco_cut     spare_g054_flop_0 CLK
eco_cut     spare_g054_flop_0 RESET_B
eco_cut     spare_g054_flop_0 D
eco_cut     spare_g054_flop_0 SCD
eco_cut     spare_g054_flop_0 SCE
eco_connect spare_g054_flop_0 CLK     clknet_5_31__leaf_u_core/regs_clk
eco_connect spare_g054_flop_0 RESET_B u_core/u_regs/net8342
eco_connect spare_g054_flop_0 Q       eco_mask1
eco_connect spare_g054_flop_0 D       eco_mask1_next
eco_cut     spare_g054_mux2 A0
eco_cut     spare_g054_mux2 A1
eco_cut     spare_g054_mux2 S
eco_connect spare_g054_mux2 A0 u_core/ring_wdata[3]
eco_connect spare_g054_mux2 A1 eco_mask1
eco_connect spare_g054_mux2 S  u_core/u_regs/_0224_
eco_connect spare_g054_mux2 X  eco_mask1_next

# Scan: between swap_delay[0] and ring_rdata[5], on swap_delay[0]'s scan
# enable net
eco_connect    spare_g054_flop_0 SCE u_core/net14033
eco_connect    spare_g054_flop_0 SCD u_core/swap_delay[0]
eco_disconnect {u_core/u_regs/ring_rdata[5]$_DFFE_PN0P_} SCD u_core/swap_delay[0]
eco_connect    {u_core/u_regs/ring_rdata[5]$_DFFE_PN0P_} SCD eco_mask1
eco_chain      spare_g054_flop_0 {u_core/u_regs/swap_delay[0]$_DFFE_PN0P_}

# ----------------------------------------------------------------------------
# CONTROL read-back of ERROR_MASK
# ----------------------------------------------------------------------------

# roc_regs.sv:146 CONTROL reads error_mask_q in bits 3:2. Each bit's
# read-data NAND4 takes one of its active-low terms through an a21oi that
# adds (address is CONTROL) & mask: Y = ~((u_regs/_0223_ & mask) | ~term).
# Bit 2 uses spare_g052, the group nearest u_regs/_1746_ with a free a21oi.
eco_net        eco_read2_term
eco_net        eco_read2
eco_cut        spare_g052_inv_0 A
eco_connect    spare_g052_inv_0 A u_core/u_regs/_0431_
eco_connect    spare_g052_inv_0 Y eco_read2_term
eco_cut        spare_g052_ao21 A1
eco_cut        spare_g052_ao21 A2
eco_cut        spare_g052_ao21 B1
eco_connect    spare_g052_ao21 A1 u_core/u_regs/_0223_
eco_connect    spare_g052_ao21 A2 eco_mask0
eco_connect    spare_g052_ao21 B1 eco_read2_term
eco_connect    spare_g052_ao21 Y  eco_read2
eco_disconnect u_core/u_regs/_1746_ C u_core/u_regs/_0431_
eco_connect    u_core/u_regs/_1746_ C eco_read2

# Bit 3 through u_regs/_1738_, with spare_g054
eco_net        eco_read3_term
eco_net        eco_read3
eco_cut        spare_g054_inv_0 A
eco_connect    spare_g054_inv_0 A u_core/u_regs/_0424_
eco_connect    spare_g054_inv_0 Y eco_read3_term
eco_cut        spare_g054_ao21 A1
eco_cut        spare_g054_ao21 A2
eco_cut        spare_g054_ao21 B1
eco_connect    spare_g054_ao21 A1 u_core/u_regs/_0223_
eco_connect    spare_g054_ao21 A2 eco_mask1
eco_connect    spare_g054_ao21 B1 eco_read3_term
eco_connect    spare_g054_ao21 Y  eco_read3
eco_disconnect u_core/u_regs/_1738_ C u_core/u_regs/_0424_
eco_connect    u_core/u_regs/_1738_ C eco_read3

# ----------------------------------------------------------------------------
# ID 0x524F4302
# ----------------------------------------------------------------------------

# roc_regs.sv:75 and 145: bit 0 of the ID is now 0 and bit 1 is 1. The ID
# select is taken from u_regs/_0175_ (address 0x00), ahead of its buffer,
# whose net runs on Metal4 and Metal5. Bit 0's a221oi output _0454_ is 0
# whenever the select is high, and no other term of it can be selected
# then, so an XOR with the select clears the ID term: C = _0454_ ^ id.
eco_net        eco_id0
eco_cut        spare_g061_xor2 A
eco_cut        spare_g061_xor2 B
eco_disconnect u_core/u_regs/_1770_ C u_core/u_regs/_0454_
eco_connect    spare_g061_xor2 A u_core/u_regs/_0454_
eco_connect    spare_g061_xor2 B u_core/u_regs/_0175_
eco_connect    spare_g061_xor2 X eco_id0
eco_connect    u_core/u_regs/_1770_ C eco_id0

# Bit 1's NAND4 takes the select through a NOR2 that adds it to the term of
# u_regs/_1757_: Y = ~(~term_n | id) = term_n & ~id.
eco_net        eco_id1_term
eco_net        eco_id1
eco_cut        spare_g061_inv_1 A
eco_connect    spare_g061_inv_1 A u_core/u_regs/_0443_
eco_connect    spare_g061_inv_1 Y eco_id1_term
eco_cut        spare_g061_nor2 A
eco_cut        spare_g061_nor2 B
eco_connect    spare_g061_nor2 A eco_id1_term
eco_connect    spare_g061_nor2 B u_core/u_regs/_0175_
eco_connect    spare_g061_nor2 Y eco_id1
eco_disconnect u_core/u_regs/_1759_ C u_core/u_regs/_0443_
eco_connect    u_core/u_regs/_1759_ C eco_id1

# ----------------------------------------------------------------------------
# Hold delay of the mask bits on their way to tim_error
# ----------------------------------------------------------------------------

# tim_error's flop is clocked about 0.7 ns after the CONTROL flops at the
# fast corner (the port balance cells of its div4_clk leaf), so a mask bit
# needs about 0.4 ns of path delay to hold there. Each bit passes a chain
# of spare stages: xor2 and mux2 as buffers (the other input and the
# select stay on the tie), buf_4, and inverter pairs (nand2 with both
# inputs joined, a21oi with A1 and A2 on the tie). marker_lost reaches the
# same flop through three dlygate4sd3 cells for the same reason.
proc eco_stage {inst input_pins output_pin in_net out_net} {
  foreach pin $input_pins {
    eco_cut     $inst $pin
    eco_connect $inst $pin $in_net
  }
  eco_net     $out_net
  eco_connect $inst $output_pin $out_net
}

# Bit 1: spare_g054 beside the flop, spare_g052 below it, and spare_g064
# beside the tim_error flop
eco_stage spare_g054_xor2  {A}    X eco_mask1           eco_mask1_delay_1
eco_stage spare_g054_buf4  {A}    X eco_mask1_delay_1   eco_mask1_delay_2
eco_stage spare_g054_inv_1 {A}    Y eco_mask1_delay_2   eco_mask1_delay_3
eco_stage spare_g054_nand2 {A B}  Y eco_mask1_delay_3   eco_mask1_delay_4
eco_stage spare_g052_xor2  {A}    X eco_mask1_delay_4   eco_mask1_delay_5
eco_stage spare_g052_mux2  {A0}   X eco_mask1_delay_5   eco_mask1_delay_6
eco_stage spare_g052_buf4  {A}    X eco_mask1_delay_6   eco_mask1_delay_7
eco_stage spare_g064_xor2  {A}    X eco_mask1_delay_7   eco_mask1_delay_8
eco_stage spare_g064_buf4  {A}    X eco_mask1_delay_8   eco_mask1_delay_9
eco_stage spare_g064_inv_1 {A}    Y eco_mask1_delay_9   eco_mask1_delay_10
eco_stage spare_g064_ao21  {B1}   Y eco_mask1_delay_10  eco_mask1_delayed

# Bit 0: three stages in spare_g061 beside the flop, whose XOR2 serves the
# ID, then seven in spare_g072, the next group beside the tim_error flop
eco_stage spare_g061_buf4  {A}    X eco_mask0           eco_mask0_delay_1
eco_stage spare_g061_inv_0 {A}    Y eco_mask0_delay_1   eco_mask0_delay_2
eco_stage spare_g061_nand2 {A B}  Y eco_mask0_delay_2   eco_mask0_delay_3
eco_stage spare_g072_xor2  {A}    X eco_mask0_delay_3   eco_mask0_delay_4
eco_stage spare_g072_mux2  {A0}   X eco_mask0_delay_4   eco_mask0_delay_5
eco_stage spare_g072_buf4  {A}    X eco_mask0_delay_5   eco_mask0_delay_6
eco_stage spare_g072_inv_0 {A}    Y eco_mask0_delay_6   eco_mask0_delay_7
eco_stage spare_g072_nand2 {A B}  Y eco_mask0_delay_7   eco_mask0_delay_8
eco_stage spare_g072_inv_1 {A}    Y eco_mask0_delay_8   eco_mask0_delay_9
eco_stage spare_g072_nor2  {A}    Y eco_mask0_delay_9   eco_mask0_delayed

# ----------------------------------------------------------------------------
# tim_error: the mask gates at its last OR, u_timing/_422_
# ----------------------------------------------------------------------------

# roc_timing.sv:290, STAGE_OVERFLOW term: a mux passes stage_overflow while
# the mask bit is 0 and the group's tie otherwise (A1 stays on it).
eco_net        eco_overflow_masked
eco_cut        spare_g064_mux2 A0
eco_cut        spare_g064_mux2 S
eco_disconnect u_core/u_timing/_422_ B u_core/stage_overflow
eco_connect    spare_g064_mux2 A0 u_core/stage_overflow
eco_connect    spare_g064_mux2 S  eco_mask0_delayed
eco_connect    spare_g064_mux2 X  eco_overflow_masked
eco_connect    u_core/u_timing/_422_ B eco_overflow_masked

# roc_timing.sv:290, MARKER_LOST term, after the hold delay cells of
# marker_lost: Y = ~(~marker_lost | mask) = marker_lost & ~mask
eco_net        eco_marker_inverted
eco_net        eco_marker_masked
eco_cut        spare_g064_inv_0 A
eco_disconnect u_core/u_timing/_422_ A u_core/u_timing/net15181
eco_connect    spare_g064_inv_0 A u_core/u_timing/net15181
eco_connect    spare_g064_inv_0 Y eco_marker_inverted
eco_cut        spare_g064_nor2 A
eco_cut        spare_g064_nor2 B
eco_connect    spare_g064_nor2 A eco_marker_inverted
eco_connect    spare_g064_nor2 B eco_mask1_delayed
eco_connect    spare_g064_nor2 Y eco_marker_masked
eco_connect    u_core/u_timing/_422_ A eco_marker_masked
