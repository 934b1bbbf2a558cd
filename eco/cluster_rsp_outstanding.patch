# ------------------------------------------------------------------
# cluster_rsp_outstanding.patch  responses taken only for transferred tags
# ------------------------------------------------------------------
--- a/rtl/pec_response_router.sv
+++ b/rtl/pec_response_router.sv
@@ -7,6 +7,9 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        drain_done,
+  input  logic        port_rst_n,
+  input  logic        mem_req_valid,
+  input  logic [4:0]  mem_req_tag,
   input  logic        mem_rsp_valid,
   input  logic [31:0] mem_rsp_rdata,
   input  logic [4:0]  mem_rsp_tag,
@@ -17,12 +20,60 @@
   output logic [2:0]  engine_rsp_status
 );
 
-  logic capture;
-  logic response_clk;
+  logic        capture;
+  logic        response_clk;
+  logic        presented_q;
+  logic [4:0]  presented_tag_q;
+  logic        transfer_seen;
+  logic [31:0] outstanding;
+  logic [31:0] outstanding_now;
+
+  // ------------------------------------------------------------------
+  // Outstanding tags
+  // ------------------------------------------------------------------
+
+  // A tag is outstanding from its transfer at the port until its
+  // response is taken. The request register holds a request until it
+  // transfers, and a tag is not presented again before its response, so
+  // a request has transferred at the last edge when the register no
+  // longer shows it. The port reset withdraws a waiting request without
+  // a transfer, so the edge at which it clears the register counts as no
+  // transfer, even with mem_req_ready high. mem_req_ready is not sampled
+  // here, which keeps its paths free of hold delays.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      presented_q <= 1'b0;
+    end else begin
+      presented_q <= mem_req_valid & port_rst_n;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    presented_tag_q <= mem_req_tag;
+  end
+
+  assign transfer_seen = presented_q & (~mem_req_valid | (mem_req_tag != presented_tag_q));
+
+  always_comb begin
+    for (int tag = 0; tag < 32; tag++) begin
+      outstanding_now[tag] = outstanding[tag] | (transfer_seen & (presented_tag_q == 5'(tag)));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      outstanding <= '0;
+    end else begin
+      for (int tag = 0; tag < 32; tag++) begin
+        outstanding[tag] <= outstanding_now[tag] & ~(mem_rsp_valid & drain_done & (mem_rsp_tag == 5'(tag)));
+      end
+    end
+  end
 
   // Responses in the drain window are owed to threads from before the
-  // reset and are dropped.
-  assign capture = mem_rsp_valid & drain_done;
+  // reset, and a response whose tag has not transferred is a stray. Both
+  // are dropped.
+  assign capture = mem_rsp_valid & drain_done & outstanding_now[mem_rsp_tag];
 
   // ------------------------------------------------------------------
   // Response register
--- a/rtl/pec_cluster.sv
+++ b/rtl/pec_cluster.sv
@@ -178,6 +178,9 @@
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .drain_done        (drain_done),
+    .port_rst_n        (port_rst_n),
+    .mem_req_valid     (mem_req_valid),
+    .mem_req_tag       (mem_req_tag),
     .mem_rsp_valid     (mem_rsp_valid),
     .mem_rsp_rdata     (mem_rsp_rdata),
     .mem_rsp_tag       (mem_rsp_tag),
