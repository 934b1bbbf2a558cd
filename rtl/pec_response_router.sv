// ------------------------------------------------------------------
// pec_response_router.sv  response capture and delivery by tag
// ------------------------------------------------------------------

module pec_response_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drain_done,
  input  logic        mem_rsp_valid,
  input  logic [31:0] mem_rsp_rdata,
  input  logic [4:0]  mem_rsp_tag,
  input  logic [2:0]  mem_rsp_status,
  output logic [3:0]  engine_rsp_valid,
  output logic [2:0]  engine_rsp_thread,
  output logic [31:0] engine_rsp_rdata,
  output logic [2:0]  engine_rsp_status
);

  logic capture;
  logic response_clk;

  // Responses in the drain window are owed to threads from before the
  // reset and are dropped.
  assign capture = mem_rsp_valid & drain_done;

  // ------------------------------------------------------------------
  // Response register
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_rsp_valid <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        engine_rsp_valid[engine] <= capture & (mem_rsp_tag[4:3] == 2'(engine));
      end
    end
  end

  pec_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    engine_rsp_thread <= mem_rsp_tag[2:0];
    engine_rsp_rdata  <= mem_rsp_rdata;
    engine_rsp_status <= mem_rsp_status;
  end

endmodule
