// ------------------------------------------------------------------
// files.f  testbench sources, after the design's
// ------------------------------------------------------------------
tb/pec_cluster_tb.sv
