// ------------------------------------------------------------------
// pec_decode.sv  RV32I instruction class decode
// ------------------------------------------------------------------

module pec_decode (
  input  logic [6:0]  opcode,
  input  logic [2:0]  funct3,
  input  logic [6:0]  funct7,
  input  logic [4:0]  rs1,
  output logic        is_lui,
  output logic        is_auipc,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_branch,
  output logic        is_load,
  output logic        is_store,
  output logic        is_alu_immediate,
  output logic        is_alu_register,
  output logic        is_park,
  output logic        is_local
);

  logic       funct7_zero;
  logic       funct7_alternate;
  logic       immediate_function_legal;
  logic       register_function_legal;
  logic       is_fence;

  assign funct7_zero      = funct7 == 7'b0000000;
  assign funct7_alternate = funct7 == 7'b0100000;

  // Shift immediates
  always_comb begin
    case (funct3)
      3'b001:  immediate_function_legal = funct7_zero;
      3'b101:  immediate_function_legal = funct7_zero || funct7_alternate;
      default: immediate_function_legal = 1'b1;
    endcase
  end

  // Register operations
  always_comb begin
    case (funct3)
      3'b000:  register_function_legal = funct7_zero || funct7_alternate;
      3'b101:  register_function_legal = funct7_zero || funct7_alternate;
      default: register_function_legal = funct7_zero;
    endcase
  end

  // Legal classes
  assign is_lui           = opcode == 7'b0110111;
  assign is_auipc         = opcode == 7'b0010111;
  assign is_jal           = opcode == 7'b1101111;
  assign is_jalr          = opcode == 7'b1100111 && funct3 == 3'b000;
  assign is_branch        = opcode == 7'b1100011 && funct3[2:1] != 2'b01;
  assign is_load          = opcode == 7'b0000011 && funct3 != 3'b011 && funct3[2:1] != 2'b11;
  assign is_store         = opcode == 7'b0100011 && funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
  assign is_alu_immediate = opcode == 7'b0010011 && immediate_function_legal;
  assign is_alu_register  = opcode == 7'b0110011 && register_function_legal;
  assign is_fence         = opcode == 7'b0001111;

  // ECALL, EBREAK and every illegal word park the thread
  assign is_park = !(is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store
                     || is_alu_immediate || is_alu_register || is_fence);

  // Local access: base x0 and immediate in 0x000 to 0x3FF
  assign is_local = rs1 == 5'd0 && funct7[6:5] == 2'b00;

endmodule
