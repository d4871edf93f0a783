// ============================================================================
// roc_power_cells.sv -- cell models that Liberty cannot give
// ============================================================================

`timescale 1ns/1ps

// Integrated clock gate: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Bond pad, an input here because chip inputs may not be driven inside
module bondpad_70x70 (
  input wire pad
);
endmodule
