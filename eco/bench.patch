--- a/tb/ann_tb.sv
+++ b/tb/ann_tb.sv
@@ -1767,6 +1767,12 @@
     bit error;
     int waits;
     bit done;
+    logic [31:0] status_before;
+    logic [31:0] status_low;
+    logic [31:0] status_after;
+    logic [31:0] ctrl_before;
+    logic [31:0] ctrl_after;
+    bit read_error;
     logic [11:0] unmapped [8];
     unmapped = '{12'h002, 12'h010, 12'h014, 12'h0FC, 12'h108, 12'h10C, 12'h800, 12'hFFC};
     bring_up(0);
@@ -1866,16 +1872,35 @@
     wait_idle();
     apb_expect(ADDR_QUERY_COUNT, completed_queries);
 
-    // scan_clk is the PLL's reference, so stopping it drops lock, which
-    // is recorded while ref_clk still runs
+    // Lock counts as 1 in test mode, so a loss of lock in mid-traffic
+    // leaves STATUS, CTRL and the queries as they were
     apb_write_register(ADDR_STATUS, 1);
-    apb_expect(ADDR_STATUS, 6);
-    scan_running = 0;
-    #80.0;
-    scan_running = 1;
-    wait_status(32'h5, 40);
-    wait_status(32'h7, 400);
-    apb_expect(ADDR_CTRL, 0);
+    apb_read(ADDR_STATUS, status_before, error);
+    apb_read(ADDR_CTRL, ctrl_before, read_error);
+    error |= read_error;
+    queue_random_queries(4, 100);
+    wait_cycles(random.range(100, 600));
+    #(random.range(0, 999) / 100.0);
+    $display("lock dropped in test mode at cycle %0d, %0d queries outstanding", cycle, outstanding);
+    ann_pll_control_pkg::lock_drop = 1;
+    #(random.range(0, 20000) / 100.0);
+    apb_read(ADDR_STATUS, status_low, read_error);
+    error |= read_error;
+    ann_pll_control_pkg::lock_drop = 0;
+    $display("lock restored at cycle %0d", cycle);
+    apb_read(ADDR_STATUS, status_after, read_error);
+    error |= read_error;
+    apb_read(ADDR_CTRL, ctrl_after, read_error);
+    error |= read_error;
+    if (error || status_before[1] !== 1'b1 || status_low !== status_before ||
+        status_after !== status_before || ctrl_after !== ctrl_before) begin
+      fail($sformatf({"loss of lock in test mode: STATUS %08h before, %08h with lock low, %08h after, ",
+                      "CTRL %08h before, %08h after, slverr %0d"},
+                     status_before, status_low, status_after, ctrl_before, ctrl_after, error));
+    end
+    queue_random_queries(2, 100);
+    wait_idle();
+    apb_expect(ADDR_QUERY_COUNT, completed_queries);
   endtask
 
   // Random mixture of traffic, loads, holds and disturbances
