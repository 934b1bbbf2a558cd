// ------------------------------------------------------------------
// pec_scan_tb.sv  shift of a pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pec_scan_tb;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam int CHAINS         = 8;
  localparam int PATTERN_BITS   = 64;
  localparam int LENGTH_LIMIT   = 4096;
  localparam int FLUSH_MARGIN   = 16;

  real period_ns = 40.0;
  int  chain_length [CHAINS];
  int  longest = 0;

  // ----------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------

  logic       clk     = 1'b0;
  logic       rst_n   = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

`ifdef SCAN_ENGINE
  pec_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_req_valid  (),
    .fill_req_ready  (1'b0),
    .fill_req_addr   (),
    .fill_req_thread (),
    .fill_rsp_valid  (1'b0),
    .fill_rsp_thread (3'd0),
    .fill_rsp_data   (64'd0),
    .mem_req_valid   (),
    .mem_req_ready   (1'b0),
    .mem_req_addr    (),
    .mem_req_wdata   (),
    .mem_req_size    (),
    .mem_req_write   (),
    .mem_req_thread  (),
    .mem_rsp_valid   (1'b0),
    .mem_rsp_thread  (3'd0),
    .mem_rsp_rdata   (32'd0),
    .mem_rsp_status  (3'd0),
    .thr_cmd_valid   (1'b0),
    .thr_cmd_thread  (3'd0),
    .thr_cmd_start   (1'b0),
    .thr_cmd_pc      (11'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  pec_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_req_valid  (),
    .mem_req_ready  (1'b0),
    .mem_req_addr   (),
    .mem_req_wdata  (),
    .mem_req_size   (),
    .mem_req_write  (),
    .mem_req_tag    (),
    .mem_rsp_valid  (1'b0),
    .mem_rsp_rdata  (32'd0),
    .mem_rsp_tag    (5'd0),
    .mem_rsp_status (3'd0),
    .cfg_valid      (1'b0),
    .cfg_ready      (),
    .cfg_data       (34'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ----------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------

  // Marker 1101, the chain number and a zero, then 0011 repeated, so that
  // a chain that arrives at another output or early or late shows.
  function automatic logic [PATTERN_BITS-1:0] pattern(int chain);
    logic [PATTERN_BITS-1:0] bits;
    for (int index = 0; index < PATTERN_BITS; index++)
      bits[index] = (index % 4) >= 2;
    bits[3:0] = 4'b1011;
    bits[6:4] = 3'(chain);
    bits[7]   = 1'b0;
    return bits;
  endfunction

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  logic [7:0] sent     [$];
  logic [7:0] received [$];

  initial begin
    int cycles;
    int errors;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 40.0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN no +chain_length_%0d given", chain);
        errors++;
        chain_length[chain] = 0;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (longest == 0 || longest > LENGTH_LIMIT) begin
      $display("SCAN longest chain %0d outside 1..%0d", longest, LENGTH_LIMIT);
      errors++;
      longest = 1;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Zeros fill every chain, the pattern follows, then zeros again
    cycles = longest + FLUSH_MARGIN + PATTERN_BITS + longest + FLUSH_MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [7:0] bits;
      int         offset;
      offset = cycle - (longest + FLUSH_MARGIN);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [PATTERN_BITS-1:0] chain_pattern;
        chain_pattern = pattern(chain);
        bits[chain] = (offset >= 0 && offset < PATTERN_BITS) ? chain_pattern[offset] : 1'b0;
      end
      @(posedge clk);
      #(period_ns * 0.25);
      scan_in = bits;
      sent.push_back(bits);
      // the output bit of this shift is stable late in the low phase
      #(period_ns * 0.5);
      received.push_back(scan_out);
    end

    // Each chain: the pattern must come out exactly its length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_marker;
      int mismatches;
      int unknown;
      first_marker = -1;
      mismatches = 0;
      unknown = 0;
      for (int cycle = longest + FLUSH_MARGIN; cycle < cycles; cycle++) begin
        if ($isunknown(received[cycle][chain]))
          unknown++;
        if (first_marker < 0 && received[cycle][chain] === 1'b1)
          first_marker = cycle;
      end
      for (int cycle = longest + FLUSH_MARGIN; cycle < cycles; cycle++) begin
        logic expected;
        int   source;
        source = cycle - chain_length[chain];
        expected = (source >= 0) ? sent[source][chain] : 1'b0;
        if (received[cycle][chain] !== expected)
          mismatches++;
      end
      if (first_marker >= 0)
        first_marker = first_marker - (longest + FLUSH_MARGIN);
      $display("SCAN chain %0d length %0d, pattern seen after %0d shifts, %0d bits differ, %0d unknown",
               chain, chain_length[chain], first_marker, mismatches, unknown);
      if (mismatches != 0 || unknown != 0 || first_marker != chain_length[chain])
        errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d chains or settings failed", errors);
    end
    $finish;
  end

endmodule
