// ------------------------------------------------------------------
// pec_engine.sv  eight-thread RV32I packet engine
// ------------------------------------------------------------------

module pec_engine #(
  parameter int PREFETCH_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [9:0]  fill_req_addr,
  output logic [2:0]  fill_req_thread,
  input  logic        fill_rsp_valid,
  // Pairs return in request order, so the engine knows the thread of
  // each pair from its own record and does not read this copy.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  fill_rsp_thread,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] fill_rsp_data,

  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [31:0] mem_req_addr,
  output logic [31:0] mem_req_wdata,
  output logic [1:0]  mem_req_size,
  output logic        mem_req_write,
  output logic [2:0]  mem_req_thread,
  input  logic        mem_rsp_valid,
  input  logic [2:0]  mem_rsp_thread,
  input  logic [31:0] mem_rsp_rdata,
  input  logic [2:0]  mem_rsp_status,

  input  logic        thr_cmd_valid,
  input  logic [2:0]  thr_cmd_thread,
  input  logic        thr_cmd_start,
  input  logic [10:0] thr_cmd_pc,

  input  logic        scan_en,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic             core_clk;
  logic             gate_enable;
  logic [1:0]       reset_count_q;
  logic             busy;
  logic             engine_activity;

  logic [7:0][31:0] head_instruction;
  logic [7:0][10:0] head_pc;
  logic [7:0]       has_instruction;
  logic [7:0]       last_instruction;
  logic             landing_possible;
  logic [2:0]       landing_thread;
  logic [7:0]       refill_outstanding;
  logic             refill_busy;

  logic [7:0]       thread_active;
  logic [7:0]       wait_response;
  logic [7:0]       wait_branch;
  logic [7:0]       fetch_enable;
  logic [7:0]       start_mask;
  logic [7:0][10:0] start_word;

  logic             issue_valid;
  logic [2:0]       issue_thread;
  logic             issue_external;
  logic             issue_control;
  logic             issue_park;
  logic [7:0]       free_keep;
  logic [7:0]       free_swap;
  logic             free_select;
  logic             read_enable;
  logic             read_enable_next;
  logic [7:0]       rs1_address;
  logic [7:0]       rs2_address;
  logic [7:0]       local_word_index;

  logic             rf_valid;
  logic [2:0]       rf_thread;
  logic [31:7]      rf_instruction;
  logic [10:0]      rf_pc;
  logic             rf_lui;
  logic             rf_auipc;
  logic             rf_jal;
  logic             rf_jalr;
  logic             rf_branch;
  logic             rf_load;
  logic             rf_store;
  logic             rf_alu_immediate;
  logic             rf_alu_register;
  logic             rf_local;
  logic             rf_local_load;
  logic             rf_local_store;

  logic [31:0]      operand1;
  logic [31:0]      operand2;
  logic             write_busy;
  logic [31:0]      local_read_data;
  logic             store_in_execute;

  logic             execute_valid;
  logic             execute_may_write;
  logic [2:0]       execute_thread;
  logic [4:0]       execute_rd;
  logic             resolve_valid;
  logic             resolve_misaligned;
  logic             redirect_valid;
  logic [10:0]      redirect_word;
  logic             branch_in_execute;
  logic             branch_not_taken;
  logic             request_valid;
  logic [31:0]      request_addr;
  logic [31:0]      request_wdata;
  logic [2:0]       request_funct3;
  logic             request_write;
  logic [4:0]       request_rd;
  logic [7:0]       store_word_index;
  logic [31:0]      store_data;
  logic [31:0]      store_mask;
  logic             wb_write;
  logic [2:0]       wb_thread;
  logic [4:0]       wb_rd;
  logic [31:0]      wb_data;

  logic             response_done;
  logic [7:0]       response_clear;
  logic             response_error;
  logic [2:0]       response_thread;
  logic             return_write;
  logic [2:0]       return_thread;
  logic [4:0]       return_rd;
  logic [31:0]      return_data;
  logic             slots_busy;

  // ------------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------------

  // Reset reaches the flops asynchronously and holds the gate open, as
  // does the counter for two cycles after release.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_count_q <= 2'd2;
    end else if (reset_count_q != 2'd0) begin
      reset_count_q <= reset_count_q - 2'd1;
    end
  end

  assign gate_enable = !rst_n || reset_count_q != 2'd0 || busy
                       || fill_rsp_valid || mem_rsp_valid || thr_cmd_valid;

  pec_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  assign engine_activity = refill_busy || rf_valid || execute_valid || wb_write
                           || write_busy || slots_busy;

  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------

  pec_prefetch #(
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_req_thread    (fill_req_thread),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_data      (fill_rsp_data),
    .pop_valid          (issue_valid),
    .pop_thread         (issue_thread),
    .free_keep          (free_keep),
    .free_swap          (free_swap),
    .free_select        (free_select),
    .start_mask         (start_mask),
    .start_word         (start_word),
    .redirect_valid     (redirect_valid),
    .redirect_thread    (execute_thread),
    .redirect_word      (redirect_word),
    .fetch_enable       (fetch_enable),
    .head_instruction   (head_instruction),
    .head_pc            (head_pc),
    .has_instruction    (has_instruction),
    .last_instruction   (last_instruction),
    .landing_possible   (landing_possible),
    .landing_thread     (landing_thread),
    .refill_outstanding (refill_outstanding),
    .refill_busy        (refill_busy)
  );

  pec_thread_control u_thread_control (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .thr_cmd_valid      (thr_cmd_valid),
    .thr_cmd_thread     (thr_cmd_thread),
    .thr_cmd_start      (thr_cmd_start),
    .thr_cmd_pc         (thr_cmd_pc),
    .issue_valid        (issue_valid),
    .issue_thread       (issue_thread),
    .issue_external     (issue_external),
    .issue_control      (issue_control),
    .issue_park         (issue_park),
    .resolve_valid      (resolve_valid),
    .resolve_thread     (execute_thread),
    .resolve_misaligned (resolve_misaligned),
    .response_done      (response_done),
    .response_thread    (response_thread),
    .response_error     (response_error),
    .refill_outstanding (refill_outstanding),
    .engine_activity    (engine_activity),
    .fill_rsp_valid     (fill_rsp_valid),
    .mem_rsp_valid      (mem_rsp_valid),
    .thread_active      (thread_active),
    .wait_response      (wait_response),
    .wait_branch        (wait_branch),
    .fetch_enable       (fetch_enable),
    .start_mask         (start_mask),
    .start_word         (start_word),
    .busy               (busy)
  );

  pec_issue u_issue (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_instruction   (head_instruction),
    .head_pc            (head_pc),
    .has_instruction    (has_instruction),
    .last_instruction   (last_instruction),
    .landing_possible   (landing_possible),
    .landing_thread     (landing_thread),
    .fill_rsp_valid     (fill_rsp_valid),
    .thread_active      (thread_active),
    .wait_response      (wait_response),
    .wait_branch        (wait_branch),
    .response_clear     (response_clear),
    .branch_in_execute  (branch_in_execute),
    .branch_thread      (execute_thread),
    .branch_not_taken   (branch_not_taken),
    .store_in_execute   (store_in_execute),
    .issue_valid        (issue_valid),
    .issue_thread       (issue_thread),
    .issue_external     (issue_external),
    .issue_control      (issue_control),
    .issue_park         (issue_park),
    .free_keep          (free_keep),
    .free_swap          (free_swap),
    .free_select        (free_select),
    .read_enable        (read_enable),
    .read_enable_next   (read_enable_next),
    .rs1_address        (rs1_address),
    .rs2_address        (rs2_address),
    .local_word_index   (local_word_index),
    .rf_valid           (rf_valid),
    .rf_thread          (rf_thread),
    .rf_instruction     (rf_instruction),
    .rf_pc              (rf_pc),
    .rf_lui             (rf_lui),
    .rf_auipc           (rf_auipc),
    .rf_jal             (rf_jal),
    .rf_jalr            (rf_jalr),
    .rf_branch          (rf_branch),
    .rf_load            (rf_load),
    .rf_store           (rf_store),
    .rf_alu_immediate   (rf_alu_immediate),
    .rf_alu_register    (rf_alu_register),
    .rf_local           (rf_local),
    .rf_local_load      (rf_local_load),
    .rf_local_store     (rf_local_store)
  );

  pec_register_file u_register_file (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_enable        (read_enable),
    .rs1_address        (rs1_address),
    .rs2_address        (rs2_address),
    .rf_valid           (rf_valid),
    .rf_thread          (rf_thread),
    .rf_rs1             (rf_instruction[19:15]),
    .rf_rs2             (rf_instruction[24:20]),
    .execute_may_write  (execute_may_write),
    .execute_thread     (execute_thread),
    .execute_rd         (execute_rd),
    .wb_write           (wb_write),
    .wb_thread          (wb_thread),
    .wb_rd              (wb_rd),
    .wb_data            (wb_data),
    .return_write       (return_write),
    .return_thread      (return_thread),
    .return_rd          (return_rd),
    .return_data        (return_data),
    .mem_rsp_valid      (mem_rsp_valid),
    .operand1           (operand1),
    .operand2           (operand2),
    .write_busy         (write_busy)
  );

  pec_local_memory u_local_memory (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_enable_next   (read_enable_next),
    .load_word_index    (local_word_index),
    .rf_local_load      (rf_local_load),
    .rf_local_store     (rf_local_store),
    .store_word_index   (store_word_index),
    .store_data         (store_data),
    .store_mask         (store_mask),
    .store_in_execute   (store_in_execute),
    .read_data          (local_read_data)
  );

  pec_execute u_execute (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rf_valid           (rf_valid),
    .rf_thread          (rf_thread),
    .rf_instruction     (rf_instruction),
    .rf_pc              (rf_pc),
    .rf_lui             (rf_lui),
    .rf_auipc           (rf_auipc),
    .rf_jal             (rf_jal),
    .rf_jalr            (rf_jalr),
    .rf_branch          (rf_branch),
    .rf_load            (rf_load),
    .rf_store           (rf_store),
    .rf_alu_immediate   (rf_alu_immediate),
    .rf_alu_register    (rf_alu_register),
    .rf_local           (rf_local),
    .operand1           (operand1),
    .operand2           (operand2),
    .local_read_data    (local_read_data),
    .execute_valid      (execute_valid),
    .execute_may_write  (execute_may_write),
    .execute_thread     (execute_thread),
    .execute_rd         (execute_rd),
    .resolve_valid      (resolve_valid),
    .resolve_misaligned (resolve_misaligned),
    .redirect_valid     (redirect_valid),
    .redirect_word      (redirect_word),
    .branch_in_execute  (branch_in_execute),
    .branch_not_taken   (branch_not_taken),
    .request_valid      (request_valid),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_funct3     (request_funct3),
    .request_write      (request_write),
    .request_rd         (request_rd),
    .store_word_index   (store_word_index),
    .store_data         (store_data),
    .store_mask         (store_mask),
    .wb_write           (wb_write),
    .wb_thread          (wb_thread),
    .wb_rd              (wb_rd),
    .wb_data            (wb_data)
  );

  pec_request_slots u_request_slots (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_addr       (mem_req_addr),
    .mem_req_wdata      (mem_req_wdata),
    .mem_req_size       (mem_req_size),
    .mem_req_write      (mem_req_write),
    .mem_req_thread     (mem_req_thread),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_thread     (mem_rsp_thread),
    .mem_rsp_rdata      (mem_rsp_rdata),
    .mem_rsp_status     (mem_rsp_status),
    .request_valid      (request_valid),
    .request_thread     (execute_thread),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_funct3     (request_funct3),
    .request_write      (request_write),
    .request_rd         (request_rd),
    .response_done      (response_done),
    .response_clear     (response_clear),
    .response_error     (response_error),
    .response_thread    (response_thread),
    .return_write       (return_write),
    .return_thread      (return_thread),
    .return_rd          (return_rd),
    .return_data        (return_data),
    .slots_busy         (slots_busy)
  );

endmodule
