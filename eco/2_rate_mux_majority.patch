--- a/rtl/rate_clock_mux.v
+++ b/rtl/rate_clock_mux.v
@@ -14,27 +14,32 @@
     wire fs2_gated;
     wire merged;
 
-    // only the narrow-rate side resets, because closing a gate never shortens a pulse and opening one could.
-    // the full-rate side follows the select, which resets with it, through the usual break-before-make sequence
+    wire fs_want;
+    wire fs2_want;
+
+    // No enable flop resets, and rst_n is not read. The joint reset clears the select, and each side then
+    // closes through its own stages, so every enable changes only at a falling edge of its own clock.
+
+    // wants
+    assign fs_want  = !select && !fs2_stage1 && !fs2_stage2;
+    assign fs2_want = select && !fs_stage1 && !fs_stage2;
+
+    // The second stage takes the majority of the first stage, itself and the want. Each side's pair then
+    // changes one bit at an edge (00, 10, 11, 01), so the other side never sees it pass through 00 between
+    // two busy values, and a start that meets the other side's first stage goes back from 10 to 00.
 
     // full-rate enable
     always @(negedge clk_fs) begin
-        fs_stage1 <= !select && !fs2_stage1 && !fs2_stage2;
-        fs_stage2 <= fs_stage1;
+        fs_stage1 <= fs_want;
+        fs_stage2 <= (fs_stage1 && fs_stage2) || (fs_stage1 && fs_want) || (fs_stage2 && fs_want);
     end
 
-    // narrow-rate enable. only the first stage clears at once. the second drives the gate's latch, so it
-    // changes only at falling edges of clk_fs2, while the latch is open, and a reset never cuts a pulse
-    always @(negedge clk_fs2 or negedge rst_n) begin
-        if (!rst_n)
-            fs2_stage1 <= 1'b0;
-        else
-            fs2_stage1 <= select && !fs_stage1 && !fs_stage2;
+    // narrow-rate enable
+    always @(negedge clk_fs2) begin
+        fs2_stage1 <= fs2_want;
+        fs2_stage2 <= (fs2_stage1 && fs2_stage2) || (fs2_stage1 && fs2_want) || (fs2_stage2 && fs2_want);
     end
 
-    always @(negedge clk_fs2)
-        fs2_stage2 <= fs2_stage1;
-
     // gates and merge
     clock_gate_latch u_gate_fs (
         .clk_in  (clk_fs),
--- a/constraints/rxbb.sdc
+++ b/constraints/rxbb.sdc
@@ -82,6 +82,19 @@
 set_false_path -hold -from $sample -to [get_clocks clk_sys]
 
 # the rate select is clocked behind the mux and reaches each side's synchronizer asynchronously
+# The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
 set rate_sync [get_pins -of_objects [get_cells u_rate_mux*stage1*] -filter "direction == input && name == D"]
 set_max_delay 8.0 -ignore_clock_latency -to $rate_sync
 set_false_path -hold -to $rate_sync
+
+# Each side's second stage reads its want too, so the select and the other side's stages reach it
+# as they reach the first stage, with the same bound and no hold check. Paths from the side's own
+# stages keep both checks. The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
+set fs_second [get_pins -of_objects [get_cells u_rate_mux*fs_stage2*] -filter "direction == input && name == D"]
+set fs_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs2_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs_other -to $fs_second
+set_false_path -hold -from $fs_other -to $fs_second
+set fs2_second [get_pins -of_objects [get_cells u_rate_mux*fs2_stage2*] -filter "direction == input && name == D"]
+set fs2_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs2_other -to $fs2_second
+set_false_path -hold -from $fs2_other -to $fs2_second
--- a/constraints/rxbb_full.sdc
+++ b/constraints/rxbb_full.sdc
@@ -73,6 +73,19 @@
 
 # the rate select, clocked behind the mux, and the other side's enable reach each side's first
 # synchronizer stage asynchronously
+# The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
 set rate_sync [get_pins -of_objects [get_cells u_rate_mux*stage1*] -filter "direction == input && name == D"]
 set_max_delay 8.0 -ignore_clock_latency -to $rate_sync
 set_false_path -hold -to $rate_sync
+
+# Each side's second stage reads its want too, so the select and the other side's stages reach it
+# as they reach the first stage, with the same bound and no hold check. Paths from the side's own
+# stages keep both checks. The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
+set fs_second [get_pins -of_objects [get_cells u_rate_mux*fs_stage2*] -filter "direction == input && name == D"]
+set fs_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs2_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs_other -to $fs_second
+set_false_path -hold -from $fs_other -to $fs_second
+set fs2_second [get_pins -of_objects [get_cells u_rate_mux*fs2_stage2*] -filter "direction == input && name == D"]
+set fs2_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs2_other -to $fs2_second
+set_false_path -hold -from $fs2_other -to $fs2_second
--- a/constraints/rxbb_narrow.sdc
+++ b/constraints/rxbb_narrow.sdc
@@ -73,6 +73,19 @@
 
 # the rate select, clocked behind the mux, and the other side's enable reach each side's first
 # synchronizer stage asynchronously
+# The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
 set rate_sync [get_pins -of_objects [get_cells u_rate_mux*stage1*] -filter "direction == input && name == D"]
 set_max_delay 8.0 -ignore_clock_latency -to $rate_sync
 set_false_path -hold -to $rate_sync
+
+# Each side's second stage reads its want too, so the select and the other side's stages reach it
+# as they reach the first stage, with the same bound and no hold check. Paths from the side's own
+# stages keep both checks. The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
+set fs_second [get_pins -of_objects [get_cells u_rate_mux*fs_stage2*] -filter "direction == input && name == D"]
+set fs_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs2_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs_other -to $fs_second
+set_false_path -hold -from $fs_other -to $fs_second
+set fs2_second [get_pins -of_objects [get_cells u_rate_mux*fs2_stage2*] -filter "direction == input && name == D"]
+set fs2_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs2_other -to $fs2_second
+set_false_path -hold -from $fs2_other -to $fs2_second
--- a/constraints/rxbb_shift.sdc
+++ b/constraints/rxbb_shift.sdc
@@ -60,6 +60,19 @@
 
 # the rate select, clocked by clk_scan here, and the other side's enable reach each side's first
 # synchronizer stage asynchronously
+# The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
 set rate_sync [get_pins -of_objects [get_cells u_rate_mux*stage1*] -filter "direction == input && name == D"]
 set_max_delay 8.0 -ignore_clock_latency -to $rate_sync
 set_false_path -hold -to $rate_sync
+
+# Each side's second stage reads its want too, so the select and the other side's stages reach it
+# as they reach the first stage, with the same bound and no hold check. Paths from the side's own
+# stages keep both checks. The rate mux proof (make rate-mux-proof) shows that either value sampled is safe.
+set fs_second [get_pins -of_objects [get_cells u_rate_mux*fs_stage2*] -filter "direction == input && name == D"]
+set fs_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs2_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs_other -to $fs_second
+set_false_path -hold -from $fs_other -to $fs_second
+set fs2_second [get_pins -of_objects [get_cells u_rate_mux*fs2_stage2*] -filter "direction == input && name == D"]
+set fs2_other [get_pins -of_objects [get_cells {u_cfg_transfer*copy_rate* u_rate_mux*fs_stage*}] -filter "name == CLK"]
+set_max_delay 8.0 -ignore_clock_latency -from $fs2_other -to $fs2_second
+set_false_path -hold -from $fs2_other -to $fs2_second
