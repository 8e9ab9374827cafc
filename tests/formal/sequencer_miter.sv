// ===========================================================================
// sequencer_miter.sv  Sequencer against an edited copy, from reset
// ===========================================================================

module sequencer_miter
  import ann_pkg::*;
(
  input logic                   clk,
  input logic                   reset_n,
  input logic [1:0]             slot_valid,
  input logic                   result_full,
  input logic                   lists_free,
  input logic [LANES-1:0][11:0] lane_total,
  input logic                   write_centroids,
  input logic                   write_codebook,
  input logic [5:0]             write_word
);

  // Outputs of both copies, in port order
  localparam int WIDTH = 1 + 1 + 7 + 1 + 1 + 1 + 6 + 1 + 1 + 6 + 1;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] edited;

  ann_slice_sequencer u_original (
    .clk              (clk),
    .reset_n          (reset_n),
    .slot_valid       (slot_valid),
    .result_full      (result_full),
    .lists_free       (lists_free),
    .lane_total       (lane_total),
    .write_centroids  (write_centroids),
    .write_codebook   (write_codebook),
    .write_word       (write_word),
    .issue_valid      (original[0]),
    .issue_build      (original[1]),
    .issue_step       (original[8:2]),
    .issue_slot       (original[9]),
    .centroid_enable  (original[10]),
    .centroid_write   (original[11]),
    .centroid_address (original[17:12]),
    .codebook_enable  (original[18]),
    .codebook_write   (original[19]),
    .codebook_address (original[25:20]),
    .scan_start       (original[26])
  );

  ann_slice_sequencer_edited u_edited (
    .clk              (clk),
    .reset_n          (reset_n),
    .slot_valid       (slot_valid),
    .result_full      (result_full),
    .lists_free       (lists_free),
    .lane_total       (lane_total),
    .write_centroids  (write_centroids),
    .write_codebook   (write_codebook),
    .write_word       (write_word),
    .issue_valid      (edited[0]),
    .issue_build      (edited[1]),
    .issue_step       (edited[8:2]),
    .issue_slot       (edited[9]),
    .centroid_enable  (edited[10]),
    .centroid_write   (edited[11]),
    .centroid_address (edited[17:12]),
    .codebook_enable  (edited[18]),
    .codebook_write   (edited[19]),
    .codebook_address (edited[25:20]),
    .scan_start       (edited[26])
  );

  // Reset history
  logic first = 1'b1;
  logic reset_q = 1'b1;
  logic reset_qq = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_q <= reset_n;
    reset_qq <= reset_q;
  end

  // Registers of both copies. The edited copy may differ in issue_build
  // after the first edge of a reset, and nowhere else.
  `define SAME(name) (u_original.name == u_edited.name)

  logic same_state;
  logic same_build;
  logic first_edge;

  assign same_state = `SAME(lut_claimed) && `SAME(lut_counting) && `SAME(lut_hold)
                      && `SAME(lut_hold_zero) && `SAME(pair_longest[0]) && `SAME(pair_longest[1])
                      && `SAME(pair_longest[2]) && `SAME(longest) && `SAME(issue_valid)
                      && `SAME(build_waiting) && `SAME(next_slot) && `SAME(issue_step)
                      && `SAME(issue_slot) && `SAME(centroid_enable) && `SAME(centroid_write)
                      && `SAME(centroid_address) && `SAME(codebook_enable) && `SAME(codebook_write)
                      && `SAME(codebook_address) && `SAME(build_end) && `SAME(scan_waiting)
                      && `SAME(scan_start) && `SAME(start_delay) && `SAME(total_ready)
                      && `SAME(pair_ready) && `SAME(longest_ready);
  assign same_build = `SAME(issue_build);
  assign first_edge = !first && !reset_q && reset_qq;

  // Both copies start in one state, of any value, and every reset lasts at
  // least two edges, as the core's reset synchronizer releases it
  always_comb begin
    if (first) begin
      assume (same_state && same_build);
    end
    if (first_edge) begin
      assume (!reset_n);
    end
    assert (same_state);
    if (!first_edge) begin
      assert (same_build);
    end
    if (reset_n) begin
      assert (original == edited);
    end
  end

  // The edit takes effect, and the tree issues again after a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (first_edge && !same_build);
    cover (reset_seen && reset_n && u_edited.issue_valid && u_edited.issue_build);
  end

  `undef SAME

endmodule
