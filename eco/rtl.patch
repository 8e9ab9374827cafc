--- a/rtl/ann_reset_ctrl.sv
+++ b/rtl/ann_reset_ctrl.sv
@@ -24,6 +24,7 @@
 
   logic core_source_n;
   logic core_event_raw_n;
+  logic lock_bounded;
 
   // ==========================================================================
   // APB and reference domains
@@ -44,6 +45,17 @@
   );
 
   // ==========================================================================
+  // Lock, bounded in test mode
+  // ==========================================================================
+
+  // In test mode the PLL runs from scan_clk and may lock or lose lock at any
+  // time. Lock counts as 1 there, so that neither the core reset event nor
+  // the lock synchronizer sees it: the event follows the three reset ports
+  // alone, and STATUS.lock reads 1. test_mode is static and changes only in
+  // reset. In functional mode lock passes unchanged.
+  assign lock_bounded = pll_lock | test_mode;
+
+  // ==========================================================================
   // Core reset event
   // ==========================================================================
 
@@ -51,7 +63,7 @@
   // it for two pclk edges after the source ends. The APB registers take the
   // event as a synchronous reset on those edges, so the core can only leave
   // reset after STATUS.core_reset is set and CTRL.enable is cleared.
-  assign core_event_raw_n = rst_n & presetn & ref_rst_n & pll_lock;
+  assign core_event_raw_n = rst_n & presetn & ref_rst_n & lock_bounded;
 
   ann_reset_sync u_core_event_sync (
     .clk         (apb_clk),
@@ -106,7 +118,7 @@
 
   ann_lock_sync u_lock_sync (
     .clk       (apb_clk),
-    .lock      (pll_lock),
+    .lock      (lock_bounded),
     .lock_sync (lock_status)
   );
 
