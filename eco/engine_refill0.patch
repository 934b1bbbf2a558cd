# ------------------------------------------------------------------
# engine_refill0.patch  thread 0 refill request ahead of threads 1-7
# ------------------------------------------------------------------
--- a/rtl/pec_prefetch.sv
+++ b/rtl/pec_prefetch.sv
@@ -68,6 +68,11 @@
   logic [9:0]                  request_pair_q;
   logic                        request_drop_q;
   logic                        request_discard_q;
+  logic                        zero_valid_q;
+  logic [9:0]                  zero_pair_q;
+  logic                        zero_drop_q;
+  logic [1:0]                  hidden_count_q;
+  logic                        turn_q;
 
   logic [QUEUE_ENTRIES-1:0][2:0] queue_thread;
   logic [QUEUE_ENTRIES-1:0]      queue_drop;
@@ -111,6 +116,15 @@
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
   logic                        queue_nonempty;
   logic                        landing;
   logic                        landing_write;
@@ -149,6 +163,9 @@
   always_comb begin
     for (int t = 0; t < 8; t++) begin
       refill_outstanding[t] = request_valid_q && request_thread_q == 3'(t);
+      if (t == 0 && zero_valid_q) begin
+        refill_outstanding[t] = 1'b1;
+      end
       for (int i = 0; i < QUEUE_ENTRIES; i++) begin
         if (queue_live[i] && queue_thread[i] == 3'(t)) begin
           refill_outstanding[t] = 1'b1;
@@ -157,7 +174,11 @@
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
@@ -174,9 +195,9 @@
         end
       end
       if (grant) begin
-        queue_thread[queue_tail]  <= request_thread_q;
-        queue_drop[queue_tail]    <= request_drop_q;
-        queue_discard[queue_tail] <= request_discard_q || flush[request_thread_q];
+        queue_thread[queue_tail]  <= fill_req_thread;
+        queue_drop[queue_tail]    <= entry_drop;
+        queue_discard[queue_tail] <= entry_discard;
         queue_tail                <= queue_tail + 2'd1;
       end
       if (landing) begin
@@ -200,6 +221,14 @@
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
@@ -252,9 +281,19 @@
     end
   end
 
-  assign grant       = request_valid_q && fill_req_ready;
-  assign load_enable = !request_valid_q || fill_req_ready;
-  assign credit_ok   = {1'b0, queue_count} + {3'd0, request_valid_q} < 4'(QUEUE_ENTRIES);
+  // Thread 0's register is presented whenever it holds a request, except
+  // in a turn of the shared register, so the grant loads the shared
+  // register only while thread 0's is not shown.
+  assign zero_shown       = zero_valid_q && !turn_q;
+  assign grant            = fill_req_valid && fill_req_ready;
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
@@ -282,9 +321,47 @@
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
+  assign fill_req_valid  = zero_valid_q || request_valid_q;
+  assign fill_req_addr   = zero_shown ? zero_pair_q : request_pair_q;
+  assign fill_req_thread = zero_shown ? 3'd0 : request_thread_q;
 
   // ------------------------------------------------------------------
   // Buffer pointers and counts
@@ -298,6 +375,7 @@
     for (int t = 0; t < 8; t++) begin
       popped[t]       = pop_valid && pop_thread == 3'(t);
       picked[t]       = credit_ok && chosen[t];
+      take[t]         = picked[t] && !(request_valid_q && zero_shown) && (!request_valid_q || fill_req_ready);
       landed[t]       = landing_write && landing_thread == 3'(t);
       count_filled[t] = landed[t] ? count[t] + landed_count : count[t];
       used_freed[t]   = read_pointer[t][0] ? pairs_used[t] - 1'b1 : pairs_used[t];
@@ -313,6 +391,7 @@
         write_next[t] = write_pointer[t] + 1'b1;
       end
     end
+    take[0] = zero_take && zero_load_enable;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -342,7 +421,7 @@
           if (landed[t]) begin
             write_pointer[t] <= write_next[t];
           end
-          if (load_enable && picked[t]) begin
+          if (take[t]) begin
             pairs_used[t] <= used_kept[t] + 1'b1;
             waiter[t]     <= 1'b0;
             first_drop[t] <= 1'b0;
@@ -361,7 +440,7 @@
         fetch_pair[t] <= flush_word[t][10:1];
         pc_q[t]       <= flush_word[t];
       end else begin
-        if (load_enable && picked[t]) begin
+        if (take[t]) begin
           fetch_pair[t] <= fetch_pair[t] + 10'd1;
         end
         if (popped[t]) begin
