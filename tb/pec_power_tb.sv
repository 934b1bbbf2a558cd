// ------------------------------------------------------------------
// pec_power_tb.sv  cluster testbench with a dump of the cluster
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pec_power_tb;

  pec_cluster_tb bench ();

  // ----------------------------------------------------------------
  // Dump
  // ----------------------------------------------------------------

  // The whole run is dumped, since its window is known only when the
  // bench prints it at the end of the window. Power is then read between
  // the window's figures.
  string dump_file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("POWER give +power_vcd");
      $finish;
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
