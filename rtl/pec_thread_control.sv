// ------------------------------------------------------------------
// pec_thread_control.sv  thread start, park and wait state
// ------------------------------------------------------------------

module pec_thread_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Commands
  input  logic             thr_cmd_valid,
  input  logic [2:0]       thr_cmd_thread,
  input  logic             thr_cmd_start,
  input  logic [10:0]      thr_cmd_pc,

  // Events
  input  logic             issue_valid,
  input  logic [2:0]       issue_thread,
  input  logic             issue_external,
  input  logic             issue_control,
  input  logic             issue_park,
  input  logic             resolve_valid,
  input  logic [2:0]       resolve_thread,
  input  logic             resolve_misaligned,
  input  logic             response_done,
  input  logic [2:0]       response_thread,
  input  logic             response_error,
  input  logic [7:0]       refill_outstanding,

  // Activity for the root gate
  input  logic             engine_activity,
  input  logic             fill_rsp_valid,
  input  logic             mem_rsp_valid,

  // Thread state
  output logic [7:0]       thread_active,
  output logic [7:0]       wait_response,
  output logic [7:0]       wait_branch,
  output logic [7:0]       fetch_enable,
  output logic [7:0]       start_mask,
  output logic [7:0][10:0] start_word,
  output logic             busy
);

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic             command_valid_q;
  logic [2:0]       command_thread_q;
  logic             command_start_q;
  logic [10:0]      command_pc_q;
  logic             command_clk;

  logic [7:0]       running;
  logic [7:0]       park_pending;
  logic [7:0]       held_start;
  logic [7:0][10:0] held_word;
  logic [7:0]       wait_response_q;
  logic [7:0]       wait_branch_q;
  logic             busy_q;

  logic [7:0]       command_hit;
  logic [7:0]       command_park;
  logic [7:0]       command_start;
  logic [7:0]       start_direct;
  logic [7:0]       start_held;
  logic [7:0]       issue_hit;
  logic [7:0]       resolve_hit;
  logic [7:0]       response_hit;
  logic [7:0]       park_request;
  logic [7:0]       held_next;
  logic [7:0][10:0] held_word_next;
  logic [7:0]       drained;
  logic [7:0]       complete;
  logic [7:0]       restart;

  // ------------------------------------------------------------------
  // Command capture
  // ------------------------------------------------------------------

  pec_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (thr_cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_thread_q <= thr_cmd_thread;
    command_start_q  <= thr_cmd_start;
    command_pc_q     <= thr_cmd_pc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= thr_cmd_valid;
    end
  end

  // ------------------------------------------------------------------
  // Events per thread
  // ------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      command_hit[t]   = command_valid_q && command_thread_q == 3'(t);
      command_park[t]  = command_hit[t] && !command_start_q;
      command_start[t] = command_hit[t] && command_start_q;
      issue_hit[t]     = issue_valid && issue_thread == 3'(t);
      resolve_hit[t]   = resolve_valid && resolve_thread == 3'(t);
      response_hit[t]  = response_done && response_thread == 3'(t);
    end
  end

  // ------------------------------------------------------------------
  // Park and start
  // ------------------------------------------------------------------

  // Commands take effect in arrival order: a start to a thread that
  // is not parked parks it and waits as the held start, a later start
  // replaces it and a park clears it. A park completes once no
  // reference, refill or control transfer of the thread is in flight,
  // which also keeps a stale redirect from overtaking the held start.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      start_direct[t]   = command_start[t] && !running[t];
      start_held[t]     = command_start[t] && running[t];
      park_request[t]   = (command_hit[t] && running[t])
                          || (issue_hit[t] && issue_park)
                          || (resolve_hit[t] && resolve_misaligned)
                          || (response_hit[t] && response_error);
      held_next[t]      = start_held[t] || (held_start[t] && !command_park[t]);
      held_word_next[t] = start_held[t] ? command_pc_q : held_word[t];
      drained[t]        = !wait_response_q[t] && !wait_branch_q[t] && !refill_outstanding[t];
      complete[t]       = running[t] && park_pending[t] && drained[t];
      restart[t]        = complete[t] && held_next[t];
      start_mask[t]     = start_direct[t] || restart[t];
      start_word[t]     = start_direct[t] ? command_pc_q : held_word_next[t];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= '0;
      park_pending <= '0;
      held_start   <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (start_mask[t]) begin
          running[t]      <= 1'b1;
          park_pending[t] <= 1'b0;
          held_start[t]   <= 1'b0;
        end else if (complete[t]) begin
          running[t]      <= 1'b0;
          park_pending[t] <= 1'b0;
          held_start[t]   <= 1'b0;
        end else begin
          held_start[t] <= held_next[t];
          if (park_request[t]) begin
            park_pending[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held_word <= held_word_next;
  end

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_response_q <= '0;
      wait_branch_q   <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (issue_hit[t] && issue_external) begin
          wait_response_q[t] <= 1'b1;
        end else if (response_hit[t]) begin
          wait_response_q[t] <= 1'b0;
        end
        if (issue_hit[t] && issue_control) begin
          wait_branch_q[t] <= 1'b1;
        end else if (resolve_hit[t]) begin
          wait_branch_q[t] <= 1'b0;
        end
      end
    end
  end

  assign thread_active = running & ~park_pending & ~command_hit;
  assign fetch_enable  = running & ~park_pending;
  assign wait_response = wait_response_q;
  assign wait_branch   = wait_branch_q;

  // ------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------

  // Set by any strobe and held while a thread runs or anything is in
  // flight, so the root gate closes only on an idle engine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (|running) || command_valid_q || engine_activity
                || thr_cmd_valid || fill_rsp_valid || mem_rsp_valid;
    end
  end

  assign busy = busy_q;

endmodule
