# ------------------------------------------------------------------
# cluster_refill0.patch  thread 0 refills first at the banks
# ------------------------------------------------------------------
--- a/rtl/pec_bank_arbiter.sv
+++ b/rtl/pec_bank_arbiter.sv
@@ -10,9 +10,14 @@
   input  logic [3:0]      fill_req_valid,
   input  logic [3:0][9:0] fill_req_addr,
   input  logic [3:0][3:0] same_row,
+  input  logic [3:0]      thread_zero,
+  input  logic [3:0]      waiting,
+  input  logic [3:0][1:0] waiting_bank,
   input  logic            store_write,
+  input  logic            store_hold,
   input  logic [7:0]      store_row,
   output logic [3:0]      grant,
+  output logic            bank_write,
   output logic            bank_access,
   output logic [7:0]      bank_addr,
   output logic            read_valid
@@ -25,6 +30,14 @@
   logic [3:0]      shared_grant;
   logic [1:0]      winner;
   logic [7:0]      winner_row;
+  logic [3:0]      zero_request;
+  logic            zero_wins;
+  logic [1:0]      last_zero;
+  logic [3:0]      zero_grant;
+  logic [3:0][1:0] zero_position;
+  logic [3:0]      first_grant;
+  logic [1:0]      zero_winner;
+  logic [3:0]      hidden;
 
   // ------------------------------------------------------------------
   // Round robin
@@ -36,17 +49,35 @@
     end
   end
 
+  // Requests of thread 0 form a class of their own, ahead of the others
+  assign zero_request = request & thread_zero;
+  assign zero_wins    = |zero_request;
+
+  // A waiting request of threads 1 to 7 for this bank, hidden while its
+  // engine presents thread 0
+  always_comb begin
+    for (int engine = 0; engine < 4; engine++) begin
+      hidden[engine] = waiting[engine] & (waiting_bank[engine] == BANK) & fill_req_valid[engine] & thread_zero[engine];
+    end
+  end
+
   // Walk from the lowest priority up, so the engine just after the last
   // granted one is assigned last and wins.
   always_comb begin
     engine_grant = '0;
