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

  logic [15:0] request_after;
  logic [15:0] grant;
  logic [3:0]  grant_lane;
  logic        any_request;

  // Requests are registered, so the pointer compare in the lanes stays out
  // of the grant path. A lane popped in this cycle is masked for the next,
  // because its registered request still shows the entry just taken.
  logic [15:0] request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 16'd0;
    end else if (frame_clear) begin
      request_q <= 16'd0;
    end else begin
      request_q <= head_valid & ~pop;
    end
  end

  // First requesting lane after the last served one, else the first of
  // all. Both picks use prefix ORs, which stay shallow, and the mask of the
  // lanes after the last served one is kept in a register.
  logic [15:0] after_last_q;
  logic [15:0] first_after;
  logic [15:0] first_any;
  logic [15:0] after_grant;

  assign request_after = request_q & after_last_q;
  assign any_request   = |request_q;

  always_comb begin
    logic seen_after;
    logic seen_any;
    logic seen_grant;
    seen_after = 1'b0;
    seen_any   = 1'b0;
    seen_grant = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      first_after[lane] = request_after[lane] && !seen_after;
      first_any[lane]   = request_q[lane] && !seen_any;
      seen_after        = seen_after || request_after[lane];
      seen_any          = seen_any || request_q[lane];
    end
    grant = (|request_after) ? first_after : first_any;
    for (int lane = 0; lane < 16; lane++) begin
      after_grant[lane] = seen_grant;
      seen_grant        = seen_grant || grant[lane];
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

  // Two winner slots, so that a lane is popped whenever a slot is free at
  // the start of the cycle. The pop then never waits for the pipe's take,
  // which keeps the take, the grant and the lane pointers out of one path.
  // frame_clear stays out of the pop too: the lanes give it priority over a
  // pop, and the slots give it priority over a load.
  logic [1:0] held_q;
  logic       push;
  logic [1:0] held_after_take;

  assign push = (held_q != 2'd2) && any_request;
  assign pop  = (held_q != 2'd2) ? grant : 16'd0;

  assign held_after_take = held_q - 2'(take);
  assign winner_valid    = (held_q != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q       <= 2'd0;
      after_last_q <= 16'hFFFE;
    end else if (frame_clear) begin
      held_q       <= 2'd0;
      after_last_q <= 16'hFFFE;
    end else begin
      held_q <= held_after_take + 2'(push);
      if (push) begin
        after_last_q <= after_grant;
      end
    end
  end

  // ==========================================================================
  // Winner slots: the first drives the pipe, the second waits behind it
  // ==========================================================================

  logic        first_load;
  logic        second_load;
  logic        first_clk;
  logic        second_clk;
  logic [11:0] select_count;
  logic [8:0]  select_index;
  logic        select_buffer;
  logic [11:0] second_count;
  logic [4:0]  second_lane;
  logic [8:0]  second_index;
  logic        second_buffer;

  assign first_load  = (take && (held_q == 2'd2)) || (push && (held_after_take == 2'd0));
  assign second_load = push && (held_after_take == 2'd1);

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

  roc_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_scan_en),
    .gated_clk   (first_clk)
  );

  roc_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_count  <= select_count;
    second_lane   <= {BAND, grant_lane};
    second_index  <= select_index;
    second_buffer <= select_buffer;
  end

  always_ff @(posedge first_clk) begin
    if (held_q == 2'd2) begin
      winner_count  <= second_count;
      winner_lane   <= second_lane;
      winner_index  <= second_index;
      winner_buffer <= second_buffer;
    end else begin
      winner_count  <= select_count;
      winner_lane   <= {BAND, grant_lane};
      winner_index  <= select_index;
      winner_buffer <= select_buffer;
    end
  end

  assign busy = winner_valid || any_request || (|head_valid);

endmodule
