// ------------------------------------------------------------------
// pec_execute.sv  operand decode, ALU, branch unit and write-back
// ------------------------------------------------------------------

module pec_execute (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register-read stage
  input  logic        rf_valid,
  input  logic [2:0]  rf_thread,
  input  logic [31:7] rf_instruction,
  input  logic [10:0] rf_pc,
  input  logic        rf_lui,
  input  logic        rf_auipc,
  input  logic        rf_jal,
  input  logic        rf_jalr,
  input  logic        rf_branch,
  input  logic        rf_load,
  input  logic        rf_store,
  input  logic        rf_alu_immediate,
  input  logic        rf_alu_register,
  input  logic        rf_local,

  // Operands
  input  logic [31:0] operand1,
  input  logic [31:0] operand2,
  input  logic [31:0] local_read_data,

  // Execute stage
  output logic        execute_valid,
  output logic        execute_may_write,
  output logic [2:0]  execute_thread,
  output logic [4:0]  execute_rd,

  // Control transfers
  output logic        resolve_valid,
  output logic        resolve_misaligned,
  output logic        redirect_valid,
  output logic [10:0] redirect_word,
  output logic        branch_in_execute,
  output logic        branch_not_taken,

  // External reference
  output logic        request_valid,
  output logic [31:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [2:0]  request_funct3,
  output logic        request_write,
  output logic [4:0]  request_rd,

  // Local store
  output logic [7:0]  store_word_index,
  output logic [31:0] store_data,
  output logic [31:0] store_mask,

  // Write-back
  output logic        wb_write,
  output logic [2:0]  wb_thread,
  output logic [4:0]  wb_rd,
  output logic [31:0] wb_data
);

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic [4:0]  rd;
  logic [2:0]  funct3;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic [31:0] immediate;
  logic [31:2] auipc_value;
  logic [12:1] target_next;
  logic [11:0] link_word;
  logic [31:2] link;
  logic        writes;
  logic        subtract;
  logic        use_early;
  logic [31:2] early_result;
  logic        compare;

  logic        execute_valid_q;
  logic [2:0]  thread_q;
  logic [4:0]  rd_q;
  logic [2:0]  funct3_q;
  logic [31:0] immediate_q;
  logic [12:1] target_q;
  logic [31:2] early_result_q;
  logic        writes_q;
  logic        use_early_q;
  logic        jal_q;
  logic        jalr_q;
  logic        branch_q;
  logic        local_load_q;
  logic        external_load_q;
  logic        external_store_q;
  logic        subtract_q;
  logic        immediate_operand_q;
  logic        alu_function_q;
  logic        arithmetic_q;
  logic        execute_clk;

  logic [31:0] operand_b;
  logic [31:0] addend;
  logic [32:0] sum;
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;
  logic [31:0] shift_left;
  logic [31:0] shift_right;
  logic [2:0]  alu_function;
  logic [31:0] alu_result;
  logic        condition;
  logic        taken;
  logic [12:1] target;
  logic        misaligned;
  logic [31:0] local_value;
  logic [31:0] result;
  logic [31:0] replicated;

  logic        wb_write_q;
  logic [2:0]  wb_thread_q;
  logic [4:0]  wb_rd_q;
  logic [31:0] wb_data_q;
  logic        wb_clk;

  // ------------------------------------------------------------------
  // Register-read stage decode
  // ------------------------------------------------------------------

  assign rd     = rf_instruction[11:7];
  assign funct3 = rf_instruction[14:12];

  assign immediate_i = {{20{rf_instruction[31]}}, rf_instruction[31:20]};
  assign immediate_s = {{20{rf_instruction[31]}}, rf_instruction[31:25], rf_instruction[11:7]};
  assign immediate_b = {{19{rf_instruction[31]}}, rf_instruction[31], rf_instruction[7], rf_instruction[30:25], rf_instruction[11:8], 1'b0};
  assign immediate_u = {rf_instruction[31:12], 12'd0};
  assign immediate_j = {{11{rf_instruction[31]}}, rf_instruction[31], rf_instruction[19:12], rf_instruction[20], rf_instruction[30:21], 1'b0};

  always_comb begin
    if (rf_lui || rf_auipc) begin
      immediate = immediate_u;
    end else if (rf_jal) begin
      immediate = immediate_j;
    end else if (rf_branch) begin
      immediate = immediate_b;
    end else if (rf_store) begin
      immediate = immediate_s;
    end else begin
      immediate = immediate_i;
    end
  end

  // The pc is the byte address {19'b0, word, 2'b00}. AUIPC adds only
  // pc bit 12 above the low twelve bits, and a target needs bits 12:1.
  assign auipc_value = {rf_instruction[31:12] + {19'd0, rf_pc[10]}, rf_pc[9:0]};
  assign target_next = {rf_pc, 1'b0} + immediate[12:1];
  assign link_word   = {1'b0, rf_pc} + 12'd1;
  assign link              = {18'd0, link_word};

  // LUI, AUIPC and link values are known here and skip the ALU. Their
  // low two bits are always zero and are not stored.
  assign use_early    = rf_lui || rf_auipc || rf_jal || rf_jalr;
  assign early_result = rf_lui ? immediate_u[31:2] : (rf_auipc ? auipc_value : link);

  assign writes = rd != 5'd0
                  && (use_early || rf_alu_immediate || rf_alu_register || (rf_load && rf_local));

  assign compare  = funct3 == 3'b010 || funct3 == 3'b011;
  assign subtract = rf_branch
                    || ((rf_alu_immediate || rf_alu_register) && compare)
                    || (rf_alu_register && funct3 == 3'b000 && rf_instruction[30]);

  // ------------------------------------------------------------------
  // Execute stage registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid_q <= 1'b0;
    end else begin
      execute_valid_q <= rf_valid;
    end
  end

  pec_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (rf_valid),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    thread_q            <= rf_thread;
    rd_q                <= rd;
    funct3_q            <= funct3;
    immediate_q         <= immediate;
    target_q            <= target_next;
    early_result_q      <= early_result;
    writes_q            <= writes;
    use_early_q         <= use_early;
    jal_q               <= rf_jal;
    jalr_q              <= rf_jalr;
    branch_q            <= rf_branch;
    local_load_q        <= rf_load && rf_local;
    external_load_q     <= rf_load && !rf_local;
    external_store_q    <= rf_store && !rf_local;
    subtract_q          <= subtract;
    immediate_operand_q <= !rf_alu_register && !rf_branch;
    alu_function_q      <= rf_alu_immediate || rf_alu_register;
    arithmetic_q        <= rf_instruction[30];
  end

  assign execute_valid     = execute_valid_q;
  assign execute_may_write = execute_valid_q && writes_q;
  assign execute_thread    = thread_q;
  assign execute_rd        = rd_q;

  // ------------------------------------------------------------------
  // ALU
  // ------------------------------------------------------------------

  assign operand_b     = immediate_operand_q ? immediate_q : operand2;
  assign addend        = subtract_q ? ~operand_b : operand_b;
  assign sum           = {1'b0, operand1} + {1'b0, addend} + {32'd0, subtract_q};
  assign equal         = operand1 == operand2;
  assign less_unsigned = !sum[32];
  assign less_signed   = (operand1[31] != operand_b[31]) ? operand1[31] : sum[31];
  assign shift_left    = operand1 << operand_b[4:0];
  assign shift_right   = arithmetic_q ? 32'($signed(operand1) >>> operand_b[4:0]) : operand1 >> operand_b[4:0];

  // Loads, stores and JALR add
  assign alu_function = alu_function_q ? funct3_q : 3'b000;

  always_comb begin
    case (alu_function)
      3'b000:  alu_result = sum[31:0];
      3'b001:  alu_result = shift_left;
      3'b010:  alu_result = {31'd0, less_signed};
      3'b011:  alu_result = {31'd0, less_unsigned};
      3'b100:  alu_result = operand1 ^ operand_b;
      3'b101:  alu_result = shift_right;
      3'b110:  alu_result = operand1 | operand_b;
      default: alu_result = operand1 & operand_b;
    endcase
  end

  // ------------------------------------------------------------------
  // Branch unit
  // ------------------------------------------------------------------

  always_comb begin
    case (funct3_q)
      3'b000:  condition = equal;
      3'b001:  condition = !equal;
      3'b100:  condition = less_signed;
      3'b101:  condition = !less_signed;
      3'b110:  condition = less_unsigned;
      default: condition = !less_unsigned;
    endcase
  end

  // Targets wrap at 0x2000. JALR clears bit 0, and bit 1 set parks.
  assign taken      = jal_q || jalr_q || (branch_q && condition);
  assign target     = jalr_q ? sum[12:1] : target_q;
  assign misaligned = target[1];

  assign resolve_valid      = execute_valid_q && (jal_q || jalr_q || branch_q);
  assign resolve_misaligned = resolve_valid && taken && misaligned;
  assign redirect_valid     = resolve_valid && taken && !misaligned;
  assign redirect_word      = target[12:2];
  assign branch_in_execute  = execute_valid_q && branch_q;
  assign branch_not_taken   = execute_valid_q && branch_q && !condition;

  // ------------------------------------------------------------------
  // Memory access
  // ------------------------------------------------------------------

  always_comb begin
    case (funct3_q[1:0])
      2'b00:   replicated = {4{operand2[7:0]}};
      2'b01:   replicated = {2{operand2[15:0]}};
      default: replicated = operand2;
    endcase
  end

  assign request_valid  = execute_valid_q && (external_load_q || external_store_q);
  assign request_addr   = sum[31:0];
  assign request_wdata  = external_store_q ? replicated : 32'd0;
  assign request_funct3 = funct3_q;
  assign request_write  = external_store_q;
  assign request_rd     = rd_q;

  assign store_word_index = immediate_q[9:2];
  assign store_data       = replicated;

  always_comb begin
    case (funct3_q[1:0])
      2'b00:   store_mask = {24'd0, 8'hFF} << {immediate_q[1:0], 3'b000};
      2'b01:   store_mask = immediate_q[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      default: store_mask = 32'hFFFF_FFFF;
    endcase
  end

  pec_load_align u_local_align (
    .word        (local_read_data),
    .byte_offset (immediate_q[1:0]),
    .funct3      (funct3_q),
    .value       (local_value)
  );

  // ------------------------------------------------------------------
  // Write-back register
  // ------------------------------------------------------------------

  always_comb begin
    if (use_early_q) begin
      result = {early_result_q, 2'b00};
    end else if (local_load_q) begin
      result = local_value;
    end else begin
      result = alu_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_write_q <= 1'b0;
    end else begin
      wb_write_q <= execute_valid_q && writes_q && !((jal_q || jalr_q) && misaligned);
    end
  end

  pec_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (execute_may_write),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_thread_q <= thread_q;
    wb_rd_q     <= rd_q;
    wb_data_q   <= result;
  end

  assign wb_write  = wb_write_q;
  assign wb_thread = wb_thread_q;
  assign wb_rd     = wb_rd_q;
  assign wb_data   = wb_data_q;

endmodule
