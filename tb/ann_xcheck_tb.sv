// ===========================================================================
// ann_xcheck_tb.sv  Control outputs known after reset, four-state
// ===========================================================================

`timescale 1ns / 1ps

module ann_xcheck_tb;

  import ann_pkg::*;

  localparam real DRIVE_NS = 0.05;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_south;
  logic         south_valid = 1'b0;
  logic [1:0]   south_kind = '0;
  logic         south_last = 1'b0;
  logic [255:0] south_data = '0;
  logic         south_ready;
  logic         req_valid;
  logic [31:0]  req_data;
  logic         clk_north;
  logic         north_valid;
  logic         north_last;
  logic [63:0]  north_data;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         ref_clk = 1'b0;
  logic         ref_rst_n;
  logic         rst_n;
  logic [49:0]  scan_out;

  ann_top dut (
    .clk_south   (clk_south),
    .south_valid (south_valid),
    .south_kind  (south_kind),
    .south_last  (south_last),
    .south_data  (south_data),
    .south_ready (south_ready),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (1'b1),
    .clk_north   (clk_north),
    .north_valid (north_valid),
    .north_last  (north_last),
    .north_data  (north_data),
    .north_ready (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_rst_n),
    .rst_n       (rst_n),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #5.0 ref_clk = ~ref_clk;

  initial begin
    #6.1;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors = 0;
  int  results = 0;
  int  requests = 0;
  bit  core_checked = 0;
  bit  apb_checked = 0;

  // Gated outputs are judged from the second edge of their reset on, and
  // every control output once the resets have ended.
  always @(negedge clk_south) begin
    if (core_checked && $isunknown({south_ready, req_valid, north_valid, north_last})) begin
      $display("BENCH FAIL at %0.3f ns: south_ready %b req_valid %b north_valid %b north_last %b",
               $realtime, south_ready, req_valid, north_valid, north_last);
      errors++;
    end
    if (north_valid === 1'b1) begin
      results++;
    end
    if (req_valid === 1'b1) begin
      requests++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checked && $isunknown({apb_ready, apb_slverr})) begin
      $display("BENCH FAIL at %0.3f ns: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
      errors++;
    end
    if (!apb_checked && presetn === 1'b0 && $isunknown(apb_ready)) begin
      $display("BENCH FAIL at %0.3f ns: apb_ready %b in reset", $realtime, apb_ready);
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_ready !== 1'b1);
    read_data = apb_rdata;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic send(logic [1:0] kind, logic last, logic [255:0] data);
    @(posedge clk_south);
    #(DRIVE_NS);
    south_valid = 1'b1;
    south_kind = kind;
    south_last = last;
    south_data = data;
    do begin
      @(negedge clk_south);
    end while (south_ready !== 1'b1);
    @(posedge clk_south);
    #(DRIVE_NS);
    south_valid = 1'b0;
  endtask

  task automatic send_header(int slice, int target, int lane, bit last);
    send(KIND_LOAD, last, {240'h0, 8'h00, 1'b0, 3'(lane), 2'(target), 2'(slice)});
  endtask

  initial begin
    logic [31:0] data;

    // Minimum resets from an unknown state
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    #2.0;
    core_checked = 1;
    #28.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    apb_checked = 1;

    data = '0;
    for (int i = 0; i < 400 && data[2:0] != 3'b111; i++) begin
      apb_access(0, ADDR_STATUS, '0, data);
    end
    apb_access(1, ADDR_STATUS, 32'h1, data);
    apb_access(1, ADDR_LUT_SHIFT, 32'h4, data);
    apb_access(1, ADDR_CTRL, 32'h1, data);

    // A query on empty tables gives ten invalid results
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        send_header(s, int'(TARGET_TABLE), l, 0);
        send(KIND_LOAD, 0, '0);
        send(KIND_LOAD, 1, '0);
      end
    end
    for (int b = 0; b < 4; b++) begin
      send(KIND_QUERY, 0, {8{32'h0102_03FF}});
    end

    // In slice 0 lane 0 every partition holds codes 0 and 1, so the query
    // draws eight candidates, whose vectors are all ones
    send_header(0, int'(TARGET_CENTROIDS), 0, 0);
    for (int w = 0; w < 64; w++) begin
      send(KIND_LOAD, w == 63, {8{32'(w)}});
    end
    send_header(0, int'(TARGET_CODEBOOK), 0, 0);
    for (int w = 0; w < 64; w++) begin
      send(KIND_LOAD, w == 63, {8{32'(w * 3)}});
    end
    send_header(0, int'(TARGET_CODES), 0, 0);
    send(KIND_LOAD, 1, {128'h0123_4567_89AB_CDEF, 128'hFEDC_BA98_7654_3210});
    send_header(0, int'(TARGET_TABLE), 0, 0);
    send(KIND_LOAD, 0, {8{32'h0002_0000}});
    send(KIND_LOAD, 1, {8{32'h0002_0000}});
    for (int b = 0; b < 4; b++) begin
      send(KIND_QUERY, 0, {8{32'h0305_07F9}});
    end
    for (int i = 0; i < 400 && requests < 8; i++) begin
      @(posedge clk_south);
    end
    for (int v = 0; v < 32; v++) begin
      send(KIND_VECTOR, 0, {32{8'h01}});
    end
    for (int i = 0; i < 400 && results < 20; i++) begin
      @(posedge clk_south);
    end

    if (requests != 8 || results != 20) begin
      $display("BENCH FAIL %0d requests and %0d result beats, expected 8 and 20", requests, results);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("four-state check found %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40000.0;
    $error("four-state check not finished in 40 us");
    $finish;
  end

endmodule
