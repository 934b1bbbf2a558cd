// ------------------------------------------------------------------
// port_registers.sv  invariant of the engine's refill port registers
// ------------------------------------------------------------------
//
// Bound into the patched pec_prefetch by 'make eco-port-proof'. The refill
// ECO drives fill_req_valid, fill_req_addr and fill_req_thread from
// registers of their own, loaded with the next state of the two request
// registers and the turn (Engine ECO patches, section 7). Each cycle
// they must equal the request that those registers show, so that the
// port behaves cycle for cycle as the multiplexer that they replace.

module pec_prefetch_port_check (
  input logic       clk,
  input logic       rst_n,
  input logic       port_valid_q,
  input logic [9:0] port_pair_q,
  input logic [2:0] port_thread_q,
  input logic       zero_valid_q,
  input logic       request_valid_q,
  input logic       zero_shown,
  input logic [9:0] zero_pair_q,
  input logic [9:0] request_pair_q,
  input logic [2:0] request_thread_q
);

  // the proof starts in reset; every input is free after that
  logic start = 1'b1;
  always_ff @(posedge clk) start <= 1'b0;
  always_comb if (start) assume (!rst_n);

  always_comb begin
    assert (port_valid_q == (zero_valid_q || request_valid_q));
    assert (port_pair_q == (zero_shown ? zero_pair_q : request_pair_q));
    assert (port_thread_q == (zero_shown ? 3'd0 : request_thread_q));
  end

endmodule

bind pec_prefetch pec_prefetch_port_check u_port_check (.*);
