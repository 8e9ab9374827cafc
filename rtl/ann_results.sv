// ===========================================================================
// ann_results.sv  Four result buffers, result order and the north port
// ===========================================================================

module ann_results
  import ann_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 result_write,
  input  logic                                 result_empty,
  input  logic [7:0]                           result_query,
  input  logic [RESULTS-1:0]                   result_valid,
  input  logic [RESULTS-1:0][EXACT_BITS-1:0]   result_score,
  input  logic [RESULTS-1:0][CODE_ID_BITS-1:0] result_code,
  input  logic                                 north_ready,
  output logic                                 north_valid,
  output logic                                 north_last,
  output logic [63:0]                          north_data,
  output logic                                 buffer_release,
  output logic                                 query_done
);

  // ==========================================================================
  // Results in query order
  // ==========================================================================

  // Every result takes an entry of the order queue until its last beat has
  // left. A list also takes one of the RESULT_BUFFERS result buffers, one
  // for each query slot; a query with no candidate takes none, since its 10
  // beats are all invalid. The scorer reserves a buffer for each list, and
  // at most QUERY_SLOTS queries are outstanding, so neither a buffer nor the
  // queue is written while full, and a query's list always finds a free
  // buffer while the lists of the other outstanding queries wait for north.
  localparam int RESULT_BUFFERS = QUERY_SLOTS;
  localparam int ORDER_BITS = $clog2(QUERY_SLOTS);
  localparam int BUFFER_BITS = $clog2(RESULT_BUFFERS);

  logic [RESULT_BUFFERS-1:0]            full;
  logic [RESULTS-1:0]                   valid [RESULT_BUFFERS];
  logic [RESULTS-1:0][EXACT_BITS-1:0]   score [RESULT_BUFFERS];
  logic [RESULTS-1:0][CODE_ID_BITS-1:0] code [RESULT_BUFFERS];
  logic [BUFFER_BITS-1:0]               write_select;
  logic [BUFFER_BITS-1:0]               read_select;
  logic [QUERY_SLOTS-1:0]               order_empty;
  logic [7:0]                           order_query [QUERY_SLOTS];
  logic [ORDER_BITS-1:0]                order_write;
  logic [ORDER_BITS-1:0]                order_read;
  logic [ORDER_BITS:0]                  order_count;
  logic                                 head_valid;
  logic                                 head_empty;
  logic [3:0]                           rank;
  logic                                 push;
  logic                                 room;
  logic                                 rank_last;

  always_ff @(posedge clk) begin
    if (result_write && !result_empty) begin
      valid[write_select] <= result_valid;
      score[write_select] <= result_score;
      code[write_select] <= result_code;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      order_empty[order_write] <= result_empty;
      order_query[order_write] <= result_query;
    end
  end

  // The head's list is in the buffer at read_select, since lists are
  // written and read in the same order
  assign head_valid = order_count != '0;
  assign head_empty = order_empty[order_read];
  assign push = head_valid && room;
  assign rank_last = rank == 4'(RESULTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_select <= '0;
      read_select <= '0;
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      rank <= '0;
      buffer_release <= 1'b0;
    end else begin
      if (result_write && !result_empty) begin
        full[write_select] <= 1'b1;
        write_select <= write_select + BUFFER_BITS'(1);
      end
      if (push && rank_last && !head_empty) begin
        full[read_select] <= 1'b0;
        read_select <= read_select + BUFFER_BITS'(1);
      end
      if (result_write) begin
        order_write <= order_write + ORDER_BITS'(1);
      end
      if (push && rank_last) begin
        order_read <= order_read + ORDER_BITS'(1);
        rank <= '0;
      end else if (push) begin
        rank <= rank + 4'd1;
      end
      order_count <= order_count + (ORDER_BITS+1)'(result_write) - (ORDER_BITS+1)'(push && rank_last);
      buffer_release <= push && rank_last && !head_empty;
    end
  end

  // ==========================================================================
  // North port
  // ==========================================================================

  logic        entry_valid;
  logic [64:0] beat;
  logic        port_last;

  assign entry_valid = !head_empty && valid[read_select][rank];

  assign beat = {rank_last,
                 entry_valid,
                 3'd0,
                 rank,
                 order_query[order_read],
                 2'd0,
                 entry_valid ? code[read_select][rank] : {CODE_ID_BITS{1'b0}},
                 entry_valid ? score[read_select][rank] : {EXACT_BITS{1'b0}}};

  ann_port_out #(
    .WIDTH (65)
  ) u_north_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (beat),
    .room       (room),
    .port_ready (north_ready),
    .port_valid (north_valid),
    .port_data  ({port_last, north_data})
  );

  assign north_last = port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_done <= 1'b0;
    end else begin
      query_done <= north_valid && north_ready && port_last;
    end
  end

endmodule
