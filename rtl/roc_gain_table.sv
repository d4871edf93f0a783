// ============================================================================
// roc_gain_table.sv -- gain and mask table of four banks
// ============================================================================

module roc_gain_table (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        mbist_clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        macro_hold,

  input  logic        pipe_read,
  input  logic [1:0]  pipe_bank,
  input  logic [9:0]  pipe_addr,
  output logic [63:0] pipe_rdata,

  input  logic        host_req,
  input  logic        host_write,
  input  logic        host_all_banks,
  input  logic [11:0] host_index,
  input  logic [63:0] host_wdata,
  output logic        host_grant,
  output logic        host_rvalid,
  output logic [63:0] host_rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic [3:0]  bist_inject,
  output logic [3:0]  bist_fail,

  output logic        busy
);

  // ==========================================================================
  // Access select, pipe first
  // ==========================================================================

  // A grant needs one edge of this unit's clock with the request high, so a
  // host access never starts while the level-1 gate is still closed.
  logic       host_armed;
  logic       host_read;
  logic [1:0] host_bank;
  logic [9:0] host_addr;
  logic [3:0] pipe_hit;
  logic [3:0] host_hit;
  logic [3:0] bank_read;
  logic [9:0] sram_addr;

  // Host word w is in bank w[6:5] at address {w[11:7], w[4:0]}
  assign host_bank = host_index[6:5];
  assign host_addr = {host_index[11:7], host_index[4:0]};

  assign host_grant = host_req && host_armed && !pipe_read;
  assign host_read  = host_grant && !host_write;

  assign pipe_hit  = pipe_read ? (4'b0001 << pipe_bank) : 4'd0;
  assign host_hit  = !host_grant ? 4'd0 : (host_write && host_all_banks) ? 4'b1111 : (4'b0001 << host_bank);
  assign bank_read = pipe_hit | (host_read ? host_hit : 4'd0);
  assign sram_addr = pipe_read ? pipe_addr : host_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_armed <= 1'b0;
    end else begin
      host_armed <= host_req;
    end
  end

  // ==========================================================================
  // Banks and MBIST collars
  // ==========================================================================

  logic [3:0][63:0] bank_dout;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_bank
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
        .inject         (bist_inject[bank]),
        .fail           (bist_fail[bank]),
        .func_men       (pipe_hit[bank] || host_hit[bank]),
        .sram_men       (sram_men),
        .sram_bist_en   (sram_bist_en),
        .sram_bist_men  (sram_bist_men),
        .sram_bist_wen  (sram_bist_wen),
        .sram_bist_ren  (sram_bist_ren),
        .sram_bist_addr (sram_bist_addr),
        .sram_bist_din  (sram_bist_din),
        .sram_bist_bm   (sram_bist_bm),
        .sram_dout      (bank_dout[bank])
      );

      roc_sram_1024x64 u_sram (
        .macro_clk (macro_clk),
        .men       (sram_men),
        .wen       (host_hit[bank] && host_write),
        .ren       (bank_read[bank]),
        .addr      (sram_addr),
        .din       (host_wdata),
        .bm        ({64{1'b1}}),
        .dout      (bank_dout[bank]),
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
  // Read registers beside the banks
  // ==========================================================================

  // Banks k and k + 2 face one pin channel, so each channel holds its own
  // read register. The pair is chosen behind the registers, which keeps the
  // wire between the two columns out of the macro read path.
  logic [3:0]       read_select;
  logic             pair_select;
  logic             host_pending;
  logic [1:0]       pair_clk;
  logic [1:0][63:0] pair_next;
  logic [1:0][63:0] pair_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select  <= 4'd0;
      host_pending <= 1'b0;
      host_rvalid  <= 1'b0;
    end else begin
      read_select  <= bank_read;
      host_pending <= host_read;
      host_rvalid  <= host_pending;
    end
  end

  // Only the one-hot AND-OR sits between DOUT and the read registers
  genvar pair;
  generate
    for (pair = 0; pair < 2; pair++) begin : g_pair
      assign pair_next[pair] = (bank_dout[pair] & {64{read_select[pair]}}) |
                               (bank_dout[pair+2] & {64{read_select[pair+2]}});

      roc_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_select[pair] || read_select[pair+2]),
        .test_enable (test_scan_en),
        .gated_clk   (pair_clk[pair])
      );

      always_ff @(posedge pair_clk[pair]) begin
        pair_data[pair] <= pair_next[pair];
      end
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_select <= 1'b0;
    end else if (|read_select) begin
      pair_select <= read_select[1] || read_select[3];
    end
  end

  assign pipe_rdata = pair_data[pair_select];
  assign host_rdata = pair_data[pair_select];

  assign busy = host_armed || host_pending || host_rvalid;

endmodule
