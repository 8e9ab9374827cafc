// ===========================================================================
// ann_latency_tb.sv  South beat to slice input register latency
// ===========================================================================

`timescale 1ns / 1ps

module ann_latency_tb;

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
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Values are taken at the falling edge, and cycle counts rising edges
  int           cycle = 0;
  int           errors = 0;
  int           max_cycles;
  logic [255:0] pattern [4];
  int           accept_cycle [4];
  int           seen_cycle [SLICES][4];

  // Slice input registers, by hierarchical name
  logic         slice_valid [SLICES];
  logic [1:0]   slice_kind [SLICES];
  logic [255:0] slice_data [SLICES];

  assign slice_valid[0] = dut.u_slice0.beat_valid;
  assign slice_valid[1] = dut.u_slice1.beat_valid;
  assign slice_valid[2] = dut.u_slice2.beat_valid;
  assign slice_valid[3] = dut.u_slice3.beat_valid;
  assign slice_kind[0] = dut.u_slice0.beat_kind;
  assign slice_kind[1] = dut.u_slice1.beat_kind;
  assign slice_kind[2] = dut.u_slice2.beat_kind;
  assign slice_kind[3] = dut.u_slice3.beat_kind;
  assign slice_data[0] = dut.u_slice0.beat_data;
  assign slice_data[1] = dut.u_slice1.beat_data;
  assign slice_data[2] = dut.u_slice2.beat_data;
  assign slice_data[3] = dut.u_slice3.beat_data;

  always @(posedge clk_south) begin
    cycle++;
  end

  always @(negedge clk_south) begin
    for (int b = 0; b < 4; b++) begin
      if (south_valid === 1'b1 && south_ready === 1'b1 && south_data === pattern[b]) begin
        accept_cycle[b] = cycle + 1;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (seen_cycle[s][b] < 0 && slice_valid[s] === 1'b1 && slice_kind[s] === SLICE_QUERY &&
            slice_data[s] === pattern[b]) begin
          seen_cycle[s][b] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // APB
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

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 6;
    end
    for (int b = 0; b < 4; b++) begin
      pattern[b] = {8{32'hC0DE_0000 | b}};
      accept_cycle[b] = -1;
      for (int s = 0; s < SLICES; s++) begin
        seen_cycle[s][b] = -1;
      end
    end

    // Bring-up
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    data = '0;
    for (int i = 0; i < 400 && data[2:0] != 3'b111; i++) begin
      apb_access(0, ADDR_STATUS, '0, data);
    end
    apb_access(1, ADDR_STATUS, 32'h1, data);
    apb_access(1, ADDR_CTRL, 32'h1, data);

    // One query, beats back to back
    @(posedge clk_south);
    for (int b = 0; b < 4; b++) begin
      #(DRIVE_NS);
      south_valid = 1'b1;
      south_kind = KIND_QUERY;
      south_data = pattern[b];
      do begin
        @(posedge clk_south);
      end while (accept_cycle[b] < 0);
    end
    #(DRIVE_NS);
    south_valid = 1'b0;
    repeat (4 * max_cycles + 20) @(posedge clk_south);

    // Verdict
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (seen_cycle[s][b] < 0) begin
          $display("BENCH FAIL query beat %0d never reached the input register of slice %0d", b, s);
          errors++;
        end else begin
          $display("query beat %0d reaches slice %0d in %0d cycles", b, s, seen_cycle[s][b] - accept_cycle[b]);
          if (seen_cycle[s][b] - accept_cycle[b] > max_cycles) begin
            $display("BENCH FAIL query beat %0d reaches slice %0d in %0d cycles, more than %0d",
                     b, s, seen_cycle[s][b] - accept_cycle[b], max_cycles);
            errors++;
          end
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("latency check found %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000.0;
    $error("latency check not finished in 20 us");
    $finish;
  end

endmodule
