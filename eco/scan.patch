--- /dev/null
+++ b/tb/ann_top_capture_tb.sv
@@ -0,0 +1,405 @@
+// ===========================================================================
+// ann_top_capture_tb.sv  Scan capture of the top netlist against PLL lock
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module ann_top_capture_tb;
+
+  localparam int  CHAINS       = 50;
+  localparam int  SHIFT_LIMIT  = 3000;
+  localparam int  PATTERNS     = 4;
+  localparam int  RESET_CYCLES = 8;
+  localparam int  UNKNOWN_LEAD = 4;
+  localparam int  PRINTED      = 20;
+  localparam real PERIOD       = 10.0;
+
+  // ==========================================================================
+  // Top netlist in test mode
+  // ==========================================================================
+
+  logic              scan_clk = 1'b0;
+  logic              test_mode = 1'b0;
+  logic              scan_en = 1'b0;
+  logic              reset_n = 1'b0;
+  logic [CHAINS-1:0] scan_in = '0;
+  wire  [CHAINS-1:0] scan_out;
+
+  // Functional inputs held, resets tied together
+  ann_top dut (
+    .clk_south   (),
+    .south_valid (1'b0),
+    .south_kind  (2'b00),
+    .south_last  (1'b0),
+    .south_data  (256'd0),
+    .south_ready (),
+    .req_valid   (),
+    .req_data    (),
+    .req_ready   (1'b0),
+    .clk_north   (),
+    .north_valid (),
+    .north_last  (),
+    .north_data  (),
+    .north_ready (1'b0),
+    .pclk        (1'b0),
+    .presetn     (reset_n),
+    .apb_sel     (1'b0),
+    .apb_enable  (1'b0),
+    .apb_write   (1'b0),
+    .apb_addr    (12'd0),
+    .apb_wdata   (32'd0),
+    .apb_rdata   (),
+    .apb_ready   (),
+    .apb_slverr  (),
+    .ref_clk     (1'b0),
+    .ref_rst_n   (reset_n),
+    .rst_n       (reset_n),
+    .scan_clk    (scan_clk),
+    .test_mode   (test_mode),
+    .scan_en     (scan_en),
+    .scan_in     (scan_in),
+    .scan_out    (scan_out)
+  );
+
+  // ==========================================================================
+  // Lock of the PLL
+  // ==========================================================================
+
+  typedef enum {LOCK_STEADY, LOCK_DROPPED, LOCK_UNKNOWN} lock_case_t;
+
+  lock_case_t lock_case;
+  logic       lock = 1'b1;
+
+  // The model's output is forced, so its own lock detector plays no part
+  initial begin
+    force dut.u_pll.lock = lock;
+  end
+
+  // ==========================================================================
+  // Scan cycles
+  // ==========================================================================
+
+  int        length [CHAINS];
+  int        longest;
+  bit        pattern [CHAINS][$];
+  logic      unloaded [CHAINS][$];
+  bit [31:0] state = 32'h1357_9BDF;
+  int        errors = 0;
+
+  task automatic report_error(input string text);
+    $display("BENCH FAIL %s", text);
+    errors++;
+  endtask
+
+  function automatic bit next_bit();
+    state ^= state << 13;
+    state ^= state >> 17;
+    state ^= state << 5;
+    return state[11];
+  endfunction
+
+  // One shift, sampled a quarter period before the rising edge
+  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
+    scan_in = bits;
+    #(PERIOD / 4);
+    seen = scan_out;
+    #(PERIOD / 4);
+    scan_clk = 1'b1;
+    #(PERIOD / 2);
+    scan_clk = 1'b0;
+  endtask
+
+  // Unload with the next load. The capture cycle begins at the last rising
+  // edge of the shift, so a lock drop is timed from there.
+  task automatic shift_pattern(input bit record, input bit last);
+    logic [CHAINS-1:0] bits;
+    logic [CHAINS-1:0] seen;
+    int                drop_ps;
+
+    for (int shift = 0; shift < longest; shift++) begin
+      for (int c = 0; c < CHAINS; c++) begin
+        bits[c] = pattern[c][shift];
+      end
+      if (!last && lock_case == LOCK_UNKNOWN && shift == longest - UNKNOWN_LEAD) begin
+        lock = 1'bx;
+      end
+      if (!last && lock_case == LOCK_DROPPED && shift == longest - 1) begin
+        drop_ps = $urandom_range(int'(PERIOD * 1000.0) - 1, 1);
+        fork
+          automatic int delay_ps = drop_ps;
+          begin
+            #(PERIOD / 2 + delay_ps / 1000.0);
+            lock = 1'b0;
+            $display("lock dropped %0d ps after the last shift edge", delay_ps);
+          end
+        join_none
+      end
+      shift_cycle(bits, seen);
+      for (int c = 0; c < CHAINS; c++) begin
+        if (record && shift < length[c]) begin
+          unloaded[c].push_back(seen[c]);
+        end
+      end
+    end
+  endtask
+
+  // Capture edge, then lock back at 1
+  task automatic capture();
+    scan_en = 1'b0;
+    #(PERIOD / 2);
+    scan_clk = 1'b1;
+    #(PERIOD / 2);
+    scan_clk = 1'b0;
+    scan_en = 1'b1;
+    lock = 1'b1;
+  endtask
+
+  // ==========================================================================
+  // Reference of the steady lock
+  // ==========================================================================
+
+  // One line per pattern and chain
+  int    reference_file;
+  string reference [PATTERNS][CHAINS];
+
+  task automatic write_unloaded(input int number);
+    for (int c = 0; c < CHAINS; c++) begin
+      $fwrite(reference_file, "%0d %0d ", number, c);
+      for (int b = 0; b < unloaded[c].size(); b++) begin
+        $fwrite(reference_file, "%b", unloaded[c][b]);
+      end
+      $fwrite(reference_file, "\n");
+    end
+  endtask
+
+  task automatic read_reference(input string name);
+    string line;
+    string bits;
+    int    number;
+    int    chain;
+    int    lines = 0;
+
+    reference_file = $fopen(name, "r");
+    if (reference_file == 0) begin
+      report_error($sformatf("reference %s: cannot be read", name));
+      return;
+    end
+    while ($fgets(line, reference_file) > 0) begin
+      if ($sscanf(line, "%d %d %s", number, chain, bits) != 3 || number < 0 || number >= PATTERNS
+          || chain < 0 || chain >= CHAINS || bits.len() == 0) begin
+        report_error($sformatf("reference %s: unparsed line %0d", name, lines + 1));
+        break;
+      end
+      reference[number][chain] = bits;
+      lines++;
+    end
+    $fclose(reference_file);
+    if (lines != PATTERNS * CHAINS) begin
+      report_error($sformatf("reference %s: %0d lines, %0d expected", name, lines, PATTERNS * CHAINS));
+    end
+  endtask
+
+  // ==========================================================================
+  // Comparison with the reference
+  // ==========================================================================
+
+  int printed = 0;
+  int differing_total = 0;
+  int unknown_total = 0;
+  int excluded_total = 0;
+
+  // Bit 0 of a chain is the flop next to its scan output. The steady
+  // capture holds unknown bits of its own, so the unknown case counts only
+  // the bits that the reference knows.
+  task automatic compare_pattern(input int number, output bit failed);
+    int    differing;
+    int    unknown;
+    string expected;
+    logic  known;
+
+    failed = 1'b0;
+    for (int c = 0; c < CHAINS; c++) begin
+      expected = reference[number][c];
+      if (expected.len() != unloaded[c].size()) begin
+        report_error($sformatf("pattern %0d chain %0d: %0d bits unloaded, %0d in the reference", number, c,
+                               unloaded[c].size(), expected.len()));
+        failed = 1'b1;
+        continue;
+      end
+      differing = 0;
+      unknown = 0;
+      for (int b = 0; b < unloaded[c].size(); b++) begin
+        case (expected[b])
+          "0":     known = 1'b0;
+          "1":     known = 1'b1;
+          default: known = 1'bx;
+        endcase
+        if (lock_case == LOCK_DROPPED && unloaded[c][b] !== known) begin
+          if (printed < PRINTED) begin
+            report_error($sformatf("lock dropped: pattern %0d chain %0d bit %0d captured %b, %b with lock steady",
+                                   number, c, b, unloaded[c][b], known));
+            printed++;
+          end
+          differing++;
+        end
+        if (lock_case == LOCK_UNKNOWN && $isunknown(known)) begin
+          excluded_total++;
+        end else if (lock_case == LOCK_UNKNOWN && $isunknown(unloaded[c][b])) begin
+          unknown++;
+        end
+      end
+      if (differing > 0) begin
+        report_error($sformatf("lock dropped: pattern %0d chain %0d, %0d of %0d bits differ", number, c,
+                               differing, unloaded[c].size()));
+      end
+      if (unknown > 0) begin
+        report_error($sformatf("lock unknown: pattern %0d chain %0d, %0d unknown bits of %0d", number, c,
+                               unknown, unloaded[c].size()));
+      end
+      failed |= differing > 0 || unknown > 0;
+      differing_total += differing;
+      unknown_total += unknown;
+    end
+  endtask
+
+  // ==========================================================================
+  // Test mode entry, chain lengths and captures
+  // ==========================================================================
+
+  initial begin
+    logic [CHAINS-1:0] bits;
+    logic [CHAINS-1:0] seen;
+    bit                stream [CHAINS][$];
+    string             case_name;
+    string             file_name;
+    int                shift;
+    int                found;
+    int                compared;
+    bit                failed;
+
+    if (!$value$plusargs("lock=%s", case_name)) begin
+      case_name = "steady";
+    end
+    case (case_name)
+      "steady":  lock_case = LOCK_STEADY;
+      "dropped": lock_case = LOCK_DROPPED;
+      "unknown": lock_case = LOCK_UNKNOWN;
+      default: begin
+        report_error($sformatf("+lock=%s: steady, dropped or unknown expected", case_name));
+        $finish;
+      end
+    endcase
+    if (lock_case == LOCK_STEADY) begin
+      if (!$value$plusargs("unloaded=%s", file_name)) begin
+        file_name = "capture_steady.txt";
+      end
+      reference_file = $fopen(file_name, "w");
+      if (reference_file == 0) begin
+        report_error($sformatf("reference %s: cannot be written", file_name));
+      end
+    end else begin
+      if (!$value$plusargs("reference=%s", file_name)) begin
+        file_name = "capture_steady.txt";
+      end
+      read_reference(file_name);
+    end
+    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS) begin
+      report_error($sformatf("top has %0d scan inputs and %0d scan outputs, %0d expected",
+                             $bits(dut.scan_in), $bits(dut.scan_out), CHAINS));
+    end
+
+    // Test mode entry
+    #(PERIOD);
+    test_mode = 1'b1;
+    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
+      shift_cycle('0, seen);
+    end
+    reset_n = 1'b1;
+    scan_en = 1'b1;
+
+    // The cycles in reset leave some flops known. Unknown values are
+    // shifted in first, so that a chain's length is the number of shifts
+    // before its output is known again.
+    for (shift = 0; shift < SHIFT_LIMIT; shift++) begin
+      shift_cycle('x, seen);
+    end
+    for (int c = 0; c < CHAINS; c++) begin
+      length[c] = -1;
+    end
+    found = 0;
+    for (shift = 0; shift < SHIFT_LIMIT && found < CHAINS; shift++) begin
+      for (int c = 0; c < CHAINS; c++) begin
+        bits[c] = next_bit();
+        stream[c].push_back(bits[c]);
+      end
+      shift_cycle(bits, seen);
+      for (int c = 0; c < CHAINS; c++) begin
+        if (length[c] < 0 && !$isunknown(seen[c])) begin
+          length[c] = shift;
+          found++;
+        end
+      end
+    end
+
+    longest = 0;
+    for (int c = 0; c < CHAINS; c++) begin
+      if (length[c] <= 0) begin
+        report_error($sformatf("chain %0d: no length found within %0d shifts", c, SHIFT_LIMIT));
+      end
+      longest = length[c] > longest ? length[c] : longest;
+    end
+    if (errors > 0) begin
+      report_error("no capture made");
+      $error("scan capture found %0d errors", errors);
+      $finish;
+    end
+    $display("lock %s, %0d chains, longest %0d flops", case_name, CHAINS, longest);
+
+    // Each pattern goes in as the last capture comes out. A failed pattern
+    // ends the comparison, because every later state follows from a
+    // different capture.
+    compared = 0;
+    for (int number = 0; number <= PATTERNS; number++) begin
+      for (int c = 0; c < CHAINS; c++) begin
+        pattern[c].delete();
+        unloaded[c].delete();
+        for (int b = 0; b < longest; b++) begin
+          pattern[c].push_back(next_bit());
+        end
+      end
+      shift_pattern(number > 0, number == PATTERNS);
+      if (number > 0 && lock_case == LOCK_STEADY) begin
+        write_unloaded(number - 1);
+        compared++;
+      end else if (number > 0) begin
+        compare_pattern(number - 1, failed);
+        compared++;
+        if (failed) begin
+          break;
+        end
+      end
+      if (number < PATTERNS) begin
+        capture();
+      end
+    end
+    if (lock_case == LOCK_STEADY) begin
+      $fclose(reference_file);
+    end
+
+    case (lock_case)
+      LOCK_STEADY:  $display("lock steady: %0d patterns written to %s", compared, file_name);
+      LOCK_DROPPED: $display("lock dropped: %0d of %0d patterns compared, %0d bits differ", compared,
+                             PATTERNS, differing_total);
+      LOCK_UNKNOWN: $display("lock unknown: %0d of %0d patterns compared, %0d unknown bits, %0d %s",
+                             compared, PATTERNS, unknown_total, excluded_total,
+                             "bits unknown in the reference left out");
+    endcase
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $error("scan capture found %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
