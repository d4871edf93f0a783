// ============================================================================
// roc_ring_node.sv -- register ring node, store and forward
// ============================================================================

module roc_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_open,
    input  logic        test_scan_en,

    input  logic        ring_din,
    output logic        ring_dout,

    output logic        core_reset,
    input  logic        core_in_reset,

    output logic        core_request,
    output logic        core_write,
    output logic [7:0]  core_address,
    output logic [31:0] core_wdata,
    input  logic        core_ack,
    input  logic        core_error,
    input  logic [31:0] core_rdata
);

    localparam int         PACKET_BITS  = 52;
    localparam logic [5:0] LAST_BIT     = 6'd51;
    localparam logic [7:0] RING_CTRL    = 8'hFF;
    localparam logic [1:0] OP_NONE      = 2'b00;
    localparam logic [1:0] OP_READ      = 2'b01;
    localparam logic [1:0] OP_WRITE     = 2'b10;
    localparam logic [1:0] STATUS_NONE  = 2'b00;
    localparam logic [1:0] STATUS_OK    = 2'b01;
    localparam logic [1:0] STATUS_ERROR = 2'b10;

    typedef enum logic [2:0] {
        NODE_IDLE,
        NODE_RECEIVE,
        NODE_DECODE,
        NODE_REQUEST,
        NODE_WAIT_ACK,
        NODE_WAIT_RELEASE,
        NODE_SEND
    } node_state_t;

    // ------------------------------------------------------------------------
    // Synchronizers from the core
    // ------------------------------------------------------------------------

    logic ack_sync;
    logic core_in_reset_sync;

    roc_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    roc_sync #(.RESET_VALUE(1'b1)) u_core_in_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_in_reset),
        .q     (core_in_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    node_state_t state_q;
    logic [5:0]  bit_count_q;
    logic        ring_dout_q;
    logic        core_reset_q;
    logic        core_request_q;

    logic [PACKET_BITS-1:0] packet_q;
    logic [7:0]             packet_hop;
    logic [1:0]             packet_op;
    logic [7:0]             packet_address;
    logic [31:0]            packet_data;
    logic [1:0]             packet_status;

    assign packet_hop     = packet_q[51:44];
    assign packet_op      = packet_q[43:42];
    assign packet_address = packet_q[41:34];
    assign packet_data    = packet_q[33:2];
    assign packet_status  = packet_q[1:0];

    logic execute;
    logic local_access;
    logic core_blocked;

    assign execute      = (packet_hop == 8'd0) & (packet_status == STATUS_NONE) & (packet_op != OP_NONE);
    assign local_access = (packet_address == RING_CTRL);
    assign core_blocked = core_reset_q | core_in_reset_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q        <= NODE_IDLE;
            bit_count_q    <= 6'd0;
            ring_dout_q    <= 1'b0;
            core_reset_q   <= 1'b0;
            core_request_q <= 1'b0;
        end else begin
            case (state_q)
                NODE_IDLE: begin
                    bit_count_q <= 6'd0;
                    if (ring_din) begin
                        state_q <= NODE_RECEIVE;
                    end
                end
                NODE_RECEIVE: begin
                    bit_count_q <= bit_count_q + 6'd1;
                    if (bit_count_q == LAST_BIT) begin
                        state_q <= NODE_DECODE;
                    end
                end
                NODE_DECODE: begin
                    if (execute & (packet_op == OP_WRITE) & local_access) begin
                        core_reset_q <= packet_data[0];
                    end
                    if (execute & !local_access & !core_blocked & ((packet_op == OP_READ) | (packet_op == OP_WRITE))) begin
                        state_q <= NODE_REQUEST;
                    end else begin
                        state_q     <= NODE_SEND;
                        ring_dout_q <= 1'b1;
                        bit_count_q <= 6'd0;
                    end
                end
                NODE_REQUEST: begin
                    if (!ack_sync) begin
                        core_request_q <= 1'b1;
                        state_q        <= NODE_WAIT_ACK;
                    end
                end
                NODE_WAIT_ACK: begin
                    if (ack_sync) begin
                        core_request_q <= 1'b0;
                        state_q        <= NODE_WAIT_RELEASE;
                    end
                end
                NODE_WAIT_RELEASE: begin
                    if (!ack_sync) begin
                        state_q     <= NODE_SEND;
                        ring_dout_q <= 1'b1;
                        bit_count_q <= 6'd0;
                    end
                end
                default: begin
                    bit_count_q <= bit_count_q + 6'd1;
                    ring_dout_q <= packet_q[PACKET_BITS-1];
                    if (bit_count_q == PACKET_BITS[5:0]) begin
                        ring_dout_q <= 1'b0;
                        state_q     <= NODE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Packet register
    // ------------------------------------------------------------------------

    logic packet_clk;
    logic packet_enable;

    assign packet_enable = reset_open | (state_q == NODE_RECEIVE) | (state_q == NODE_DECODE) |
                           ((state_q == NODE_WAIT_ACK) & ack_sync) | (state_q == NODE_SEND);

    roc_clock_gate u_gate_packet (
        .clk         (clk),
        .enable      (packet_enable),
        .test_enable (test_scan_en),
        .gated_clk   (packet_clk)
    );

    // Results are written in place: the hop is counted down when it is not
    // zero, an executed access gets its status and read data.
    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_q <= '0;
        end else begin
            case (state_q)
                NODE_RECEIVE: begin
                    packet_q <= {packet_q[PACKET_BITS-2:0], ring_din};
                end
                NODE_DECODE: begin
                    if (packet_hop != 8'd0) begin
                        packet_q[51:44] <= packet_hop - 8'd1;
                    end else if (execute) begin
                        if ((packet_op != OP_READ) & (packet_op != OP_WRITE)) begin
                            packet_q[1:0] <= STATUS_ERROR;
                        end else if (local_access) begin
                            packet_q[1:0] <= STATUS_OK;
                            if (packet_op == OP_READ) begin
                                packet_q[33:2] <= {31'd0, core_reset_q};
                            end
                        end else if (core_blocked) begin
                            packet_q[1:0] <= STATUS_ERROR;
                            if (packet_op == OP_READ) begin
                                packet_q[33:2] <= 32'd0;
                            end
                        end
                    end
                end
                NODE_WAIT_ACK: begin
                    packet_q[1:0] <= core_error ? STATUS_ERROR : STATUS_OK;
                    if (packet_op == OP_READ) begin
                        packet_q[33:2] <= core_error ? 32'd0 : core_rdata;
                    end
                end
                default: begin
                    packet_q <= {packet_q[PACKET_BITS-2:0], 1'b0};
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign ring_dout    = ring_dout_q;
    assign core_reset   = core_reset_q;
    assign core_request = core_request_q;
    assign core_write   = (packet_op == OP_WRITE);
    assign core_address = packet_address;
    assign core_wdata   = packet_data;

endmodule
