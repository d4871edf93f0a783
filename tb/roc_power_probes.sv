// ============================================================================
// roc_power_probes.sv -- clock gate and macro pin probes
// ============================================================================

`timescale 1ns/1ps

package roc_power_pkg;

  // --------------------------------------------------------------------------
  // Level-1 gates in roc_clocks
  // --------------------------------------------------------------------------

  localparam int GATE_DIV2       = 0;
  localparam int GATE_DIV4       = 1;
  localparam int GATE_LANES      = 2;
  localparam int GATE_LANES_DIV4 = 3;
  localparam int GATE_CORR       = 4;
  localparam int GATE_TABLES     = 5;
  localparam int GATE_FRAME_BUF  = 6;
  localparam int GATE_PACKER     = 7;
  localparam int GATE_REGS       = 8;
  localparam int GATE_MBIST      = 9;
  localparam int UNIT_GATES      = 10;

  localparam int MACROS          = 13;

  // Instance names below roc_clocks, which the flat netlist keeps as cell names
  function automatic string gate_instance(int gate);
    case (gate)
      GATE_DIV2:       return "u_clocks.u_div2_gate.u_cell";
      GATE_DIV4:       return "u_clocks.u_div4_gate.u_cell";
      GATE_LANES:      return "u_clocks.u_gate_lanes.u_cell";
      GATE_LANES_DIV4: return "u_clocks.u_gate_lanes_div4.u_cell";
      GATE_CORR:       return "u_clocks.u_gate_corr.u_cell";
      GATE_TABLES:     return "u_clocks.u_gate_tables.u_cell";
      GATE_FRAME_BUF:  return "u_clocks.u_gate_frame_buf.u_cell";
      GATE_PACKER:     return "u_clocks.u_gate_packer.u_cell";
      GATE_REGS:       return "u_clocks.u_gate_regs.u_cell";
      default:         return "u_clocks.u_gate_mbist.u_cell";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Shared state of the probes and the testbench
  // --------------------------------------------------------------------------

  int     gate_found [UNIT_GATES] = '{default: 0};
  logic   gate_enable[UNIT_GATES] = '{default: 1'b0};
  longint gate_edges [UNIT_GATES] = '{default: 0};

  int     macros_found = 0;
  string  macro_name       [MACROS];
  longint macro_accesses   [MACROS] = '{default: 0};
  longint bist_accesses    [MACROS] = '{default: 0};
  int     bist_en_changes  [MACROS] = '{default: 0};

  // Pin rules apply once reset and the macro hold are over. Idle allows no selected macro.
  bit     checking = 1'b0;
  bit     idle     = 1'b0;
  logic   core_level = 1'b0;
  int     sample_strobe = 0;

  int     failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("CHECK FAIL t=%0t: %s", $realtime, text);
    else if (failures == 41)
      $display("CHECK FAIL further failures not printed");
  endfunction

endpackage

// ============================================================================
// Clock gate probe
// ============================================================================

module roc_gate_probe (
  input logic clk,
  input logic gate,
  input logic gated_clk
);

  import roc_power_pkg::*;

  int role = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i < UNIT_GATES; i++)
      if (contains(path, gate_instance(i)))
        role = i;
    if (role >= 0) begin
      gate_found[role]++;
      gate_enable[role] = gate;
    end
  end

  always @(gate)
    if (role >= 0)
      gate_enable[role] = gate;

  always @(posedge gated_clk)
    if (role >= 0)
      gate_edges[role]++;

endmodule

// ============================================================================
// Macro pin probe
// ============================================================================

module roc_macro_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import roc_power_pkg::*;

  int    index = MACROS;
  string name;
  logic  last_bist_en;
  logic  last_selected;
  bit    have_last = 1'b0;
  int    reported  = 0;

  initial begin
    name  = $sformatf("%m");
    index = macros_found;
    macros_found++;
    if (index < MACROS)
      macro_name[index] = name;
  end

  function automatic void pin_fail(string text);
    reported++;
    if (reported <= 4)
      fail($sformatf("%s: %s", name, text));
  endfunction

  // Both clock pins sit on the ungated macro branch, in phase with core_clk. Pins are judged a
  // quarter period after each core_clk edge, when every launch has settled, and the access rules
  // use the low phase.
  always @(sample_strobe) begin
    if (clk !== core_level || bist_clk !== core_level) begin
      pin_fail($sformatf("A_CLK %b and A_BIST_CLK %b a quarter period after core_clk went %b", clk, bist_clk, core_level));
    end else if (core_level == 1'b0) begin
      judge_pins();
    end
  end

  function automatic void judge_pins();
    if (checking && index < MACROS) begin

      // Function port: selected only for one read or one write
      if (men && !(wen ^ ren))
        pin_fail($sformatf("A_MEN high with A_WEN %b and A_REN %b", wen, ren));
      if (!men && (wen || ren))
        pin_fail($sformatf("A_WEN %b or A_REN %b high while A_MEN is low", wen, ren));

      // BIST port: selected only for one operation of a run
      if (bist_men && !(bist_en && (bist_wen ^ bist_ren)))
        pin_fail($sformatf("A_BIST_MEN high with A_BIST_EN %b, A_BIST_WEN %b, A_BIST_REN %b", bist_en, bist_wen, bist_ren));
      if (bist_en && men)
        pin_fail("A_MEN high while A_BIST_EN is high");

      if (idle && (men || bist_men))
        pin_fail($sformatf("macro selected in idle (A_MEN %b, A_BIST_MEN %b)", men, bist_men));

      // Datasheet rule: no access in the cycle before and the cycle after a change of A_BIST_EN
      if (have_last && bist_en !== last_bist_en) begin
        bist_en_changes[index]++;
        if (last_selected || men || bist_men)
          pin_fail($sformatf("A_BIST_EN went %b with an access next to the change", bist_en));
      end

      if (men)
        macro_accesses[index]++;
      if (bist_men)
        bist_accesses[index]++;
      last_bist_en  = bist_en;
      last_selected = men || bist_men;
      have_last     = 1'b1;
    end else begin
      have_last = 1'b0;
    end
  endfunction

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind sg13g2_slgcp_1 roc_gate_probe u_power_probe (
  .clk       (CLK),
  .gate      (GATE),
  .gated_clk (GCLK)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist roc_macro_probe u_power_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist roc_macro_probe u_power_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);