+    zero_grant   = '0;
     for (int offset = 4; offset >= 1; offset--) begin
       if (request[2'(last_engine + 2'(offset))]) begin
         engine_grant = 4'b0001 << (2'(last_engine + 2'(offset)));
       end
+      if (zero_request[2'(last_zero + 2'(offset))]) begin
+        zero_grant = 4'b0001 << (2'(last_zero + 2'(offset)));
+      end
     end
   end
 
+  assign first_grant = zero_wins ? zero_grant : engine_grant;
+
   // ------------------------------------------------------------------
   // Shared reads
   // ------------------------------------------------------------------
@@ -54,7 +85,8 @@
   // Rotation position, 0 for the engine just after the last granted one
   always_comb begin
     for (int engine = 0; engine < 4; engine++) begin
-      position[engine] = 2'(engine) - last_engine - 2'd1;
+      position[engine]      = 2'(engine) - last_engine - 2'd1;
+      zero_position[engine] = 2'(engine) - last_zero - 2'd1;
     end
   end
 
@@ -62,26 +94,45 @@
   // for another row, so the winner and the engines behind it that ask for
   // its pair share one read. Engines that run the same code one cycle
   // apart would otherwise queue for every pair and stay in that order.
+  // With classes, an engine is blocked by one asking for another row with
+  // a request of a higher class, or of its class and ahead in that class's
+  // rotation. A hidden request counts as one of threads 1 to 7 for another
+  // row.
   always_comb begin
     for (int engine = 0; engine < 4; engine++) begin
       shared_grant[engine] = request[engine];
       for (int other = 0; other < 4; other++) begin
-        if ((position[other] < position[engine]) && request[other] && !same_row[engine][other]) begin
+        if (hidden[other] && !thread_zero[engine] && position[other] < position[engine]) begin
           shared_grant[engine] = 1'b0;
         end
+        if (request[other] && !same_row[engine][other]) begin
+          if (thread_zero[other] ? (!thread_zero[engine] || zero_position[other] < zero_position[engine])
+                                 : (!thread_zero[engine] && position[other] < position[engine])) begin
+            shared_grant[engine] = 1'b0;
+          end
+        end
       end
     end
   end
 
-  // A configuration write takes the bank for its cycle.
-  assign grant  = shared_grant & {4{~store_write}};
-  assign winner = {engine_grant[3] | engine_grant[2], engine_grant[3] | engine_grant[1]};
+  // A configuration write takes the bank for its cycle unless it yields
+  assign bank_write = store_write & ~store_hold;
+  assign grant      = shared_grant & {4{~bank_write}};
 
+  assign winner      = {engine_grant[3] | engine_grant[2], engine_grant[3] | engine_grant[1]};
+  assign zero_winner = {zero_grant[3] | zero_grant[2], zero_grant[3] | zero_grant[1]};
+
+  // Each rotation moves only when its class wins
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_engine <= '0;
+      last_zero   <= '0;
     end else if (|grant) begin
-      last_engine <= winner;
+      if (zero_wins) begin
+        last_zero <= zero_winner;
+      end else begin
+        last_engine <= winner;
+      end
     end
   end
 
@@ -92,11 +143,11 @@
   always_comb begin
     winner_row = '0;
     for (int engine = 0; engine < 4; engine++) begin
-      winner_row |= fill_req_addr[engine][9:2] & {8{engine_grant[engine]}};
+      winner_row |= fill_req_addr[engine][9:2] & {8{first_grant[engine]}};
     end
   end
 
-  assign bank_addr   = store_write ? store_row : winner_row;
+  assign bank_addr   = bank_write ? store_row : winner_row;
   assign bank_access = (|request) | store_write;
 
   // ------------------------------------------------------------------
--- a/rtl/pec_refill_crossbar.sv
+++ b/rtl/pec_refill_crossbar.sv
@@ -13,7 +13,10 @@
   output logic [3:0][2:0]  fill_rsp_thread,
   output logic [3:0][63:0] fill_rsp_data,
   input  logic [3:0]       store_write,
+  input  logic             store_may_yield,
   input  logic [7:0]       store_row,
+  output logic             store_hold,
+  output logic [3:0]       bank_write,
   output logic [3:0]       bank_access,
   output logic [3:0][7:0]  bank_addr,
   output logic [3:0]       read_valid,
@@ -21,6 +24,13 @@
 );
 
   logic [3:0][3:0] same_row;
+  logic [3:0]      thread_zero;
+  logic [3:0]      store_row_hit;
+  logic [3:0]      store_bank_hit;
+  logic [3:0]      store_yield_to;
+  logic [3:0]      store_kept_by;
+  logic [3:0]      waiting;
+  logic [3:0][1:0] waiting_bank;
   logic [3:0][3:0] bank_grant;
   logic [3:0]      granted;
   logic [3:0][1:0] granted_bank;
@@ -37,6 +47,11 @@
       for (int other = 0; other < 4; other++) begin
         same_row[engine][other] = (fill_req_addr[engine][9:2] == fill_req_addr[other][9:2]);
       end
+      thread_zero[engine]    = fill_req_thread[engine] == 3'd0;
+      store_row_hit[engine]  = fill_req_addr[engine][9:2] == store_row;
+      store_bank_hit[engine] = store_write[fill_req_addr[engine][1:0]];
+      store_yield_to[engine] = fill_req_valid[engine] & thread_zero[engine] & store_bank_hit[engine] & ~store_row_hit[engine];
+      store_kept_by[engine]  = fill_req_valid[engine] & thread_zero[engine] & store_bank_hit[engine] & store_row_hit[engine];
     end
   end
 
