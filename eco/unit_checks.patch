--- a/tb/ann_unit_checks.sv
+++ b/tb/ann_unit_checks.sv
@@ -34,6 +34,12 @@
   .score        (score)
 );
 
+bind ann_clock_mux ann_clock_mux_check u_mux_check (
+  .test_clk  (test_clk),
+  .test_mode (test_mode),
+  .clk_out   (clk_out)
+);
+
 // ---------------------------------------------------------------------------
 // Query slots
 // ---------------------------------------------------------------------------
@@ -180,3 +186,37 @@
   end
 
 endmodule
+
+// ---------------------------------------------------------------------------
+// Clock multiplexers in test mode
+// ---------------------------------------------------------------------------
+
+module ann_clock_mux_check (
+  input logic test_clk,
+  input logic test_mode,
+  input logic clk_out
+);
+
+  localparam int  SHOWN     = 4;
+  localparam real SETTLE_NS = 0.01;
+
+  int failures = 0;
+
+  // The output is compared a moment after each change, because two clocks
+  // that switch in one time step can glitch for a delta cycle
+  always @(test_clk or clk_out or test_mode) begin
+    if (test_mode === 1'b1) begin
+      fork
+        begin
+          #(SETTLE_NS);
+          if (test_mode === 1'b1) begin
+            assert (clk_out === test_clk)
+            else if (++failures <= SHOWN)
+              $error("BENCH FAIL clock mux in test mode: %m output %b, scan clock %b", clk_out, test_clk);
+          end
+        end
+      join_none
+    end
+  end
+
+endmodule
