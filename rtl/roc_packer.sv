// ============================================================================
// roc_packer.sv -- row-major frame reader, gearbox, CRC and link output
// ============================================================================

module roc_packer (
  input  logic        clk,
  input  logic        div2_clk,
  input  logic        rst_n,
  input  logic        frame_clear,
  input  logic        test_scan_en,

  input  logic        frame_start,
  input  logic [23:0] frame_number,

  output logic        read_buffer,
  output logic        read_req,
  output logic [6:0]  read_row,
  output logic [4:0]  read_word,
  input  logic        read_accept,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic [7:0]  rows_complete,
  output logic        frame_release,

  output logic [23:0] lnk_dout,
  output logic        lnk_valid,
  output logic        sending,

  output logic        busy
);

  localparam logic [13:0] TAIL_WORD    = 14'd10923;
  localparam logic [13:0] CRC_WORD     = 14'd10924;
  localparam logic [31:0] CRC_POLY     = 32'h04C1_1DB7;
  localparam logic [6:0]  QUIET_CYCLES = 7'd64;

  // ==========================================================================
  // CRC-32, MSB first, no reflection
  // ==========================================================================

  function automatic logic [31:0] crc_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] crc;
    crc = crc_in;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (crc[31] ^ data[bit_index]) begin
        crc = {crc[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
    crc_byte = crc;
  endfunction

  // ==========================================================================
  // Frames waiting to be sent, one per buffer
  // ==========================================================================

  logic [1:0]       frame_pending;
  logic [1:0][23:0] header;

  genvar buffer;
  generate
    for (buffer = 0; buffer < 2; buffer++) begin : g_frame
      logic        header_clk;
      logic        start_here;
      logic [23:0] number;

      assign start_here = frame_start && (frame_number[0] == 1'(buffer));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          frame_pending[buffer] <= 1'b0;
        end else if (frame_clear) begin
          frame_pending[buffer] <= 1'b0;
        end else if (start_here) begin
          frame_pending[buffer] <= 1'b1;
        end else if (frame_release && (read_buffer == 1'(buffer))) begin
          frame_pending[buffer] <= 1'b0;
        end
      end

      roc_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (start_here),
        .test_enable (test_scan_en),
        .gated_clk   (header_clk)
      );

      always_ff @(posedge header_clk) begin
        number <= frame_number;
      end

      assign header[buffer] = number;
    end
  endgenerate

  // ==========================================================================
  // Row-major reader, one row behind the writer
  // ==========================================================================

  logic       frame_toggle;
  logic [1:0] write_index;
  logic       write_lap;
  logic [1:0] consume_index;
  logic       consume_lap;
  logic [1:0] fill_level;
  logic [1:0] in_flight;
  logic [2:0] outstanding;
  logic       accepted;
  logic       last_address;
  logic       all_issued;
  logic [6:0] next_row;
  logic [4:0] next_word;
  logic       more_reads;
  logic       request_next;

  // Frame 1 uses buffer 1, so the buffer is kept inverted and resets to 0
  assign read_buffer = !frame_toggle;

  // A read is issued only while one of the three landing entries is free for it
  assign fill_level  = (write_lap == consume_lap) ? (write_index - consume_index) : (2'd3 + write_index - consume_index);
  assign outstanding = 3'(fill_level) + 3'(in_flight);

  assign accepted     = read_req && read_accept;
  assign last_address = (read_row == 7'd127) && (read_word == 5'd31);
  assign next_word    = accepted ? (read_word + 5'd1) : read_word;
  assign next_row     = (accepted && (read_word == 5'd31)) ? (read_row + 7'd1) : read_row;
  assign more_reads   = frame_pending[read_buffer] && !all_issued && !frame_release;

  // The next request is worked out for both outcomes of the current one,
  // and the acceptance, which comes late from the writer compare in the
  // frame buffer, only picks between them. A refused read is held and
  // issued again in the next cycle.
  logic ready_same_row;
  logic ready_next_row;
  logic issue_if_accepted;
  logic issue_if_idle;

  assign ready_same_row    = rows_complete > {1'b0, read_row};
  assign ready_next_row    = rows_complete > {1'b0, read_row + 7'd1};
  assign issue_if_idle     = more_reads && ready_same_row && (outstanding < 3'd3);
  assign issue_if_accepted = more_reads && !last_address && (outstanding < 3'd2) &&
                             ((read_word == 5'd31) ? ready_next_row : ready_same_row);

  always_comb begin
    if (!read_req) begin
      request_next = issue_if_idle;
    end else if (read_accept) begin
      request_next = issue_if_accepted;
    end else begin
      request_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle  <= 1'b0;
      read_req      <= 1'b0;
      read_row      <= 7'd0;
      read_word     <= 5'd0;
      all_issued    <= 1'b0;
      frame_release <= 1'b0;
      in_flight     <= 2'd0;
    end else if (frame_clear) begin
      frame_toggle  <= 1'b0;
      read_req      <= 1'b0;
      read_row      <= 7'd0;
      read_word     <= 5'd0;
      all_issued    <= 1'b0;
      frame_release <= 1'b0;
      in_flight     <= 2'd0;
    end else begin
      read_req      <= request_next;
      read_row      <= next_row;
      read_word     <= next_word;
      frame_release <= accepted && last_address;
      in_flight     <= in_flight + 2'(accepted) - 2'(read_valid);
      if (frame_release) begin
        frame_toggle <= !frame_toggle;
        all_issued   <= 1'b0;
      end else if (accepted && last_address) begin
        all_issued <= 1'b1;
      end
    end
  end

  // A read refused in a collision is issued again in the next cycle
  logic       refused;
  logic       refused_buffer;
  logic [6:0] refused_row;
  logic [4:0] refused_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= read_req && !read_accept && !frame_clear;
    end
  end

  always_ff @(posedge clk) begin
    refused_buffer <= read_buffer;
    refused_row    <= read_row;
    refused_word   <= read_word;
  end

  always @(posedge clk) begin
    if (rst_n && refused && !frame_clear) begin
      assert (read_req && (read_buffer == refused_buffer) && (read_row == refused_row) && (read_word == refused_word));
    end
  end

  // ==========================================================================
  // Landing entries, stored in transmit order
  // ==========================================================================

  // Column 4j sits in bits [15:0] of a word and leaves first
  logic [63:0]      stream_word;
  logic [2:0][63:0] entry;
  logic [2:0][15:0] entry_front;

  assign stream_word = {read_data[15:0], read_data[31:16], read_data[47:32], read_data[63:48]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      write_lap   <= 1'b0;
    end else if (frame_clear) begin
      write_index <= 2'd0;
      write_lap   <= 1'b0;
    end else if (read_valid) begin
      if (write_index == 2'd2) begin
        write_index <= 2'd0;
        write_lap   <= !write_lap;
      end else begin
        write_index <= write_index + 2'd1;
      end
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot++) begin : g_entry
      logic        entry_clk;
      logic [63:0] value;

      roc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (read_valid && (write_index == 2'(slot))),
        .test_enable (test_scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= stream_word;
      end

      assign entry[slot]       = value;
      assign entry_front[slot] = value[63:48];
    end
  endgenerate

  assign busy = (|frame_pending) || read_req || (in_flight != 2'd0) || frame_release;

  // ==========================================================================
  // Gearbox on div2_clk: header, pixels, CRC
  // ==========================================================================

  // Three 64-bit entries make eight 24-bit words. Phase p starts at bit
  // 24p mod 64 of the current entry, and phases 2 and 5 reach into the next.
  // A frame starts here only after the reader has begun it and ends before
  // the reader releases the next one, so read_buffer names the frame sent.
  logic [13:0] word_count;
  logic [2:0]  phase;
  logic [31:0] crc;
  logic [1:0]  next_index;
  logic [63:0] current;
  logic [15:0] following;
  logic [23:0] pixel_word;
  logic [31:0] crc_seed;
  logic [23:0] crc_input;
  logic [31:0] crc_after_two;
  logic [31:0] crc_after_three;
  logic        is_header;
  logic        is_tail;
  logic        is_crc;
  logic        spans_entries;
  logic        word_ready;
  logic        emit;
  logic        start;
  logic        consume;
  logic [23:0] link_word;
  logic [23:0] send_header;
  logic        quiet_done;

  assign next_index = (consume_index == 2'd2) ? 2'd0 : (consume_index + 2'd1);
  assign current    = entry[consume_index];
  assign following  = entry_front[next_index];

  always_comb begin
    case (phase)
      3'd0:    pixel_word = current[63:40];
      3'd1:    pixel_word = current[39:16];
      3'd2:    pixel_word = {current[15:0], following[15:8]};
      3'd3:    pixel_word = current[55:32];
      3'd4:    pixel_word = current[31:8];
      3'd5:    pixel_word = {current[7:0], following};
      3'd6:    pixel_word = current[47:24];
      default: pixel_word = current[23:0];
    endcase
  end

  assign is_header     = (word_count == 14'd0);
  assign is_tail       = (word_count == TAIL_WORD);
  assign is_crc        = (word_count == CRC_WORD);
  assign spans_entries = ((phase == 3'd2) || (phase == 3'd5)) && !is_tail;

  always_comb begin
    if (is_header || is_crc) begin
      word_ready = 1'b1;
    end else if (spans_entries) begin
      word_ready = (fill_level >= 2'd2);
    end else begin
      word_ready = (fill_level != 2'd0);
    end
  end

  // A frame starts only after the link has been quiet for QUIET_CYCLES
  // lnk_clk cycles, longer than any gap inside a frame, so that a receiver
  // finds every header by the gap in front of it. The header also waits for
  // the first word of row 0, which then follows it without a gap.
  assign start   = !sending && frame_pending[read_buffer] && quiet_done && (fill_level != 2'd0);
  assign emit    = sending && word_ready && !frame_clear;
  assign consume = emit && !is_header && !is_crc && ((phase == 3'd2) || (phase == 3'd5) || (phase == 3'd7));

  // The CRC covers header and pixel bits, so the tail word adds only its
  // first 16 bits and carries the top byte of the inverted remainder.
  assign crc_seed        = is_header ? 32'hFFFF_FFFF : crc;
  assign crc_input       = is_header ? send_header : pixel_word;
  assign crc_after_two   = crc_byte(crc_byte(crc_seed, crc_input[23:16]), crc_input[15:8]);
  assign crc_after_three = crc_byte(crc_after_two, crc_input[7:0]);

  always_comb begin
    if (is_header) begin
      link_word = send_header;
    end else if (is_tail) begin
      link_word = {pixel_word[23:8], ~crc_after_two[31:24]};
    end else if (is_crc) begin
      link_word = ~crc[23:0];
    end else begin
      link_word = pixel_word;
    end
  end

  logic sequence_clk;
  logic output_clk;

  roc_clock_gate u_gate_sequence (
    .clk         (div2_clk),
    .enable      (emit || start || frame_clear || !rst_n),
    .test_enable (test_scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      word_count    <= 14'd0;
      phase         <= 3'd0;
      crc           <= 32'd0;
      consume_index <= 2'd0;
      consume_lap   <= 1'b0;
    end else if (frame_clear) begin
      sending       <= 1'b0;
      word_count    <= 14'd0;
      phase         <= 3'd0;
      crc           <= 32'd0;
      consume_index <= 2'd0;
      consume_lap   <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
    end else if (emit) begin
      if (is_crc) begin
        sending    <= 1'b0;
        word_count <= 14'd0;
        phase      <= 3'd0;
      end else begin
        word_count <= word_count + 14'd1;
        if (!is_header) begin
          phase <= phase + 3'd1;
        end
        if (is_tail) begin
          crc <= crc_after_two;
        end else begin
          crc <= crc_after_three;
        end
      end
      if (consume) begin
        consume_index <= next_index;
        if (consume_index == 2'd2) begin
          consume_lap <= !consume_lap;
        end
      end
    end
  end

  // The header is copied into the div2 domain when the frame starts, so the
  // buffer select of the reader stays out of the CRC path.
  always_ff @(posedge sequence_clk) begin
    if (start) begin
      send_header <= header[read_buffer];
    end
  end

  // ==========================================================================
  // Quiet time in front of a header
  // ==========================================================================

  logic       quiet_clk;
  logic [6:0] quiet_count;

  assign quiet_done = (quiet_count == QUIET_CYCLES);

  roc_clock_gate u_gate_quiet (
    .clk         (div2_clk),
    .enable      (emit || !quiet_done || frame_clear || !rst_n),
    .test_enable (test_scan_en),
    .gated_clk   (quiet_clk)
  );

  // Reset and an initialization restart the count, so the link is quiet for
  // the full time after either
  always_ff @(posedge quiet_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 7'd0;
    end else if (frame_clear || emit) begin
      quiet_count <= 7'd0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // ==========================================================================
  // Link output registers
  // ==========================================================================

  roc_clock_gate u_gate_output (
    .clk         (div2_clk),
    .enable      (emit || lnk_valid || frame_clear || !rst_n),
    .test_enable (test_scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
      lnk_dout  <= 24'd0;
    end else begin
      lnk_valid <= emit;
      lnk_dout  <= emit ? link_word : 24'd0;
    end
  end

endmodule