@@ -44,20 +59,54 @@
     pec_bank_arbiter #(
       .BANK (2'(bank))
     ) u_arbiter (
-      .clk            (clk),
-      .rst_n          (rst_n),
-      .fill_req_valid (fill_req_valid),
-      .fill_req_addr  (fill_req_addr),
-      .same_row       (same_row),
-      .store_write    (store_write[bank]),
-      .store_row      (store_row),
-      .grant          (bank_grant[bank]),
-      .bank_access    (bank_access[bank]),
-      .bank_addr      (bank_addr[bank]),
-      .read_valid     (read_valid[bank])
+      .clk             (clk),
+      .rst_n           (rst_n),
+      .fill_req_valid  (fill_req_valid),
+      .fill_req_addr   (fill_req_addr),
+      .same_row        (same_row),
+      .thread_zero     (thread_zero),
+      .waiting         (waiting),
+      .waiting_bank    (waiting_bank),
+      .store_write     (store_write[bank]),
+      .store_hold      (store_hold),
+      .store_row       (store_row),
+      .grant           (bank_grant[bank]),
+      .bank_write      (bank_write[bank]),
+      .bank_access     (bank_access[bank]),
+      .bank_addr       (bank_addr[bank]),
+      .read_valid      (read_valid[bank])
     );
   end
 
+  // A write yields its bank once to a request of thread 0, but not to a
+  // request for the row that it writes, so that refill returns the new
+  // word. One write at a time, so the hold is decided once for all banks.
+  assign store_hold = store_may_yield & (|store_yield_to) & ~(|store_kept_by);
+
+  // ------------------------------------------------------------------
+  // Requests hidden behind thread 0
+  // ------------------------------------------------------------------
+
+  // An engine presents its thread-0 request ahead of a request of threads
+  // 1 to 7 that is still waiting. The waiting request's bank is kept, so
+  // the arbiter holds its place in the rotation while it is hidden.
+  // Without this, engines that spin in step can pass it over for good.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting      <= '0;
+      waiting_bank <= '0;
+    end else begin
+      for (int engine = 0; engine < 4; engine++) begin
+        if (!fill_req_valid[engine]) begin
+          waiting[engine] <= 1'b0;
+        end else if (!thread_zero[engine]) begin
+          waiting[engine]      <= !fill_req_ready[engine];
+          waiting_bank[engine] <= fill_req_addr[engine][1:0];
+        end
+      end
+    end
+  end
+
   // A request names one bank, so at most one arbiter grants an engine.
   always_comb begin
     for (int engine = 0; engine < 4; engine++) begin
--- a/rtl/pec_config_decoder.sv
+++ b/rtl/pec_config_decoder.sv
@@ -11,6 +11,8 @@
   input  logic        cfg_valid,
   output logic        cfg_ready,
   input  logic [33:0] cfg_data,
+  input  logic        store_hold,
+  output logic        store_may_yield,
   output logic [3:0]  store_write,
   output logic [7:0]  store_row,
   output logic        store_half,
@@ -29,6 +31,11 @@
   logic        beat_clk;
   logic        beat_valid;
   logic [33:0] beat;
+  logic        skid_clk;
+  logic        skid_valid;
+  logic [33:0] skid;
+  logic        yielded;
+  logic        state_clk;
   logic        first;
   logic        last;
   logic [31:0] word;
@@ -45,35 +52,59 @@
   // Beat capture
   // ------------------------------------------------------------------
 
+  // While a write yields its bank the decoder holds, and a beat accepted
+  // in that cycle waits in the skid register. cfg_ready drops for the next
+  // cycle, in which the held write takes its bank.
   always_ff @(posedge clk) begin
     if (!port_rst_n) begin
       cfg_ready <= 1'b0;
     end else begin
-      cfg_ready <= drain_done_next;
+      cfg_ready <= drain_done_next & ~store_hold;
     end
   end
 
   assign accept = cfg_valid & cfg_ready;
 
+  pec_clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (accept & store_hold),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clk)
+  );
+
+  always_ff @(posedge skid_clk) begin
+    skid <= cfg_data;
+  end
+
   pec_clock_gate u_beat_gate (
     .clk         (clk),
-    .enable      (accept),
+    .enable      ((accept | skid_valid) & ~store_hold),
     .test_enable (scan_en),
     .gated_clk   (beat_clk)
   );
 
   always_ff @(posedge beat_clk) begin
