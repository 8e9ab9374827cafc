// ===========================================================================
// ann_unit_checks.sv  Bench checks bound into RTL units
// ===========================================================================

// Each check is bound to the module of its unit, so it stands wherever the
// RTL hierarchy does. Flat netlists instantiate none of these modules, and
// the checks drop out of them without a define. The sign-off bench is held
// to the ports and reads the bench without this file, so only the
// project's own simulator runs carry these checks.

bind ann_query_buffer ann_query_slot_check u_slot_check (
  .clk           (clk),
  .reset_n       (reset_n),
  .beat_valid    (beat_valid),
  .release_valid (release_valid),
  .release_slot  (release_slot),
  .slot_valid    (slot_valid)
);

bind ann_lane ann_lane_state_check u_state_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .scan_start  (scan_start),
  .busy        (busy),
  .stage_valid (stage_valid)
);

bind ann_lane_list ann_lane_order_check u_order_check (
  .clk          (clk),
  .reset_n      (reset_n),
  .insert_valid (insert_valid),
  .pop          (pop),
  .valid        (valid),
  .score        (score)
);

bind ann_exact_scorer ann_scorer_buffer_check #(.RESULT_BUFFERS (RESULT_BUFFERS)) u_buffer_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .available      (available),
  .consume        (consume),
  .query_active   (query_active),
  .beat           (beat),
  .index          (index),
  .count_valid    (count_valid),
  .count_empty    (count_empty),
  .count_last     (count_last),
  .buffers_free   (buffers_free),
  .buffer_release (buffer_release)
);

bind ann_results ann_results_order_check #(.RESULT_BUFFERS (RESULT_BUFFERS)) u_results_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .result_write (result_write),
  .result_empty (result_empty),
  .full         (full),
  .write_select (write_select),
  .read_select  (read_select),
  .order_count  (order_count),
  .head_empty   (head_empty)
);

bind ann_clock_mux ann_clock_mux_check u_mux_check (
  .test_clk  (test_clk),
  .test_mode (test_mode),
  .clk_out   (clk_out)
);

// ---------------------------------------------------------------------------
// Query slots
// ---------------------------------------------------------------------------

module ann_query_slot_check (
  input logic       clk,
  input logic       reset_n,
  input logic       beat_valid,
  input logic       release_valid,
  input logic       release_slot,
  input logic [1:0] slot_valid
);

  localparam int SHOWN = 4;

  bit         reset_seen = 1'b0;
  logic [1:0] beat;
  logic       slot;
  logic [1:0] taken;
  logic [1:0] taken_next;
  int         failures = 0;

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (slot_valid === taken)
      else if (++failures <= SHOWN)
        $error("BENCH FAIL query slots %b valid, %b taken by queries", slot_valid, taken);
      if (reset_n === 1'b1 && beat_valid === 1'b1) begin
        assert (!taken[slot])
        else if (++failures <= SHOWN) $error("BENCH FAIL query beat into taken slot %0d", slot);
      end
      if (reset_n === 1'b1 && release_valid === 1'b1) begin
        assert (taken[release_slot])
        else if (++failures <= SHOWN) $error("BENCH FAIL release of free slot %0d", release_slot);
      end
    end

    // Model: the last beat of a query takes its slot, a release frees it
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
      beat <= 2'd0;
      slot <= 1'b0;
      taken <= 2'b00;
    end else if (reset_seen) begin
      taken_next = taken;
      if (release_valid) begin
        taken_next[release_slot] = 1'b0;
      end
      if (beat_valid) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          taken_next[slot] = 1'b1;
          slot <= !slot;
        end
      end
      taken <= taken_next;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Lane pipeline and busy
// ---------------------------------------------------------------------------

