// ------------------------------------------------------------------
// pec_thread_pick.sv  round-robin pick after a given thread
// ------------------------------------------------------------------

module pec_thread_pick (
  input  logic [7:0] request,
  input  logic [2:0] after,
  output logic       found,
  output logic [2:0] thread
);

  logic [15:0] doubled;
  logic [6:0]  rotated;
  logic [2:0]  offset;

  // Order after+1 .. after+7, the given thread excluded
  assign doubled = {request, request};
  assign rotated = doubled[{1'b0, after} + 4'd1 +: 7];

  always_comb begin
    found  = 1'b0;
    offset = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (rotated[i]) begin
        found  = 1'b1;
        offset = 3'(i);
      end
    end
  end

  assign thread = after + offset + 3'd1;

endmodule
