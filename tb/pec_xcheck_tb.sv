// ------------------------------------------------------------------
// pec_xcheck_tb.sv  four-state check of outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pec_xcheck_tb;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam int RESET_CYCLES     = 4;
  localparam int PORT_KNOWN_EDGE  = 4;
  localparam int ENGINE_KNOWN_EDGE = 8;
  localparam int RELEASE_SETTLE   = 8;
  localparam int READY_TIMEOUT    = 400;
  localparam int RUN_TIMEOUT      = 3000;
  localparam int RESPONSE_DELAY   = 12;
  localparam int ENGINES          = 4;
  localparam int TRAIL_CYCLES     = 64;
  localparam int REPORT_LIMIT     = 20;

  // Program at word 0 of the control store
  localparam logic [31:0] PROGRAM [4] = '{
    32'h05500093,   // addi x1, x0, 0x55
    32'h40102023,   // sw   x1, 0x400(x0), external
    32'h00000073,   // ecall
    32'h00000073    // ecall
  };

  // ----------------------------------------------------------------
  // Cluster ports
  // ----------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        mem_req_valid;
  logic        mem_req_ready  = 1'b1;
  logic [31:0] mem_req_addr;
  logic [31:0] mem_req_wdata;
  logic [1:0]  mem_req_size;
  logic        mem_req_write;
  logic [4:0]  mem_req_tag;
  logic        mem_rsp_valid  = 1'b0;
  logic [31:0] mem_rsp_rdata  = 32'd0;
  logic [4:0]  mem_rsp_tag    = 5'd0;
  logic [2:0]  mem_rsp_status = 3'd0;
  logic        cfg_valid      = 1'b0;
  logic        cfg_ready;
  logic [33:0] cfg_data       = 34'd0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'd0;
  logic [7:0]  scan_out;

  pec_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_size   (mem_req_size),
    .mem_req_write  (mem_req_write),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_rdata  (mem_rsp_rdata),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_status (mem_rsp_status),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Observed signals
  // ----------------------------------------------------------------

  real    period_ns      = 7.5;
  longint edge_count     = 0;
  longint release_edge   = -1;
  int     unknown_count  = 0;
  int     idle_unknown   = 0;
  int     requests       = 0;
  int     responses      = 0;
  int     errors         = 0;

  // top handshakes
  wire [1:0] port_control = {mem_req_valid, cfg_ready};

  // handshakes at the engine boundary, in both directions
  wire [ENGINES*7-1:0] engine_control = {
    dut.u_engine_3.fill_req_valid, dut.u_engine_3.mem_req_valid,
    dut.u_engine_3.fill_req_ready, dut.u_engine_3.mem_req_ready,
    dut.u_engine_3.fill_rsp_valid, dut.u_engine_3.mem_rsp_valid, dut.u_engine_3.thr_cmd_valid,
    dut.u_engine_2.fill_req_valid, dut.u_engine_2.mem_req_valid,
    dut.u_engine_2.fill_req_ready, dut.u_engine_2.mem_req_ready,
    dut.u_engine_2.fill_rsp_valid, dut.u_engine_2.mem_rsp_valid, dut.u_engine_2.thr_cmd_valid,
    dut.u_engine_1.fill_req_valid, dut.u_engine_1.mem_req_valid,
    dut.u_engine_1.fill_req_ready, dut.u_engine_1.mem_req_ready,
    dut.u_engine_1.fill_rsp_valid, dut.u_engine_1.mem_rsp_valid, dut.u_engine_1.thr_cmd_valid,
    dut.u_engine_0.fill_req_valid, dut.u_engine_0.mem_req_valid,
    dut.u_engine_0.fill_req_ready, dut.u_engine_0.mem_req_ready,
    dut.u_engine_0.fill_rsp_valid, dut.u_engine_0.mem_rsp_valid, dut.u_engine_0.thr_cmd_valid
  };

  // request fields, which count only while mem_req_valid is high
  wire [71:0] request_fields = {mem_req_addr, mem_req_wdata, mem_req_size, mem_req_write, mem_req_tag};

  // every output bit of the cluster
  wire [114:0] all_outputs = {mem_req_valid, mem_req_addr, mem_req_wdata, mem_req_size,
                              mem_req_write, mem_req_tag, cfg_ready, scan_out};

  function automatic void report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %s at %0t, edge %0d", name, value, $realtime, edge_count);
  endfunction

  // ----------------------------------------------------------------
  // Checks, between edges
  // ----------------------------------------------------------------

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk) begin
    if (edge_count >= PORT_KNOWN_EDGE && $isunknown(port_control))
      report_unknown("mem_req_valid,cfg_ready", $sformatf("%b", port_control));
    if (edge_count >= ENGINE_KNOWN_EDGE && $isunknown(engine_control))
      report_unknown("engine handshakes", $sformatf("%b", engine_control));
    if (mem_req_valid === 1'b1 && $isunknown(request_fields))
      report_unknown("request fields while mem_req_valid", $sformatf("%h", request_fields));
    if (release_edge >= 0 && edge_count >= release_edge + RELEASE_SETTLE && $isunknown(all_outputs)) begin
      idle_unknown++;
      if (idle_unknown == 1)
        $display("XCHECK note: output bits unknown at %0t, edge %0d: addr %h wdata %h size %b write %b tag %h scan_out %b",
                 $realtime, edge_count, mem_req_addr, mem_req_wdata, mem_req_size,
                 mem_req_write, mem_req_tag, scan_out);
    end
  end

  // ----------------------------------------------------------------
  // Memory: accepts every request and answers after a fixed delay
  // ----------------------------------------------------------------

  logic [4:0] answer_tag   [$];
  longint     answer_edge  [$];

  always @(posedge clk) begin
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
      requests++;
      $display("XCHECK request tag %h addr %h wdata %h size %b write %b", mem_req_tag, mem_req_addr,
               mem_req_wdata, mem_req_size, mem_req_write);
      answer_tag.push_back(mem_req_tag);
      answer_edge.push_back(edge_count + RESPONSE_DELAY);
    end
  end

  always @(posedge clk) begin
    #(period_ns * 0.2);
    mem_rsp_valid = 1'b0;
    if (answer_edge.size() > 0 && edge_count >= answer_edge[0]) begin
      mem_rsp_valid  = 1'b1;
      mem_rsp_tag    = answer_tag.pop_front();
      mem_rsp_status = 3'd0;
      mem_rsp_rdata  = 32'd0;
      void'(answer_edge.pop_front());
      responses++;
    end
  end

  // ----------------------------------------------------------------
  // Configuration beats
  // ----------------------------------------------------------------

  task automatic send_beat(logic first, logic last, logic [31:0] word);
    cfg_valid = 1'b1;
    cfg_data  = {first, last, word};
    do
      @(posedge clk);
    while (cfg_ready !== 1'b1);
    #(period_ns * 0.2);
    cfg_valid = 1'b0;
    cfg_data  = 34'd0;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int waited;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Reset for the shortest time the specification allows
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_edge = edge_count;

    // Drain window
    waited = 0;
    while (cfg_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (cfg_ready !== 1'b1) begin
      $display("XCHECK cfg_ready not high %0d cycles after reset release", READY_TIMEOUT);
      errors++;
    end
    #(period_ns * 0.2);

    // Program load, then thread 0 of every engine
    send_beat(1'b1, 1'b0, {4'h1, 12'd4, 5'd0, 11'd0});
    for (int index = 0; index < 4; index++)
      send_beat(1'b0, index == 3, PROGRAM[index]);
    for (int engine = 0; engine < ENGINES; engine++)
      send_beat(1'b1, 1'b1, {4'h2, 2'b00, 2'(engine), 5'd0, 3'd0, 5'd0, 11'd0});

    // One store from each engine, answered
    waited = 0;
    while ((requests < ENGINES || responses < ENGINES) && waited < RUN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (requests != ENGINES) begin
      $display("XCHECK %0d requests seen, %0d expected", requests, ENGINES);
      errors++;
    end
    repeat (TRAIL_CYCLES) @(posedge clk);

    // Verdict
    $display("FIGURE xcheck_unknown_controls %0d", unknown_count);
    $display("FIGURE xcheck_unknown_output_samples %0d", idle_unknown);
    $display("FIGURE xcheck_requests %0d", requests);
    $display("FIGURE xcheck_edges %0d", edge_count);
    if (errors == 0 && unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d unknown control samples, %0d other errors", unknown_count, errors);
    end
    $finish;
  end

endmodule
