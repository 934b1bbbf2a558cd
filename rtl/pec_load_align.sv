// ------------------------------------------------------------------
// pec_load_align.sv  load lane select and extension
// ------------------------------------------------------------------

module pec_load_align (
  input  logic [31:0] word,
  input  logic [1:0]  byte_offset,
  input  logic [2:0]  funct3,
  output logic [31:0] value
);

  logic [15:0] half;
  logic [7:0]  lane;

  // Halves use bit 1 only, words ignore the offset
  assign half = byte_offset[1] ? word[31:16] : word[15:0];

  always_comb begin
    case (byte_offset)
      2'd0:    lane = word[7:0];
      2'd1:    lane = word[15:8];
      2'd2:    lane = word[23:16];
      default: lane = word[31:24];
    endcase
  end

  always_comb begin
    case (funct3)
      3'b000:  value = {{24{lane[7]}}, lane};
      3'b001:  value = {{16{half[15]}}, half};
      3'b100:  value = {24'd0, lane};
      3'b101:  value = {16'd0, half};
      default: value = word;
    endcase
  end

endmodule
