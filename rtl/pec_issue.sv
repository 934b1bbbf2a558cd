// ------------------------------------------------------------------
// pec_issue.sv  thread pick, swap decode and read addresses
// ------------------------------------------------------------------

module pec_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Prefetch heads
  input  logic [7:0][31:0] head_instruction,
  input  logic [7:0][10:0] head_pc,
  input  logic [7:0]       has_instruction,
  input  logic [7:0]       last_instruction,
  input  logic             landing_possible,
  input  logic [2:0]       landing_thread,
  input  logic             fill_rsp_valid,

  // Thread state
  input  logic [7:0]       thread_active,
  input  logic [7:0]       wait_response,
  input  logic [7:0]       wait_branch,
  input  logic [7:0]       response_clear,
  input  logic             branch_in_execute,
  input  logic [2:0]       branch_thread,
  input  logic             branch_not_taken,
  input  logic             store_in_execute,

  // Issue events
  output logic             issue_valid,
  output logic [2:0]       issue_thread,
  output logic             issue_external,
  output logic             issue_control,
  output logic             issue_park,
  output logic [7:0]       free_keep,
  output logic [7:0]       free_swap,
  output logic             free_select,

  // Read addresses
  output logic             read_enable,
  output logic             read_enable_next,
  output logic [7:0]       rs1_address,
  output logic [7:0]       rs2_address,
  output logic [7:0]       local_word_index,

  // Register-read stage
  output logic             rf_valid,
  output logic [2:0]       rf_thread,
  output logic [31:7]      rf_instruction,
  output logic [10:0]      rf_pc,
  output logic             rf_lui,
  output logic             rf_auipc,
  output logic             rf_jal,
  output logic             rf_jalr,
  output logic             rf_branch,
  output logic             rf_load,
  output logic             rf_store,
  output logic             rf_alu_immediate,
  output logic             rf_alu_register,
  output logic             rf_local,
  output logic             rf_local_load,
  output logic             rf_local_store
);

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic        keep_valid_q;
  logic [2:0]  keep_thread_q;
  logic        swap_valid_q;
  logic [2:0]  swap_thread_q;
  logic        rf_swap_q;
  logic        rf_valid_q;
  logic        rf_local_load_q;
  logic        rf_local_store_q;
  logic        read_enable_q;

  logic        current_valid;
  logic [2:0]  current_thread;
  logic [31:0] head;
  logic [10:0] pc;
  logic        last;

  logic        is_lui;
  logic        is_auipc;
  logic        is_jal;
  logic        is_jalr;
  logic        is_branch;
  logic        is_load;
  logic        is_store;
  logic        is_alu_immediate;
  logic        is_alu_register;
  logic        is_park;
  logic        is_local;

  logic        external;
  logic        control;
  logic        local_load;
  logic        local_store;
  logic        swap;
  logic        store_in_flight;
  logic        hold;
  logic        issue;

  logic [7:0]  landing_hit;
  logic [7:0]  branch_hit;
  logic [7:0]  base_ready;
  logic [7:0]  ready_plain;
  logic [7:0]  ready_landing;
  logic [7:0]  ready_branch;
  logic [7:0]  ready_both;
  logic [3:0][7:0]      ready_each;
  logic [1:0]           late_case;
  logic [1:0][2:0]      base_thread;
  logic [1:0][3:0]      found_each;
  logic [1:0][3:0][2:0] pick_each;
  logic [1:0][3:0]      ready_at;
  logic [1:0]           found_case;
  logic [1:0][2:0]      pick_case;
  logic [1:0]           ready_case;
  logic                 pick_found;
  logic [2:0]           pick_thread;
  logic                 current_ready;

  logic        keep_valid_next;
  logic [2:0]  keep_thread_next;
  logic        swap_valid_next;
  logic [2:0]  swap_thread_next;

  logic        rf_clk;

  // ------------------------------------------------------------------
  // Candidate select and head
  // ------------------------------------------------------------------

  // The swap decode of the previous issue was registered, so this
  // select is one mux ahead of the head mux and the read addresses.
  assign current_thread = rf_swap_q ? swap_thread_q : keep_thread_q;
  assign current_valid  = rf_swap_q ? swap_valid_q : keep_valid_q;

  assign head = head_instruction[current_thread];
  assign pc   = head_pc[current_thread];
  assign last = last_instruction[current_thread];

  pec_decode u_decode (
    .opcode           (head[6:0]),
    .funct3           (head[14:12]),
    .funct7           (head[31:25]),
    .rs1              (head[19:15]),
    .is_lui           (is_lui),
    .is_auipc         (is_auipc),
    .is_jal           (is_jal),
    .is_jalr          (is_jalr),
    .is_branch        (is_branch),
    .is_load          (is_load),
    .is_store         (is_store),
    .is_alu_immediate (is_alu_immediate),
    .is_alu_register  (is_alu_register),
    .is_park          (is_park),
    .is_local         (is_local)
  );

  // ------------------------------------------------------------------
  // Swap decode and local hazard hold
  // ------------------------------------------------------------------

  assign external        = (is_load || is_store) && !is_local;
  assign control         = is_jal || is_jalr || is_branch;
  assign local_load      = is_load && is_local;
  assign local_store     = is_store && is_local;
  assign swap            = control || is_park || external || last;
  assign store_in_flight = rf_local_store_q || store_in_execute;
  assign hold            = local_load && store_in_flight;
  assign issue           = current_valid && !hold;

  assign issue_valid    = issue;
  assign issue_thread   = current_thread;
  assign issue_external = external;
  assign issue_control  = control;
  assign issue_park     = is_park;

  // A pop is certain when no local store is in flight, so the refill
  // request may count the freed pair in the same cycle. Both candidates
  // are offered and the registered swap decode selects.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      free_keep[t] = keep_valid_q && keep_thread_q == 3'(t) && !store_in_flight;
      free_swap[t] = swap_valid_q && swap_thread_q == 3'(t) && !store_in_flight;
    end
  end

  assign free_select = rf_swap_q;

  // ------------------------------------------------------------------
  // Read addresses
  // ------------------------------------------------------------------

  assign rs1_address      = {current_thread, head[19:15]};
  assign rs2_address      = {current_thread, head[24:20]};
  assign local_word_index = head[29:22];
  assign read_enable      = read_enable_q;

  // ------------------------------------------------------------------
  // Readiness for the next cycle
  // ------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      landing_hit[t] = landing_possible && landing_thread == 3'(t);
      branch_hit[t]  = branch_in_execute && branch_thread == 3'(t);
    end
  end

  // A pair landing and a branch resolving not taken arrive late in the
  // cycle, so all four cases are picked in parallel and selected last.
  assign base_ready    = thread_active & (~wait_response | response_clear);
  assign ready_plain   = base_ready & ~wait_branch & has_instruction;
  assign ready_landing = base_ready & ~wait_branch & (has_instruction | landing_hit);
  assign ready_branch  = base_ready & (~wait_branch | branch_hit) & has_instruction;
  assign ready_both    = base_ready & (~wait_branch | branch_hit) & (has_instruction | landing_hit);

  assign ready_each[0] = ready_plain;
  assign ready_each[1] = ready_landing;
  assign ready_each[2] = ready_branch;
  assign ready_each[3] = ready_both;
  assign late_case     = {branch_not_taken, fill_rsp_valid};

  // Picks are also made after both candidates, so that the registered
  // swap decode selects last and the candidate mux stays off this path.
  assign base_thread[0] = keep_thread_q;
  assign base_thread[1] = swap_thread_q;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    for (genvar k = 0; k < 4; k++) begin : g_case
      pec_thread_pick u_pick (
        .request (ready_each[k]),
        .after   (base_thread[c]),
        .found   (found_each[c][k]),
        .thread  (pick_each[c][k])
      );

      assign ready_at[c][k] = ready_each[k][base_thread[c]];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      found_case[c] = found_each[c][late_case];
      pick_case[c]  = pick_each[c][late_case];
      ready_case[c] = ready_at[c][late_case];
    end
  end

  assign pick_found    = rf_swap_q ? found_case[1] : found_case[0];
  assign pick_thread   = rf_swap_q ? pick_case[1] : pick_case[0];
  assign current_ready = rf_swap_q ? ready_case[1] : ready_case[0];

  // ------------------------------------------------------------------
  // Next candidates
  // ------------------------------------------------------------------

  // Keep: the current thread stays while it is ready, otherwise the
  // round robin continues after it. Swap: next ready thread after the
  // current one, excluding it.
  always_comb begin
    if (current_valid && current_ready) begin
      keep_valid_next  = 1'b1;
      keep_thread_next = current_thread;
    end else if (pick_found) begin
      keep_valid_next  = 1'b1;
      keep_thread_next = pick_thread;
    end else begin
      keep_valid_next  = current_ready;
      keep_thread_next = current_thread;
    end
  end

  assign swap_valid_next  = pick_found;
  assign swap_thread_next = pick_found ? pick_thread : current_thread;
  assign read_enable_next = keep_valid_next || swap_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_valid_q     <= 1'b0;
      keep_thread_q    <= 3'd0;
      swap_valid_q     <= 1'b0;
      swap_thread_q    <= 3'd0;
      read_enable_q    <= 1'b0;
      rf_valid_q       <= 1'b0;
      rf_swap_q        <= 1'b0;
      rf_local_load_q  <= 1'b0;
      rf_local_store_q <= 1'b0;
    end else begin
      keep_valid_q     <= keep_valid_next;
      keep_thread_q    <= keep_thread_next;
      swap_valid_q     <= swap_valid_next;
      swap_thread_q    <= swap_thread_next;
      read_enable_q    <= read_enable_next;
      rf_valid_q       <= issue;
      rf_swap_q        <= issue && swap;
      rf_local_load_q  <= issue && local_load;
      rf_local_store_q <= issue && local_store;
    end
  end

  // ------------------------------------------------------------------
  // Register-read stage
  // ------------------------------------------------------------------

  pec_clock_gate u_rf_gate (
    .clk         (clk),
    .enable      (current_valid),
    .test_enable (scan_en),
    .gated_clk   (rf_clk)
  );

  always_ff @(posedge rf_clk) begin
    rf_thread        <= current_thread;
    rf_instruction   <= head[31:7];
    rf_pc            <= pc;
    rf_lui           <= is_lui;
    rf_auipc         <= is_auipc;
    rf_jal           <= is_jal;
    rf_jalr          <= is_jalr;
    rf_branch        <= is_branch;
    rf_load          <= is_load;
    rf_store         <= is_store;
    rf_alu_immediate <= is_alu_immediate;
    rf_alu_register  <= is_alu_register;
    rf_local         <= is_local;
  end

  assign rf_valid       = rf_valid_q;
  assign rf_local_load  = rf_local_load_q;
  assign rf_local_store = rf_local_store_q;

endmodule
