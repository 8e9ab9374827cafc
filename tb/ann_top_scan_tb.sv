// ===========================================================================
// ann_top_scan_tb.sv  Scan shift through every chain of the top netlist
// ===========================================================================

`timescale 1ns / 1ps

module ann_top_scan_tb;

  localparam int  CHAINS      = 50;
  localparam int  SHIFT_LIMIT = 3000;
  localparam int  COMPARED    = 512;
  localparam real PERIOD      = 10.0;

  // ==========================================================================
  // Top netlist in shift mode
  // ==========================================================================

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every functional input is held, and the resets stay asserted. The
  // clock muxes take scan_clk, the reset synchronizers are bypassed and
  // every clock gate is held open by scan_en.
  ann_top dut (
    .clk_south   (),
    .south_valid (1'b0),
    .south_kind  (2'b00),
    .south_last  (1'b0),
    .south_data  (256'd0),
    .south_ready (),
    .req_valid   (),
    .req_data    (),
    .req_ready   (1'b0),
    .clk_north   (),
    .north_valid (),
    .north_last  (),
    .north_data  (),
    .north_ready (1'b0),
    .pclk        (1'b0),
    .presetn     (1'b0),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_addr    (12'd0),
    .apb_wdata   (32'd0),
    .apb_rdata   (),
    .apb_ready   (),
    .apb_slverr  (),
    .ref_clk     (1'b0),
    .ref_rst_n   (1'b0),
    .rst_n       (1'b0),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every flop starts unknown, so a chain's length is the number of shifts
  // before its output is known. From then on the output must repeat the
  // input that many shifts later. Each scan flop passes its data on QN, so
  // a chain of odd length inverts and one of even length does not.
  bit        shifted [CHAINS][$];
  int        length [CHAINS];
  int        compared [CHAINS];
  int        wrong [CHAINS];
  bit        inverted [CHAINS];
  int        errors = 0;
  bit [31:0] state = 32'h2468_ACE1;

  task automatic report_error(input string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endtask

  initial begin
    int  shift;
    int  finished;
    int  flops;
    bit  expected;

    // Chain count of the netlist
    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS) begin
      report_error($sformatf("top has %0d scan inputs and %0d scan outputs, %0d expected",
                             $bits(dut.scan_in), $bits(dut.scan_out), CHAINS));
    end

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      compared[c] = 0;
      wrong[c] = 0;
    end

    // New bits go in while the clock is low, from time 0 on, and the
    // outputs are sampled a quarter period later, before the rising edge,
    // so that a chain without flops shows its input at once and counts as
    // length 0
    finished = 0;
    for (shift = 0; shift < SHIFT_LIMIT + COMPARED && finished < CHAINS; shift++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        scan_in[c] = state[11];
        shifted[c].push_back(state[11]);
      end
      #(PERIOD / 4);

      finished = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && shift < SHIFT_LIMIT && !$isunknown(scan_out[c])) begin
          length[c] = shift;
          inverted[c] = scan_out[c] ^ shifted[c][0];
        end
        if (length[c] >= 0 && compared[c] < COMPARED) begin
          expected = shifted[c][shift - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            if (wrong[c] < 3) begin
              $display("mismatch on chain %0d at shift %0d: %b, expected %b", c, shift, scan_out[c], expected);
            end
            wrong[c]++;
          end
          compared[c]++;
        end
        if (compared[c] >= COMPARED || (length[c] < 0 && shift >= SHIFT_LIMIT - 1)) begin
          finished++;
        end
      end

      @(negedge scan_clk);
    end

    // Verdict per chain
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        report_error($sformatf("chain %0d: output still unknown after %0d shifts", c, SHIFT_LIMIT));
      end else if (length[c] == 0) begin
        report_error($sformatf("chain %0d: length 0, output known before the first shift", c));
      end else if (wrong[c] > 0) begin
        report_error($sformatf("chain %0d: length %0d, %0d of %0d bits wrong", c, length[c], wrong[c],
                               compared[c]));
      end else if (compared[c] < COMPARED) begin
        report_error($sformatf("chain %0d: length %0d, only %0d bits compared", c, length[c], compared[c]));
      end else if (inverted[c] != length[c][0]) begin
        report_error($sformatf("chain %0d: length %0d %s, the flops alone give %s", c, length[c],
                               inverted[c] ? "inverts" : "does not invert",
                               length[c][0] ? "an inversion" : "none"));
      end else begin
        $display("chain %0d length %0d ok", c, length[c]);
        flops += length[c];
      end
    end
    $display("%0d chains, %0d flops on passing chains, %0d shifts", CHAINS, flops, shift);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("scan shift found %0d errors", errors);
    end
    $finish;
  end

endmodule
