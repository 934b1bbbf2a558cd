# ------------------------------------------------------------------
# engine_refill0.patch  thread 0 refill request ahead of threads 1-7
# ------------------------------------------------------------------
--- a/rtl/pec_prefetch.sv
+++ b/rtl/pec_prefetch.sv
@@ -68,6 +68,14 @@
   logic [9:0]                  request_pair_q;
   logic                        request_drop_q;
   logic                        request_discard_q;
+  logic                        zero_valid_q;
+  logic [9:0]                  zero_pair_q;
+  logic                        zero_drop_q;
+  logic [1:0]                  hidden_count_q;
+  logic                        turn_q;
+  logic                        port_valid_q;
+  logic [9:0]                  port_pair_q;
+  logic [2:0]                  port_thread_q;
 
   logic [QUEUE_ENTRIES-1:0][2:0] queue_thread;
   logic [QUEUE_ENTRIES-1:0]      queue_drop;
@@ -111,6 +119,31 @@
   logic                        grant;
   logic                        load_enable;
   logic                        credit_ok;
+  logic                        want_zero;
+  logic                        zero_load_enable;
+  logic                        zero_take;
+  logic                        zero_shown;
+  logic                        hidden;
+  logic [2:0]                  places;
+  logic [7:0]                  take;
+  logic                        entry_drop;
+  logic                        entry_discard;
+  logic                        shown_valid;
+  logic [2:0]                  shown_thread;
+  logic [1:0]                  next_zero_load;
+  logic [1:0]                  next_load;
+  logic [1:0]                  next_turn;
+  logic [1:0]                  next_zero_valid;
+  logic [1:0][9:0]             next_zero_pair;
+  logic [1:0]                  next_shown;
+  (* keep *) logic [1:0]       hold_valid;
+  (* keep *) logic [1:0][9:0]  hold_pair;
+  (* keep *) logic [1:0][2:0]  hold_thread;
+  (* keep *) logic [1:0]       load_valid;
+  (* keep *) logic [1:0]       load_pick;
+  logic [1:0]                  port_valid_next;
+  logic [1:0][9:0]             port_pair_next;
+  logic [1:0][2:0]             port_thread_next;
   logic                        queue_nonempty;
   logic                        landing;
   logic                        landing_write;
@@ -149,6 +182,9 @@
   always_comb begin
     for (int t = 0; t < 8; t++) begin
       refill_outstanding[t] = request_valid_q && request_thread_q == 3'(t);
