// ============================================================================
// roc_core.sv -- core of Staurolite-ROC, every unit connected
// ============================================================================

module roc_core #(
    parameter int STAGE_DEPTH = 12
) (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic [31:0] pix_din,
    output logic        pix_sclk,
    output logic        pix_swap,
    output logic [23:0] lnk_dout,
    output logic        lnk_clk,
    output logic        lnk_valid,
    input  logic        tim_marker,
    input  logic        tim_init_req,
    output logic        tim_init_ack,
    output logic        tim_busy,
    output logic        tim_error,
    input  logic        ring_din,
    output logic        ring_dout,
    input  logic        test_mode,
    input  logic        test_scan_en
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic macro_clk;
    logic div2_clk;
    logic div4_clk;
    logic lanes_div4_clk;
    logic [1:0] error_clear;
    logic div4_tick;
    logic ring_node_clk;
    logic lanes_clk;
    logic corr_clk;
    logic tables_clk;
    logic frame_buf_clk;
    logic packer_clk;
    logic regs_clk;
    logic mbist_clk;
    logic core_rst_n;
    logic ring_rst_n;
    logic core_reset_open;
    logic ring_reset_open;
    logic macro_hold;
    logic core_in_reset;
    logic ring_core_reset;

    logic frame_path_request;
    logic tables_request;
    logic regs_request;
    logic mbist_busy;

    roc_clocks u_clocks (
        .core_clk                (core_clk),
        .ring_clk                (ring_clk),
        .rst_n                   (rst_n),
        .test_mode               (test_mode),
        .test_scan_en            (test_scan_en),
        .ring_core_reset         (ring_core_reset),
        .lanes_clock_request     (frame_path_request),
        .lanes_clear_request     (error_clear[0]),
        .corr_clock_request      (frame_path_request),
        .tables_clock_request    (tables_request),
        .frame_buf_clock_request (frame_path_request),
        .packer_clock_request    (frame_path_request),
        .regs_clock_request      (regs_request),
        .mbist_clock_request     (mbist_busy),
        .macro_clk               (macro_clk),
        .div2_clk                (div2_clk),
        .div4_clk                (div4_clk),
        .lanes_div4_clk          (lanes_div4_clk),
        .div4_tick               (div4_tick),
        .pix_sclk                (pix_sclk),
        .lnk_clk                 (lnk_clk),
        .ring_node_clk           (ring_node_clk),
        .lanes_clk               (lanes_clk),
        .corr_clk                (corr_clk),
        .tables_clk              (tables_clk),
        .frame_buf_clk           (frame_buf_clk),
        .packer_clk              (packer_clk),
        .regs_clk                (regs_clk),
        .mbist_clk               (mbist_clk),
        .core_rst_n              (core_rst_n),
        .ring_rst_n              (ring_rst_n),
        .core_reset_open         (core_reset_open),
        .ring_reset_open         (ring_reset_open),
        .macro_hold              (macro_hold),
        .core_in_reset           (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Timing port
    // ------------------------------------------------------------------------

    logic        shift_active;
    logic        pixel_done;
    logic [23:0] frame_number;
    logic        frame_start;
    logic        frame_busy;
    logic        frame_clear;
    logic        link_clear;
    logic        busy_pending;
    logic        stage_overflow;
    logic        marker_lost;
    logic [31:0] overflow_lanes;
    logic [31:0] lane_overflow;
    logic [1:0]  swap_delay;
    logic [1:0]  error_mask;

    roc_timing u_timing (
        .clk                 (div4_clk),
        .core_clk            (core_clk),
        .rst_n               (core_rst_n),
        .test_scan_en        (test_scan_en),
        .reset_open          (core_reset_open),
        .div4_tick           (div4_tick),
        .tim_marker          (tim_marker),
        .tim_init_req        (tim_init_req),
        .tim_init_ack        (tim_init_ack),
        .tim_busy            (tim_busy),
        .tim_error           (tim_error),
        .pix_swap            (pix_swap),
        .shift_active        (shift_active),
        .pixel_done          (pixel_done),
        .frame_number        (frame_number),
        .frame_start         (frame_start),
        .frame_busy          (frame_busy),
        .frame_clear         (frame_clear),
        .link_clear          (link_clear),
        .swap_delay          (swap_delay),
        .error_mask          (error_mask),
        .mbist_run           (mbist_busy),
        .lane_overflow       (lane_overflow),
        .marker_lost_clear   (error_clear[1]),
        .busy_pending        (busy_pending),
        .stage_overflow      (stage_overflow),
        .marker_lost         (marker_lost),
        .overflow_lanes      (overflow_lanes)
    );

    // ------------------------------------------------------------------------
    // Lane receivers
    // ------------------------------------------------------------------------

    logic [31:0]       head_valid;
    logic [31:0][11:0] head_count;
    logic [31:0][8:0]  head_index;
    logic [31:0]       head_buffer;
    logic [31:0]       head_generation;
    logic [31:0]       head_ready;
    logic [31:0]       head_pop;
    logic [1:0]        buffer_generation;

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        roc_lane_rx #(
            .STAGE_DEPTH (STAGE_DEPTH)
        ) u_lane_rx (
            .div4_clk        (lanes_div4_clk),
            .clk             (lanes_clk),
            .rst_n           (core_rst_n),
            .frame_clear     (frame_clear),
            .test_scan_en    (test_scan_en),
            .pix_din         (pix_din[lane]),
            .shift_active    (shift_active),
            .pixel_done      (pixel_done),
            .overflow_clear  (error_clear[0]),
            .overflow        (lane_overflow[lane]),
            .head_valid      (head_valid[lane]),
            .head_count      (head_count[lane]),
            .head_index      (head_index[lane]),
            .head_buffer     (head_buffer[lane]),
            .head_generation (head_generation[lane]),
            .pop             (head_pop[lane])
        );

        // A head waits while its buffer still holds the frame two before it
        assign head_ready[lane] = head_valid[lane] &&
                                  (head_generation[lane] == buffer_generation[head_buffer[lane]]);
    end

    // ------------------------------------------------------------------------
    // Band selects
    // ------------------------------------------------------------------------

    logic        west_valid;
    logic [11:0] west_count;
    logic [4:0]  west_lane;
    logic [8:0]  west_index;
    logic        west_buffer;
    logic        west_take;
    logic        west_busy;
    logic        south_valid;
    logic [11:0] south_count;
    logic [4:0]  south_lane;
    logic [8:0]  south_index;
    logic        south_buffer;
    logic        south_take;
    logic        south_busy;

    roc_band_sel #(
        .BAND (1'b0)
    ) u_band_west (
        .clk           (lanes_clk),
        .rst_n         (core_rst_n),
        .frame_clear   (frame_clear),
        .test_scan_en  (test_scan_en),
        .head_valid    (head_ready[15:0]),
        .head_count    (head_count[15:0]),
        .head_index    (head_index[15:0]),
        .head_buffer   (head_buffer[15:0]),
        .pop           (head_pop[15:0]),
        .winner_valid  (west_valid),
        .winner_count  (west_count),
        .winner_lane   (west_lane),
        .winner_index  (west_index),
        .winner_buffer (west_buffer),
        .take          (west_take),
        .busy          (west_busy)
    );

    roc_band_sel #(
        .BAND (1'b1)
    ) u_band_south (
        .clk           (lanes_clk),
        .rst_n         (core_rst_n),
        .frame_clear   (frame_clear),
        .test_scan_en  (test_scan_en),
        .head_valid    (head_ready[31:16]),
        .head_count    (head_count[31:16]),
        .head_index    (head_index[31:16]),
        .head_buffer   (head_buffer[31:16]),
        .pop           (head_pop[31:16]),
        .winner_valid  (south_valid),
        .winner_count  (south_count),
        .winner_lane   (south_lane),
        .winner_index  (south_index),
        .winner_buffer (south_buffer),
        .take          (south_take),
        .busy          (south_busy)
    );

    // ------------------------------------------------------------------------
    // Correction pipe
    // ------------------------------------------------------------------------

    logic        pipe_hold;
    logic        dt_read;
    logic [7:0]  dt_addr;
    logic [31:0] dt_rdata;
    logic        gain_read;
    logic [1:0]  gain_bank;
    logic [9:0]  gain_addr;
    logic [63:0] gain_rdata;
    logic        write_valid;
    logic        write_buffer;
    logic [1:0]  write_bank;
    logic [9:0]  write_addr;
    logic [3:0]  write_slot;
    logic [15:0] write_data;
    logic        corr_busy;

    roc_corr u_corr (
        .clk          (corr_clk),
        .rst_n        (core_rst_n),
        .frame_clear  (frame_clear),
        .test_scan_en (test_scan_en),
        .pipe_hold    (pipe_hold),
        .west_valid   (west_valid),
        .west_count   (west_count),
        .west_lane    (west_lane),
        .west_index   (west_index),
        .west_buffer  (west_buffer),
        .west_take    (west_take),
        .south_valid  (south_valid),
        .south_count  (south_count),
        .south_lane   (south_lane),
        .south_index  (south_index),
        .south_buffer (south_buffer),
        .south_take   (south_take),
        .dt_read      (dt_read),
        .dt_addr      (dt_addr),
        .dt_rdata     (dt_rdata),
        .gain_read    (gain_read),
        .gain_bank    (gain_bank),
        .gain_addr    (gain_addr),
        .gain_rdata   (gain_rdata),
        .write_valid  (write_valid),
        .write_buffer (write_buffer),
        .write_bank   (write_bank),
        .write_addr   (write_addr),
        .write_slot   (write_slot),
        .write_data   (write_data),
        .busy         (corr_busy)
    );

    // ------------------------------------------------------------------------
    // MBIST bus
    // ------------------------------------------------------------------------

    logic        mbist_start;
    logic        mbist_run;
    logic        mbist_done;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic        bist_write_data;
    logic        bist_expected_data;
    logic        bist_clear;
    logic [12:0] bist_inject;
    logic [12:0] bist_fail;

    roc_mbist u_mbist (
        .clk           (mbist_clk),
        .rst_n         (core_rst_n),
        .start         (mbist_start),
        .run           (mbist_run),
        .done          (mbist_done),
        .bist_en       (bist_en),
        .men           (bist_men),
        .wen           (bist_wen),
        .ren           (bist_ren),
        .addr          (bist_addr),
        .write_data    (bist_write_data),
        .expected_data (bist_expected_data),
        .clear         (bist_clear)
    );

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    logic        gain_host_request;
    logic        gain_host_write;
    logic        gain_host_fill;
    logic [11:0] gain_host_index;
    logic [63:0] gain_host_wdata;
    logic        gain_host_grant;
    logic [63:0] gain_host_rdata;
    logic        gain_host_rvalid;
    logic        gain_busy;
    logic        dt_host_request;
    logic        dt_host_write;
    logic [7:0]  dt_host_index;
    logic [31:0] dt_host_wdata;
    logic        dt_host_grant;
    logic [31:0] dt_host_rdata;
    logic        dt_host_rvalid;
    logic        dt_busy;

    roc_dt_table u_dt_table (
        .clk          (tables_clk),
        .macro_clk    (macro_clk),
        .mbist_clk    (mbist_clk),
        .rst_n        (core_rst_n),
        .test_scan_en (test_scan_en),
        .macro_hold   (macro_hold),
        .pipe_read    (dt_read),
        .pipe_addr    (dt_addr),
        .pipe_rdata   (dt_rdata),
        .host_req     (dt_host_request),
        .host_write   (dt_host_write),
        .host_index   (dt_host_index),
        .host_wdata   (dt_host_wdata),
        .host_grant   (dt_host_grant),
        .host_rvalid  (dt_host_rvalid),
        .host_rdata   (dt_host_rdata),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_write_data),
        .bist_expect  (bist_expected_data),
        .bist_clear   (bist_clear),
        .bist_inject  (bist_inject[12]),
        .bist_fail    (bist_fail[12]),
        .busy         (dt_busy)
    );

    roc_gain_table u_gain_table (
        .clk            (tables_clk),
        .macro_clk      (macro_clk),
        .mbist_clk      (mbist_clk),
        .rst_n          (core_rst_n),
        .test_scan_en   (test_scan_en),
        .macro_hold     (macro_hold),
        .pipe_read      (gain_read),
        .pipe_bank      (gain_bank),
        .pipe_addr      (gain_addr),
        .pipe_rdata     (gain_rdata),
        .host_req       (gain_host_request),
        .host_write     (gain_host_write),
        .host_all_banks (gain_host_fill),
        .host_index     (gain_host_index),
        .host_wdata     (gain_host_wdata),
        .host_grant     (gain_host_grant),
        .host_rvalid    (gain_host_rvalid),
        .host_rdata     (gain_host_rdata),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_write_data),
        .bist_expect    (bist_expected_data),
        .bist_clear     (bist_clear),
        .bist_inject    (bist_inject[3:0]),
        .bist_fail      (bist_fail[3:0]),
        .busy           (gain_busy)
    );

    // ------------------------------------------------------------------------
    // Frame buffer and packer
    // ------------------------------------------------------------------------

    logic        read_buffer;
    logic        read_req;
    logic [6:0]  read_row;
    logic [4:0]  read_word;
    logic        read_accept;
    logic        read_valid;
    logic [63:0] read_data;
    logic [7:0]  rows_complete;
    logic        frame_release;
    logic        frame_buf_busy;
    logic        packer_busy;
    logic        sending;

    roc_frame_buf u_frame_buf (
        .clk               (frame_buf_clk),
        .macro_clk         (macro_clk),
        .mbist_clk         (mbist_clk),
        .rst_n             (core_rst_n),
        .frame_clear       (frame_clear),
        .test_scan_en      (test_scan_en),
        .macro_hold        (macro_hold),
        .write_valid       (write_valid),
        .write_buffer      (write_buffer),
        .write_bank        (write_bank),
        .write_addr        (write_addr),
        .write_slot        (write_slot),
        .write_data        (write_data),
        .read_buffer       (read_buffer),
        .read_req          (read_req),
        .read_row          (read_row),
        .read_word         (read_word),
        .read_accept       (read_accept),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .rows_complete     (rows_complete),
        .frame_release     (frame_release),
        .buffer_generation (buffer_generation),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_write_data),
        .bist_expect       (bist_expected_data),
        .bist_clear        (bist_clear),
        .bist_inject       (bist_inject[11:4]),
        .bist_fail         (bist_fail[11:4]),
        .busy              (frame_buf_busy)
    );

    roc_packer u_packer (
        .clk           (packer_clk),
        .div2_clk      (div2_clk),
        .rst_n         (core_rst_n),
        .frame_clear   (link_clear),
        .test_scan_en  (test_scan_en),
        .frame_start   (frame_start),
        .frame_number  (frame_number),
        .read_buffer   (read_buffer),
        .read_req      (read_req),
        .read_row      (read_row),
        .read_word     (read_word),
        .read_accept   (read_accept),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .rows_complete (rows_complete),
        .frame_release (frame_release),
        .lnk_dout      (lnk_dout),
        .lnk_valid     (lnk_valid),
        .sending       (sending),
        .busy          (packer_busy)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    logic        ring_request;
    logic        ring_write;
    logic [7:0]  ring_address;
    logic [31:0] ring_wdata;
    logic        ring_ack;
    logic        ring_error;
    logic [31:0] ring_rdata;
    logic        table_busy;
    logic        link_active;

    roc_ring_node u_ring_node (
        .clk           (ring_node_clk),
        .rst_n         (ring_rst_n),
        .reset_open    (ring_reset_open),
        .test_scan_en  (test_scan_en),
        .ring_din      (ring_din),
        .ring_dout     (ring_dout),
        .core_reset    (ring_core_reset),
        .core_in_reset (core_in_reset),
        .core_request  (ring_request),
        .core_write    (ring_write),
        .core_address  (ring_address),
        .core_wdata    (ring_wdata),
        .core_ack      (ring_ack),
        .core_error    (ring_error),
        .core_rdata    (ring_rdata)
    );

    roc_regs u_regs (
        .clk               (regs_clk),
        .core_clk          (core_clk),
        .rst_n             (core_rst_n),
        .div4_tick         (div4_tick),
        .clock_request     (regs_request),
        .ring_request      (ring_request),
        .ring_write        (ring_write),
        .ring_address      (ring_address),
        .ring_wdata        (ring_wdata),
        .ring_ack          (ring_ack),
        .ring_error        (ring_error),
        .ring_rdata        (ring_rdata),
        .pipe_hold         (pipe_hold),
        .swap_delay        (swap_delay),
        .error_mask        (error_mask),
        .tim_busy          (tim_busy),
        .tim_init_ack      (tim_init_ack),
        .busy_pending      (busy_pending),
        .link_active       (link_active),
        .frame_number      (frame_number),
        .stage_overflow    (stage_overflow),
        .marker_lost       (marker_lost),
        .overflow_lanes    (overflow_lanes),
        .error_clear       (error_clear),
        .table_busy        (table_busy),
        .gain_host_request (gain_host_request),
        .gain_host_write   (gain_host_write),
        .gain_host_fill    (gain_host_fill),
        .gain_host_index   (gain_host_index),
        .gain_host_wdata   (gain_host_wdata),
        .gain_host_grant   (gain_host_grant),
        .gain_host_rdata   (gain_host_rdata),
        .gain_host_rvalid  (gain_host_rvalid),
        .dt_host_request   (dt_host_request),
        .dt_host_write     (dt_host_write),
        .dt_host_index     (dt_host_index),
        .dt_host_wdata     (dt_host_wdata),
        .dt_host_grant     (dt_host_grant),
        .dt_host_rdata     (dt_host_rdata),
        .dt_host_rvalid    (dt_host_rvalid),
        .mbist_start       (mbist_start),
        .mbist_busy        (mbist_busy),
        .mbist_inject      (bist_inject),
        .mbist_run         (mbist_run),
        .mbist_done        (mbist_done),
        .mbist_fail        (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Clock requests and link state
    // ------------------------------------------------------------------------

    // The band selects sit at the west and south edges, and their busy
    // flags crossed the die to the gate enable registers in one cycle
    // (run F12: -0.87 ns). They are registered on core_clk first, so the
    // frame path wakes one cycle after a lane stages a pixel, which then
    // waits in its entry.
    logic west_busy_q;
    logic south_busy_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            west_busy_q  <= 1'b0;
            south_busy_q <= 1'b0;
        end else begin
            west_busy_q  <= west_busy;
            south_busy_q <= south_busy;
        end
    end

    // Lanes, pipe, frame buffer and packer share one request, so the
    // combinational take, pop and read handshakes between them always find
    // both sides clocked.
    assign frame_path_request = frame_busy | frame_clear | link_clear | west_busy_q | south_busy_q | corr_busy |
                                frame_buf_busy | packer_busy;
    assign tables_request     = frame_path_request | table_busy | gain_busy | dt_busy;
    assign link_active        = sending | lnk_valid;

endmodule
