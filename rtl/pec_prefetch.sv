// ------------------------------------------------------------------
// pec_prefetch.sv  per-thread prefetch buffers and refill requests
// ------------------------------------------------------------------

module pec_prefetch #(
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Refill port
  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output logic [9:0]       fill_req_addr,
  output logic [2:0]       fill_req_thread,
  input  logic             fill_rsp_valid,
  input  logic [63:0]      fill_rsp_data,

  // Issue
  input  logic             pop_valid,
  input  logic [2:0]       pop_thread,
  input  logic [7:0]       free_keep,
  input  logic [7:0]       free_swap,
  input  logic             free_select,

  // Flushes
  input  logic [7:0]       start_mask,
  input  logic [7:0][10:0] start_word,
  input  logic             redirect_valid,
  input  logic [2:0]       redirect_thread,
  input  logic [10:0]      redirect_word,
  input  logic [7:0]       fetch_enable,

  // Heads and status
  output logic [7:0][31:0] head_instruction,
  output logic [7:0][10:0] head_pc,
  output logic [7:0]       has_instruction,
  output logic [7:0]       last_instruction,
  output logic             landing_possible,
  output logic [2:0]       landing_thread,
  output logic [7:0]       refill_outstanding,
  output logic             refill_busy
);

  localparam int PAIRS         = DEPTH / 2;
  localparam int READ_WIDTH    = $clog2(DEPTH);
  localparam int WRITE_WIDTH   = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int USED_WIDTH    = $clog2(PAIRS + 1);
  localparam int QUEUE_ENTRIES = 4;

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic [7:0][READ_WIDTH-1:0]  read_pointer;
  logic [7:0][WRITE_WIDTH-1:0] write_pointer;
  logic [7:0][COUNT_WIDTH-1:0] count;
  logic [7:0][USED_WIDTH-1:0]  pairs_used;
  logic [7:0][9:0]             fetch_pair;
  logic [7:0][10:0]            pc_q;
  logic [7:0]                  waiter;
  logic [7:0]                  first_drop;

  logic                        request_valid_q;
  logic [2:0]                  request_thread_q;
  logic [9:0]                  request_pair_q;
  logic                        request_drop_q;
  logic                        request_discard_q;

  logic [QUEUE_ENTRIES-1:0][2:0] queue_thread;
  logic [QUEUE_ENTRIES-1:0]      queue_drop;
  logic [QUEUE_ENTRIES-1:0]      queue_discard;
  logic [QUEUE_ENTRIES-1:0]      queue_live;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [2:0]                    queue_count;

  logic [8*PAIRS-1:0][63:0]    pair_words;
  logic [7:0][63:0]            head_pair;
  logic [7:0][PAIRS-1:0]       pair_write;

  logic [7:0]                  flush;
  logic [7:0]                  popped;
  logic [7:0]                  picked;
  logic [7:0]                  landed;
  logic [COUNT_WIDTH-1:0]      landed_count;
  logic [7:0][COUNT_WIDTH-1:0] count_filled;
  logic [7:0][USED_WIDTH-1:0]  used_freed;
  logic [7:0][USED_WIDTH-1:0]  used_kept;
  logic [7:0][READ_WIDTH-1:0]  read_next;
  logic [7:0][WRITE_WIDTH-1:0] write_next;
  logic [7:0][10:0]            flush_word;
  logic [1:0][7:0]             want;
  logic [1:0][7:0]             urgent;
  logic [1:0][7:0]             plain_only;
  logic [1:0][7:0]             urgent_pool;
  logic [1:0][7:0]             plain_pool;
  logic [1:0]                  urgent_wins;
  logic [1:0][7:0]             urgent_first;
  logic [1:0][7:0]             plain_first;
  logic [7:0]                  after_last_q;
  logic                        urgent_last_q;
  logic [1:0][7:0]             chosen_each;
  logic [7:0]                  chosen;
  logic                        any_want;
  logic [2:0]                  pick;
  logic [9:0]                  chosen_pair;

  logic                        grant;
  logic                        load_enable;
  logic                        credit_ok;
  logic                        queue_nonempty;
  logic                        landing;
  logic                        landing_write;
  logic                        landing_drop;

  // ------------------------------------------------------------------
  // Flushes from a start or a taken transfer
  // ------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      flush[t]      = start_mask[t] || (redirect_valid && redirect_thread == 3'(t));
      flush_word[t] = start_mask[t] ? start_word[t] : redirect_word;
    end
  end

  // ------------------------------------------------------------------
  // Return queue
  // ------------------------------------------------------------------

  // Pairs return in request order, so the queue head names the thread
  // of a landing pair and whether it is stale.
  assign queue_nonempty   = queue_count != 3'd0;
  assign landing          = fill_rsp_valid && queue_nonempty;
  assign landing_thread   = queue_thread[queue_head];
  assign landing_drop     = queue_drop[queue_head];
  assign landing_possible = queue_nonempty && !queue_discard[queue_head];
  assign landing_write    = fill_rsp_valid && landing_possible;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_live[i] = {1'b0, 2'(i) - queue_head} < queue_count;
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      refill_outstanding[t] = request_valid_q && request_thread_q == 3'(t);
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (queue_live[i] && queue_thread[i] == 3'(t)) begin
          refill_outstanding[t] = 1'b1;
        end
      end
    end
  end

  assign refill_busy = request_valid_q || queue_nonempty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_thread  <= '0;
      queue_drop    <= '0;
      queue_discard <= '0;
      queue_head    <= 2'd0;
      queue_tail    <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (flush[queue_thread[i]]) begin
          queue_discard[i] <= 1'b1;
        end
      end
      if (grant) begin
        queue_thread[queue_tail]  <= request_thread_q;
        queue_drop[queue_tail]    <= request_drop_q;
        queue_discard[queue_tail] <= request_discard_q || flush[request_thread_q];
        queue_tail                <= queue_tail + 2'd1;
      end
      if (landing) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, grant} - {2'd0, landing};
    end
  end

  // ------------------------------------------------------------------
  // Refill request register
  // ------------------------------------------------------------------

  // The issue stage may free a pair of either candidate thread in this
  // cycle. The pick is made for both cases and the registered swap
  // decode selects one, so the candidate mux stays off this path.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      want[0][t]   = fetch_enable[t] && (pairs_used[t] != USED_WIDTH'(PAIRS) || (free_keep[t] && read_pointer[t][0]));
      want[1][t]   = fetch_enable[t] && (pairs_used[t] != USED_WIDTH'(PAIRS) || (free_swap[t] && read_pointer[t][0]));
      urgent[0][t] = want[0][t] && waiter[t];
      urgent[1][t] = want[1][t] && waiter[t];
    end
  end

  // Threads waiting for the first pair after a flush go first, but not
  // twice in a row while another thread waits, so threads that keep
  // branching cannot starve straight-line code of refills. Within each
  // group the threads take turns from the one after the thread served
  // last.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      plain_only[c] = want[c] & ~urgent[c];
      if (|(urgent[c] & after_last_q)) begin
        urgent_pool[c] = urgent[c] & after_last_q;
      end else begin
        urgent_pool[c] = urgent[c];
      end
      if (|(plain_only[c] & after_last_q)) begin
        plain_pool[c] = plain_only[c] & after_last_q;
      end else begin
        plain_pool[c] = plain_only[c];
      end
      for (int t = 0; t < 8; t++) begin
        urgent_first[c][t] = urgent_pool[c][t];
        plain_first[c][t]  = plain_pool[c][t];
        for (int u = 0; u < t; u++) begin
          if (urgent_pool[c][u]) begin
            urgent_first[c][t] = 1'b0;
          end
          if (plain_pool[c][u]) begin
            plain_first[c][t] = 1'b0;
          end
        end
      end
      urgent_wins[c] = (|urgent[c]) && !(urgent_last_q && (|plain_only[c]));
      chosen_each[c] = urgent_wins[c] ? urgent_first[c] : plain_first[c];
    end
  end

  assign chosen   = free_select ? chosen_each[1] : chosen_each[0];
  assign any_want = |chosen;

  // The choice is one-hot, so the pair address is an AND-OR select
  always_comb begin
    pick        = 3'd0;
    chosen_pair = 10'd0;
    for (int t = 0; t < 8; t++) begin
      if (chosen[t]) begin
        pick        = 3'(t);
        chosen_pair = chosen_pair | fetch_pair[t];
      end
    end
  end

  assign grant       = request_valid_q && fill_req_ready;
  assign load_enable = !request_valid_q || fill_req_ready;
  assign credit_ok   = {1'b0, queue_count} + {3'd0, request_valid_q} < 4'(QUEUE_ENTRIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      request_thread_q  <= 3'd0;
      request_pair_q    <= 10'd0;
      request_drop_q    <= 1'b0;
      request_discard_q <= 1'b0;
      after_last_q      <= '0;
      urgent_last_q     <= 1'b0;
    end else if (load_enable) begin
      request_valid_q <= credit_ok && any_want;
      if (credit_ok && any_want) begin
        for (int t = 0; t < 8; t++) begin
          after_last_q[t] <= 3'(t) > pick;
        end
        urgent_last_q     <= |(chosen & waiter);
        request_thread_q  <= pick;
        request_pair_q    <= chosen_pair;
        request_drop_q    <= |(chosen & first_drop);
        request_discard_q <= |(chosen & flush);
      end
    end else if (flush[request_thread_q]) begin
      request_discard_q <= 1'b1;
    end
  end

  assign fill_req_valid  = request_valid_q;
  assign fill_req_addr   = request_pair_q;
  assign fill_req_thread = request_thread_q;

  // ------------------------------------------------------------------
  // Buffer pointers and counts
  // ------------------------------------------------------------------

  assign landed_count = landing_drop ? COUNT_WIDTH'(1) : COUNT_WIDTH'(2);

  // The pop comes late from the swap decode and the grant late from
  // the ready input, so both only select between precomputed values.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      popped[t]       = pop_valid && pop_thread == 3'(t);
      picked[t]       = credit_ok && chosen[t];
      landed[t]       = landing_write && landing_thread == 3'(t);
      count_filled[t] = landed[t] ? count[t] + landed_count : count[t];
      used_freed[t]   = read_pointer[t][0] ? pairs_used[t] - 1'b1 : pairs_used[t];
      used_kept[t]    = popped[t] ? used_freed[t] : pairs_used[t];
      if (read_pointer[t] == READ_WIDTH'(DEPTH - 1)) begin
        read_next[t] = '0;
      end else begin
        read_next[t] = read_pointer[t] + 1'b1;
      end
      if (write_pointer[t] == WRITE_WIDTH'(PAIRS - 1)) begin
        write_next[t] = '0;
      end else begin
        write_next[t] = write_pointer[t] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      pairs_used    <= '0;
      waiter        <= '0;
      first_drop    <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (flush[t]) begin
          read_pointer[t]  <= READ_WIDTH'(flush_word[t][0]);
          write_pointer[t] <= '0;
          count[t]         <= '0;
          pairs_used[t]    <= '0;
          waiter[t]        <= 1'b1;
          first_drop[t]    <= flush_word[t][0];
        end else begin
          if (popped[t]) begin
            read_pointer[t] <= read_next[t];
            count[t]        <= count_filled[t] - 1'b1;
          end else begin
            count[t] <= count_filled[t];
          end
          if (landed[t]) begin
            write_pointer[t] <= write_next[t];
          end
          if (load_enable && picked[t]) begin
            pairs_used[t] <= used_kept[t] + 1'b1;
            waiter[t]     <= 1'b0;
            first_drop[t] <= 1'b0;
          end else begin
            pairs_used[t] <= used_kept[t];
          end
        end
      end
    end
  end

  // Fetch and head addresses need no reset
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (flush[t]) begin
        fetch_pair[t] <= flush_word[t][10:1];
        pc_q[t]       <= flush_word[t];
      end else begin
        if (load_enable && picked[t]) begin
          fetch_pair[t] <= fetch_pair[t] + 10'd1;
        end
        if (popped[t]) begin
          pc_q[t] <= pc_q[t] + 11'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Instruction pairs
  // ------------------------------------------------------------------

  // The pair registers are the input register of the refill data: each
  // slot pair takes the port directly on its own gated clock.
  for (genvar t = 0; t < 8; t++) begin : g_thread
    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      logic        pair_clk;
      logic [63:0] pair_q;

      assign pair_write[t][j] = landed[t] && write_pointer[t] == WRITE_WIDTH'(j);

      pec_clock_gate u_gate (
        .clk         (clk),
        .enable      (pair_write[t][j]),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_q <= fill_rsp_data;
      end

      assign pair_words[t * PAIRS + j] = pair_q;
    end
  end

  // ------------------------------------------------------------------
  // Heads
  // ------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      head_pair[t] = pair_words[t * PAIRS];
      for (int j = 1; j < PAIRS; j++) begin
        if (int'(read_pointer[t]) / 2 == j) begin
          head_pair[t] = pair_words[t * PAIRS + j];
        end
      end
      head_instruction[t] = read_pointer[t][0] ? head_pair[t][63:32] : head_pair[t][31:0];
      has_instruction[t]  = count[t] != '0;
      last_instruction[t] = count[t] == COUNT_WIDTH'(1);
    end
  end

  assign head_pc = pc_q;

endmodule
