// ------------------------------------------------------------------
// pec_refill_crossbar.sv  refill crossbar between engines and banks
// ------------------------------------------------------------------

module pec_refill_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       fill_req_valid,
  output logic [3:0]       fill_req_ready,
  input  logic [3:0][9:0]  fill_req_addr,
  input  logic [3:0][2:0]  fill_req_thread,
  output logic [3:0]       fill_rsp_valid,
  output logic [3:0][2:0]  fill_rsp_thread,
  output logic [3:0][63:0] fill_rsp_data,
  input  logic [3:0]       store_write,
  input  logic [7:0]       store_row,
  output logic [3:0]       bank_access,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0]       read_valid,
  input  logic [3:0][63:0] read_data
);

  logic [3:0][3:0] same_row;
  logic [3:0][3:0] bank_grant;
  logic [3:0]      granted;
  logic [3:0][1:0] granted_bank;
  logic [3:0][2:0] granted_thread;
  logic [3:0][3:0] return_select;

  // ------------------------------------------------------------------
  // Bank arbiters
  // ------------------------------------------------------------------

  // Row compares of every two engines, for all four arbiters
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      for (int other = 0; other < 4; other++) begin
        same_row[engine][other] = (fill_req_addr[engine][9:2] == fill_req_addr[other][9:2]);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pec_bank_arbiter #(
      .BANK (2'(bank))
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .fill_req_valid (fill_req_valid),
      .fill_req_addr  (fill_req_addr),
      .same_row       (same_row),
      .store_write    (store_write[bank]),
      .store_row      (store_row),
      .grant          (bank_grant[bank]),
      .bank_access    (bank_access[bank]),
      .bank_addr      (bank_addr[bank]),
      .read_valid     (read_valid[bank])
    );
  end

  // A request names one bank, so at most one arbiter grants an engine.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      fill_req_ready[engine] = bank_grant[0][engine] | bank_grant[1][engine] | bank_grant[2][engine] | bank_grant[3][engine];
    end
  end

  // ------------------------------------------------------------------
  // Return select
  // ------------------------------------------------------------------

  // A grant returns two edges later from the bank that its pair names.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted        <= '0;
      return_select  <= '0;
      fill_rsp_valid <= '0;
    end else begin
      granted <= fill_req_ready;
      for (int engine = 0; engine < 4; engine++) begin
        return_select[engine]  <= {4{granted[engine]}} & (4'b0001 << granted_bank[engine]);
        fill_rsp_valid[engine] <= granted[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      granted_bank[engine] <= fill_req_addr[engine][1:0];
    end
    granted_thread  <= fill_req_thread;
    fill_rsp_thread <= granted_thread;
  end

  // ------------------------------------------------------------------
  // Return multiplexer
  // ------------------------------------------------------------------

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      fill_rsp_data[engine] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        fill_rsp_data[engine] |= read_data[bank] & {64{return_select[engine][bank]}};
      end
    end
  end

endmodule
