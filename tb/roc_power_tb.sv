// ============================================================================
// roc_power_tb.sv -- clock gating and macro select bench of roc_chip
// ============================================================================

`timescale 1ns/1ps

module roc_power_tb;

  import roc_power_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam real RING_PERIOD_NS  = 100.0;
  localparam real RING_DELAY_NS   = 5.0;
  localparam real DRIVE_DELAY_NS  = 1.0;
  localparam int  PACKET_BITS     = 53;
  localparam int  FRAME_WORDS     = 10925;

  // div4_clk edges that the lanes get after the frame path drops its request
  localparam int  LANES_TAIL_EDGES = 3;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_MBIST_CTRL   = 8'h10;
  localparam logic [7:0] REG_MBIST_RESULT = 8'h11;
  localparam logic [31:0] ID_VALUE        = 32'h524F_4301;

  // ==========================================================================
  // Chip ports
  // ==========================================================================

  logic        core_clk     = 1'b0;
  logic        ring_clk     = 1'b0;
  logic        rst_n        = 1'b1;
  logic [31:0] pix_din      = '0;
  wire         pix_sclk;
  wire         pix_swap;
  wire  [23:0] lnk_dout;
  wire         lnk_clk;
  wire         lnk_valid;
  logic        tim_marker   = 1'b0;
  logic        tim_init_req = 1'b0;
  wire         tim_init_ack;
  wire         tim_busy;
  wire         tim_error;
  logic        ring_din     = 1'b0;
  wire         ring_dout;
  logic        test_mode    = 1'b0;
  logic        test_scan_en = 1'b0;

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

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name;
  int     seed;
  real    core_period_ns = 9.708;
  longint core_cycle = 0;
  longint watchdog_cycles = 150000;
  int     checks = 0;

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void step(string text);
    $display("BENCH step at core cycle %0d: %s", core_cycle, text);
  endfunction

  task automatic finish_run();
    $display("BENCH lanes div4_clk edges after the frame path's release: at most %0d", lanes_tail_most);
    $display("BENCH summary test=%s seed=%0d checks=%0d failures=%0d", test_name, seed, checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(core_period_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(core_clk) core_level = core_clk;

  always @(core_clk) begin
    #(core_period_ns / 4.0);
    sample_strobe++;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not end within %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Pixel chip: random bits on every chain
  // ==========================================================================

  always @(posedge pix_sclk) begin
    #(DRIVE_DELAY_NS);
    pix_din = $urandom;
  end

  task automatic marker_pulse();
    @(posedge pix_sclk);
    #(DRIVE_DELAY_NS);
    tim_marker = 1'b1;
    repeat (2) @(posedge pix_sclk);
    #(DRIVE_DELAY_NS);
    tim_marker = 1'b0;
  endtask

  // Link words of the running frame
  longint link_words = 0;

  always @(negedge lnk_clk)
    if (lnk_valid)
      link_words++;

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  int ring_cycles_after_reset = 0;

  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      ring_cycles_after_reset <= 0;
    else if (ring_cycles_after_reset < 1000)
      ring_cycles_after_reset <= ring_cycles_after_reset + 1;
  end

  task automatic ring_access(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] data_out, output logic [1:0] status);
    logic [52:0] packet;
    logic [52:0] reply;
    int          limit;
    packet = {1'b1, 8'd0, op, addr, data, 2'b00};
    do begin
      @(posedge ring_clk);
      #(RING_DELAY_NS);
    end while (!rst_n || ring_cycles_after_reset < 3);
    for (int i = PACKET_BITS - 1; i >= 0; i--) begin
      ring_din = packet[i];
      @(posedge ring_clk);
      #(RING_DELAY_NS);
    end
    ring_din = 1'b0;

    // Start bit within 64 ring cycles, then the rest of the packet
    limit = 0;
    reply = '0;
    @(negedge ring_clk);
    while (!ring_dout && limit < 80) begin
      @(negedge ring_clk);
      limit++;
    end
    check(ring_dout, $sformatf("ring packet 0x%014h came back", packet));
    for (int i = 0; i < PACKET_BITS - 1; i++) begin
      @(negedge ring_clk);
      reply = {reply[51:0], ring_dout};
    end
    reply = {1'b1, reply[51:0]};
    data_out = reply[33:2];
    status   = reply[1:0];
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] data_out;
    logic [1:0]  status;
    ring_access(2'b10, addr, data, data_out, status);
    check(status == 2'b01, $sformatf("write of 0x%08h to 0x%02h returned status %0b", data, addr, status));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] status;
    ring_access(2'b01, addr, 32'h0, data, status);
    check(status == 2'b01, $sformatf("read of 0x%02h returned status %0b", addr, status));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  longint lanes_tail_start = 0;
  longint lanes_tail_most = 0;
  bit     lanes_tail_reported = 1'b0;

  // rst_n falls just after time 0, so that every asynchronous clear sees an edge. Pin rules
  // apply once the reset synchronizers and the macro hold have released.
  task automatic power_on();
    int edges;
    checking = 1'b0;
    #0.5;
    rst_n = 1'b0;
    #(200.0 + real'($urandom % 200));
    rst_n = 1'b1;
    edges = 0;
    @(negedge pix_sclk);
    while (tim_busy && edges < 8) begin
      @(negedge pix_sclk);
      edges++;
    end
    check(!tim_busy, "tim_busy falls after rst_n");
    wait_core(16);
    @(negedge core_clk);
    checking = 1'b1;
    lanes_tail_start = gate_edges[GATE_LANES_DIV4];
  endtask

  // ==========================================================================
  // Level-1 gate monitors
  // ==========================================================================

  // The lanes' read-side enable falls one cycle after the frame path drops its request, as the
  // lanes' div4_clk enable does, so counting from its fall gives the tail edges
  always @(negedge core_clk) begin
    if (!checking || gate_enable[GATE_LANES] !== 1'b0) begin
      lanes_tail_start = gate_edges[GATE_LANES_DIV4];
    end else begin
      if (gate_edges[GATE_LANES_DIV4] - lanes_tail_start > lanes_tail_most)
        lanes_tail_most = gate_edges[GATE_LANES_DIV4] - lanes_tail_start;
    end
    if (lanes_tail_most > LANES_TAIL_EDGES && !lanes_tail_reported) begin
      lanes_tail_reported = 1'b1;
      fail($sformatf("lanes div4_clk gave %0d edges after the frame path released its clock", lanes_tail_most));
    end
  end

  // Every unit enable stays 0 for the whole window, and no unit clock edge passes
  task automatic idle_window(int cycles, string context_name);
    longint start_edges[UNIT_GATES];
    longint div4_edges;
    int     open_cycles[UNIT_GATES];
    for (int g = 0; g < UNIT_GATES; g++) begin
      start_edges[g] = gate_edges[g];
      open_cycles[g] = 0;
    end
    idle = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
      for (int g = GATE_LANES; g < UNIT_GATES; g++)
        if (gate_enable[g] !== 1'b0)
          open_cycles[g]++;
    end
    idle = 1'b0;
    for (int g = GATE_LANES; g < UNIT_GATES; g++)
      check(open_cycles[g] == 0 && gate_edges[g] == start_edges[g],
            $sformatf("%s: %s enabled in %0d of %0d idle cycles, %0d clock edges",
                      context_name, gate_instance(g), open_cycles[g], cycles, gate_edges[g] - start_edges[g]));
    div4_edges = gate_edges[GATE_DIV4] - start_edges[GATE_DIV4];
    check(div4_edges >= cycles / 4 - 1 && div4_edges <= cycles / 4 + 1,
          $sformatf("%s: div4_clk gave %0d edges in %0d idle cycles", context_name, div4_edges, cycles));
  endtask

  // Probes sit at every level-1 gate and every macro, in the RTL and in the flat netlist alike
  task automatic check_probes();
    for (int g = 0; g < UNIT_GATES; g++)
      check(gate_found[g] == 1, $sformatf("%0d probes found at %s", gate_found[g], gate_instance(g)));
    check(macros_found == MACROS, $sformatf("%0d macro probes found, %0d expected", macros_found, MACROS));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Idle after reset, an MBIST run, idle again, then divided clocks in test mode
  task automatic run_idle();
    logic [31:0] data;
    longint      start_edges[UNIT_GATES];
    longint      div2_edges;
    longint      div4_edges;
    int          busy_cycles;
    watchdog_cycles = 40000;

    step("idle after reset");
    idle_window(2000, "after reset");

    step("ring access");
    reg_read(REG_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
    wait_core(64);
    idle_window(500, "after a ring access");

    step("MBIST");
    start_edges[GATE_MBIST] = gate_edges[GATE_MBIST];
    reg_write(REG_MBIST_CTRL, 32'h1);
    busy_cycles = 0;
    @(negedge pix_sclk);
    while (tim_busy && busy_cycles < 5000) begin
      @(negedge pix_sclk);
      busy_cycles++;
    end
    check(busy_cycles > 2000 && !tim_busy, $sformatf("tim_busy high for %0d pixel cycles of the MBIST run", busy_cycles));
    reg_read(REG_MBIST_RESULT, data);
    check(data == 32'h0001_0000, $sformatf("MBIST_RESULT reads 0x%08h after the run, expected DONE alone", data));
    check(gate_edges[GATE_MBIST] - start_edges[GATE_MBIST] > 10000,
          $sformatf("MBIST clock ran %0d edges", gate_edges[GATE_MBIST] - start_edges[GATE_MBIST]));
    for (int m = 0; m < MACROS; m++)
      check(bist_accesses[m] >= 1024 && bist_en_changes[m] == 2,
            $sformatf("%s: %0d BIST accesses and %0d changes of A_BIST_EN in the run",
                      macro_name[m], bist_accesses[m], bist_en_changes[m]));
    wait_core(64);
    idle_window(1000, "after MBIST");

    // Capture cycles of scan see the functional divided clocks
    step("test mode");
    test_mode = 1'b1;
    wait_core(8);
    @(negedge core_clk);
    div2_edges = gate_edges[GATE_DIV2];
    div4_edges = gate_edges[GATE_DIV4];
    wait_core(64);
    @(negedge core_clk);
    div2_edges = gate_edges[GATE_DIV2] - div2_edges;
    div4_edges = gate_edges[GATE_DIV4] - div4_edges;
    check(div2_edges == 32 && div4_edges == 16,
          $sformatf("test mode with test_scan_en low: div2_clk %0d and div4_clk %0d edges in 64 core cycles (32, 16)",
                    div2_edges, div4_edges));
    idle_window(200, "in test mode");
    test_mode = 1'b0;
    wait_core(8);
  endtask

  // One frame: macro pins under traffic, then the frame path's clocks stop
  task automatic run_frame();
    longint corr_edges;
    longint release_cycle;
    int     accessed;
    watchdog_cycles = 45000;

    step("idle after reset");
    idle_window(1000, "after reset");

    step("frame");
    corr_edges = gate_edges[GATE_CORR];
    link_words = 0;
    marker_pulse();
    @(negedge pix_sclk);
    check(tim_busy, "marker accepted");
    @(negedge tim_busy);
    step("shift ended");

    // The link tail ends the frame path's work
    release_cycle = core_cycle;
    while (gate_enable[GATE_LANES] !== 1'b0 && core_cycle - release_cycle < 5000)
      @(negedge core_clk);
    step("frame path released its clock");
    check(gate_enable[GATE_LANES] === 1'b0, "frame path releases its clock after the frame");
    check(gate_edges[GATE_CORR] - corr_edges >= 16384,
          $sformatf("pipe clock gave %0d edges in the frame", gate_edges[GATE_CORR] - corr_edges));
    accessed = 0;
    for (int m = 0; m < MACROS; m++)
      if (macro_accesses[m] > 0)
        accessed++;
    check(accessed == 9, $sformatf("%0d macros accessed in frame 1, expected the tables and buffer 1", accessed));

    wait_core(16);
    idle_window(1000, "after the frame");
    check(link_words == FRAME_WORDS, $sformatf("%0d link words sent, %0d expected", link_words, FRAME_WORDS));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "idle";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    power_on();
    check_probes();
    case (test_name)
      "idle":  run_idle();
      "frame": run_frame();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
