// ============================================================================
// roc_mbist.sv -- March C- controller for every macro
// ============================================================================

module roc_mbist (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       start,
    output logic       run,
    output logic       done,

    output logic       bist_en,
    output logic       men,
    output logic       wen,
    output logic       ren,
    output logic [9:0] addr,
    output logic       write_data,
    output logic       expected_data,
    output logic       clear
);

    localparam logic [9:0] FIRST_ADDRESS = 10'd0;
    localparam logic [9:0] LAST_ADDRESS  = 10'd1023;
    localparam logic [2:0] LAST_ELEMENT  = 3'd5;
    localparam logic [1:0] DRAIN_CYCLES  = 2'd3;

    typedef enum logic [2:0] {
        MBIST_IDLE,
        MBIST_ENTER,
        MBIST_GAP_IN,
        MBIST_RUN,
        MBIST_GAP_OUT,
        MBIST_DRAIN
    } mbist_state_t;

    // ------------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------------

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). Elements 1 to 4 take two operations at
    // each address, a read and then a write.
    function automatic logic element_down(input logic [2:0] element);
        return (element == 3'd3) | (element == 3'd4);
    endfunction

    function automatic logic element_pair(input logic [2:0] element);
        return (element != 3'd0) & (element != LAST_ELEMENT);
    endfunction

    mbist_state_t state_q;
    logic [2:0]   element_q;
    logic [9:0]   address_q;
    logic         second_q;
    logic [1:0]   drain_count_q;

    logic [2:0]   next_element;
    logic [9:0]   next_address;
    logic         next_second;
    logic         last_address;
    logic         final_operation;

    assign last_address    = element_down(element_q) ? (address_q == FIRST_ADDRESS) : (address_q == LAST_ADDRESS);
    assign final_operation = (element_q == LAST_ELEMENT) & last_address;

    always_comb begin
        next_element = element_q;
        next_address = address_q;
        next_second  = 1'b0;
        if (element_pair(element_q) & ~second_q) begin
            next_second = 1'b1;
        end else if (!last_address) begin
            next_address = element_down(element_q) ? address_q - 10'd1 : address_q + 10'd1;
        end else begin
            next_element = element_q + 3'd1;
            next_address = element_down(element_q + 3'd1) ? LAST_ADDRESS : FIRST_ADDRESS;
        end
    end

    // ------------------------------------------------------------------------
    // Bus registers
    // ------------------------------------------------------------------------

    logic       bist_en_q;
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic [9:0] addr_q;
    logic       write_data_q;
    logic       expected_data_q;
    logic       clear_q;
    logic       done_q;

    logic       issue;
    logic [2:0] issue_element;
    logic       issue_second;
    logic [9:0] issue_address;
    logic       issue_write;

    // Operation issued at the next edge. A write in element 0 and in every
    // second operation, else a read. Written data is 1 in elements 1 and 3,
    // expected data is 1 in elements 2 and 4.
    assign issue         = (state_q == MBIST_GAP_IN) | ((state_q == MBIST_RUN) & ~final_operation);
    assign issue_element = (state_q == MBIST_GAP_IN) ? 3'd0 : next_element;
    assign issue_second  = (state_q == MBIST_GAP_IN) ? 1'b0 : next_second;
    assign issue_address = (state_q == MBIST_GAP_IN) ? FIRST_ADDRESS : next_address;
    assign issue_write   = (issue_element == 3'd0) | issue_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q           <= 1'b0;
            wen_q           <= 1'b0;
            ren_q           <= 1'b0;
            addr_q          <= 10'd0;
            write_data_q    <= 1'b0;
            expected_data_q <= 1'b0;
            element_q       <= 3'd0;
            address_q       <= 10'd0;
            second_q        <= 1'b0;
        end else begin
            men_q <= issue;
            wen_q <= issue & issue_write;
            ren_q <= issue & ~issue_write;
            if (issue) begin
                addr_q          <= issue_address;
                write_data_q    <= (issue_element == 3'd1) | (issue_element == 3'd3);
                expected_data_q <= (issue_element == 3'd2) | (issue_element == 3'd4);
                element_q       <= issue_element;
                address_q       <= issue_address;
                second_q        <= issue_second;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run sequence
    // ------------------------------------------------------------------------

    // men is low in the cycle before and the cycle after each change of
    // bist_en, as the macro datasheet requires.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= MBIST_IDLE;
            drain_count_q <= 2'd0;
            bist_en_q     <= 1'b0;
            clear_q       <= 1'b0;
            done_q        <= 1'b0;
        end else begin
            case (state_q)
                MBIST_IDLE: begin
                    if (start) begin
                        state_q <= MBIST_ENTER;
                        clear_q <= 1'b1;
                        done_q  <= 1'b0;
                    end
                end
                MBIST_ENTER: begin
                    state_q   <= MBIST_GAP_IN;
                    clear_q   <= 1'b0;
                    bist_en_q <= 1'b1;
                end
                MBIST_GAP_IN: begin
                    state_q <= MBIST_RUN;
                end
                MBIST_RUN: begin
                    if (final_operation) begin
                        state_q <= MBIST_GAP_OUT;
                    end
                end
                MBIST_GAP_OUT: begin
                    state_q       <= MBIST_DRAIN;
                    bist_en_q     <= 1'b0;
                    drain_count_q <= 2'd0;
                end
                default: begin
                    drain_count_q <= drain_count_q + 2'd1;
                    if (drain_count_q == DRAIN_CYCLES) begin
                        state_q <= MBIST_IDLE;
                        done_q  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign run           = (state_q != MBIST_IDLE);
    assign done          = done_q;
    assign bist_en       = bist_en_q;
    assign men           = men_q;
    assign wen           = wen_q;
    assign ren           = ren_q;
    assign addr          = addr_q;
    assign write_data    = write_data_q;
    assign expected_data = expected_data_q;
    assign clear         = clear_q;

endmodule
