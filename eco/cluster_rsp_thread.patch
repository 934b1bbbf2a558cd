# ------------------------------------------------------------------
# cluster_rsp_thread.patch  unread refill thread tags taken out
# ------------------------------------------------------------------
--- a/rtl/pec_cluster.sv
+++ b/rtl/pec_cluster.sv
@@ -37,7 +37,6 @@
   logic [3:0][9:0]  fill_req_addr;
   logic [3:0][2:0]  fill_req_thread;
   logic [3:0]       fill_rsp_valid;
-  logic [3:0][2:0]  fill_rsp_thread;
   logic [3:0][63:0] fill_rsp_data;
 
   logic [3:0]       engine_req_valid;
@@ -125,7 +124,6 @@
     .fill_req_addr   (fill_req_addr),
     .fill_req_thread (fill_req_thread),
     .fill_rsp_valid  (fill_rsp_valid),
-    .fill_rsp_thread (fill_rsp_thread),
     .fill_rsp_data   (fill_rsp_data),
     .store_write     (store_write),
     .store_may_yield (store_may_yield),
@@ -206,7 +204,7 @@
     .fill_req_addr   (fill_req_addr[0]),
     .fill_req_thread (fill_req_thread[0]),
     .fill_rsp_valid  (fill_rsp_valid[0]),
-    .fill_rsp_thread (fill_rsp_thread[0]),
+    .fill_rsp_thread (3'd0),
     .fill_rsp_data   (fill_rsp_data[0]),
     .mem_req_valid   (engine_req_valid[0]),
     .mem_req_ready   (engine_req_ready[0]),
@@ -236,7 +234,7 @@
     .fill_req_addr   (fill_req_addr[1]),
     .fill_req_thread (fill_req_thread[1]),
     .fill_rsp_valid  (fill_rsp_valid[1]),
-    .fill_rsp_thread (fill_rsp_thread[1]),
+    .fill_rsp_thread (3'd0),
     .fill_rsp_data   (fill_rsp_data[1]),
     .mem_req_valid   (engine_req_valid[1]),
     .mem_req_ready   (engine_req_ready[1]),
@@ -266,7 +264,7 @@
     .fill_req_addr   (fill_req_addr[2]),
     .fill_req_thread (fill_req_thread[2]),
     .fill_rsp_valid  (fill_rsp_valid[2]),
-    .fill_rsp_thread (fill_rsp_thread[2]),
+    .fill_rsp_thread (3'd0),
     .fill_rsp_data   (fill_rsp_data[2]),
     .mem_req_valid   (engine_req_valid[2]),
     .mem_req_ready   (engine_req_ready[2]),
@@ -296,7 +294,7 @@
     .fill_req_addr   (fill_req_addr[3]),
     .fill_req_thread (fill_req_thread[3]),
     .fill_rsp_valid  (fill_rsp_valid[3]),
-    .fill_rsp_thread (fill_rsp_thread[3]),
+    .fill_rsp_thread (3'd0),
     .fill_rsp_data   (fill_rsp_data[3]),
     .mem_req_valid   (engine_req_valid[3]),
     .mem_req_ready   (engine_req_ready[3]),
--- a/rtl/pec_refill_crossbar.sv
+++ b/rtl/pec_refill_crossbar.sv
@@ -10,7 +10,6 @@
   input  logic [3:0][9:0]  fill_req_addr,
   input  logic [3:0][2:0]  fill_req_thread,
   output logic [3:0]       fill_rsp_valid,
-  output logic [3:0][2:0]  fill_rsp_thread,
   output logic [3:0][63:0] fill_rsp_data,
   input  logic [3:0]       store_write,
   input  logic             store_may_yield,
@@ -34,7 +33,6 @@
   logic [3:0][3:0] bank_grant;
   logic [3:0]      granted;
   logic [3:0][1:0] granted_bank;
-  logic [3:0][2:0] granted_thread;
   logic [3:0][3:0] return_select;
 
   // ------------------------------------------------------------------
@@ -137,8 +135,6 @@
     for (int engine = 0; engine < 4; engine++) begin
       granted_bank[engine] <= fill_req_addr[engine][1:0];
     end
-    granted_thread  <= fill_req_thread;
-    fill_rsp_thread <= granted_thread;
   end
 
   // ------------------------------------------------------------------
