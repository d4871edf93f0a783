// ============================================================================
// roc_mbist_collar.sv -- BIST port driver and compare at one macro
// ============================================================================

module roc_mbist_collar #(
  parameter int DATA_BITS = 64,
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 macro_hold,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [9:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  input  logic                 inject,
  output logic                 fail,

  input  logic                 func_men,

  output logic                 sram_men,
  output logic                 sram_bist_en,
  output logic                 sram_bist_men,
  output logic                 sram_bist_wen,
  output logic                 sram_bist_ren,
  output logic [ADDR_BITS-1:0] sram_bist_addr,
  output logic [DATA_BITS-1:0] sram_bist_din,
  output logic [DATA_BITS-1:0] sram_bist_bm,
  input  logic [DATA_BITS-1:0] sram_dout
);

  localparam int GROUPS = DATA_BITS / 4;

  // ==========================================================================
  // Bus register
  // ==========================================================================

  logic                 in_range;
  logic                 bus_en;
  logic                 bus_men;
  logic                 bus_wen;
  logic                 bus_ren;
  logic [ADDR_BITS-1:0] bus_addr;
  logic                 bus_data;
  logic                 bus_expect;

  // The 256-word macro ignores the upper addresses of the 1024-word march
  generate
    if (ADDR_BITS < 10) begin : g_range
      assign in_range = !(|bist_addr[9:ADDR_BITS]);
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_en  <= 1'b0;
      bus_men <= 1'b0;
    end else begin
      bus_en  <= bist_en;
      bus_men <= bist_men && in_range;
    end
  end

  always_ff @(posedge clk) begin
    bus_wen    <= bist_wen;
    bus_ren    <= bist_ren;
    bus_addr   <= bist_addr[ADDR_BITS-1:0];
    bus_data   <= bist_data;
    bus_expect <= bist_expect;
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  assign sram_men       = func_men && !macro_hold;
  assign sram_bist_en   = bus_en;
  assign sram_bist_men  = bus_men && !macro_hold;
  assign sram_bist_wen  = bus_wen;
  assign sram_bist_ren  = bus_ren;
  assign sram_bist_addr = bus_addr;
  assign sram_bist_din  = {DATA_BITS{bus_data}};
  assign sram_bist_bm   = {DATA_BITS{1'b1}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  // DOUT leaves little of the cycle, so only a 4-bit compare sits before the
  // first register and the reduction to the fail bit follows one cycle later.
  logic                 check_read;
  logic                 check_expect;
  logic                 check_expect_bit0;
  logic [DATA_BITS-1:0] expected;
  logic [GROUPS-1:0]    group_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
    end else begin
      check_read <= bus_en && bus_men && bus_ren && !bus_wen && !macro_hold;
    end
  end

  always_ff @(posedge clk) begin
    check_expect      <= bus_expect;
    check_expect_bit0 <= bus_expect ^ inject;
  end

  assign expected = {{(DATA_BITS-1){check_expect}}, check_expect_bit0};

  genvar group;
  generate
    for (group = 0; group < GROUPS; group++) begin : g_group
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_mismatch[group] <= 1'b0;
        end else begin
          group_mismatch[group] <= check_read && (sram_dout[4*group +: 4] != expected[4*group +: 4]);
        end
      end
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (|group_mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
