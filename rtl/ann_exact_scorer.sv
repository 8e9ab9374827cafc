// ===========================================================================
// ann_exact_scorer.sv  Candidate FIFO and 32-MAC exact scoring
// ===========================================================================

module ann_exact_scorer
  import ann_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    beat_valid,
  input  logic [255:0]            beat_data,
  output logic [1:0]              store_slot,
  output logic [1:0]              store_beat,
  input  logic [255:0]            store_data,
  output logic                    identity_pop,
  input  logic [CODE_ID_BITS-1:0] identity_head,
  output logic                    count_pop,
  input  logic                    count_valid,
  input  logic                    count_empty,
  input  logic [5:0]              count_last,
  input  logic                    buffer_release,
  output logic                    vector_credit,
  output logic                    done_valid,
  output logic                    done_last,
  output logic                    done_empty,
  output logic [EXACT_BITS-1:0]   done_score,
  output logic [CODE_ID_BITS-1:0] done_code,
  output logic [7:0]              done_query
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  // ==========================================================================
  // Candidate FIFO
  // ==========================================================================

  logic [255:0]            fifo [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] fifo_write;
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS:0]   fifo_fill;
  logic                    fifo_empty;
  logic                    fifo_push;
  logic                    fifo_pop;
  logic                    available;
  logic                    consume;
  logic [255:0]            next_beat;

  assign fifo_empty = fifo_fill == '0;
  assign available = beat_valid || !fifo_empty;

  // An empty FIFO passes the arriving beat straight to the multipliers
  assign fifo_push = beat_valid && !(consume && fifo_empty);
  assign fifo_pop = consume && !fifo_empty;
  assign next_beat = fifo_empty ? beat_data : fifo[fifo_read];

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_fifo
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = (fifo_push && fifo_write == POINTER_BITS'(index)) || !rst_n;

    ann_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
    end

    assign fifo[index] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_fill <= '0;
    end else begin
      fifo_write <= fifo_write + POINTER_BITS'(fifo_push);
      fifo_read <= fifo_read + POINTER_BITS'(fifo_pop);
      fifo_fill <= fifo_fill + (POINTER_BITS+1)'(fifo_push) - (POINTER_BITS+1)'(fifo_pop);
    end
  end

  // ==========================================================================
  // Query sequence
  // ==========================================================================

  // A query with candidates reserves a result buffer with its last beat, so
  // that its list can always be written out. Only that beat waits for a
  // free buffer; the beats before it are taken at once. A query with no
  // candidate takes no buffer, since its result holds no list. The results
  // unit has a buffer for each query slot, so the beat waits only while the
  // lists of RESULT_BUFFERS earlier queries fill every buffer.
  localparam int RESULT_BUFFERS = QUERY_SLOTS;
  localparam int FREE_BITS = $clog2(RESULT_BUFFERS + 1);

  logic       query_active;
  logic [1:0] beat;
  logic [5:0] index;
  logic [7:0] query_number;
  logic [FREE_BITS-1:0] buffers_free;
  logic       buffer_ok;
  logic       empty_next;
  logic       empty_start;
  logic       last_beat;
  logic       candidate_end;
  logic       query_end;

  assign buffer_ok = buffers_free != '0;
  assign empty_next = count_valid && count_empty;
  assign empty_start = !query_active && empty_next;

  // The count of a query arrives before its last vector can, so a missing
  // count means that more candidates follow
  assign last_beat = beat == 2'd3 && count_valid && index == count_last;
  assign consume = available && (query_active || !empty_next) && (!last_beat || buffer_ok);
  assign candidate_end = consume && beat == 2'd3;
  assign query_end = consume && last_beat;

  assign identity_pop = candidate_end;
  assign count_pop = query_end || empty_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_active <= 1'b0;
      beat <= '0;
      index <= '0;
      query_number <= '0;
      buffers_free <= FREE_BITS'(RESULT_BUFFERS);
    end else begin
      if (consume) begin
        beat <= beat + 2'd1;
      end
      if (query_end) begin
        query_active <= 1'b0;
        index <= '0;
      end else if (consume) begin
        query_active <= 1'b1;
        if (candidate_end) begin
          index <= index + 6'd1;
        end
      end
      if (query_end || empty_start) begin
        query_number <= query_number + 8'd1;
      end
      buffers_free <= buffers_free - FREE_BITS'(query_end) + FREE_BITS'(buffer_release);
    end
  end

  assign store_slot = query_number[1:0];
  assign store_beat = beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_credit <= 1'b0;
    end else begin
      vector_credit <= consume;
    end
  end

  // ==========================================================================
  // Multiply and add
  // ==========================================================================

  logic                    stage_valid [4];
  logic [1:0]              stage_beat [4];
  logic                    stage_last [4];
  logic                    stage_empty [4];
  logic [CODE_ID_BITS-1:0] stage_code [4];
  logic [7:0]              stage_query [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_empty[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= consume;
      stage_empty[0] <= empty_start;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_empty[stage] <= stage_empty[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_beat[0] <= beat;
    stage_last[0] <= query_end;
    stage_code[0] <= identity_head;
    stage_query[0] <= query_number;
    for (int stage = 1; stage < 4; stage++) begin
      stage_beat[stage] <= stage_beat[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_code[stage] <= stage_code[stage-1];
      stage_query[stage] <= stage_query[stage-1];
    end
  end

  // Operands
  logic         operand_clk;
  logic [255:0] vector_operand;
  logic [255:0] query_operand;

  ann_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (consume || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    vector_operand <= next_beat;
    query_operand <= store_data;
  end

  // Products, each as two partial products of the low and high query nibble
  logic               product_clk;
  logic signed [12:0] low_product [32];
  logic signed [12:0] high_product [32];

  ann_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      low_product[lane] <= $signed(vector_operand[8*lane +: 8]) * $signed({1'b0, query_operand[8*lane +: 4]});
      high_product[lane] <= $signed(vector_operand[8*lane +: 8]) * $signed(query_operand[8*lane+4 +: 4]);
    end
  end

  // Sums of four products, eight partial products
  logic               partial_clk;
  logic signed [17:0] partial [8];
  logic signed [17:0] partial_next [8];

  ann_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_valid[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      partial_next[group] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        partial_next[group] = partial_next[group] + 18'(low_product[4*group + lane]) +
                              (18'(high_product[4*group + lane]) <<< 4);
      end
    end
  end

  always_ff @(posedge partial_clk) begin
    for (int group = 0; group < 8; group++) begin
      partial[group] <= partial_next[group];
    end
  end

  // Accumulation over the four beats of a candidate
  logic                         sum_clk;
  logic signed [EXACT_BITS-1:0] sum;
  logic signed [EXACT_BITS-1:0] beat_sum;

  ann_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_comb begin
    beat_sum = '0;
    for (int group = 0; group < 8; group++) begin
      beat_sum = beat_sum + EXACT_BITS'(partial[group]);
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= (stage_beat[2] == 2'd0) ? beat_sum : sum + beat_sum;
  end

  // ==========================================================================
  // Scores
  // ==========================================================================

  assign done_valid = stage_valid[3] && stage_beat[3] == 2'd3;
  assign done_last = stage_last[3];
  assign done_empty = stage_empty[3];
  assign done_score = sum;
  assign done_code = stage_code[3];
  assign done_query = stage_query[3];

endmodule
