// ============================================================================
// roc_band_sel.sv -- round-robin pick of one ready lane in a band
// ============================================================================

module roc_band_sel #(
  parameter logic BAND = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_clear,
  input  logic              test_scan_en,

  input  logic [15:0]       head_valid,
  input  logic [15:0][11:0] head_count,
  input  logic [15:0][8:0]  head_index,
  input  logic [15:0]       head_buffer,
  output logic [15:0]       pop,

  output logic              winner_valid,
  output logic [11:0]       winner_count,
  output logic [4:0]        winner_lane,
  output logic [8:0]        winner_index,
  output logic              winner_buffer,
  input  logic              take,

  output logic              busy
);

  // ==========================================================================
  // Round-robin grant, starting after the last served lane
  // ==========================================================================

  logic [3:0]  last_lane;
  logic [15:0] after_last;
  logic [15:0] request_after;
  logic [15:0] grant;
  logic [3:0]  grant_lane;
  logic        any_request;
  logic        load;

  assign after_last    = ~((16'd2 << last_lane) - 16'd1);
  assign request_after = head_valid & after_last;
  assign any_request   = |head_valid;

  always_comb begin
    if (|request_after) begin
      grant = request_after & (~request_after + 16'd1);
    end else begin
      grant = head_valid & (~head_valid + 16'd1);
    end
  end

  always_comb begin
    grant_lane = 4'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (grant[lane]) begin
        grant_lane = grant_lane | 4'(lane);
      end
    end
  end

  assign load = !frame_clear && (!winner_valid || take);
  assign pop  = load ? grant : 16'd0;

  // ==========================================================================
  // Winner register, held until taken
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      last_lane    <= 4'd0;
    end else if (frame_clear) begin
      winner_valid <= 1'b0;
      last_lane    <= 4'd0;
    end else if (load) begin
      winner_valid <= any_request;
      if (any_request) begin
        last_lane <= grant_lane;
      end
    end
  end

  logic        winner_clk;
  logic [11:0] select_count;
  logic [8:0]  select_index;
  logic        select_buffer;

  roc_clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (load && any_request),
    .test_enable (test_scan_en),
    .gated_clk   (winner_clk)
  );

  always_comb begin
    select_count  = 12'd0;
    select_index  = 9'd0;
    select_buffer = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      select_count  = select_count | (head_count[lane] & {12{grant[lane]}});
      select_index  = select_index | (head_index[lane] & {9{grant[lane]}});
      select_buffer = select_buffer | (head_buffer[lane] & grant[lane]);
    end
  end

  always_ff @(posedge winner_clk) begin
    winner_count  <= select_count;
    winner_lane   <= {BAND, grant_lane};
    winner_index  <= select_index;
    winner_buffer <= select_buffer;
  end

  assign busy = winner_valid || any_request;

endmodule
