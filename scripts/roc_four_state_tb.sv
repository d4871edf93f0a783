// ============================================================================
// roc_four_state_tb.sv -- no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module roc_four_state_tb;

    localparam real CORE_HALF_NS  = 4.854;
    localparam real RING_HALF_NS  = 50.0;
    localparam real RESET_LOW_NS  = 200.0;
    localparam int  ACK_WAIT_NS   = 3000;

    logic        core_clk     = 1'b0;
    logic        ring_clk     = 1'b0;
    logic        rst_n        = 1'b1;
    logic [31:0] pix_din      = '0;
    logic        tim_marker   = 1'b0;
    logic        tim_init_req = 1'b0;
    logic        ring_din     = 1'b0;
    logic        test_mode    = 1'b0;
    logic        test_scan_en = 1'b0;
    wire         pix_sclk;
    wire         pix_swap;
    wire  [23:0] lnk_dout;
    wire         lnk_clk;
    wire         lnk_valid;
    wire         tim_init_ack;
    wire         tim_busy;
    wire         tim_error;
    wire         ring_dout;

    roc_chip dut (
        .core_clk     (core_clk),
        .ring_clk     (ring_clk),
        .rst_n        (rst_n),
        .pix_din      (pix_din),
        .pix_sclk     (pix_sclk),
        .pix_swap     (pix_swap),
        .lnk_dout     (lnk_dout),
        .lnk_clk      (lnk_clk),
        .lnk_valid    (lnk_valid),
        .tim_marker   (tim_marker),
        .tim_init_req (tim_init_req),
        .tim_init_ack (tim_init_ack),
        .tim_busy     (tim_busy),
        .tim_error    (tim_error),
        .ring_din     (ring_din),
        .ring_dout    (ring_dout),
        .test_mode    (test_mode),
        .test_scan_en (test_scan_en)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always #(CORE_HALF_NS) core_clk = ~core_clk;

    // Ring clock offset from the core clock, as the two are asynchronous
    initial begin
        #3.1;
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------

    // Outputs are sampled at every falling core_clk edge. From two core cycles
    // after rst_n falls every output must be known, because every output
    // register is cleared asynchronously. Samples before then show that the
    // run starts from unknown registers.
    logic        sampling      = 1'b0;
    int          early_samples = 0;
    int          early_unknown = 0;
    int          samples       = 0;
    int          unknown       = 0;
    logic [31:0] controls;

    assign controls = {pix_sclk, pix_swap, lnk_clk, lnk_valid, ring_dout, tim_init_ack, tim_busy, tim_error, lnk_dout};

    always @(negedge core_clk) begin
        if (!sampling) begin
            early_samples++;
            early_unknown += $isunknown(controls);
        end else begin
            samples++;
            if ($isunknown(controls)) begin
                unknown++;
                if (unknown <= 5) begin
                    $display("unknown at %0.3f ns: pix_sclk %b pix_swap %b lnk_clk %b lnk_valid %b ring_dout %b tim_init_ack %b tim_busy %b tim_error %b lnk_dout %h",
                             $realtime, pix_sclk, pix_swap, lnk_clk, lnk_valid, ring_dout, tim_init_ack, tim_busy,
                             tim_error, lnk_dout);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset, release, initialize request
    // ------------------------------------------------------------------------

    logic ack_rose = 1'b0;
    logic ack_fell = 1'b0;

    initial begin
        #40.0;
        rst_n = 1'b0;
        fork
            begin
                repeat (2) @(posedge core_clk);
                sampling = 1'b1;
            end
            #(RESET_LOW_NS);
        join
        rst_n = 1'b1;
        $display("rst_n low for %0.1f ns, released at %0.3f ns", RESET_LOW_NS, $realtime);

        // The request is driven away from the pix_sclk edges at which it is sampled
        #1000.0;
        @(negedge pix_sclk);
        tim_init_req = 1'b1;
        for (int waited = 0; waited < ACK_WAIT_NS && tim_init_ack !== 1'b1; waited++) begin
            #1.0;
        end
        ack_rose = (tim_init_ack === 1'b1);
        for (int waited = 0; waited < ACK_WAIT_NS && tim_init_ack !== 1'b0; waited++) begin
            #1.0;
        end
        ack_fell = ack_rose && (tim_init_ack === 1'b0);
        @(negedge pix_sclk);
        tim_init_req = 1'b0;
        #2000.0;

        $display("samples before reset acted %0d, with an unknown control output %0d", early_samples, early_unknown);
        $display("samples after reset acted %0d, with an unknown control output %0d", samples, unknown);
        $display("initialize handshake: acknowledge %s", ack_fell ? "rose and fell" : "not completed");
        if (samples > 0 && unknown == 0 && ack_fell) begin
            $display("FOUR-STATE PASS");
            $finish;
        end
        $display("FOUR-STATE FAIL");
        $fatal(1);
    end

endmodule
