# ------------------------------------------------------------------
# engine_thread0.patch  thread 0 wins the engine thread pick
# ------------------------------------------------------------------
--- a/rtl/pec_issue.sv
+++ b/rtl/pec_issue.sv
@@ -75,7 +75,10 @@
   logic        rf_local_load_q;
   logic        rf_local_store_q;
   logic        read_enable_q;
+  logic        thread0_q;
 
+  logic        rotate_valid;
+  logic [2:0]  rotate_thread;
   logic        current_valid;
   logic [2:0]  current_thread;
   logic [31:0] head;
@@ -122,6 +125,9 @@
   logic                 pick_found;
   logic [2:0]           pick_thread;
   logic                 current_ready;
+  logic [3:0]           thread0_each;
+  logic                 thread0_ready;
+  logic                 thread0_next;
 
   logic        keep_valid_next;
   logic [2:0]  keep_thread_next;
@@ -136,8 +142,11 @@
 
   // The swap decode of the previous issue was registered, so this
   // select is one mux ahead of the head mux and the read addresses.
-  assign current_thread = rf_swap_q ? swap_thread_q : keep_thread_q;
-  assign current_valid  = rf_swap_q ? swap_valid_q : keep_valid_q;
+  // Thread 0 is a third candidate that wins over both.
+  assign rotate_thread  = rf_swap_q ? swap_thread_q : keep_thread_q;
+  assign rotate_valid   = rf_swap_q ? swap_valid_q : keep_valid_q;
+  assign current_thread = thread0_q ? 3'd0 : rotate_thread;
+  assign current_valid  = thread0_q || rotate_valid;
 
   assign head = head_instruction[current_thread];
   assign pc   = head_pc[current_thread];
@@ -182,12 +191,16 @@
 
   // A pop is certain when no local store is in flight, so the refill
   // request may count the freed pair in the same cycle. Both candidates
-  // are offered and the registered swap decode selects.
+  // are offered and the registered swap decode selects. While thread 0
+  // is selected it pops in place of either candidate, which never holds
+  // thread 0 itself.
   always_comb begin
     for (int t = 0; t < 8; t++) begin
-      free_keep[t] = keep_valid_q && keep_thread_q == 3'(t) && !store_in_flight;
-      free_swap[t] = swap_valid_q && swap_thread_q == 3'(t) && !store_in_flight;
+      free_keep[t] = keep_valid_q && keep_thread_q == 3'(t) && !thread0_q && !store_in_flight;
+      free_swap[t] = swap_valid_q && swap_thread_q == 3'(t) && !thread0_q && !store_in_flight;
     end
+    free_keep[0] = thread0_q && !store_in_flight;
+    free_swap[0] = thread0_q && !store_in_flight;
   end
 
   assign free_select = rf_swap_q;
@@ -220,12 +233,17 @@
   assign ready_branch  = base_ready & (~wait_branch | branch_hit) & has_instruction;
   assign ready_both    = base_ready & (~wait_branch | branch_hit) & (has_instruction | landing_hit);
 
-  assign ready_each[0] = ready_plain;
-  assign ready_each[1] = ready_landing;
-  assign ready_each[2] = ready_branch;
-  assign ready_each[3] = ready_both;
+  // Thread 0 leaves the round robin, which then turns over threads 1
+  // to 7 only and keeps its place while thread 0 issues.
+  assign ready_each[0] = {ready_plain[7:1], 1'b0};
+  assign ready_each[1] = {ready_landing[7:1], 1'b0};
+  assign ready_each[2] = {ready_branch[7:1], 1'b0};
+  assign ready_each[3] = {ready_both[7:1], 1'b0};
   assign late_case     = {branch_not_taken, fill_rsp_valid};
 
+  assign thread0_each  = {ready_both[0], ready_branch[0], ready_landing[0], ready_plain[0]};
+  assign thread0_ready = thread0_each[late_case];
+
   // Picks are also made after both candidates, so that the registered
   // swap decode selects last and the candidate mux stays off this path.
   assign base_thread[0] = keep_thread_q;
@@ -262,23 +280,28 @@
 
   // Keep: the current thread stays while it is ready, otherwise the
   // round robin continues after it. Swap: next ready thread after the
-  // current one, excluding it.
+  // current one, excluding it. Both follow the round-robin candidate,
+  // which does not issue while thread 0 is selected.
   always_comb begin
-    if (current_valid && current_ready) begin
+    if (rotate_valid && current_ready) begin
       keep_valid_next  = 1'b1;
-      keep_thread_next = current_thread;
+      keep_thread_next = rotate_thread;
     end else if (pick_found) begin
       keep_valid_next  = 1'b1;
       keep_thread_next = pick_thread;
     end else begin
       keep_valid_next  = current_ready;
-      keep_thread_next = current_thread;
+      keep_thread_next = rotate_thread;
     end
   end
 
   assign swap_valid_next  = pick_found;
-  assign swap_thread_next = pick_found ? pick_thread : current_thread;
-  assign read_enable_next = keep_valid_next || swap_valid_next;
+  assign swap_thread_next = pick_found ? pick_thread : rotate_thread;
+
+  // Thread 0 is selected whenever it is ready, except in the cycle after
+  // its own swap, when its readiness does not yet show that issue.
+  assign thread0_next     = thread0_ready && !(thread0_q && issue && swap);
+  assign read_enable_next = keep_valid_next || swap_valid_next || thread0_next;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -287,6 +310,7 @@
       swap_valid_q     <= 1'b0;
       swap_thread_q    <= 3'd0;
       read_enable_q    <= 1'b0;
+      thread0_q        <= 1'b0;
       rf_valid_q       <= 1'b0;
       rf_swap_q        <= 1'b0;
       rf_local_load_q  <= 1'b0;
@@ -297,8 +321,9 @@
       swap_valid_q     <= swap_valid_next;
       swap_thread_q    <= swap_thread_next;
       read_enable_q    <= read_enable_next;
+      thread0_q        <= thread0_next;
       rf_valid_q       <= issue;
-      rf_swap_q        <= issue && swap;
+      rf_swap_q        <= issue && swap && !thread0_q;
       rf_local_load_q  <= issue && local_load;
       rf_local_store_q <= issue && local_store;
     end
