// ------------------------------------------------------------------
// pec_reset_control.sv  reset sequencing and response drain window
// ------------------------------------------------------------------

module pec_reset_control #(
  parameter int RESPONSE_DRAIN = 64
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_rst_n,
  output logic       core_rst_n,
  output logic [3:0] engine_rst_n,
  output logic       drain_done,
  output logic       drain_done_next
);

  localparam int COUNT_WIDTH = (RESPONSE_DRAIN > 1) ? $clog2(RESPONSE_DRAIN) : 1;
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(RESPONSE_DRAIN - 1);

  logic                   sync_rst_n;
  logic                   rst_hold;
  logic                   rst_settle;
  logic [COUNT_WIDTH-1:0] drain_count;

  // ------------------------------------------------------------------
  // Reset sequence
  // ------------------------------------------------------------------

  // Both edges of rst_n are synchronized, so the handshake registers at
  // the ports see their reset as an ordinary synchronous input.
  pec_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  assign port_rst_n = sync_rst_n;

  // Ports stop first and the spine two cycles later, so a beat accepted
  // on the last open edge still reaches the control store or its engine
  // before the reset clears the decoder. The engines follow one cycle
  // after the spine. Release follows the same order.
  always_ff @(posedge clk) begin
    rst_hold     <= sync_rst_n;
    rst_settle   <= rst_hold;
    core_rst_n   <= rst_settle;
    engine_rst_n <= {4{core_rst_n}};
  end

  // ------------------------------------------------------------------
  // Drain window
  // ------------------------------------------------------------------

  // RESPONSE_DRAIN must be 2 or more. With 1 the compare would already
  // hold in reset and raise cfg_ready while the spine is still held.
  assign drain_done_next = drain_done | (drain_count == COUNT_LAST);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_count <= '0;
      drain_done  <= 1'b0;
    end else begin
      drain_done <= drain_done_next;
      if (!drain_done) begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

endmodule
