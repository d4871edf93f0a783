// ============================================================================
// roc_corr.sv -- dead-time and flat-field correction pipe
// ============================================================================

module roc_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_clear,
  input  logic        test_scan_en,
  input  logic        pipe_hold,

  input  logic        west_valid,
  input  logic [11:0] west_count,
  input  logic [4:0]  west_lane,
  input  logic [8:0]  west_index,
  input  logic        west_buffer,
  output logic        west_take,

  input  logic        south_valid,
  input  logic [11:0] south_count,
  input  logic [4:0]  south_lane,
  input  logic [8:0]  south_index,
  input  logic        south_buffer,
  output logic        south_take,

  output logic        dt_read,
  output logic [7:0]  dt_addr,
  input  logic [31:0] dt_rdata,

  output logic        gain_read,
  output logic [1:0]  gain_bank,
  output logic [9:0]  gain_addr,
  input  logic [63:0] gain_rdata,

  output logic        write_valid,
  output logic        write_buffer,
  output logic [1:0]  write_bank,
  output logic [9:0]  write_addr,
  output logic [3:0]  write_slot,
  output logic [15:0] write_data,

  output logic        busy
);

  // ==========================================================================
  // Carry-save adders
  // ==========================================================================

  // Each returns {carry, sum} of three rows. The widths hold every sum of the
  // pipe, so a dropped carry-out never changes a result.
  function automatic logic [61:0] carry_save31(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [29:0] majority;
    majority     = (a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]);
    carry_save31 = {majority, 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [41:0] carry_save21(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [19:0] majority;
    majority     = (a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]);
    carry_save21 = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // ==========================================================================
  // Band alternation and stage valid chain
  // ==========================================================================

  logic       band_slot;
  logic       stage1_load;
  logic [7:1] stage_valid;

  assign west_take   = !pipe_hold && !frame_clear && !band_slot && west_valid;
  assign south_take  = !pipe_hold && !frame_clear && band_slot && south_valid;
  assign stage1_load = west_take || south_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_slot <= 1'b0;
    end else begin
      band_slot <= !band_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (frame_clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], stage1_load};
    end
  end

  assign busy = |stage_valid;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic [7:1] stage_clk;

  roc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (test_scan_en),
    .gated_clk   (stage_clk[1])
  );

  genvar stage;
  generate
    for (stage = 2; stage <= 7; stage++) begin : g_stage_gate
      roc_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[stage-1]),
        .test_enable (test_scan_en),
        .gated_clk   (stage_clk[stage])
      );
    end
  endgenerate

  // ==========================================================================
  // Stage 1: band winner, table addresses
  // ==========================================================================

  logic [11:0] stage1_count;
  logic [4:0]  stage1_lane;
  logic [8:0]  stage1_index;
  logic        stage1_buffer;

  always_ff @(posedge stage_clk[1]) begin
    if (band_slot) begin
      stage1_count  <= south_count;
      stage1_lane   <= south_lane;
      stage1_index  <= south_index;
      stage1_buffer <= south_buffer;
    end else begin
      stage1_count  <= west_count;
      stage1_lane   <= west_lane;
      stage1_index  <= west_index;
      stage1_buffer <= west_buffer;
    end
  end

  // Gain bank row[1:0], address {row[6:2], lane}
  assign dt_read   = stage_valid[1];
  assign dt_addr   = stage1_count[11:4];
  assign gain_read = stage_valid[1];
  assign gain_bank = stage1_index[3:2];
  assign gain_addr = {stage1_index[8:4], stage1_lane};

  // ==========================================================================
  // Stages 2 and 3: position beside the table reads
  // ==========================================================================

  logic [3:0] stage2_fraction;
  logic [4:0] stage2_lane;
  logic [8:0] stage2_index;
  logic       stage2_buffer;

  always_ff @(posedge stage_clk[2]) begin
    stage2_fraction <= stage1_count[3:0];
    stage2_lane     <= stage1_lane;
    stage2_index    <= stage1_index;
    stage2_buffer   <= stage1_buffer;
  end

  logic [3:0] stage3_fraction;
  logic [4:0] stage3_lane;
  logic [8:0] stage3_index;
  logic       stage3_buffer;

  always_ff @(posedge stage_clk[3]) begin
    stage3_fraction <= stage2_fraction;
    stage3_lane     <= stage2_lane;
    stage3_index    <= stage2_index;
    stage3_buffer   <= stage2_buffer;
  end

  // ==========================================================================
  // Stage 4: dead-time interpolation, gain slot
  // ==========================================================================

  logic [15:0] dt_slope;
  logic [15:0] dt_base;
  logic [20:0] interp_row [0:4];
  logic [20:0] interp_sum1;
  logic [20:0] interp_carry1;
  logic [20:0] interp_sum2;
  logic [20:0] interp_carry2;
  logic [20:0] interp_sum3;
  logic [20:0] interp_carry3;
  logic [16:0] interp_scaled;
  logic [15:0] linear;
  logic [15:0] gain_slot;

  assign dt_slope = dt_rdata[31:16];
  assign dt_base  = dt_rdata[15:0];

  // base is scaled by 16 so that one sum gives base + floor(slope * fraction / 16)
  assign interp_row[0] = {1'b0, dt_base, 4'b0000};
  assign interp_row[1] = stage3_fraction[0] ? {5'b00000, dt_slope} : 21'd0;
  assign interp_row[2] = stage3_fraction[1] ? {4'b0000, dt_slope, 1'b0} : 21'd0;
  assign interp_row[3] = stage3_fraction[2] ? {3'b000, dt_slope, 2'b00} : 21'd0;
  assign interp_row[4] = stage3_fraction[3] ? {2'b00, dt_slope, 3'b000} : 21'd0;

  assign {interp_carry1, interp_sum1} = carry_save21(interp_row[1], interp_row[2], interp_row[3]);
  assign {interp_carry2, interp_sum2} = carry_save21(interp_sum1, interp_carry1, interp_row[4]);
  assign {interp_carry3, interp_sum3} = carry_save21(interp_sum2, interp_carry2, interp_row[0]);
  assign interp_scaled = 17'((interp_sum3 + interp_carry3) >> 4);

  assign linear = interp_scaled[16] ? 16'hFFFF : interp_scaled[15:0];

  always_comb begin
    case (stage3_index[1:0])
      2'd0:    gain_slot = gain_rdata[15:0];
      2'd1:    gain_slot = gain_rdata[31:16];
      2'd2:    gain_slot = gain_rdata[47:32];
      default: gain_slot = gain_rdata[63:48];
    endcase
  end

  logic [15:0] stage4_linear;
  logic        stage4_mask;
  logic [14:0] stage4_gain;
  logic [4:0]  stage4_lane;
  logic [8:0]  stage4_index;
  logic        stage4_buffer;

  always_ff @(posedge stage_clk[4]) begin
    stage4_linear <= linear;
    stage4_mask   <= gain_slot[15];
    stage4_gain   <= gain_slot[14:0];
    stage4_lane   <= stage3_lane;
    stage4_index  <= stage3_index;
    stage4_buffer <= stage3_buffer;
  end

  // ==========================================================================
  // Stage 5: gain partial products reduced to sum and carry
  // ==========================================================================

  // Sixteen rows: fifteen partial products and the rounding constant 0x2000
  logic [30:0] product_row [0:15];
  logic [30:0] level1 [0:10];
  logic [30:0] level2 [0:7];
  logic [30:0] level3 [0:5];
  logic [30:0] level4 [0:3];
  logic [30:0] level5 [0:2];
  logic [30:0] product_sum;
  logic [30:0] product_carry;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 15; bit_index++) begin : g_partial
      assign product_row[bit_index] = stage4_gain[bit_index] ? (31'(stage4_linear) << bit_index) : 31'd0;
    end
  endgenerate

  assign product_row[15] = 31'h0000_2000;

  genvar group;
  generate
    for (group = 0; group < 5; group++) begin : g_level1
      assign {level1[2*group+1], level1[2*group]} = carry_save31(product_row[3*group], product_row[3*group+1], product_row[3*group+2]);
    end
    for (group = 0; group < 3; group++) begin : g_level2
      assign {level2[2*group+1], level2[2*group]} = carry_save31(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    for (group = 0; group < 2; group++) begin : g_level3
      assign {level3[2*group+1], level3[2*group]} = carry_save31(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    for (group = 0; group < 2; group++) begin : g_level4
      assign {level4[2*group+1], level4[2*group]} = carry_save31(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
  endgenerate

  assign level1[10] = product_row[15];
  assign level2[6]  = level1[9];
  assign level2[7]  = level1[10];
  assign level3[4]  = level2[6];
  assign level3[5]  = level2[7];
  assign {level5[1], level5[0]} = carry_save31(level4[0], level4[1], level4[2]);
  assign level5[2]  = level4[3];

  assign {product_carry, product_sum} = carry_save31(level5[0], level5[1], level5[2]);

  logic [30:0] stage5_sum;
  logic [30:0] stage5_carry;
  logic        stage5_mask;
  logic [4:0]  stage5_lane;
  logic [8:0]  stage5_index;
  logic        stage5_buffer;

  always_ff @(posedge stage_clk[5]) begin
    stage5_sum    <= product_sum;
    stage5_carry  <= product_carry;
    stage5_mask   <= stage4_mask;
    stage5_lane   <= stage4_lane;
    stage5_index  <= stage4_index;
    stage5_buffer <= stage4_buffer;
  end

  // ==========================================================================
  // Stage 6: final product add, scale by 2^-14
  // ==========================================================================

  logic [16:0] scaled;

  assign scaled = 17'((stage5_sum + stage5_carry) >> 14);

  logic [16:0] stage6_scaled;
  logic        stage6_mask;
  logic [4:0]  stage6_lane;
  logic [8:0]  stage6_index;
  logic        stage6_buffer;

  always_ff @(posedge stage_clk[6]) begin
    stage6_scaled <= scaled;
    stage6_mask   <= stage5_mask;
    stage6_lane   <= stage5_lane;
    stage6_index  <= stage5_index;
    stage6_buffer <= stage5_buffer;
  end

  // ==========================================================================
  // Stage 7: saturate, flag code, frame write registers
  // ==========================================================================

  logic [15:0] corrected;
  logic [3:0]  slot_select;

  always_comb begin
    if (stage6_mask) begin
      corrected = 16'hFFFF;
    end else if (stage6_scaled[16] || (&stage6_scaled[15:0])) begin
      corrected = 16'hFFFE;
    end else begin
      corrected = stage6_scaled[15:0];
    end
  end

  assign slot_select = 4'b0001 << stage6_index[1:0];

  always_ff @(posedge stage_clk[7]) begin
    write_buffer <= stage6_buffer;
    write_bank   <= stage6_index[3:2];
    write_addr   <= {stage6_index[8:4], stage6_lane};
    write_slot   <= slot_select;
    write_data   <= corrected;
  end

  assign write_valid = stage_valid[7];

endmodule
