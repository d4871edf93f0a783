// ============================================================================
// roc_regs.sv -- ring register file, table access and MBIST control
// ============================================================================

module roc_regs (
    input  logic        clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        div4_tick,
    output logic        clock_request,

    input  logic        ring_request,
    input  logic        ring_write,
    input  logic [7:0]  ring_address,
    input  logic [31:0] ring_wdata,
    output logic        ring_ack,
    output logic        ring_error,
    output logic [31:0] ring_rdata,

    output logic        pipe_hold,
    output logic [1:0]  swap_delay,
    output logic [1:0]  error_mask,
    input  logic        tim_busy,
    input  logic        tim_init_ack,
    input  logic        busy_pending,
    input  logic        link_active,
    input  logic [23:0] frame_number,
    input  logic        stage_overflow,
    input  logic        marker_lost,
    input  logic [31:0] overflow_lanes,
    output logic [1:0]  error_clear,

    output logic        table_busy,
    output logic        gain_host_request,
    output logic        gain_host_write,
    output logic        gain_host_fill,
    output logic [11:0] gain_host_index,
    output logic [63:0] gain_host_wdata,
    input  logic        gain_host_grant,
    input  logic [63:0] gain_host_rdata,
    input  logic        gain_host_rvalid,
    output logic        dt_host_request,
    output logic        dt_host_write,
    output logic [7:0]  dt_host_index,
    output logic [31:0] dt_host_wdata,
    input  logic        dt_host_grant,
    input  logic [31:0] dt_host_rdata,
    input  logic        dt_host_rvalid,

    output logic        mbist_start,
    output logic        mbist_busy,
    output logic [12:0] mbist_inject,
    input  logic        mbist_run,
    input  logic        mbist_done,
    input  logic [12:0] mbist_fail
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDR_ID             = 8'h00;
    localparam logic [7:0]  ADDR_CONTROL        = 8'h01;
    localparam logic [7:0]  ADDR_STATUS         = 8'h02;
    localparam logic [7:0]  ADDR_ERROR          = 8'h03;
    localparam logic [7:0]  ADDR_FRAME_COUNT    = 8'h04;
    localparam logic [7:0]  ADDR_OVERFLOW_LANES = 8'h05;
    localparam logic [7:0]  ADDR_TABLE_ADDR     = 8'h08;
    localparam logic [7:0]  ADDR_TABLE_DATA_LO  = 8'h09;
    localparam logic [7:0]  ADDR_TABLE_DATA_HI  = 8'h0A;
    localparam logic [7:0]  ADDR_TABLE_CMD      = 8'h0B;
    localparam logic [7:0]  ADDR_MBIST_CTRL     = 8'h10;
    localparam logic [7:0]  ADDR_MBIST_RESULT   = 8'h11;

    localparam logic [31:0] CHIP_ID             = 32'h524F_4302;

    localparam logic [1:0]  CMD_WRITE           = 2'd1;
    localparam logic [1:0]  CMD_READ            = 2'd2;
    localparam logic [1:0]  CMD_FILL            = 2'd3;

    localparam logic [9:0]  GAIN_FILL_LAST      = 10'd1023;
    localparam logic [9:0]  DT_FILL_LAST        = 10'd255;

    // ------------------------------------------------------------------------
    // Ring handshake
    // ------------------------------------------------------------------------

    logic request_sync;

    roc_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (ring_request),
        .q     (request_sync)
    );

    typedef enum logic [1:0] {
        TABLE_IDLE,
        TABLE_WAKE,
        TABLE_REQUEST,
        TABLE_WAIT_DATA
    } table_state_t;

    logic         ack_q;
    logic         error_q;
    logic [31:0]  rdata_q;
    logic         access;
    logic         write_access;

    logic         pipe_hold_q;
    logic [1:0]   swap_delay_q;
    logic [1:0]   error_mask_q;
    logic [1:0]   error_clear_q;
    logic         table_select_q;
    logic [11:0]  table_index_q;
    logic [31:0]  table_data_lo_q;
    logic [31:0]  table_data_hi_q;
    table_state_t table_state_q;
    logic [1:0]   table_command_q;
    logic [9:0]   fill_count_q;
    logic [12:0]  mbist_inject_q;
    logic         mbist_wake_q;
    logic         mbist_start_q;

    assign access       = request_sync & ~ack_q;
    assign write_access = access & ring_write;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    logic        table_command_allowed;
    logic        mbist_start_allowed;
    logic        read_error;
    logic        write_error;
    logic [31:0] read_data;

    assign table_command_allowed = ~table_busy & ~mbist_busy;
    assign mbist_start_allowed   = ~tim_busy & ~busy_pending & ~link_active & ~table_busy & ~mbist_busy;

    always_comb begin
        read_data  = 32'd0;
        read_error = 1'b0;
        case (ring_address)
            ADDR_ID:             read_data = CHIP_ID;
            ADDR_CONTROL:        read_data = {26'd0, swap_delay_q, error_mask_q, 1'b0, pipe_hold_q};
            ADDR_STATUS:         read_data = {26'd0, 1'b1, link_active, mbist_run, table_busy, tim_init_ack, tim_busy};
            ADDR_ERROR:          read_data = {30'd0, marker_lost, stage_overflow};
            ADDR_FRAME_COUNT:    read_data = {8'd0, frame_number};
            ADDR_OVERFLOW_LANES: read_data = overflow_lanes;
            ADDR_TABLE_ADDR:     read_data = {19'd0, table_select_q, table_index_q};
            ADDR_TABLE_DATA_LO:  read_data = table_data_lo_q;
            ADDR_TABLE_DATA_HI:  read_data = table_data_hi_q;
            ADDR_TABLE_CMD:      read_data = 32'd0;
            ADDR_MBIST_CTRL:     read_data = {3'd0, mbist_inject_q, 16'd0};
            ADDR_MBIST_RESULT:   read_data = {14'd0, mbist_run, mbist_done, 3'd0, mbist_fail};
            default:             read_error = 1'b1;
        endcase
    end

    // TABLE_ADDR and TABLE_DATA are the operands of a running table
    // operation, so they refuse writes until it ends.
    always_comb begin
        case (ring_address)
            ADDR_CONTROL:       write_error = 1'b0;
            ADDR_ERROR:         write_error = 1'b0;
            ADDR_TABLE_ADDR:    write_error = table_busy;
            ADDR_TABLE_DATA_LO: write_error = table_busy;
            ADDR_TABLE_DATA_HI: write_error = table_busy;
            ADDR_TABLE_CMD:     write_error = ~table_command_allowed;
            ADDR_MBIST_CTRL:    write_error = mbist_busy | (ring_wdata[0] & ~mbist_start_allowed);
            default:            write_error = 1'b1;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q   <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
        end else if (access) begin
            ack_q   <= 1'b1;
            error_q <= ring_write ? write_error : read_error;
            rdata_q <= (ring_write | read_error) ? 32'd0 : read_data;
        end else if (!request_sync) begin
            ack_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control and error clear
    // ------------------------------------------------------------------------

    logic write_ok;

    assign write_ok = write_access & ~write_error;

    // A clear is held until the next div4_clk edge has seen it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_hold_q   <= 1'b0;
            swap_delay_q  <= 2'd0;
            error_mask_q  <= 2'd0;
            error_clear_q <= 2'd0;
        end else begin
            if (write_ok & (ring_address == ADDR_CONTROL)) begin
                pipe_hold_q  <= ring_wdata[0];
                swap_delay_q <= ring_wdata[5:4];
                error_mask_q <= ring_wdata[3:2];
            end
            if (write_ok & (ring_address == ADDR_ERROR)) begin
                error_clear_q <= ring_wdata[1:0];
            end else if (div4_tick) begin
                error_clear_q <= 2'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    logic       table_command;
    logic       host_grant;
    logic       host_rvalid;
    logic       fill_last;
    logic [9:0] fill_next;

    assign table_command = write_ok & (ring_address == ADDR_TABLE_CMD) & (ring_wdata[1:0] != 2'd0);
    assign host_grant    = table_select_q ? dt_host_grant : gain_host_grant;
    assign host_rvalid   = table_select_q ? dt_host_rvalid : gain_host_rvalid;
    assign fill_last     = (fill_count_q == (table_select_q ? DT_FILL_LAST : GAIN_FILL_LAST));
    assign fill_next     = fill_count_q + 10'd1;

    // The wake cycle lets the table clock start before the first request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_select_q  <= 1'b0;
            table_index_q   <= 12'd0;
            table_data_lo_q <= 32'd0;
            table_data_hi_q <= 32'd0;
            table_state_q   <= TABLE_IDLE;
            table_command_q <= 2'd0;
            fill_count_q    <= 10'd0;
        end else begin
            if (write_ok & (ring_address == ADDR_TABLE_ADDR)) begin
                table_select_q <= ring_wdata[12];
                table_index_q  <= ring_wdata[11:0];
            end
            if (write_ok & (ring_address == ADDR_TABLE_DATA_LO)) begin
                table_data_lo_q <= ring_wdata;
            end
            if (write_ok & (ring_address == ADDR_TABLE_DATA_HI)) begin
                table_data_hi_q <= ring_wdata;
            end

            case (table_state_q)
                TABLE_IDLE: begin
                    if (table_command) begin
                        table_state_q   <= TABLE_WAKE;
                        table_command_q <= ring_wdata[1:0];
                        fill_count_q    <= 10'd0;
                    end
                end
                TABLE_WAKE: begin
                    table_state_q <= TABLE_REQUEST;
                end
                TABLE_REQUEST: begin
                    if (host_grant) begin
                        if (table_command_q == CMD_READ) begin
                            table_state_q <= TABLE_WAIT_DATA;
                        end else if ((table_command_q == CMD_WRITE) | fill_last) begin
                            table_state_q <= TABLE_IDLE;
                        end else begin
                            fill_count_q <= fill_next;
                        end
                    end
                end
                default: begin
                    if (host_rvalid) begin
                        table_state_q <= TABLE_IDLE;
                        if (table_select_q) begin
                            table_data_lo_q <= dt_host_rdata;
                        end else begin
                            table_data_lo_q <= gain_host_rdata[31:0];
                            table_data_hi_q <= gain_host_rdata[63:32];
                        end
                    end
                end
            endcase
        end
    end

    logic host_request;
    logic host_fill;

    assign host_request = (table_state_q == TABLE_REQUEST);
    assign host_fill    = (table_command_q == CMD_FILL);

    assign table_busy        = (table_state_q != TABLE_IDLE);
    assign gain_host_request = host_request & ~table_select_q;
    assign gain_host_write   = (table_command_q != CMD_READ);
    assign gain_host_fill    = host_fill;
    assign gain_host_index   = host_fill ? {fill_count_q[9:5], 2'b00, fill_count_q[4:0]} : table_index_q;
    assign gain_host_wdata   = {table_data_hi_q, table_data_lo_q};
    assign dt_host_request   = host_request & table_select_q;
    assign dt_host_write     = (table_command_q != CMD_READ);
    assign dt_host_index     = host_fill ? fill_count_q[7:0] : table_index_q[7:0];
    assign dt_host_wdata     = table_data_lo_q;

    // ------------------------------------------------------------------------
    // MBIST control
    // ------------------------------------------------------------------------

    logic mbist_command;

    assign mbist_command = write_ok & (ring_address == ADDR_MBIST_CTRL);

    // The wake cycle lets the MBIST clock start before the start pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_inject_q <= 13'd0;
            mbist_wake_q   <= 1'b0;
            mbist_start_q  <= 1'b0;
        end else begin
            if (mbist_command) begin
                mbist_inject_q <= ring_wdata[28:16];
            end
            mbist_wake_q  <= mbist_command & ring_wdata[0];
            mbist_start_q <= mbist_wake_q;
        end
    end

    assign mbist_start  = mbist_start_q;
    assign mbist_busy   = mbist_wake_q | mbist_start_q | mbist_run;
    assign mbist_inject = mbist_inject_q;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign clock_request = request_sync | ack_q | table_busy | mbist_wake_q | mbist_start_q | (|error_clear_q);
    assign ring_ack      = ack_q;
    assign ring_error    = error_q;
    assign ring_rdata    = rdata_q;
    assign pipe_hold     = pipe_hold_q;
    assign swap_delay    = swap_delay_q;
    assign error_mask    = error_mask_q;
    assign error_clear   = error_clear_q;

endmodule
