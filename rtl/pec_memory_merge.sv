// ------------------------------------------------------------------
// pec_memory_merge.sv  external request merge of the four engines
// ------------------------------------------------------------------

module pec_memory_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic [3:0]       engine_req_valid,
  output logic [3:0]       engine_req_ready,
  input  logic [3:0][31:0] engine_req_addr,
  input  logic [3:0][31:0] engine_req_wdata,
  input  logic [3:0][1:0]  engine_req_size,
  input  logic [3:0]       engine_req_write,
  input  logic [3:0][2:0]  engine_req_thread,
  output logic             mem_req_valid,
  input  logic             mem_req_ready,
  output logic [31:0]      mem_req_addr,
  output logic [31:0]      mem_req_wdata,
  output logic [1:0]       mem_req_size,
  output logic             mem_req_write,
  output logic [4:0]       mem_req_tag
);

  logic [1:0]  last_engine;
  logic [3:0]  grant;
  logic [1:0]  winner;
  logic        open;
  logic        load;
  logic        request_clk;
  logic [31:0] winner_addr;
  logic [31:0] winner_wdata;
  logic [1:0]  winner_size;
  logic        winner_write;
  logic [2:0]  winner_thread;

  // ------------------------------------------------------------------
  // Round robin
  // ------------------------------------------------------------------

  always_comb begin
    grant = '0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (engine_req_valid[2'(last_engine + 2'(offset))]) begin
        grant = 4'b0001 << (2'(last_engine + 2'(offset)));
      end
    end
  end

  assign winner = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= '0;
    end else if (load) begin
      last_engine <= winner;
    end
  end

  // ------------------------------------------------------------------
  // Output register handshake
  // ------------------------------------------------------------------

  // mem_req_ready passes two gates on its way to the engines' load
  // enables and the output register's clock gate. Keep it that shallow.
  assign open             = ~mem_req_valid | mem_req_ready;
  assign engine_req_ready = grant & {4{open}};
  assign load             = (|engine_req_valid) & open;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_req_valid <= 1'b0;
    end else if (open) begin
      mem_req_valid <= |engine_req_valid;
    end
  end

  // ------------------------------------------------------------------
  // Output register data
  // ------------------------------------------------------------------

  always_comb begin
    winner_addr   = '0;
    winner_wdata  = '0;
    winner_size   = '0;
    winner_write  = 1'b0;
    winner_thread = '0;
    for (int engine = 0; engine < 4; engine++) begin
      winner_addr   |= engine_req_addr[engine] & {32{grant[engine]}};
      winner_wdata  |= engine_req_wdata[engine] & {32{grant[engine]}};
      winner_size   |= engine_req_size[engine] & {2{grant[engine]}};
      winner_write  |= engine_req_write[engine] & grant[engine];
      winner_thread |= engine_req_thread[engine] & {3{grant[engine]}};
    end
  end

  pec_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mem_req_addr  <= winner_addr;
    mem_req_wdata <= winner_wdata;
    mem_req_size  <= winner_size;
    mem_req_write <= winner_write;
    mem_req_tag   <= {winner, winner_thread};
  end

endmodule
