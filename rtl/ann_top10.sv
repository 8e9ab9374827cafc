// ===========================================================================
// ann_top10.sv  Best ten exact scores of the current query
// ===========================================================================

module ann_top10
  import ann_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 score_valid,
  input  logic                                 score_last,
  input  logic                                 score_empty,
  input  logic [EXACT_BITS-1:0]                score,
  input  logic [CODE_ID_BITS-1:0]              score_code,
  input  logic [7:0]                           score_query,
  output logic                                 result_write,
  output logic                                 result_empty,
  output logic [7:0]                           result_query,
  output logic [RESULTS-1:0]                   result_valid,
  output logic [RESULTS-1:0][EXACT_BITS-1:0]   result_score,
  output logic [RESULTS-1:0][CODE_ID_BITS-1:0] result_code
);

  logic [RESULTS-1:0]                   list_valid;
  logic [RESULTS-1:0][EXACT_BITS-1:0]   list_score;
  logic [RESULTS-1:0][CODE_ID_BITS-1:0] list_code;

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic                    compare_valid;
  logic                    compare_last;
  logic                    compare_empty;
  logic [EXACT_BITS-1:0]   compare_score;
  logic [CODE_ID_BITS-1:0] compare_code;
  logic [7:0]              compare_query;
  logic [RESULTS-1:0]      keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
      compare_empty <= 1'b0;
    end else begin
      compare_valid <= score_valid;
      compare_last <= score_valid && score_last;
      compare_empty <= score_empty;
    end
  end

  // An entry stays ahead of the new score when it is at least as large,
  // so the earlier request wins a tie
  always_ff @(posedge clk) begin
    compare_score <= score;
    compare_code <= score_code;
    compare_query <= score_query;
    for (int rank = 0; rank < RESULTS; rank++) begin
      keep[rank] <= list_valid[rank] && $signed(list_score[rank]) >= $signed(score);
    end
  end

  // ==========================================================================
  // Insert
  // ==========================================================================

  logic [RESULTS-1:0]                   next_valid;
  logic [RESULTS-1:0][EXACT_BITS-1:0]   next_score;
  logic [RESULTS-1:0][CODE_ID_BITS-1:0] next_code;

  always_comb begin
    next_valid[0] = keep[0] ? list_valid[0] : 1'b1;
    next_score[0] = keep[0] ? list_score[0] : compare_score;
    next_code[0] = keep[0] ? list_code[0] : compare_code;
    for (int rank = 1; rank < RESULTS; rank++) begin
      if (keep[rank]) begin
        next_valid[rank] = list_valid[rank];
        next_score[rank] = list_score[rank];
        next_code[rank] = list_code[rank];
      end else if (keep[rank-1]) begin
        next_valid[rank] = 1'b1;
        next_score[rank] = compare_score;
        next_code[rank] = compare_code;
      end else begin
        next_valid[rank] = list_valid[rank-1];
        next_score[rank] = list_score[rank-1];
        next_code[rank] = list_code[rank-1];
      end
    end
  end

  // The list is cleared when its query is written out
  always_ff @(posedge clk) begin
    if (!rst_n || compare_last || compare_empty) begin
      list_valid <= '0;
      list_score <= '0;
      list_code <= '0;
    end else if (compare_valid) begin
      list_valid <= next_valid;
      list_score <= next_score;
      list_code <= next_code;
    end
  end

  assign result_write = compare_last || compare_empty;
  assign result_empty = compare_empty;
  assign result_query = compare_query;
  assign result_valid = compare_empty ? '0 : next_valid;
  assign result_score = compare_empty ? '0 : next_score;
  assign result_code = compare_empty ? '0 : next_code;

endmodule
