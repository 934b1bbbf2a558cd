// ------------------------------------------------------------------
// pec_bank_arbiter.sv  refill arbiter and address select of one bank
// ------------------------------------------------------------------

module pec_bank_arbiter #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      fill_req_valid,
  input  logic [3:0][9:0] fill_req_addr,
  input  logic [3:0][3:0] same_row,
  input  logic            store_write,
  input  logic [7:0]      store_row,
  output logic [3:0]      grant,
  output logic            bank_access,
  output logic [7:0]      bank_addr,
  output logic            read_valid
);

  logic [3:0]      request;
  logic [1:0]      last_engine;
  logic [3:0]      engine_grant;
  logic [3:0][1:0] position;
  logic [3:0]      shared_grant;
  logic [1:0]      winner;
  logic [7:0]      winner_row;

  // ------------------------------------------------------------------
  // Round robin
  // ------------------------------------------------------------------

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      request[engine] = fill_req_valid[engine] & (fill_req_addr[engine][1:0] == BANK);
    end
  end

  // Walk from the lowest priority up, so the engine just after the last
  // granted one is assigned last and wins.
  always_comb begin
    engine_grant = '0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_engine + 2'(offset))]) begin
        engine_grant = 4'b0001 << (2'(last_engine + 2'(offset)));
      end
    end
  end

  // ------------------------------------------------------------------
  // Shared reads
  // ------------------------------------------------------------------

  // Rotation position, 0 for the engine just after the last granted one
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      position[engine] = 2'(engine) - last_engine - 2'd1;
    end
  end

  // An engine is granted when no engine ahead of it in the rotation asks
  // for another row, so the winner and the engines behind it that ask for
  // its pair share one read. Engines that run the same code one cycle
  // apart would otherwise queue for every pair and stay in that order.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      shared_grant[engine] = request[engine];
      for (int other = 0; other < 4; other++) begin
        if ((position[other] < position[engine]) && request[other] && !same_row[engine][other]) begin
          shared_grant[engine] = 1'b0;
        end
      end
    end
  end

  // A configuration write takes the bank for its cycle.
  assign grant  = shared_grant & {4{~store_write}};
  assign winner = {engine_grant[3] | engine_grant[2], engine_grant[3] | engine_grant[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= '0;
    end else if (|grant) begin
      last_engine <= winner;
    end
  end

  // ------------------------------------------------------------------
  // Bank address
  // ------------------------------------------------------------------

  always_comb begin
    winner_row = '0;
    for (int engine = 0; engine < 4; engine++) begin
      winner_row |= fill_req_addr[engine][9:2] & {8{engine_grant[engine]}};
    end
  end

  assign bank_addr   = store_write ? store_row : winner_row;
  assign bank_access = (|request) | store_write;

  // ------------------------------------------------------------------
  // Read in flight
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |grant;
    end
  end

endmodule
