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
diff -ruN a/rtl/async_fifo.v b/rtl/async_fifo.v
--- a/rtl/async_fifo.v	2026-12-24 06:40:24.814150598 +0000
+++ b/rtl/async_fifo.v	2026-12-24 07:03:25.115887828 +0000
@@ -62,8 +62,20 @@
         end
     endgenerate
 
+    // A third stage on the write pointer, so that a word written as rst_smp_n clears the writer between
+    // two edges can reach the read side only after the read side has taken that reset.
+    reg [4:0] wr_gray_stage3;
+
+    always @(posedge rd_clk or negedge rd_rst_n) begin
+        if (!rd_rst_n) begin
+            wr_gray_stage3 <= 5'd0;
+        end else begin
+            wr_gray_stage3 <= wr_gray_at_rd;
+        end
+    end
+
     // read pointer
-    assign empty = rd_gray == wr_gray_at_rd;
+    assign empty = rd_gray == wr_gray_stage3;
     assign pop = rd_en && !empty;
     assign rd_binary_next = rd_binary + 5'd1;
 
diff -ruN a/rtl/est_read_transfer.v b/rtl/est_read_transfer.v
--- a/rtl/est_read_transfer.v	2026-12-24 06:40:24.814860477 +0000
+++ b/rtl/est_read_transfer.v	2026-12-24 07:31:46.738151312 +0000
@@ -4,6 +4,7 @@
     input  wire       sys_rst_n,
     input  wire       start,
     input  wire [7:0] start_addr,
+    input  wire       last_loaded,
     output wire       busy,
     input  wire       smp_clk,
     input  wire       smp_rst_n,
@@ -19,12 +20,16 @@
     reg        acknowledge;
     wire       request_at_smp;
 
-    // system side
+    // A four-phase handshake whose request stays high until the read's fourth word has entered the
+    // output stage, so that a read whose words a reset of the sample side empties from the FIFO is
+    // made again in full after the release. The acknowledge only closes the handshake.
     always @(posedge sys_clk or negedge sys_rst_n) begin
         if (!sys_rst_n) begin
             request <= 1'b0;
         end else if (start) begin
-            request <= !request;
+            request <= 1'b1;
+        end else if (last_loaded) begin
+            request <= 1'b0;
         end
     end
 
@@ -50,7 +55,7 @@
         .data_out (acknowledge_at_sys)
     );
 
-    assign busy = request != acknowledge_at_sys;
+    assign busy = request || acknowledge_at_sys;
 
     // sample side
     sync_bit u_request_sync (
@@ -60,14 +65,16 @@
         .data_out (request_at_smp)
     );
 
-    assign est_req = request_at_smp != acknowledge;
+    assign est_req = request_at_smp && !acknowledge;
     assign est_addr = address;
 
     always @(posedge smp_clk or negedge smp_rst_n) begin
         if (!smp_rst_n) begin
             acknowledge <= 1'b0;
         end else if (est_req && est_done) begin
-            acknowledge <= !acknowledge;
+            acknowledge <= 1'b1;
+        end else if (!request_at_smp) begin
+            acknowledge <= 1'b0;
         end
     end
 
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
+++ b/rtl/rxbb.v	2026-12-24 07:31:49.781709227 +0000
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
@@ -49,6 +49,7 @@
     wire         est_start;
     wire [7:0]   est_start_addr;
     wire         est_busy;
+    wire         est_last_loaded;
     wire         est_req;
     wire [7:0]   est_addr;
     wire         est_done;
@@ -100,9 +101,9 @@
         .clk_out (system_clock)
     );
 
-    // resets: the crossing logic of each side resets with either port reset, the rate select only with both
+    // Resets. The crossing logic of each side resets at once with its own port reset, and with the other
+    // port reset only at an edge of its own clock. The rate select resets only with both.
     assign both_rst_n = rst_smp_n || rst_sys_n;
-    assign either_rst_n = rst_smp_n && rst_sys_n;
 
     reset_sync u_smp_rst_sync (
         .clk       (sample_clock),
@@ -133,18 +134,30 @@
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
@@ -217,24 +230,30 @@
         .copy         (copy)
     );
 
+    // An estimate read that the system side has taken outlives a reset of the sample side, until its
+    // fourth word enters the output stage. The sample side's end of the handshake follows the FIFO's
+    // write side, so that its words always find the FIFO running.
+    assign est_last_loaded = fifo_pop && fifo_rdata[31:28] == 4'd6 && fifo_rdata[19:18] == 2'd3;
+
     est_read_transfer u_est_transfer (
-        .scan_en    (scan_en),
-        .sys_clk    (system_clock),
-        .sys_rst_n  (sys_cross_rst_n),
-        .start      (est_start),
-        .start_addr (est_start_addr),
-        .busy       (est_busy),
-        .smp_clk    (sample_clock),
-        .smp_rst_n  (smp_cross_rst_n),
-        .est_req    (est_req),
-        .est_addr   (est_addr),
-        .est_done   (est_done)
+        .scan_en     (scan_en),
+        .sys_clk     (system_clock),
+        .sys_rst_n   (sys_rst_n),
+        .start       (est_start),
+        .start_addr  (est_start_addr),
+        .last_loaded (est_last_loaded),
+        .busy        (est_busy),
+        .smp_clk     (sample_clock),
+        .smp_rst_n   (fifo_wr_rst_n),
+        .est_req     (est_req),
+        .est_addr    (est_addr),
+        .est_done    (est_done)
     );
 
     async_fifo u_rx_fifo (
         .scan_en  (scan_en),
         .wr_clk   (sample_clock),
-        .wr_rst_n (smp_cross_rst_n),
+        .wr_rst_n (fifo_wr_rst_n),
         .wr_en    (fifo_wr),
         .wr_data  (fifo_wdata),
         .full     (fifo_full),
