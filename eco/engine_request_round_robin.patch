# ------------------------------------------------------------------
# engine_request_round_robin.patch  request slots served by round robin
# ------------------------------------------------------------------
--- a/rtl/pec_request_slots.sv
+++ b/rtl/pec_request_slots.sv
@@ -114,11 +114,13 @@
   // Output register
   // ------------------------------------------------------------------
 
+  // Waiting slots are served by round robin, starting after the thread
+  // that last entered the output register.
   always_comb begin
-    pick = 3'd0;
-    for (int t = 7; t >= 0; t--) begin
-      if (pending[t]) begin
-        pick = 3'(t);
+    pick = out_thread_q;
+    for (int offset = 8; offset >= 1; offset--) begin
+      if (pending[3'(out_thread_q + 3'(offset))]) begin
+        pick = 3'(out_thread_q + 3'(offset));
       end
     end
   end