+      if (t == 0 && zero_valid_q) begin
+        refill_outstanding[t] = 1'b1;
+      end
       for (int i = 0; i < QUEUE_ENTRIES; i++) begin
         if (queue_live[i] && queue_thread[i] == 3'(t)) begin
           refill_outstanding[t] = 1'b1;
@@ -157,7 +193,11 @@
     end
   end
 
-  assign refill_busy = request_valid_q || queue_nonempty;
+  assign refill_busy = request_valid_q || zero_valid_q || queue_nonempty;
+
+  // The grant comes late, so the entry is chosen from the registers first
+  assign entry_drop    = zero_shown ? zero_drop_q : request_drop_q;
+  assign entry_discard = zero_shown ? flush[0] : (request_discard_q || flush[request_thread_q]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -174,9 +214,9 @@
         end
       end
       if (grant) begin
-        queue_thread[queue_tail]  <= request_thread_q;
-        queue_drop[queue_tail]    <= request_drop_q;
-        queue_discard[queue_tail] <= request_discard_q || flush[request_thread_q];
+        queue_thread[queue_tail]  <= shown_thread;
+        queue_drop[queue_tail]    <= entry_drop;
+        queue_discard[queue_tail] <= entry_discard;
         queue_tail                <= queue_tail + 2'd1;
       end
       if (landing) begin
@@ -200,6 +240,14 @@
       urgent[0][t] = want[0][t] && waiter[t];
       urgent[1][t] = want[1][t] && waiter[t];
     end
+
+    // Thread 0 has a register of its own. Its pop is offered to both
+    // candidates alike, so either case gives its want.
+    want_zero    = want[0][0];
+    want[0][0]   = 1'b0;
+    want[1][0]   = 1'b0;
+    urgent[0][0] = 1'b0;
+    urgent[1][0] = 1'b0;
   end
 
   // Threads waiting for the first pair after a flush go first, but not
@@ -252,9 +300,19 @@
     end
   end
 
-  assign grant       = request_valid_q && fill_req_ready;
-  assign load_enable = !request_valid_q || fill_req_ready;
-  assign credit_ok   = {1'b0, queue_count} + {3'd0, request_valid_q} < 4'(QUEUE_ENTRIES);
+  // Thread 0's register is presented whenever it holds a request, except
+  // in a turn of the shared register, so the grant loads the shared
+  // register only while thread 0's is not shown.
+  assign zero_shown       = zero_valid_q && !turn_q;
+  assign grant            = shown_valid && fill_req_ready;
+  assign zero_load_enable = !zero_valid_q || (fill_req_ready && !turn_q);
+  assign load_enable      = !request_valid_q || (fill_req_ready && !zero_shown);
+
+  // Both registers take places of the return queue. The shared register
+  // leaves the last place to thread 0 while thread 0 wants a pair.
+  assign places    = queue_count + {2'd0, request_valid_q} + {2'd0, zero_valid_q};
+  assign zero_take = want_zero && !flush[0] && places < 3'(QUEUE_ENTRIES);
+  assign credit_ok = places < (want_zero ? 3'(QUEUE_ENTRIES - 1) : 3'(QUEUE_ENTRIES));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -282,9 +340,97 @@
     end
   end
 
-  assign fill_req_valid  = request_valid_q;
-  assign fill_req_addr   = request_pair_q;
-  assign fill_req_thread = request_thread_q;
+  // Thread-0 request register. A flush withdraws a request that is not
+  // granted in its cycle, and no request is loaded in that cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      zero_valid_q <= 1'b0;
+      zero_pair_q  <= 10'd0;
+      zero_drop_q  <= 1'b0;
+    end else if (zero_load_enable) begin
+      zero_valid_q <= zero_take;
+      if (zero_take) begin
+        zero_pair_q <= fetch_pair[0];
+        zero_drop_q <= first_drop[0];
+      end
+    end else if (flush[0]) begin
+      zero_valid_q <= 1'b0;
+    end
+  end
+
+  // Turn of the shared register. Once it has been hidden for three
+  // cycles in a row, it is shown for one cycle after the next grant that
+  // reloads thread 0's register. Without contention thread 0 fills at
+  // most three cycles in a row, so its uncontended timing is unchanged.
+  assign hidden = request_valid_q && zero_shown;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hidden_count_q <= 2'd0;
+      turn_q         <= 1'b0;
+    end else begin
+      if (!hidden) begin
+        hidden_count_q <= 2'd0;
+      end else if (hidden_count_q != 2'd3) begin
+        hidden_count_q <= hidden_count_q + 2'd1;
+      end
+      turn_q <= hidden && hidden_count_q >= 2'd2 && fill_req_ready && zero_take;
+    end
+  end
+
+  assign shown_valid  = zero_valid_q || request_valid_q;
+  assign shown_thread = zero_shown ? 3'd0 : request_thread_q;
+
+  // Port registers. The refill port is driven from registers of its own,
+  // which hold the request shown above: each cycle they take the next
+  // state of both request registers and of the turn. The next state is
+  // worked out for both values of the ready input, indexed by it. The
+  // ready input and this cycle's pick come late, so every term without
+  // them is kept as a net of its own and they enter last.
+  always_comb begin
+    for (int r = 0; r < 2; r++) begin
+      next_zero_load[r] = !zero_valid_q || (r == 1 && !turn_q);
+      next_load[r]      = !request_valid_q || (r == 1 && !zero_shown);
+      next_turn[r]      = r == 1 && hidden && hidden_count_q >= 2'd2 && zero_take;
+
+      if (next_zero_load[r]) begin
+        next_zero_valid[r] = zero_take;
+        next_zero_pair[r]  = zero_take ? fetch_pair[0] : zero_pair_q;
+      end else begin
+        next_zero_valid[r] = zero_valid_q && !flush[0];
+        next_zero_pair[r]  = zero_pair_q;
+      end
+
+      // what the port shows unless this cycle's pick loads the shared
+      // register, and whether it may
+      next_shown[r]  = next_zero_valid[r] && !next_turn[r];
+      hold_valid[r]  = next_zero_valid[r] || (!next_load[r] && request_valid_q);
+      hold_pair[r]   = next_shown[r] ? next_zero_pair[r] : request_pair_q;
+      hold_thread[r] = next_shown[r] ? 3'd0 : request_thread_q;
+      load_valid[r]  = next_load[r] && credit_ok;
+      load_pick[r]   = !next_shown[r] && next_load[r] && credit_ok;
+
+      port_valid_next[r]  = hold_valid[r] || (load_valid[r] && any_want);
+      port_pair_next[r]   = (load_pick[r] && any_want) ? chosen_pair : hold_pair[r];
+      port_thread_next[r] = (load_pick[r] && any_want) ? pick : hold_thread[r];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port_valid_q  <= 1'b0;
+      port_pair_q   <= 10'd0;
+      port_thread_q <= 3'd0;
+    end else begin
+      port_valid_q  <= port_valid_next[fill_req_ready];
+      port_pair_q   <= port_pair_next[fill_req_ready];
+      port_thread_q <= port_thread_next[fill_req_ready];
+    end
+  end
+
+  assign fill_req_valid  = port_valid_q;
+  assign fill_req_addr   = port_pair_q;
+  assign fill_req_thread = port_thread_q;
 
   // ------------------------------------------------------------------
   // Buffer pointers and counts
@@ -298,6 +444,7 @@
     for (int t = 0; t < 8; t++) begin
       popped[t]       = pop_valid && pop_thread == 3'(t);
       picked[t]       = credit_ok && chosen[t];
+      take[t]         = picked[t] && !(request_valid_q && zero_shown) && (!request_valid_q || fill_req_ready);
       landed[t]       = landing_write && landing_thread == 3'(t);
       count_filled[t] = landed[t] ? count[t] + landed_count : count[t];
       used_freed[t]   = read_pointer[t][0] ? pairs_used[t] - 1'b1 : pairs_used[t];
@@ -313,6 +460,7 @@
         write_next[t] = write_pointer[t] + 1'b1;
       end
     end
+    take[0] = zero_take && zero_load_enable;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -342,7 +490,7 @@
           if (landed[t]) begin
             write_pointer[t] <= write_next[t];
           end
-          if (load_enable && picked[t]) begin
+          if (take[t]) begin
             pairs_used[t] <= used_kept[t] + 1'b1;
             waiter[t]     <= 1'b0;
             first_drop[t] <= 1'b0;
@@ -361,7 +509,7 @@
         fetch_pair[t] <= flush_word[t][10:1];
         pc_q[t]       <= flush_word[t];
       end else begin
-        if (load_enable && picked[t]) begin
+        if (take[t]) begin
           fetch_pair[t] <= fetch_pair[t] + 10'd1;
         end
         if (popped[t]) begin