module ann_lane_state_check (
  input logic clk,
  input logic reset_n,
  input logic scan_start,
  input logic busy,
  input logic stage_valid [1:8]
);

  localparam int SHOWN = 4;

  logic       reset_edge = 1'b0;
  logic [1:0] preparing = 2'b00;
  logic [8:1] pipeline;
  int         failures = 0;

  always_comb begin
    for (int stage = 1; stage <= 8; stage++) begin
      pipeline[stage] = stage_valid[stage];
    end
  end

  always @(posedge clk) begin
    // One reset edge leaves the lane idle
    if (reset_edge) begin
      assert (pipeline === '0 && busy === 1'b0)
      else if (++failures <= SHOWN)
        $error("BENCH FAIL lane after a reset edge: pipeline valid %b, busy %b", pipeline, busy);
    end

    // Busy through the two preparation cycles after a scan start
    if (preparing != 2'b00) begin
      assert (busy === 1'b1)
      else if (++failures <= SHOWN)
        $error("BENCH FAIL lane not busy %0d cycles after its scan start", preparing[1] ? 2 : 1);
    end

    reset_edge <= reset_n === 1'b0;
    preparing <= reset_n === 1'b1 ? {preparing[0], scan_start === 1'b1} : 2'b00;
  end

endmodule

// ---------------------------------------------------------------------------
// Lane list order
// ---------------------------------------------------------------------------

module ann_lane_order_check
  import ann_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic                  insert_valid,
  input logic                  pop,
  input logic [LIST_DEPTH-1:0] valid,
  input logic [23:0]           score [LIST_DEPTH]
);

  localparam int SHOWN = 4;

  bit reset_seen = 1'b0;
  int failures = 0;

  always @(posedge clk) begin
    if (reset_seen) begin
      // Inserts come only while the lanes scan, pops only once all are idle
      assert (!(insert_valid === 1'b1 && pop === 1'b1))
      else if (++failures <= SHOWN) $error("BENCH FAIL lane list insert and pop in one cycle");

      for (int place = 1; place < LIST_DEPTH; place++) begin
        if (valid[place] === 1'b1) begin
          assert (valid[place-1] === 1'b1 && !(signed'(score[place]) > signed'(score[place-1])))
          else if (++failures <= SHOWN)
            $error("BENCH FAIL lane list out of order at place %0d: %0d valid %b above %0d",
                   place, signed'(score[place]), valid[place-1], signed'(score[place-1]));
        end
      end
    end
    reset_seen <= reset_seen || reset_n === 1'b0;
  end

endmodule

// ---------------------------------------------------------------------------
// Exact scorer and its result buffers
// ---------------------------------------------------------------------------

module ann_scorer_buffer_check
  import ann_pkg::*;
#(
  parameter int RESULT_BUFFERS = QUERY_SLOTS
) (
  input logic       clk,
  input logic       rst_n,
  input logic       available,
  input logic       consume,
  input logic       query_active,
  input logic [1:0] beat,
  input logic [5:0] index,
  input logic       count_valid,
  input logic       count_empty,
  input logic [5:0] count_last,
  input logic [$clog2(RESULT_BUFFERS+1)-1:0] buffers_free,
  input logic       buffer_release
);

  localparam int SHOWN = 4;

  localparam int FREE_BITS = $clog2(RESULT_BUFFERS + 1);

  bit                   reset_seen = 1'b0;
  bit                   free_known = 1'b0;
  logic [FREE_BITS-1:0] free_before;
  logic       empty_start;
  logic       last_beat;
  int         failures = 0;

  assign empty_start = !query_active && count_valid && count_empty;
  assign last_beat = beat == 2'd3 && count_valid && index == count_last;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      // Only the last beat of a query waits, and only for a result buffer
      if (available === 1'b1 && consume !== 1'b1 && empty_start !== 1'b1) begin
        assert (last_beat === 1'b1 && buffers_free === '0)
        else if (++failures <= SHOWN)
          $error("BENCH FAIL scorer held beat %0d of candidate %0d (last %b) with %0d result buffers free",
                 beat, index, last_beat, buffers_free);
      end

      assert (buffers_free <= FREE_BITS'(RESULT_BUFFERS))
      else if (++failures <= SHOWN)
        $error("BENCH FAIL scorer counts %0d free result buffers of %0d", buffers_free, RESULT_BUFFERS);

      // The count moves by one at most a cycle, so a larger step is a wrap
      if (free_known) begin
        assert (buffers_free == free_before || buffers_free == free_before + FREE_BITS'(1)
                || buffers_free == free_before - FREE_BITS'(1))
        else if (++failures <= SHOWN)
          $error("BENCH FAIL scorer free result buffers wrap from %0d to %0d", free_before, buffers_free);
      end
    end
    reset_seen <= reset_seen || rst_n === 1'b0;
    free_known <= reset_seen && rst_n === 1'b1;
    free_before <= buffers_free;
  end

endmodule

module ann_results_order_check
  import ann_pkg::*;
#(
  parameter int RESULT_BUFFERS = QUERY_SLOTS
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         result_write,
  input logic                         result_empty,
  input logic [RESULT_BUFFERS-1:0]    full,
  input logic [$clog2(RESULT_BUFFERS)-1:0] write_select,
  input logic [$clog2(RESULT_BUFFERS)-1:0] read_select,
  input logic [$clog2(QUERY_SLOTS):0] order_count,
  input logic                         head_empty
);

  localparam int SHOWN = 4;

  bit reset_seen = 1'b0;
  int failures = 0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      if (result_write === 1'b1 && result_empty === 1'b0) begin
        assert (full[write_select] === 1'b0)
        else if (++failures <= SHOWN) $error("BENCH FAIL list written into full result buffer %0d", write_select);
      end

      if (result_write === 1'b1) begin
        assert (order_count < QUERY_SLOTS)
        else if (++failures <= SHOWN) $error("BENCH FAIL result order queue written with %0d entries", order_count);
      end

      if (order_count != 0 && head_empty === 1'b0) begin
        assert (full[read_select] === 1'b1)
        else if (++failures <= SHOWN)
          $error("BENCH FAIL list at the head of the result order finds buffer %0d empty", read_select);
      end
    end
    reset_seen <= reset_seen || rst_n === 1'b0;
  end

endmodule

// ---------------------------------------------------------------------------
// Clock multiplexers in test mode
// ---------------------------------------------------------------------------

module ann_clock_mux_check (
  input logic test_clk,
  input logic test_mode,
  input logic clk_out
);

  localparam int  SHOWN     = 4;
  localparam real SETTLE_NS = 0.01;

  int failures = 0;

  // The output is compared a moment after each change, because two clocks
  // that switch in one time step can glitch for a delta cycle
  always @(test_clk or clk_out or test_mode) begin
    if (test_mode === 1'b1) begin
      fork
        begin
          #(SETTLE_NS);
          if (test_mode === 1'b1) begin
            assert (clk_out === test_clk)
            else if (++failures <= SHOWN)
              $error("BENCH FAIL clock mux in test mode: %m output %b, scan clock %b", clk_out, test_clk);
          end
        end
      join_none
    end
  end

endmodule
