// ============================================================================
// roc_timing.sv -- marker, swap strobe, frame counter and initialize
// ============================================================================

module roc_timing (
    input  logic        clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_scan_en,
    input  logic        reset_open,
    input  logic        div4_tick,

    input  logic        tim_marker,
    input  logic        tim_init_req,
    output logic        tim_init_ack,
    output logic        tim_busy,
    output logic        tim_error,
    output logic        pix_swap,

    output logic        shift_active,
    output logic        pixel_done,
    output logic [23:0] frame_number,
    output logic        frame_start,
    output logic        frame_busy,
    output logic        frame_clear,
    output logic        link_clear,

    input  logic        mbist_run,
    input  logic [1:0]  swap_delay,
    input  logic [1:0]  error_mask,
    input  logic [31:0] lane_overflow,
    input  logic        marker_lost_clear,
    output logic        busy_pending,
    output logic        stage_overflow,
    output logic        marker_lost,
    output logic [31:0] overflow_lanes
);

    localparam logic [3:0] LAST_BIT         = 4'd11;
    localparam logic [8:0] LAST_PIXEL       = 9'd511;
    localparam logic [3:0] LAST_CLEAR_CYCLE = 4'd15;

    // ------------------------------------------------------------------------
    // Pin sampling
    // ------------------------------------------------------------------------

    logic marker_sample_q;
    logic marker_previous_q;
    logic init_request_q;

    // Both samples reset to 1, so a marker needs a low sample after reset
    // and a marker held high through reset is not taken as a rising edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_sample_q   <= 1'b1;
            marker_previous_q <= 1'b1;
            init_request_q    <= 1'b0;
        end else begin
            marker_sample_q   <= tim_marker;
            marker_previous_q <= marker_sample_q;
            init_request_q    <= tim_init_req;
        end
    end

    // ------------------------------------------------------------------------
    // Marker decision
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        INIT_IDLE,
        INIT_PENDING,
        INIT_CLEAR,
        INIT_WAIT_LOW
    } init_state_t;

    init_state_t init_state_q;
    logic        busy_q;
    logic        pix_swap_q;
    logic        shift_active_q;
    logic        swap_wait_q;
    logic        frame_clear_q;
    logic        marker_rise;
    logic        marker_accept;
    logic        init_hold;
    logic        shift_running;
    logic        marker_lost_event;

    assign marker_rise       = marker_sample_q & ~marker_previous_q;
    assign init_hold         = init_request_q | (init_state_q == INIT_PENDING) | (init_state_q == INIT_CLEAR);
    assign shift_running     = pix_swap_q | swap_wait_q | shift_active_q;
    assign marker_accept     = marker_rise & ~busy_q & ~init_hold & ~mbist_run;
    assign marker_lost_event = marker_rise & ~marker_accept & ~init_hold;

    // ------------------------------------------------------------------------
    // Swap strobe and busy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_swap_q <= 1'b0;
            busy_q     <= 1'b1;
        end else begin
            pix_swap_q <= marker_accept;
            busy_q     <= marker_accept | shift_running | init_hold | mbist_run;
        end
    end

    // ------------------------------------------------------------------------
    // Frame counter
    // ------------------------------------------------------------------------

    logic        count_clk;
    logic [23:0] frame_count_q;

    roc_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (marker_accept | frame_clear_q | init_request_q | reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (count_clk)
    );

    // Held at zero while the initialize request is high
    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count_q <= 24'd0;
        end else if (frame_clear_q || init_request_q) begin
            frame_count_q <= 24'd0;
        end else begin
            frame_count_q <= frame_count_q + 24'd1;
        end
    end

    logic frame_start_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start_q <= 1'b0;
        end else begin
            frame_start_q <= marker_accept & div4_tick;
        end
    end

    // ------------------------------------------------------------------------
    // Shift sequence
    // ------------------------------------------------------------------------

    logic       shift_clk;
    logic [1:0] wait_count_q;
    logic [3:0] bit_index_q;
    logic [8:0] pixel_index_q;
    logic       pixel_done_q;

    roc_clock_gate u_gate_shift (
        .clk         (clk),
        .enable      (shift_running | frame_clear_q | reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_active_q <= 1'b0;
            swap_wait_q    <= 1'b0;
            wait_count_q   <= 2'd0;
            bit_index_q    <= 4'd0;
            pixel_index_q  <= 9'd0;
            pixel_done_q   <= 1'b0;
        end else if (frame_clear_q) begin
            shift_active_q <= 1'b0;
            swap_wait_q    <= 1'b0;
            wait_count_q   <= 2'd0;
            bit_index_q    <= 4'd0;
            pixel_index_q  <= 9'd0;
            pixel_done_q   <= 1'b0;
        end else if (pix_swap_q) begin
            shift_active_q <= (swap_delay == 2'd0);
            swap_wait_q    <= (swap_delay != 2'd0);
            wait_count_q   <= swap_delay;
            bit_index_q    <= 4'd0;
            pixel_index_q  <= 9'd0;
            pixel_done_q   <= 1'b0;
        end else if (swap_wait_q) begin
            wait_count_q <= wait_count_q - 2'd1;
            if (wait_count_q == 2'd1) begin
                swap_wait_q    <= 1'b0;
                shift_active_q <= 1'b1;
            end
        end else begin
            pixel_done_q <= (bit_index_q == LAST_BIT - 4'd1);
            if (bit_index_q == LAST_BIT) begin
                bit_index_q   <= 4'd0;
                pixel_index_q <= pixel_index_q + 9'd1;
                if (pixel_index_q == LAST_PIXEL) begin
                    shift_active_q <= 1'b0;
                end
            end else begin
                bit_index_q <= bit_index_q + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Initialize request
    // ------------------------------------------------------------------------

    logic [3:0] clear_count_q;
    logic       init_ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_state_q  <= INIT_IDLE;
            clear_count_q <= 4'd0;
            init_ack_q    <= 1'b0;
            frame_clear_q <= 1'b0;
        end else begin
            case (init_state_q)
                INIT_IDLE: begin
                    if (init_request_q) begin
                        init_ack_q <= 1'b1;
                        if (shift_running | mbist_run) begin
                            init_state_q <= INIT_PENDING;
                        end else begin
                            init_state_q  <= INIT_CLEAR;
                            clear_count_q <= 4'd0;
                            frame_clear_q <= 1'b1;
                        end
                    end
                end
                INIT_PENDING: begin
                    if (!shift_running & !mbist_run) begin
                        init_state_q  <= INIT_CLEAR;
                        clear_count_q <= 4'd0;
                        frame_clear_q <= 1'b1;
                    end
                end
                INIT_CLEAR: begin
                    clear_count_q <= clear_count_q + 4'd1;
                    if (clear_count_q == LAST_CLEAR_CYCLE) begin
                        init_ack_q    <= 1'b0;
                        frame_clear_q <= 1'b0;
                        if (init_request_q) begin
                            init_state_q <= INIT_WAIT_LOW;
                        end else begin
                            init_state_q <= INIT_IDLE;
                        end
                    end
                end
                default: begin
                    if (!init_request_q) begin
                        init_state_q <= INIT_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------------

    // Lane overflow bits are sticky in the lanes, which clear them on
    // an ERROR write and on frame_clear.
    logic error_clk;
    logic marker_lost_q;
    logic tim_error_q;

    roc_clock_gate u_gate_error (
        .clk         (clk),
        .enable      (marker_lost_event | marker_lost_clear | frame_clear_q | reset_open),
        .test_enable (test_scan_en),
        .gated_clk   (error_clk)
    );

    // A new event wins over a clear in the same cycle
    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_lost_q <= 1'b0;
        end else if (frame_clear_q) begin
            marker_lost_q <= 1'b0;
        end else begin
            marker_lost_q <= (marker_lost_q & ~marker_lost_clear) | marker_lost_event;
        end
    end

    // The mask gates sit at the last OR, where the metal fix of release
    // 1.2 puts them, so that both netlists keep the same registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tim_error_q <= 1'b0;
        end else begin
            tim_error_q <= (marker_lost_q & ~error_mask[1]) | ((|lane_overflow) & ~error_mask[0]);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign tim_init_ack        = init_ack_q;
    assign tim_busy            = busy_q;
    assign tim_error           = tim_error_q;
    assign pix_swap            = pix_swap_q;
    assign shift_active        = shift_active_q;
    assign pixel_done          = pixel_done_q;
    assign frame_number        = frame_count_q;
    assign frame_start         = frame_start_q;
    assign frame_busy          = marker_accept | shift_running;
    assign frame_clear         = frame_clear_q;
    assign busy_pending        = marker_accept | init_request_q;
    assign stage_overflow      = |lane_overflow;
    assign marker_lost         = marker_lost_q;
    assign overflow_lanes      = lane_overflow;

    // The link stops from the acknowledge on, ahead of a frame path clear
    // that may still wait for the end of a shift or an MBIST run. The link
    // registers take their last word at the edge that raises the
    // acknowledge, so the clear also covers the core cycle before it.
    assign link_clear = init_ack_q | ((init_state_q == INIT_IDLE) & init_request_q & div4_tick);

endmodule
