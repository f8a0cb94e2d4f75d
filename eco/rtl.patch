diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 06:40:24.815687777 +0000
+++ b/design.json	2026-12-24 06:40:35.713977177 +0000
@@ -8,6 +8,7 @@
     "rtl/clock_mux2.v",
     "rtl/rate_clock_mux.v",
     "rtl/reset_sync.v",
+    "rtl/reset_cross_sync.v",
     "rtl/sync_bit.v",
     "rtl/sram_2p_256x32.v",
     "rtl/sram_1p_256x64.v",
diff -ruN a/rtl/reset_cross_sync.v b/rtl/reset_cross_sync.v
--- a/rtl/reset_cross_sync.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reset_cross_sync.v	2026-12-24 06:40:35.579018946 +0000
@@ -0,0 +1,26 @@
+module reset_cross_sync (
+    input  wire clk,
+    input  wire rst_in_n,
+    input  wire other_rst_n,
+    input  wire scan_mode,
+    output wire rst_out_n
+);
+
+    reg stage1;
+    reg stage2;
+
+    // the other reset is sampled like data, so that it asserts at an edge of this clock and never between two
+    always @(posedge clk or negedge rst_in_n) begin
+        if (!rst_in_n) begin
+            stage1 <= 1'b0;
+            stage2 <= 1'b0;
+        end else begin
+            stage1 <= other_rst_n;
+            stage2 <= stage1;
+        end
+    end
+
+    // scan mode takes the port resets directly, so that the tester controls every reset
+    assign rst_out_n = scan_mode ? rst_in_n && other_rst_n : stage2;
+
+endmodule
diff -ruN a/rtl/rxbb.v b/rtl/rxbb.v
--- a/rtl/rxbb.v	2026-12-24 06:40:24.815426588 +0000
+++ b/rtl/rxbb.v	2026-12-24 06:40:35.713776962 +0000
@@ -32,9 +32,9 @@
     wire         smp_rst_n;
     wire         sys_rst_n;
     wire         both_rst_n;
-    wire         either_rst_n;
     wire         smp_cross_rst_n;
     wire         sys_cross_rst_n;
+    wire         fifo_wr_rst_n;
     wire [98:0]  registers;
     wire [98:0]  copy;
     wire         copied_write;
@@ -100,9 +100,9 @@
         .clk_out (system_clock)
     );
 
-    // resets: the crossing logic of each side resets with either port reset, the rate select only with both
+    // Resets. The crossing logic of each side resets at once with its own port reset, and with the other
+    // port reset only at an edge of its own clock. The rate select resets only with both.
     assign both_rst_n = rst_smp_n || rst_sys_n;
-    assign either_rst_n = rst_smp_n && rst_sys_n;
 
     reset_sync u_smp_rst_sync (
         .clk       (sample_clock),
@@ -133,18 +133,30 @@
         .rst_out_n (fs2_rst_n)
     );
 
-    reset_sync u_smp_cross_rst_sync (
-        .clk       (sample_clock),
-        .rst_in_n  (either_rst_n),
-        .scan_mode (scan_mode),
-        .rst_out_n (smp_cross_rst_n)
-    );
-
-    reset_sync u_sys_cross_rst_sync (
-        .clk       (system_clock),
-        .rst_in_n  (either_rst_n),
-        .scan_mode (scan_mode),
-        .rst_out_n (sys_cross_rst_n)
+    reset_cross_sync u_smp_cross_rst_sync (
+        .clk         (sample_clock),
+        .rst_in_n    (rst_smp_n),
+        .other_rst_n (rst_sys_n),
+        .scan_mode   (scan_mode),
+        .rst_out_n   (smp_cross_rst_n)
+    );
+
+    reset_cross_sync u_sys_cross_rst_sync (
+        .clk         (system_clock),
+        .rst_in_n    (rst_sys_n),
+        .other_rst_n (rst_smp_n),
+        .scan_mode   (scan_mode),
+        .rst_out_n   (sys_cross_rst_n)
+    );
+
+    // The FIFO's write side follows its read side into reset and out of it, so that the write pointer never
+    // returns to 0 while the read side still reads it through its synchronizer.
+    reset_cross_sync u_fifo_wr_rst_sync (
+        .clk         (sample_clock),
+        .rst_in_n    (1'b1),
+        .other_rst_n (sys_cross_rst_n),
+        .scan_mode   (scan_mode),
+        .rst_out_n   (fifo_wr_rst_n)
     );
 
     // system domain
@@ -234,7 +246,7 @@
     async_fifo u_rx_fifo (
         .scan_en  (scan_en),
         .wr_clk   (sample_clock),
-        .wr_rst_n (smp_cross_rst_n),
+        .wr_rst_n (fifo_wr_rst_n),
         .wr_en    (fifo_wr),
         .wr_data  (fifo_wdata),
         .full     (fifo_full),
