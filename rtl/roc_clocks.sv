// ============================================================================
// roc_clocks.sv -- dividers, clock gates, resets and core reset sequencer
// ============================================================================

module roc_clocks (
    input  logic core_clk,
    input  logic ring_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_scan_en,

    input  logic ring_core_reset,

    input  logic lanes_clock_request,
    input  logic lanes_clear_request,
    input  logic corr_clock_request,
    input  logic tables_clock_request,
    input  logic frame_buf_clock_request,
    input  logic packer_clock_request,
    input  logic regs_clock_request,
    input  logic mbist_clock_request,

    output logic macro_clk,
    output logic div2_clk,
    output logic div4_clk,
    output logic lanes_div4_clk,
    output logic div4_tick,
    output logic pix_sclk,
    output logic lnk_clk,
    output logic ring_node_clk,

    output logic lanes_clk,
    output logic corr_clk,
    output logic tables_clk,
    output logic frame_buf_clk,
    output logic packer_clk,
    output logic regs_clk,
    output logic mbist_clk,

    output logic core_rst_n,
    output logic ring_rst_n,
    output logic core_reset_open,
    output logic ring_reset_open,
    output logic macro_hold,
    output logic core_in_reset
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    logic divider_rst_n;
    logic divider_rst_n_next;
    logic divider_reset_open;
    logic core_rst_n_next;
    logic ring_rst_n_next;
    logic core_reset_request_q;
    logic core_reset_input_n;

    roc_reset_sync u_divider_reset_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n       (divider_rst_n),
        .rst_n_next  (divider_rst_n_next)
    );

    // The ring request joins rst_n at the asynchronous input. Scan keeps
    // the request out so that rst_n alone controls the core reset.
    assign core_reset_input_n = rst_n & ~(core_reset_request_q & ~test_mode);

    roc_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_n_async (core_reset_input_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n),
        .rst_n_next  (core_rst_n_next)
    );

    roc_reset_sync u_ring_reset_sync (
        .clk         (ring_node_clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_rst_n),
        .rst_n_next  (ring_rst_n_next)
    );

    // Every gate is open while its domain is in reset, so the registers
    // behind it are also cleared by clock edges, as a two-state simulation
    // needs. The open term is the second synchronizer stage, which closes
    // the gates one cycle before the release edge. The first stage, which
    // can be metastable just after the reset input rises, feeds only the
    // second.
    assign divider_reset_open = ~divider_rst_n_next;
    assign core_reset_open    = ~core_rst_n_next;
    assign ring_reset_open    = ~ring_rst_n_next;

    // ------------------------------------------------------------------------
    // Phase counter and forwarded clocks
    // ------------------------------------------------------------------------

    logic [1:0] phase_q;
    logic       div2_enable_q;
    logic       div4_enable_q;
    logic       pix_sclk_q;
    logic       lnk_clk_q;

    // pix_sclk_q is set in phase 3 and held in phase 0, so its first rise
    // after reset comes with the first div4_clk edge and never earlier.
    always_ff @(posedge core_clk or negedge divider_rst_n) begin
        if (!divider_rst_n) begin
            phase_q       <= 2'd0;
            div2_enable_q <= 1'b0;
            div4_enable_q <= 1'b0;
            pix_sclk_q    <= 1'b0;
            lnk_clk_q     <= 1'b0;
        end else begin
            phase_q       <= phase_q + 2'd1;
            div2_enable_q <= ~phase_q[0];
            div4_enable_q <= (phase_q == 2'd2);
            pix_sclk_q    <= (phase_q == 2'd3) | ((phase_q == 2'd0) & pix_sclk_q);
            lnk_clk_q     <= phase_q[0];
        end
    end

    assign div4_tick = div4_enable_q;
    assign pix_sclk  = pix_sclk_q;
    assign lnk_clk   = lnk_clk_q;

    roc_clock_gate u_div2_gate (
        .clk         (core_clk),
        .enable      (div2_enable_q | divider_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (div2_clk)
    );

    roc_clock_gate u_div4_gate (
        .clk         (core_clk),
        .enable      (div4_enable_q | divider_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (div4_clk)
    );

    // ------------------------------------------------------------------------
    // Macro and ring node clocks
    // ------------------------------------------------------------------------

    // Separate branch from the root, never gated
    assign macro_clk = core_clk;

    roc_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (ring_node_clk)
    );

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    logic lanes_enable_q;
    logic lanes_div4_enable_q;
    logic [1:0] lanes_tail_q;
    logic corr_enable_q;
    logic tables_enable_q;
    logic frame_buf_enable_q;
    logic packer_enable_q;
    logic regs_enable_q;
    logic mbist_enable_q;

    // The lane receivers' div4_clk branch runs while the frame path asks
    // for its clock and for three div4_clk edges after that, which take
    // the last pixel of a frame from the pin register into the staging
    // FIFO. A lane overflow clear opens it at once, for the edge that
    // takes the clear.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lanes_tail_q        <= 2'd0;
            lanes_div4_enable_q <= 1'b0;
        end else begin
            if (lanes_clock_request) begin
                lanes_tail_q <= 2'd3;
            end else if (div4_enable_q && (lanes_tail_q != 2'd0)) begin
                lanes_tail_q <= lanes_tail_q - 2'd1;
            end
            lanes_div4_enable_q <= lanes_clock_request | (lanes_tail_q != 2'd0);
        end
    end

    roc_clock_gate u_gate_lanes_div4 (
        .clk         (core_clk),
        .enable      ((div4_enable_q & (lanes_div4_enable_q | lanes_clear_request)) | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (lanes_div4_clk)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lanes_enable_q     <= 1'b0;
            corr_enable_q      <= 1'b0;
            tables_enable_q    <= 1'b0;
            frame_buf_enable_q <= 1'b0;
            packer_enable_q    <= 1'b0;
            regs_enable_q      <= 1'b0;
            mbist_enable_q     <= 1'b0;
        end else begin
            lanes_enable_q     <= lanes_clock_request;
            corr_enable_q      <= corr_clock_request;
            tables_enable_q    <= tables_clock_request;
            frame_buf_enable_q <= frame_buf_clock_request;
            packer_enable_q    <= packer_clock_request;
            regs_enable_q      <= regs_clock_request;
            mbist_enable_q     <= mbist_clock_request;
        end
    end

    roc_clock_gate u_gate_lanes (
        .clk         (core_clk),
        .enable      (lanes_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (lanes_clk)
    );

    roc_clock_gate u_gate_corr (
        .clk         (core_clk),
        .enable      (corr_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (corr_clk)
    );

    roc_clock_gate u_gate_tables (
        .clk         (core_clk),
        .enable      (tables_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (tables_clk)
    );

    roc_clock_gate u_gate_frame_buf (
        .clk         (core_clk),
        .enable      (frame_buf_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (frame_buf_clk)
    );

    roc_clock_gate u_gate_packer (
        .clk         (core_clk),
        .enable      (packer_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (packer_clk)
    );

    roc_clock_gate u_gate_regs (
        .clk         (core_clk),
        .enable      (regs_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (regs_clk)
    );

    roc_clock_gate u_gate_mbist (
        .clk         (core_clk),
        .enable      (mbist_enable_q | core_reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (mbist_clk)
    );

    // ------------------------------------------------------------------------
    // Ring core reset sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        SEQ_IDLE,
        SEQ_HOLD,
        SEQ_RESET,
        SEQ_RELEASE
    } sequencer_state_t;

    sequencer_state_t sequencer_state_q;
    logic             ring_core_reset_sync;
    logic [1:0]       sequencer_count_q;
    logic             macro_hold_q;
    logic             core_in_reset_q;

    roc_sync u_core_reset_bit_sync (
        .clk   (core_clk),
        .rst_n (divider_rst_n),
        .d     (ring_core_reset),
        .q     (ring_core_reset_sync)
    );

    // Macros are deselected two cycles before the asynchronous clear and
    // stay deselected until one cycle after its release, so the clear never
    // changes a macro input while the macro is selected. The release wait
    // counts the three stages of u_core_reset_sync.
    always_ff @(posedge core_clk or negedge divider_rst_n) begin
        if (!divider_rst_n) begin
            sequencer_state_q    <= SEQ_RELEASE;
            sequencer_count_q    <= 2'd3;
            macro_hold_q         <= 1'b1;
            core_reset_request_q <= 1'b0;
            core_in_reset_q      <= 1'b1;
        end else begin
            case (sequencer_state_q)
                SEQ_IDLE: begin
                    if (ring_core_reset_sync) begin
                        sequencer_state_q <= SEQ_HOLD;
                        sequencer_count_q <= 2'd0;
                        macro_hold_q      <= 1'b1;
                    end
                end
                SEQ_HOLD: begin
                    sequencer_count_q <= sequencer_count_q + 2'd1;
                    if (sequencer_count_q == 2'd1) begin
                        sequencer_state_q    <= SEQ_RESET;
                        core_reset_request_q <= 1'b1;
                        core_in_reset_q      <= 1'b1;
                    end
                end
                SEQ_RESET: begin
                    if (!ring_core_reset_sync) begin
                        sequencer_state_q    <= SEQ_RELEASE;
                        sequencer_count_q    <= 2'd0;
                        core_reset_request_q <= 1'b0;
                    end
                end
                default: begin
                    sequencer_count_q <= sequencer_count_q + 2'd1;
                    if (sequencer_count_q == 2'd3) begin
                        sequencer_state_q <= SEQ_IDLE;
                        macro_hold_q      <= 1'b0;
                        core_in_reset_q   <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign macro_hold    = macro_hold_q;
    assign core_in_reset = core_in_reset_q;

endmodule
