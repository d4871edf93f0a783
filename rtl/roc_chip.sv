// ============================================================================
// roc_chip.sv -- pad ring and core of Staurolite-ROC
// ============================================================================

module roc_chip (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire [31:0] pix_din,
    output wire        pix_sclk,
    output wire        pix_swap,
    output wire [23:0] lnk_dout,
    output wire        lnk_clk,
    output wire        lnk_valid,
    input  wire        tim_marker,
    input  wire        tim_init_req,
    output wire        tim_init_ack,
    output wire        tim_busy,
    output wire        tim_error,
    input  wire        ring_din,
    output wire        ring_dout,
    input  wire        test_mode,
    input  wire        test_scan_en
);

    // ------------------------------------------------------------------------
    // Core side of the pads
    // ------------------------------------------------------------------------

    wire        core_clk_in;
    wire        ring_clk_in;
    wire        rst_n_in;
    wire [31:0] pix_din_in;
    wire        pix_sclk_out;
    wire        pix_swap_out;
    wire [23:0] lnk_dout_out;
    wire        lnk_clk_out;
    wire        lnk_valid_out;
    wire        tim_marker_in;
    wire        tim_init_req_in;
    wire        tim_init_ack_out;
    wire        tim_busy_out;
    wire        tim_error_out;
    wire        ring_din_in;
    wire        ring_dout_out;
    wire        test_mode_in;
    wire        test_scan_en_in;

    roc_core u_core (
        .core_clk     (core_clk_in),
        .ring_clk     (ring_clk_in),
        .rst_n        (rst_n_in),
        .pix_din      (pix_din_in),
        .pix_sclk     (pix_sclk_out),
        .pix_swap     (pix_swap_out),
        .lnk_dout     (lnk_dout_out),
        .lnk_clk      (lnk_clk_out),
        .lnk_valid    (lnk_valid_out),
        .tim_marker   (tim_marker_in),
        .tim_init_req (tim_init_req_in),
        .tim_init_ack (tim_init_ack_out),
        .tim_busy     (tim_busy_out),
        .tim_error    (tim_error_out),
        .ring_din     (ring_din_in),
        .ring_dout    (ring_dout_out),
        .test_mode    (test_mode_in),
        .test_scan_en (test_scan_en_in)
    );

    // ------------------------------------------------------------------------
    // West: lanes 0 to 15, pixel clock and swap
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 16; lane++) begin : g_pad_pix_din_west
        (* keep *) sg13g2_IOPadIn u_pad (.pad(pix_din[lane]), .p2c(pix_din_in[lane]));
    end

    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_sclk (.c2p(pix_sclk_out), .pad(pix_sclk));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_swap (.c2p(pix_swap_out), .pad(pix_swap));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // ------------------------------------------------------------------------
    // South: lanes 16 to 31 (the monitor sites are filler, placed by the flow)
    // ------------------------------------------------------------------------

    for (genvar lane = 16; lane < 32; lane++) begin : g_pad_pix_din_south
        (* keep *) sg13g2_IOPadIn u_pad (.pad(pix_din[lane]), .p2c(pix_din_in[lane]));
    end

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    // ------------------------------------------------------------------------
    // East: link
    // ------------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_pad_lnk_dout
        (* keep *) sg13g2_IOPadOut16mA u_pad (.c2p(lnk_dout_out[bit_index]), .pad(lnk_dout[bit_index]));
    end

    (* keep *) sg13g2_IOPadOut16mA u_pad_lnk_clk (.c2p(lnk_clk_out), .pad(lnk_clk));
    (* keep *) sg13g2_IOPadOut16mA u_pad_lnk_valid (.c2p(lnk_valid_out), .pad(lnk_valid));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    // ------------------------------------------------------------------------
    // North: clocks, reset, ring, timing port and test
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
    (* keep *) sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_in));
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
    (* keep *) sg13g2_IOPadIn u_pad_ring_din (.pad(ring_din), .p2c(ring_din_in));
    (* keep *) sg13g2_IOPadOut16mA u_pad_ring_dout (.c2p(ring_dout_out), .pad(ring_dout));
    (* keep *) sg13g2_IOPadIn u_pad_tim_marker (.pad(tim_marker), .p2c(tim_marker_in));
    (* keep *) sg13g2_IOPadIn u_pad_tim_init_req (.pad(tim_init_req), .p2c(tim_init_req_in));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tim_init_ack (.c2p(tim_init_ack_out), .pad(tim_init_ack));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tim_busy (.c2p(tim_busy_out), .pad(tim_busy));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tim_error (.c2p(tim_error_out), .pad(tim_error));
    (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
    (* keep *) sg13g2_IOPadIn u_pad_test_scan_en (.pad(test_scan_en), .p2c(test_scan_en_in));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

endmodule
