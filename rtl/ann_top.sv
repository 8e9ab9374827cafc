// ===========================================================================
// ann_top.sv  Spine, PLL and four slices of schongau-ann
// ===========================================================================

module ann_top
  import ann_pkg::*;
(
  output logic         clk_south,
  input  logic         south_valid,
  input  logic [1:0]   south_kind,
  input  logic         south_last,
  input  logic [255:0] south_data,
  output logic         south_ready,
  output logic         req_valid,
  output logic [31:0]  req_data,
  input  logic         req_ready,
  output logic         clk_north,
  output logic         north_valid,
  output logic         north_last,
  output logic [63:0]  north_data,
  input  logic         north_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [49:0]  scan_in,
  output logic [49:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic        core_clk;
  logic        apb_clk;
  logic        ref_domain_clk;
  logic        pll_clk;
  logic        pll_lock;
  logic [11:0] pll_cfg;

  ann_clock_mux u_ref_clk_mux (
    .functional_clk (ref_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ref_domain_clk)
  );

  ann_pll u_pll (
    .ref_clk (ref_domain_clk),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  ann_clock_mux u_core_clk_mux (
    .functional_clk (pll_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  ann_clock_mux u_pclk_mux (
    .functional_clk (pclk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  // Forwarded core clock, one buffer per edge
  BUFx4_ASAP7_75t_L u_clk_south_buf (
    .A (core_clk),
    .Y (clk_south)
  );

  BUFx4_ASAP7_75t_L u_clk_north_buf (
    .A (core_clk),
    .Y (clk_north)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic south_port_rst_n;
  logic north_port_rst_n;
  logic apb_rst_n;
  logic ref_domain_rst_n;
  logic core_event_n;
  logic core_running;
  logic lock_status;
  logic ref_running;

  ann_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .apb_clk          (apb_clk),
    .ref_clk          (ref_domain_clk),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .ref_rst_n        (ref_rst_n),
    .pll_lock         (pll_lock),
    .core_rst_n       (core_rst_n),
    .south_port_rst_n (south_port_rst_n),
    .north_port_rst_n (north_port_rst_n),
    .apb_rst_n        (apb_rst_n),
    .ref_domain_rst_n (ref_domain_rst_n),
    .core_event_n     (core_event_n),
    .core_running     (core_running),
    .lock_status      (lock_status),
    .ref_running      (ref_running)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                  apb_ready_raw;
  logic                  ctrl_enable;
  logic                  core_enable;
  logic                  pll_cfg_write;
  logic [11:0]           pll_cfg_wdata;
  logic [11:0]           pll_cfg_value;
  logic                  core_req;
  logic                  core_addr_count;
  logic                  core_write;
  logic [SHIFT_BITS-1:0] core_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;
  logic                  query_done;
  logic [SHIFT_BITS-1:0] lut_shift;

  ann_apb_regs u_apb_regs (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .core_event_n    (core_event_n),
    .core_running    (core_running),
    .lock_status     (lock_status),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready_raw),
    .apb_slverr      (apb_slverr),
    .ctrl_enable     (ctrl_enable),
    .pll_cfg_write   (pll_cfg_write),
    .pll_cfg_wdata   (pll_cfg_wdata),
    .pll_cfg_value   (pll_cfg_value),
    .core_req        (core_req),
    .core_addr_count (core_addr_count),
    .core_write      (core_write),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  ann_pll_ctrl u_pll_ctrl (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .cfg_write   (pll_cfg_write),
    .cfg_wdata   (pll_cfg_wdata),
    .cfg_value   (pll_cfg_value),
    .ref_running (ref_running),
    .ref_clk     (ref_domain_clk),
    .ref_rst_n   (ref_domain_rst_n),
    .pll_cfg     (pll_cfg)
  );

  ann_level_sync u_enable_sync (
    .clk      (core_clk),
    .async_in (ctrl_enable),
    .sync_out (core_enable)
  );

  ann_core_regs u_core_regs (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (core_req),
    .addr_count (core_addr_count),
    .write      (core_write),
    .wdata      (core_wdata),
    .ack        (core_ack),
    .rdata      (core_rdata),
    .query_done (query_done),
    .lut_shift  (lut_shift)
  );

  // ==========================================================================
  // Ingress and broadcast
  // ==========================================================================

  localparam int VECTOR_FIFO_DEPTH = 8;

  logic              south_ready_raw;
  logic [SLICES-1:0] query_credit;
  logic [SLICES-1:0] scan_done;
  logic              vector_credit;
  logic              bus_valid;
  logic [1:0]        bus_type;
  logic              bus_last;
  logic [1:0]        bus_beat;
  logic [1:0]        bus_slot;
  logic [SLICES-1:0] bus_slices;
  logic [255:0]      bus_data;

  ann_ingress #(
    .VECTOR_CREDITS (VECTOR_FIFO_DEPTH)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .enable        (core_enable),
    .south_valid   (south_valid),
    .south_kind    (south_kind),
    .south_last    (south_last),
    .south_data    (south_data),
    .south_ready   (south_ready_raw),
    .query_credit  (query_credit),
    .scan_done     (scan_done),
    .vector_credit (vector_credit),
    .query_done    (query_done),
    .bus_valid     (bus_valid),
    .bus_type      (bus_type),
    .bus_last      (bus_last),
    .bus_beat      (bus_beat),
    .bus_slot      (bus_slot),
    .bus_slices    (bus_slices),
    .bus_data      (bus_data)
  );

  logic                  set_free;
  logic [1:0]            lower_in_valid;
  logic [1:0]            lower_in_kind;
  logic                  lower_in_last;
  logic [255:0]          lower_in_data;
  logic                  lower_set_free;
  logic [SHIFT_BITS-1:0] lower_lut_shift;
  logic                  lower_rst_n;
  logic [1:0]            upper_in_valid;
  logic [1:0]            upper_in_kind;
  logic                  upper_in_last;
  logic [255:0]          upper_in_data;
  logic                  upper_set_free;
  logic [SHIFT_BITS-1:0] upper_lut_shift;
  logic                  upper_rst_n;
  logic                  spine_valid;
  logic [1:0]            spine_type;
  logic [1:0]            spine_beat;
  logic [1:0]            spine_slot;
  logic [255:0]          spine_data;

  ann_broadcast u_broadcast (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bus_valid       (bus_valid),
    .bus_type        (bus_type),
    .bus_last        (bus_last),
    .bus_beat        (bus_beat),
    .bus_slot        (bus_slot),
    .bus_slices      (bus_slices),
    .bus_data        (bus_data),
    .set_free        (set_free),
    .lut_shift       (lut_shift),
    .lower_in_valid  (lower_in_valid),
    .lower_in_kind   (lower_in_kind),
    .lower_in_last   (lower_in_last),
    .lower_in_data   (lower_in_data),
    .lower_set_free  (lower_set_free),
    .lower_lut_shift (lower_lut_shift),
    .lower_rst_n     (lower_rst_n),
    .upper_in_valid  (upper_in_valid),
    .upper_in_kind   (upper_in_kind),
    .upper_in_last   (upper_in_last),
    .upper_in_data   (upper_in_data),
    .upper_set_free  (upper_set_free),
    .upper_lut_shift (upper_lut_shift),
    .upper_rst_n     (upper_rst_n),
    .north_valid     (spine_valid),
    .north_type      (spine_type),
    .north_beat      (spine_beat),
    .north_slot      (spine_slot),
    .north_data      (spine_data)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]                     slice_query_credit;
  logic [SLICES-1:0]                     slice_scan_done;
  logic [SLICES-1:0]                     slice_cand_valid;
  logic [SLICES-1:0]                     slice_cand_last;
  logic [SLICES-1:0]                     slice_cand_hit;
  logic [SLICES-1:0][SCORE_BITS-1:0]     slice_cand_score;
  logic [SLICES-1:0][LANE_BITS-1:0]      slice_cand_lane;
  logic [SLICES-1:0][CODE_ADDR_BITS-1:0] slice_cand_addr;

  ann_slice u_slice0 (
    .clk          (core_clk),
    .rst_n        (lower_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:0]),
    .scan_out     (scan_out[9:0]),
    .lut_shift    (lower_lut_shift),
    .in_valid     (lower_in_valid[0]),
    .in_kind      (lower_in_kind),
    .in_last      (lower_in_last),
    .in_data      (lower_in_data),
    .query_credit (slice_query_credit[0]),
    .scan_done    (slice_scan_done[0]),
    .cand_valid   (slice_cand_valid[0]),
    .cand_last    (slice_cand_last[0]),
    .cand_hit     (slice_cand_hit[0]),
    .cand_score   (slice_cand_score[0]),
    .cand_lane    (slice_cand_lane[0]),
    .cand_addr    (slice_cand_addr[0]),
    .set_free     (lower_set_free)
  );

  ann_slice u_slice1 (
    .clk          (core_clk),
    .rst_n        (lower_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:10]),
    .scan_out     (scan_out[19:10]),
    .lut_shift    (lower_lut_shift),
    .in_valid     (lower_in_valid[1]),
    .in_kind      (lower_in_kind),
    .in_last      (lower_in_last),
    .in_data      (lower_in_data),
    .query_credit (slice_query_credit[1]),
    .scan_done    (slice_scan_done[1]),
    .cand_valid   (slice_cand_valid[1]),
    .cand_last    (slice_cand_last[1]),
    .cand_hit     (slice_cand_hit[1]),
    .cand_score   (slice_cand_score[1]),
    .cand_lane    (slice_cand_lane[1]),
    .cand_addr    (slice_cand_addr[1]),
    .set_free     (lower_set_free)
  );

  ann_slice u_slice2 (
    .clk          (core_clk),
    .rst_n        (upper_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:20]),
    .scan_out     (scan_out[29:20]),
    .lut_shift    (upper_lut_shift),
    .in_valid     (upper_in_valid[0]),
    .in_kind      (upper_in_kind),
    .in_last      (upper_in_last),
    .in_data      (upper_in_data),
    .query_credit (slice_query_credit[2]),
    .scan_done    (slice_scan_done[2]),
    .cand_valid   (slice_cand_valid[2]),
    .cand_last    (slice_cand_last[2]),
    .cand_hit     (slice_cand_hit[2]),
    .cand_score   (slice_cand_score[2]),
    .cand_lane    (slice_cand_lane[2]),
    .cand_addr    (slice_cand_addr[2]),
    .set_free     (upper_set_free)
  );

  ann_slice u_slice3 (
    .clk          (core_clk),
    .rst_n        (upper_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:30]),
    .scan_out     (scan_out[39:30]),
    .lut_shift    (upper_lut_shift),
    .in_valid     (upper_in_valid[1]),
    .in_kind      (upper_in_kind),
    .in_last      (upper_in_last),
    .in_data      (upper_in_data),
    .query_credit (slice_query_credit[3]),
    .scan_done    (slice_scan_done[3]),
    .cand_valid   (slice_cand_valid[3]),
    .cand_last    (slice_cand_last[3]),
    .cand_hit     (slice_cand_hit[3]),
    .cand_score   (slice_cand_score[3]),
    .cand_lane    (slice_cand_lane[3]),
    .cand_addr    (slice_cand_addr[3]),
    .set_free     (upper_set_free)
  );

  // Spine chains are stitched after placement
  assign scan_out[49:40] = '0;

  // ==========================================================================
  // Return, merge and requests
  // ==========================================================================

  logic [SLICES-1:0]                     cand_valid;
  logic [SLICES-1:0]                     cand_last;
  logic [SLICES-1:0]                     cand_hit;
  logic [SLICES-1:0][SCORE_BITS-1:0]     cand_score;
  logic [SLICES-1:0][LANE_BITS-1:0]      cand_lane;
  logic [SLICES-1:0][CODE_ADDR_BITS-1:0] cand_addr;
  logic                                  scorer_vector_credit;
  logic                                  results_query_done;

  ann_return u_return (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .slice_query_credit   (slice_query_credit),
    .slice_scan_done      (slice_scan_done),
    .slice_cand_valid     (slice_cand_valid),
    .slice_cand_last      (slice_cand_last),
    .slice_cand_hit       (slice_cand_hit),
    .slice_cand_score     (slice_cand_score),
    .slice_cand_lane      (slice_cand_lane),
    .slice_cand_addr      (slice_cand_addr),
    .scorer_vector_credit (scorer_vector_credit),
    .results_query_done   (results_query_done),
    .query_credit         (query_credit),
    .scan_done            (scan_done),
    .cand_valid           (cand_valid),
    .cand_last            (cand_last),
    .cand_hit             (cand_hit),
    .cand_score           (cand_score),
    .cand_lane            (cand_lane),
    .cand_addr            (cand_addr),
    .vector_credit        (vector_credit),
    .query_done           (query_done)
  );

  logic                    request_push;
  logic [31:0]             request_data;
  logic                    request_room;
  logic                    request_valid;
  logic                    identity_push;
  logic [CODE_ID_BITS-1:0] identity_code;
  logic                    count_push;
  logic [5:0]              count_value;

  ann_cand_merge u_cand_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cand_valid    (cand_valid),
    .cand_last     (cand_last),
    .cand_hit      (cand_hit),
    .cand_score    (cand_score),
    .cand_lane     (cand_lane),
    .cand_addr     (cand_addr),
    .request_push  (request_push),
    .request_data  (request_data),
    .request_room  (request_room),
    .identity_push (identity_push),
    .identity_code (identity_code),
    .count_push    (count_push),
    .count_value   (count_value),
    .set_free      (set_free)
  );

  ann_port_out #(
    .WIDTH (32)
  ) u_request_out (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (request_push),
    .push_data  (request_data),
    .room       (request_room),
    .port_ready (req_ready),
    .port_valid (request_valid),
    .port_data  (req_data)
  );

  // ==========================================================================
  // Exact scoring
  // ==========================================================================

  logic                    north_identity_push;
  logic [CODE_ID_BITS-1:0] north_identity_code;
  logic                    north_count_push;
  logic [5:0]              north_count_value;

  ann_pipe #(
    .WIDTH (CODE_ID_BITS + 8),
    .DEPTH (2)
  ) u_identity_pipe (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .in    ({identity_push, identity_code, count_push, count_value}),
    .out   ({north_identity_push, north_identity_code, north_count_push, north_count_value})
  );

  logic                    identity_pop;
  logic [CODE_ID_BITS-1:0] identity_head;
  logic                    count_pop;
  logic                    count_valid;
  logic                    count_empty;
  logic [5:0]              count_last;

  ann_cand_queue u_cand_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .identity_push (north_identity_push),
    .identity_code (north_identity_code),
    .count_push    (north_count_push),
    .count_value   (north_count_value),
    .identity_pop  (identity_pop),
    .identity_head (identity_head),
    .count_pop     (count_pop),
    .count_valid   (count_valid),
    .count_empty   (count_empty),
    .count_last    (count_last)
  );

  logic [1:0]   store_slot;
  logic [1:0]   store_beat;
  logic [255:0] store_data;

  ann_query_store u_query_store (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (spine_valid && spine_type == SLICE_QUERY),
    .write_slot (spine_slot),
    .write_beat (spine_beat),
    .write_data (spine_data),
    .read_slot  (store_slot),
    .read_beat  (store_beat),
    .read_data  (store_data)
  );

  logic                    buffer_release;
  logic                    done_valid;
  logic                    done_last;
  logic                    done_empty;
  logic [EXACT_BITS-1:0]   done_score;
  logic [CODE_ID_BITS-1:0] done_code;
  logic [7:0]              done_query;

  // Candidate beats use the one bus type that no slice takes
  localparam logic [1:0] BUS_VECTOR = 2'd3;

  ann_exact_scorer #(
    .FIFO_DEPTH (VECTOR_FIFO_DEPTH)
  ) u_exact_scorer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (spine_valid && spine_type == BUS_VECTOR),
    .beat_data      (spine_data),
    .store_slot     (store_slot),
    .store_beat     (store_beat),
    .store_data     (store_data),
    .identity_pop   (identity_pop),
    .identity_head  (identity_head),
    .count_pop      (count_pop),
    .count_valid    (count_valid),
    .count_empty    (count_empty),
    .count_last     (count_last),
    .buffer_release (buffer_release),
    .vector_credit  (scorer_vector_credit),
    .done_valid     (done_valid),
    .done_last      (done_last),
    .done_empty     (done_empty),
    .done_score     (done_score),
    .done_code      (done_code),
    .done_query     (done_query)
  );

  logic                                 result_write;
  logic                                 result_empty;
  logic [7:0]                           result_query;
  logic [RESULTS-1:0]                   result_valid;
  logic [RESULTS-1:0][EXACT_BITS-1:0]   result_score;
  logic [RESULTS-1:0][CODE_ID_BITS-1:0] result_code;

  ann_top10 u_top10 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .score_valid  (done_valid),
    .score_last   (done_last),
    .score_empty  (done_empty),
    .score        (done_score),
    .score_code   (done_code),
    .score_query  (done_query),
    .result_write (result_write),
    .result_empty (result_empty),
    .result_query (result_query),
    .result_valid (result_valid),
    .result_score (result_score),
    .result_code  (result_code)
  );

  logic result_valid_raw;

  ann_results u_results (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .result_write   (result_write),
    .result_empty   (result_empty),
    .result_query   (result_query),
    .result_valid   (result_valid),
    .result_score   (result_score),
    .result_code    (result_code),
    .north_ready    (north_ready),
    .north_valid    (result_valid_raw),
    .north_last     (north_last),
    .north_data     (north_data),
    .buffer_release (buffer_release),
    .query_done     (results_query_done)
  );

  // ==========================================================================
  // Port gates
  // ==========================================================================

  // Each domain's synchronized reset holds its valid and ready outputs low
  // from the first cycle of the reset
  assign south_ready = south_ready_raw & south_port_rst_n;
  assign req_valid = request_valid & south_port_rst_n;
  assign north_valid = result_valid_raw & north_port_rst_n;
  assign apb_ready = apb_ready_raw & apb_rst_n;

endmodule
