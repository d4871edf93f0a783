// ============================================================================
// roc_clock_mux.sv -- two-input clock multiplexer wrapper
// ============================================================================

// The kit has no dedicated clock mux, so a plain mux2 is used. The select is
// static in every mode, and the SDC stops the unselected clock by case analysis.
module roc_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    (* keep *)
    sg13g2_mux2_2 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
