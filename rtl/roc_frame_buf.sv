// ============================================================================
// roc_frame_buf.sv -- two-frame buffer of eight macros
// ============================================================================

module roc_frame_buf (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        mbist_clk,
  input  logic        rst_n,
  input  logic        frame_clear,
  input  logic        test_scan_en,
  input  logic        macro_hold,

  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [1:0]  write_bank,
  input  logic [9:0]  write_addr,
  input  logic [3:0]  write_slot,
  input  logic [15:0] write_data,

  input  logic        read_buffer,
  input  logic        read_req,
  input  logic [6:0]  read_row,
  input  logic [4:0]  read_word,
  output logic        read_accept,
  output logic        read_valid,
  output logic [63:0] read_data,

  output logic [7:0]  rows_complete,
  input  logic        frame_release,
  output logic [1:0]  buffer_generation,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic [7:0]  bist_inject,
  output logic [7:0]  bist_fail,

  output logic        busy
);

  // ==========================================================================
  // Macro decode, macro m = 4 * buffer + bank
  // ==========================================================================

  logic [7:0]  write_hit;
  logic [7:0]  read_hit;
  logic [7:0]  read_issue;
  logic        collision;
  logic [9:0]  read_addr;
  logic [63:0] write_din;
  logic [63:0] write_mask;

  assign write_hit  = write_valid ? (8'b0000_0001 << {write_buffer, write_bank}) : 8'd0;
  assign read_hit   = read_req ? (8'b0000_0001 << {read_buffer, read_row[1:0]}) : 8'd0;
  assign read_addr  = {read_row[6:2], read_word};

  // The writer has priority. A read that meets it in one macro is refused,
  // and the packer issues it again in the next cycle.
  assign collision   = |(write_hit & read_hit);
  assign read_accept = read_req && !collision;
  assign read_issue  = read_hit & ~write_hit;

  assign write_din  = {4{write_data}};
  assign write_mask = {{16{write_slot[3]}}, {16{write_slot[2]}}, {16{write_slot[1]}}, {16{write_slot[0]}}};

  // ==========================================================================
  // Macros and MBIST collars
  // ==========================================================================

  logic [7:0][63:0] macro_dout;

  genvar macro;
  generate
    for (macro = 0; macro < 8; macro++) begin : g_macro
      logic        sram_men;
      logic        sram_bist_en;
      logic        sram_bist_men;
      logic        sram_bist_wen;
      logic        sram_bist_ren;
      logic [9:0]  sram_bist_addr;
      logic [63:0] sram_bist_din;
      logic [63:0] sram_bist_bm;

      roc_mbist_collar #(
        .DATA_BITS (64),
        .ADDR_BITS (10)
      ) u_collar (
        .clk            (mbist_clk),
        .rst_n          (rst_n),
        .macro_hold     (macro_hold),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_expect    (bist_expect),
        .bist_clear     (bist_clear),
        .inject         (bist_inject[macro]),
        .fail           (bist_fail[macro]),
        .func_men       (write_hit[macro] || read_issue[macro]),
        .sram_men       (sram_men),
        .sram_bist_en   (sram_bist_en),
        .sram_bist_men  (sram_bist_men),
        .sram_bist_wen  (sram_bist_wen),
        .sram_bist_ren  (sram_bist_ren),
        .sram_bist_addr (sram_bist_addr),
        .sram_bist_din  (sram_bist_din),
        .sram_bist_bm   (sram_bist_bm),
        .sram_dout      (macro_dout[macro])
      );

      roc_sram_1024x64 u_sram (
        .macro_clk (macro_clk),
        .men       (sram_men),
        .wen       (write_hit[macro]),
        .ren       (read_issue[macro]),
        .addr      (write_hit[macro] ? write_addr : read_addr),
        .din       (write_din),
        .bm        (write_mask),
        .dout      (macro_dout[macro]),
        .bist_en   (sram_bist_en),
        .bist_men  (sram_bist_men),
        .bist_wen  (sram_bist_wen),
        .bist_ren  (sram_bist_ren),
        .bist_addr (sram_bist_addr),
        .bist_din  (sram_bist_din),
        .bist_bm   (sram_bist_bm)
      );
    end
  endgenerate

  // ==========================================================================
  // Pair read registers and the stage toward the packer
  // ==========================================================================

  // Macros m and m + 2 face one pin channel, so each of the four channels
  // holds its own read register (pairs 0, 1, 4, 5 with 2, 3, 6, 7). The
  // four channel registers meet in the register toward the packer, which
  // keeps the wire across the macro columns out of the macro read path.
  logic [7:0]       read_select;
  logic [3:0]       pair_valid;
  logic             spine_valid;
  logic [3:0]       pair_clk;
  logic             output_clk;
  logic [3:0][63:0] pair_next;
  logic [3:0][63:0] pair_data;
  logic [63:0]      spine_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 8'd0;
      pair_valid  <= 4'd0;
      read_valid  <= 1'b0;
    end else if (frame_clear) begin
      read_select <= 8'd0;
      pair_valid  <= 4'd0;
      read_valid  <= 1'b0;
    end else begin
      read_select <= read_issue;
      pair_valid  <= {read_select[5] | read_select[7], read_select[4] | read_select[6],
                      read_select[1] | read_select[3], read_select[0] | read_select[2]};
      read_valid  <= spine_valid;
    end
  end

  assign spine_valid = |pair_valid;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair++) begin : g_pair
      localparam int LOW  = 4 * (pair / 2) + (pair % 2);
      localparam int HIGH = LOW + 2;

      // Only the one-hot AND-OR sits between DOUT and the pair register
      assign pair_next[pair] = (macro_dout[LOW] & {64{read_select[LOW]}}) |
                               (macro_dout[HIGH] & {64{read_select[HIGH]}});

      roc_clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (read_select[LOW] || read_select[HIGH]),
        .test_enable (test_scan_en),
        .gated_clk   (pair_clk[pair])
      );

      always_ff @(posedge pair_clk[pair]) begin
        pair_data[pair] <= pair_next[pair];
      end
    end
  endgenerate

  always_comb begin
    spine_next = 64'd0;
    for (int index = 0; index < 4; index++) begin
      spine_next = spine_next | (pair_data[index] & {64{pair_valid[index]}});
    end
  end

  roc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (spine_valid),
    .test_enable (test_scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= spine_next;
  end

  // ==========================================================================
  // Pixel writes per buffer, row r complete at 128 * (r + 1)
  // ==========================================================================

  logic [1:0][7:0] row_count;

  genvar buffer;
  generate
    for (buffer = 0; buffer < 2; buffer++) begin : g_count
      logic        count_clk;
      logic        count_clear;
      logic        count_step;
      logic [14:0] count;

      assign count_clear = frame_clear || (frame_release && (read_buffer == 1'(buffer)));
      assign count_step  = write_valid && (write_buffer == 1'(buffer));

      roc_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (count_clear || count_step || !rst_n),
        .test_enable (test_scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 15'd0;
        end else if (count_clear) begin
          count <= 15'd0;
        end else if (count_step) begin
          count <= count + 15'd1;
        end
      end

      assign row_count[buffer] = count[14:7];
    end
  endgenerate

  // Registered, so the count compare in the packer starts from a flop. The
  // value is cleared with the release of a frame, because the reader turns
  // to the other buffer on the next edge and must not see the old count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_complete <= 8'd0;
    end else if (frame_clear || frame_release) begin
      rows_complete <= 8'd0;
    end else begin
      rows_complete <= row_count[read_buffer];
    end
  end

  assign busy = (|read_select) || spine_valid || read_valid;

  // ==========================================================================
  // Buffer generation, one step per release
  // ==========================================================================

  // Frames f and f + 2 share a buffer. A lane's head is taken only when its
  // generation matches the buffer's, so frame f + 2 waits in staging until
  // frame f is released and never lands in or counts toward it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_generation <= 2'd0;
    end else if (frame_clear) begin
      buffer_generation <= 2'd0;
    end else if (frame_release) begin
      buffer_generation[read_buffer] <= !buffer_generation[read_buffer];
    end
  end

endmodule
