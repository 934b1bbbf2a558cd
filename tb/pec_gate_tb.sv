// ------------------------------------------------------------------
// pec_gate_tb.sv  cluster testbench with the engines' root clocks counted
// ------------------------------------------------------------------

// With all threads parked and nothing in flight the whole engine stops
// (pec_cluster specification, section 6.10). In the idle run no thread is
// started, so inside its measuring window the root gate of every engine
// must be closed. This wrapper counts the rising edges of each engine's
// gated clock there; a fault that holds a gate open changes no port of the
// cluster, only this count. The gated clocks are read by hierarchical name,
// so the wrapper serves the RTL only.

`timescale 1ns/1ps

module pec_gate_tb;

  pec_cluster_tb bench ();

  localparam int ENGINES = 4;

  wire [ENGINES-1:0] gated = {bench.dut.u_engine_3.core_clk, bench.dut.u_engine_2.core_clk,
                              bench.dut.u_engine_1.core_clk, bench.dut.u_engine_0.core_clk};

  longint window_edges [ENGINES];
  longint run_edges    [ENGINES];
  longint window_clocks = 0;

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      window_edges[engine] = 0;
      run_edges[engine] = 0;
    end
  end

  // the window is open from OP_WINDOW_START on while the cluster is expected idle
  wire in_window = bench.idle_expected && bench.window_cycle != 0;

  always @(posedge bench.clk) begin
    if (in_window) window_clocks++;
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_count
    always @(posedge gated[engine]) begin
      run_edges[engine]++;
      if (in_window) window_edges[engine]++;
    end
  end

  final begin
    $display("FIGURE gate_window_clocks %0d", window_clocks);
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("FIGURE gate_edges_engine%0d %0d", engine, window_edges[engine]);
    end
    if (window_clocks == 0) begin
      $display("ERROR gate: no idle measuring window in this run");
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (run_edges[engine] == 0) begin
        $display("ERROR gate: engine %0d's gated clock never rose, so the count reads nothing", engine);
      end else if (window_edges[engine] != 0) begin
        $display("ERROR gate: engine %0d's root clock rose %0d times in %0d idle cycles",
                 engine, window_edges[engine], window_clocks);
      end
    end
  end

endmodule
