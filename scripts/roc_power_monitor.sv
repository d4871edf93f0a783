// ============================================================================
// roc_power_monitor.sv -- select and access counts of one SRAM macro
// ============================================================================

`timescale 1ns/1ps

module roc_power_monitor (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);

  real    from_ns = 0.0;
  real    to_ns   = 1.0e30;

  // Clock edges by the state of {MEN, WEN, REN} on each port
  longint port_edges [8];
  longint bist_edges [8];

  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    for (int index = 0; index < 8; index++) begin
      port_edges[index] = 0;
      bist_edges[index] = 0;
    end
  end

  // Sampled as the macro samples them, at its clock edges
  always @(posedge A_CLK) begin
    if ($realtime > from_ns && $realtime <= to_ns)
      port_edges[{A_MEN, A_WEN, A_REN}]++;
  end

  always @(posedge A_BIST_CLK) begin
    if ($realtime > from_ns && $realtime <= to_ns)
      bist_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
  end

  final begin
    $display("POWER-MACRO %m port %0d %0d %0d %0d %0d %0d %0d %0d bist %0d %0d %0d %0d %0d %0d %0d %0d",
             port_edges[0], port_edges[1], port_edges[2], port_edges[3],
             port_edges[4], port_edges[5], port_edges[6], port_edges[7],
             bist_edges[0], bist_edges[1], bist_edges[2], bist_edges[3],
             bist_edges[4], bist_edges[5], bist_edges[6], bist_edges[7]);
  end

endmodule
