// ============================================================================
// roc_dt_table.sv -- dead-time segment table with host port
// ============================================================================

module roc_dt_table (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        mbist_clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        macro_hold,

  input  logic        pipe_read,
  input  logic [7:0]  pipe_addr,
  output logic [31:0] pipe_rdata,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [31:0] host_wdata,
  output logic        host_grant,
  output logic        host_rvalid,
  output logic [31:0] host_rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        bist_inject,
  output logic        bist_fail,

  output logic        busy
);

  // ==========================================================================
  // Access select, pipe first
  // ==========================================================================

  // A grant needs one edge of this unit's clock with the request high, so a
  // host access never starts while the level-1 gate is still closed.
  logic host_armed;
  logic host_read;
  logic sram_ren;

  assign host_grant = host_req && host_armed && !pipe_read;
  assign host_read  = host_grant && !host_write;
  assign sram_ren   = pipe_read || host_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_armed <= 1'b0;
    end else begin
      host_armed <= host_req;
    end
  end

  // ==========================================================================
  // Macro and MBIST collar
  // ==========================================================================

  logic        sram_men;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [31:0] sram_bist_din;
  logic [31:0] sram_bist_bm;
  logic [31:0] sram_dout;

  roc_mbist_collar #(
    .DATA_BITS (32),
    .ADDR_BITS (8)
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
    .inject         (bist_inject),
    .fail           (bist_fail),
    .func_men       (pipe_read || host_grant),
    .sram_men       (sram_men),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .sram_dout      (sram_dout)
  );

  roc_sram_256x32 u_sram (
    .macro_clk (macro_clk),
    .men       (sram_men),
    .wen       (host_grant && host_write),
    .ren       (sram_ren),
    .addr      (pipe_read ? pipe_addr : host_index),
    .din       (host_wdata),
    .bm        (32'hFFFF_FFFF),
    .dout      (sram_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  // ==========================================================================
  // Read register beside the macro
  // ==========================================================================

  logic        read_pending;
  logic        host_pending;
  logic        read_clk;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      host_pending <= 1'b0;
      host_rvalid  <= 1'b0;
    end else begin
      read_pending <= sram_ren;
      host_pending <= host_read;
      host_rvalid  <= host_pending;
    end
  end

  roc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_dout;
  end

  assign pipe_rdata = read_data;
  assign host_rdata = read_data;

  assign busy = host_armed || host_pending || host_rvalid;

endmodule
