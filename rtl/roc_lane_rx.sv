// ============================================================================
// roc_lane_rx.sv -- pixel chain deserializer and staging FIFO
// ============================================================================

module roc_lane_rx #(
  parameter int STAGE_DEPTH = 8
) (
  input  logic        div4_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_clear,
  input  logic        test_scan_en,

  input  logic        pix_din,
  input  logic        shift_active,
  input  logic        pixel_done,

  input  logic        overflow_clear,
  output logic        overflow,

  output logic        head_valid,
  output logic [11:0] head_count,
  output logic [8:0]  head_index,
  output logic        head_buffer,
  output logic        head_generation,
  input  logic        pop
);

  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int INDEX_BITS = index_width(STAGE_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(STAGE_DEPTH - 1);

  // ==========================================================================
  // Pin register and shift control
  // ==========================================================================

  // Shift control is delayed one div4 cycle to line up with the pin register
  logic pin_q;
  logic shift_enable;
  logic capture_last;
  logic push_pending;

  always_ff @(posedge div4_clk) begin
    pin_q <= pix_din;
  end

  always_ff @(posedge div4_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_enable <= 1'b0;
      capture_last <= 1'b0;
      push_pending <= 1'b0;
    end else if (frame_clear) begin
      shift_enable <= 1'b0;
      capture_last <= 1'b0;
      push_pending <= 1'b0;
    end else begin
      shift_enable <= shift_active;
      capture_last <= shift_active && pixel_done;
      push_pending <= capture_last;
    end
  end

  // ==========================================================================
  // Deserializer, MSB first
  // ==========================================================================

  logic        shift_clk;
  logic [11:0] shift_reg;

  roc_clock_gate u_gate_shift (
    .clk         (div4_clk),
    .enable      (shift_enable),
    .test_enable (test_scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_reg <= {shift_reg[10:0], pin_q};
  end

  // ==========================================================================
  // Staging FIFO, written on div4_clk
  // ==========================================================================

  // Both clocks come from core_clk, so pointers cross without synchronizers
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic                  fifo_full;
  logic                  fifo_empty;
  logic                  write_accept;
  logic                  closed;

  assign fifo_full    = (write_index == read_index) && (write_lap != read_lap);
  assign fifo_empty   = (write_index == read_index) && (write_lap == read_lap);
  assign write_accept = push_pending && !fifo_full && !closed;

  // After a lost pixel the FIFO takes nothing until the next frame clear.
  // Positions come from the pop count, so a later pixel accepted after a
  // gap would take the lost pixel's place in the frame.
  always_ff @(posedge div4_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else if (frame_clear) begin
      closed <= 1'b0;
    end else if (push_pending && fifo_full) begin
      closed <= 1'b1;
    end
  end

  always_ff @(posedge div4_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap   <= 1'b0;
    end else if (frame_clear) begin
      write_index <= '0;
      write_lap   <= 1'b0;
    end else if (write_accept) begin
      if (write_index == LAST_INDEX) begin
        write_index <= '0;
        write_lap   <= !write_lap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  // A full FIFO drops the new pixel, and a new overflow wins over a ring
  // clear. Pixels dropped by a closed FIFO raise no new overflow.
  always_ff @(posedge div4_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (frame_clear) begin
      overflow <= 1'b0;
    end else if (push_pending && fifo_full && !closed) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

  logic [11:0] entry [0:STAGE_DEPTH-1];

  genvar slot;
  generate
    for (slot = 0; slot < STAGE_DEPTH; slot++) begin : g_entry
      logic        entry_clk;
      logic [11:0] value;

      roc_clock_gate u_gate_entry (
        .clk         (div4_clk),
        .enable      (write_accept && (write_index == INDEX_BITS'(slot))),
        .test_enable (test_scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= shift_reg;
      end

      assign entry[slot] = value;
    end
  endgenerate

  // ==========================================================================
  // Read side on core_clk
  // ==========================================================================

  logic        read_clk;
  logic [10:0] pop_count;

  roc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (pop || frame_clear || !rst_n),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_lap   <= 1'b0;
      pop_count  <= '0;
    end else if (frame_clear) begin
      read_index <= '0;
      read_lap   <= 1'b0;
      pop_count  <= '0;
    end else if (pop) begin
      pop_count <= pop_count + 1'b1;
      if (read_index == LAST_INDEX) begin
        read_index <= '0;
        read_lap   <= !read_lap;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // Pop count bit 9 flips once per frame, and frame 1 uses buffer 1. Bit 10
  // tells frame f from frame f + 2, which share a buffer.
  assign head_valid      = !fifo_empty;
  assign head_count      = entry[read_index];
  assign head_index      = pop_count[8:0];
  assign head_buffer     = !pop_count[9];
  assign head_generation = pop_count[10];

endmodule