-    beat <= cfg_data;
+    beat <= skid_valid ? skid : cfg_data;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       beat_valid <= 1'b0;
+      skid_valid <= 1'b0;
+      yielded    <= 1'b0;
     end else begin
-      beat_valid <= accept;
+      if (!store_hold) begin
+        beat_valid <= accept | skid_valid;
+      end
+      skid_valid <= accept & store_hold;
+      yielded    <= store_hold;
     end
   end
 
+  // A write yields once at most, and never from reset entry on, so every
+  // beat accepted up to the last open edge is written before the core reset.
+  assign store_may_yield = port_rst_n & ~yielded;
+
   // ------------------------------------------------------------------
   // Packet state
   // ------------------------------------------------------------------
@@ -91,18 +122,27 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_packet <= 1'b0;
-    end else if (beat_valid) begin
+    end else if (beat_valid && !store_hold) begin
       in_packet <= ~last & (first | in_packet);
     end
   end
 
+  // The hold comes late in its cycle, so it reaches the word address and
+  // count through a clock gate, not through their data inputs.
+  pec_clock_gate u_state_gate (
+    .clk         (clk),
+    .enable      ((header | write_next) & ~store_hold),
+    .test_enable (scan_en),
+    .gated_clk   (state_clk)
+  );
+
   // A packet other than a load keeps a zero count, so its beats are
   // dropped up to the last one.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     if (header) begin
       load_addr      <= word[10:0];
       load_remaining <= (packet_type == TYPE_LOAD) ? word[27:16] : '0;
-    end else if (write_next) begin
+    end else begin
       load_addr      <= load_addr + 1'b1;
       load_remaining <= load_remaining - 1'b1;
     end
@@ -116,7 +156,7 @@
     if (!rst_n) begin
       store_write   <= '0;
       thr_cmd_valid <= '0;
-    end else begin
+    end else if (!store_hold) begin
       for (int index = 0; index < 4; index++) begin
         store_write[index]   <= write_next & (load_addr[2:1] == 2'(index));
         thr_cmd_valid[index] <= command_next & (word[25:24] == 2'(index));
@@ -126,7 +166,7 @@
 
   pec_clock_gate u_output_gate (
     .clk         (clk),
-    .enable      (write_next | command_next),
+    .enable      ((write_next | command_next) & ~store_hold),
     .test_enable (scan_en),
     .gated_clk   (output_clk)
   );
--- a/rtl/pec_cluster.sv
+++ b/rtl/pec_cluster.sv
@@ -59,6 +59,9 @@
   logic [10:0]      thr_cmd_pc;
 
   logic [3:0]       store_write;
+  logic             store_hold;
+  logic             store_may_yield;
+  logic [3:0]       bank_write;
   logic [7:0]       store_row;
   logic             store_half;
   logic [31:0]      store_word;
@@ -98,6 +101,8 @@
     .cfg_valid       (cfg_valid),
     .cfg_ready       (cfg_ready),
     .cfg_data        (cfg_data),
+    .store_hold      (store_hold),
+    .store_may_yield (store_may_yield),
     .store_write     (store_write),
     .store_row       (store_row),
     .store_half      (store_half),
@@ -123,7 +128,10 @@
     .fill_rsp_thread (fill_rsp_thread),
     .fill_rsp_data   (fill_rsp_data),
     .store_write     (store_write),
+    .store_may_yield (store_may_yield),
     .store_row       (store_row),
+    .store_hold      (store_hold),
+    .bank_write      (bank_write),
     .bank_access     (bank_access),
     .bank_addr       (bank_addr),
     .read_valid      (read_valid),
@@ -134,7 +142,7 @@
     .clk         (clk),
     .scan_en     (scan_en),
     .bank_access (bank_access),
-    .bank_write  (store_write),
+    .bank_write  (bank_write),
     .bank_addr   (bank_addr),
     .write_word  (store_word),
     .write_half  (store_half),
