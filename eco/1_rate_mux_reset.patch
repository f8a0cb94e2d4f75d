--- a/rtl/rate_clock_mux.v
+++ b/rtl/rate_clock_mux.v
@@ -23,17 +23,18 @@
         fs_stage2 <= fs_stage1;
     end
 
-    // narrow-rate enable
+    // narrow-rate enable. only the first stage clears at once. the second drives the gate's latch, so it
+    // changes only at falling edges of clk_fs2, while the latch is open, and a reset never cuts a pulse
     always @(negedge clk_fs2 or negedge rst_n) begin
-        if (!rst_n) begin
+        if (!rst_n)
             fs2_stage1 <= 1'b0;
-            fs2_stage2 <= 1'b0;
-        end else begin
+        else
             fs2_stage1 <= select && !fs_stage1 && !fs_stage2;
-            fs2_stage2 <= fs2_stage1;
-        end
     end
 
+    always @(negedge clk_fs2)
+        fs2_stage2 <= fs2_stage1;
+
     // gates and merge
     clock_gate_latch u_gate_fs (
         .clk_in  (clk_fs),
