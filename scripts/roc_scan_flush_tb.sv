// ============================================================================
// roc_scan_flush_tb.sv -- scan shift through every chain of roc_chip
// ============================================================================

`timescale 1ns/1ps

module roc_scan_flush_tb;

    localparam int  CHAINS      = 8;
    localparam int  MAX_BITS    = 16384;
    localparam int  MAX_CYCLES  = MAX_BITS + MAX_BITS / 2 + 8;
    localparam int  MARKER_AT   = 8;
    localparam int  MARKER_LEN  = 24;
    localparam real SHIFT_HALF  = 20.0;

    logic        core_clk     = 1'b0;
    logic        ring_clk     = 1'b0;
    logic        rst_n        = 1'b1;
    logic [31:0] pix_din      = '0;
    logic        tim_marker   = 1'b0;
    logic        tim_init_req = 1'b0;
    logic        ring_din     = 1'b0;
    logic        test_mode    = 1'b1;
    logic        test_scan_en = 1'b1;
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

    always #(SHIFT_HALF) core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Settings from the chain trace
    // ------------------------------------------------------------------------

    int bits;
    int cycles;
    int lengths  [CHAINS];
    int inverted [CHAINS];

    initial begin
        if (!$value$plusargs("bits=%d", bits) || bits < 2 * MARKER_LEN || bits > MAX_BITS) begin
            $display("FAIL  +bits missing or outside %0d to %0d", 2 * MARKER_LEN, MAX_BITS);
            $fatal(1);
        end
        cycles = bits + bits / 2;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            value = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
            lengths[chain] = value;
            value = 0;
            void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
            inverted[chain] = value;
        end
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Each chain gets its own maximal 16-bit sequence, which never holds
    // more than 16 ones in a row, so the run of MARKER_LEN ones placed near
    // the start can be found only once at the output.
    logic pattern  [CHAINS][MAX_BITS];
    logic observed [CHAINS][MAX_CYCLES];

    function automatic void make_pattern(input int chain);
        logic [15:0] state;
        state = 16'hACE1 ^ (16'h1357 * (chain + 1));
        for (int index = 0; index < bits; index++) begin
            state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
            pattern[chain][index] = state[0];
        end
        pattern[chain][MARKER_AT - 1] = 1'b0;
        for (int index = MARKER_AT; index < MARKER_AT + MARKER_LEN; index++) begin
            pattern[chain][index] = 1'b1;
        end
        pattern[chain][MARKER_AT + MARKER_LEN] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Reset, then shift
    // ------------------------------------------------------------------------

    // Inputs change and outputs are sampled at the falling edge, so a bit
    // driven in cycle n is seen in cycle n + length.
    initial begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(chain);
        end

        repeat (2) @(negedge core_clk);
        rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge core_clk);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = lnk_dout[chain];
                pix_din[chain] = (cycle < bits) ? pattern[chain][cycle] : 1'b0;
            end
        end

        judge();
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task automatic judge();
        int delivered = 0;
        int flops     = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int   length     = lengths[chain];
            logic flip       = inverted[chain][0];
            int   compared   = 0;
            int   mismatches = 0;
            int   first_bad  = -1;
            int   delay      = -1;
            int   run        = 0;
            logic expected;

            for (int cycle = 0; cycle < cycles && delay < 0; cycle++) begin
                run = (observed[chain][cycle] === (1'b1 ^ flip)) ? run + 1 : 0;
                if (run == MARKER_LEN) begin
                    delay = cycle - MARKER_LEN + 1 - MARKER_AT;
                end
            end

            if (length > 0) begin
                for (int cycle = length; cycle < cycles && cycle < length + bits; cycle++) begin
                    expected = pattern[chain][cycle - length] ^ flip;
                    compared++;
                    if (observed[chain][cycle] !== expected) begin
                        mismatches++;
                        if (first_bad < 0) begin
                            first_bad = cycle - length;
                        end
                    end
                end
            end

            if (length > 0 && compared == bits && mismatches == 0 && delay == length) begin
                delivered++;
                flops += length;
                $display("pass  chain %0d: %0d flops, marker after %0d cycles, %0d of %0d bits match",
                         chain, length, delay, bits, bits);
            end else begin
                string length_text = "no expected length";
                string marker_text = "marker not seen";
                string first_text  = "";
                if (length > 0) begin
                    length_text = $sformatf("%0d flops expected", length);
                end
                if (delay >= 0) begin
                    marker_text = $sformatf("marker after %0d cycles", delay);
                end
                if (first_bad >= 0) begin
                    first_text = $sformatf(", first at bit %0d", first_bad);
                end
                $display("FAIL  chain %0d: %0s, %0s, %0d of %0d bits differ%0s",
                         chain, length_text, marker_text, mismatches + (bits - compared), bits, first_text);
            end
        end

        $display("simulation: %0d of %0d chains deliver, %0d flops, %0d bits each, %0d shift cycles",
                 delivered, CHAINS, flops, bits, cycles);
        if (delivered == CHAINS) begin
            $finish;
        end
        $fatal(1);
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #2;
        #(2.0 * SHIFT_HALF * (cycles + 64));
        $display("FAIL  simulation did not end in %0d cycles", cycles + 64);
        $fatal(1);
    end

endmodule
