// ------------------------------------------------------------------
// pec_netlist_tb.sv  cluster testbench with its start state shown
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pec_netlist_tb;

  pec_cluster_tb bench ();

  // ----------------------------------------------------------------
  // Start state
  // ----------------------------------------------------------------

  // Outputs of registers that no reset clears, at the first clock edge.
  // A netlist run that starts from a set state shows known bits here,
  // which differ from one start to the next.
  initial begin
    @(posedge bench.clk);
    $display("START scan_out %b mem_req_addr %h mem_req_wdata %h",
             bench.scan_out, bench.mem_req_addr, bench.mem_req_wdata);
  end

endmodule
