// ============================================================================
// roc_power_probe.sv -- activity window around the roc_chip testbench
// ============================================================================

`timescale 1ns/1ps

module roc_power_probe;

  roc_tb bench ();

  string saif_file;
  real   from_ns;
  real   to_ns;

  // The run ends at the window's end, so the activity file holds exactly the
  // window. The bench's own checks up to then still print as usual.
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER-PROBE FAIL window not given");
        $finish;
      end
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("POWER-PROBE window from %0d ns", $time);
      #(to_ns - from_ns);
      $display("POWER-PROBE window to %0d ns", $time);
      $finish;
    end
  end

endmodule
