// ============================================================================
// roc_cell_models.sv -- four-state models of the kit cells in the RTL
// ============================================================================

// The latch follows the enable while the clock is low, as in the kit cell.
// An unknown enable or clock gives an unknown gated clock.
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or GATE or SCE) begin
        if (CLK !== 1'b1) begin
            enable_latch = (CLK === 1'b0) ? (GATE | SCE) : 1'bx;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

// ----------------------------------------------------------------------------
// Pad cells
// ----------------------------------------------------------------------------

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
