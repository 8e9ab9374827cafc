// ===========================================================================
// ann_tb.sv  Self-checking top-level testbench of ann_top
// ===========================================================================

`timescale 1ns / 1ps

module ann_tb;

  import ann_pkg::*;
  import ann_model_pkg::*;
  import ann_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLDS  = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;
  localparam int RESET_REF  = 4;
  localparam int RESET_ALL  = 7;

  localparam real MINIMUM_RESET_NS = 30.0;
  localparam real TEST_RESET_NS    = 50.0;
  localparam real CORE_DRIVE_NS    = 0.05;
  localparam real APB_DRIVE_NS     = 1.0;
  localparam real RUN_LIMIT_NS     = 2.0e6;
  localparam int  STALL_CYCLES     = 20000;
  localparam int  APB_TIMEOUT      = 2000;
  localparam int  ERROR_LIMIT      = 20;
  localparam int  WORKLOAD_QUERIES = 20;
  localparam int  STEADY_FROM      = 4;
  localparam int  LATENCY_LIMIT    = 13;
  localparam int  QUIET_CYCLES     = 32;
  localparam int  NUMBER_RANGE     = 256;
  localparam int  HELD_REQUESTS    = QUERY_SLOTS * CANDIDATES;
  localparam int  HOLD_CYCLES      = 8000;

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
  logic         req_ready = 1'b0;
  logic         clk_north;
  logic         north_valid;
  logic         north_last;
  logic [63:0]  north_data;
  logic         north_ready = 1'b0;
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
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [49:0]  scan_in = '0;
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
    .req_ready   (req_ready),
    .clk_north   (clk_north),
    .north_valid (north_valid),
    .north_last  (north_last),
    .north_data  (north_data),
    .north_ready (north_ready),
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
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string            test_name;
  int               seed;
  real              ref_period = 10.0;
  real              pclk_phase = 5.0;
  bit               ref_stopped = 0;
  bit               scan_running = 0;

  ann_random        random;
  ann_random        gap_random;
  ann_random        req_random;
  ann_random        north_random;
  ann_model         model;
  ann_index_image   image;
  ann_host_vectors  host;

  // Host queues
  ann_transfer      commands [$];
  logic [13:0]      job_code [$];
  longint           job_due [$];
  ann_query_record  job_owner [$];
  ann_query_record  vector_owner [$];
  ann_query_record  request_records [$];
  ann_query_record  result_records [$];

  // Counters
  longint           cycle = 0;
  longint           last_progress = 0;
  longint           query_first_beat = 0;
  longint           last_south_beat = 0;
  longint           query_accept_cycle [$];
  int               errors = 0;
  int               outstanding = 0;
  int               accepted_queries = 0;
  int               completed_queries = 0;
  int               loads_accepted = 0;
  int               vector_stall_cycles = 0;
  int               ready_refusals = 0;
  longint           first_refusal = -1;
  int               latency_figure = -1;
  int               total_queries = 0;
  int               total_requests = 0;
  int               total_results = 0;
  int               mixed_requests = 0;
  int               mixed_queries = 0;

  // Host behaviour
  int               host_latency = 200;
  int               max_outstanding = QUERY_SLOTS;
  int               gap_percent = 0;
  int               req_policy = READY_ALWAYS;
  int               north_policy = READY_ALWAYS;
  bit               req_hold_low = 0;
  bit               north_hold_low = 0;
  bit               hold_vectors = 0;
  int               pause_at_beat = -1;
  int               shift_setting = 0;
  int               pll_setting = int'(PLL_CFG_RESET);
  int               query_first_percent = 0;
  bit               measure_next_query = 0;
  ann_query_record  latency_record = null;

  // Driver and monitor flags
  bit               south_abort = 0;
  bit               south_busy = 0;
  int               driver_beat = 0;
  bit               disturbed = 1;
  bit               ready_must_be_low = 0;
  bit               outputs_defined = 0;
  bit               apb_busy = 0;
  bit               trace = 0;
  realtime          apb_release_time = 0.0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    $display("checked %0d queries, %0d requests, %0d result beats, %0d loads; %0d errors",
             total_queries, total_requests, total_results, loads_accepted, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic string result_text(logic [63:0] word);
    return $sformatf("valid %0d rank %0d query %0d code %04h score %0d",
                     word[63], word[59:56], word[55:48], word[45:32], $signed(word[31:0]));
  endfunction

  function automatic string request_text(logic [31:0] word);
    return $sformatf("query %0d index %0d code %04h (bits 23:22 %0d, 15:14 %0d)",
                     word[31:24], word[21:16], word[13:0], word[23:22], word[15:14]);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clocks();
    fork
      forever begin
        #(ref_period / 2.0);
        if (!ref_stopped || ref_clk) begin
          ref_clk = ~ref_clk;
        end
      end
      begin
        #(pclk_phase);
        forever begin
          #5.0;
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // In test mode scan_clk follows pclk, so that the APB master and the
  // port monitors keep their timing on the clock that then runs every domain
  always @(pclk) begin
    scan_clk = scan_running && pclk;
  end

  // Outputs are sampled at the falling edge and inputs driven just after
  // the rising edge, so that no bench process races the clock tree.
  logic         s_south_valid;
  logic         s_south_ready;
  logic [1:0]   s_south_kind;
  logic         s_south_last;
  logic [255:0] s_south_data;
  logic         s_req_valid;
  logic         s_req_ready;
  logic [31:0]  s_req_data;
  logic         s_north_valid;
  logic         s_north_ready;
  logic         s_north_last;
  logic [63:0]  s_north_data;
  logic         s_core_rst_n;
  logic         s_core_rst_n_before;
  bit           s_core_reset_settled;
  bit           s_north_reset_settled;
  realtime      core_reset_fall = 0.0;
  bit           s_ready_must_be_low;
  bit           s_ready_must_be_low_before;
  logic         s_presetn_before = 1'b1;
  // Set once a core reset has been seen low and then released: from a
  // random start, ports carry no transfer the host can judge before that
  bit           core_reset_released = 0;
  logic         s_apb_ready;
  logic         s_apb_slverr;
  logic [31:0]  s_apb_rdata;

  always @(negedge clk_south) begin
    cycle = cycle + 1;
    s_south_valid = south_valid;
    s_south_ready = south_ready;
    s_south_kind = south_kind;
    s_south_last = south_last;
    s_south_data = south_data;
    s_req_valid = req_valid;
    s_req_ready = req_ready;
    s_req_data = req_data;
    s_core_rst_n_before = s_core_rst_n;
    s_core_rst_n = rst_n;
    s_core_reset_settled = (rst_n === 1'b0 && $realtime > core_reset_fall);
    if (s_core_rst_n_before === 1'b0 && s_core_rst_n === 1'b1) begin
      core_reset_released = 1;
    end
    s_ready_must_be_low_before = s_ready_must_be_low;
    s_ready_must_be_low = ready_must_be_low;
  end

  always @(negedge clk_north) begin
    s_north_valid = north_valid;
    s_north_reset_settled = (rst_n === 1'b0 && $realtime > core_reset_fall);
    s_north_ready = north_ready;
    s_north_last = north_last;
    s_north_data = north_data;
  end

  always @(negedge pclk) begin
    s_apb_ready = apb_ready;
    s_apb_slverr = apb_slverr;
    s_apb_rdata = apb_rdata;
  end

  // ==========================================================================
  // South monitor
  // ==========================================================================

  function automatic void accept_query();
    ann_query_record record;
    record = new(accepted_queries % 256);
    accepted_queries++;
    record.query = model.query;
    query_accept_cycle.push_back(query_first_beat);
    model.evaluate();
    if (model.fault.len() != 0) begin
      record.free = 1;
      fail($sformatf("query %0d sent on an undefined index: %s", record.number, model.fault));
    end else begin
      foreach (model.candidates[i]) begin
        record.add_candidate(code_identity(model.candidates[i]), host);
      end
      record.make_results();
    end
    if (measure_next_query) begin
      record.measure_latency = 1;
      measure_next_query = 0;
    end
    request_records.push_back(record);
    result_records.push_back(record);
  endfunction

  // The result latency counts rising edges of the core clock. The edge that
  // transfers the last candidate beat on south is edge 0 and the edge that
  // transfers rank 0 on north ends it. Both forwarded clocks carry the same
  // edges, and cycle counts them.
  function automatic void start_latency(ann_query_record record);
    if (outstanding != 1 || job_code.size() != 0 || result_records.size() != 1) begin
      fail("result latency started with other traffic in flight");
    end
    latency_record = record;
  endfunction

  always @(posedge clk_south) begin
    beat_t beat;
    transfer_t transfer;
    ann_query_record record;
    if (s_south_valid === 1'b1 && s_south_ready === 1'b1) begin
      last_progress = cycle;
      last_south_beat = cycle;
      beat.kind = s_south_kind;
      beat.last = s_south_last;
      beat.data = s_south_data;
      if (model.open_beats == 0 && s_south_kind == KIND_QUERY) begin
        query_first_beat = cycle;
      end
      transfer = model.accept_beat(beat);
      if (trace && transfer != TRANSFER_OPEN) begin
        $display("cycle %0d: south transfer %s accepted", cycle, transfer.name());
      end
      case (transfer)
        TRANSFER_QUERY: begin
          if (vector_owner.size() > 0) begin
            mixed_queries++;
          end
          accept_query();
        end
        TRANSFER_VECTOR: begin
          if (vector_owner.size() == 0) begin
            fail("candidate vector accepted with no request open");
          end else begin
            record = vector_owner.pop_front();
            record.last_vector_cycle = cycle;
            if (record.measure_latency && !record.free && record.requests_seen == record.codes.size() &&
                (vector_owner.size() == 0 || vector_owner[0] != record)) begin
              start_latency(record);
            end
          end
        end
        TRANSFER_LOAD: begin
          loads_accepted++;
        end
        default: begin
        end
      endcase
    end
    if (s_south_valid === 1'b1 && s_south_ready !== 1'b1 && s_south_kind == KIND_VECTOR) begin
      vector_stall_cycles++;
      if (s_north_ready === 1'b1) begin
        ready_refusals++;
        if (first_refusal < 0) begin
          first_refusal = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Requests and the host's answers
  // ==========================================================================

  function automatic void check_request(logic [31:0] word);
    ann_query_record record;
    logic [31:0] expected;

    // Records whose requests are complete
    while (request_records.size() > 0) begin
      record = request_records[0];
      if (!record.free && record.requests_seen == record.codes.size()) begin
        void'(request_records.pop_front());
      end else if (record.free && word[31:24] != record.number[7:0]) begin
        void'(request_records.pop_front());
      end else begin
        break;
      end
    end
    if (request_records.size() == 0) begin
      fail($sformatf("request with no candidate left: %s", request_text(word)));
      return;
    end

    record = request_records[0];
    if (!record.free) begin
      expected = request_word(record.codes[record.requests_seen], record.requests_seen, record.number);
      if (word !== expected) begin
        fail($sformatf("request %s, expected %s", request_text(word), request_text(expected)));
      end
    end else begin
      expected = request_word(word[13:0], record.requests_seen, record.number);
      if (word !== expected || int'(word[11:9]) >= LANES || record.requests_seen >= CANDIDATES) begin
        fail($sformatf("request %s on an undefined index, expected index %0d of query %0d",
                       request_text(word), record.requests_seen, record.number));
      end
      record.add_candidate(word[13:0], host);
    end
    if (vector_owner.size() > 0 && vector_owner[0] != record) begin
      mixed_requests++;
    end
    record.requests_seen++;
    total_requests++;
    job_code.push_back(word[13:0]);
    job_due.push_back(cycle + host_latency);
    job_owner.push_back(record);
    vector_owner.push_back(record);
  endfunction

  function automatic bit draw_ready(int policy, ann_random source, inout int remaining, inout bit level);
    case (policy)
      READY_RANDOM: begin
        return source.chance(60);
      end
      READY_HOLDS: begin
        if (remaining <= 0) begin
          level = !level;
          remaining = level ? source.range(10, 300) : source.range(50, 700);
        end
        remaining--;
        return level;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  int req_remaining = 0;
  bit req_level = 1;

  always @(posedge clk_south) begin
    if (core_reset_released && s_req_valid === 1'b1 && s_req_ready === 1'b1) begin
      last_progress = cycle;
      check_request(s_req_data);
    end
    #(CORE_DRIVE_NS);
    req_ready = draw_ready(req_policy, req_random, req_remaining, req_level) && !req_hold_low;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic void check_result(logic last, logic [63:0] word);
    ann_query_record record;
    logic [63:0] expected;
    if (result_records.size() == 0) begin
      fail($sformatf("result beat with no query outstanding: %s", result_text(word)));
      return;
    end
    record = result_records[0];
    if (record.results.size() == 0) begin
      record.make_results();
    end
    expected = record.results[record.results_seen];
    if (word !== expected || last !== (record.results_seen == RESULTS - 1)) begin
      fail($sformatf("result %s last %0d, expected %s last %0d", result_text(word), last,
                     result_text(expected), record.results_seen == RESULTS - 1));
    end
    if (record.results_seen == 0 && record == latency_record) begin
      latency_figure = int'(cycle - record.last_vector_cycle);
      latency_record = null;
      if (latency_figure > LATENCY_LIMIT) begin
        fail($sformatf("rank 0 of query %0d on north %0d cycles after its last candidate beat, limit %0d",
                       record.number, latency_figure, LATENCY_LIMIT));
      end
    end
    record.results_seen++;
    total_results++;
    if (record.results_seen == RESULTS && record.free) begin
      $display("query %0d on an undefined index: %0d requests, %0d valid places", record.number,
               record.requests_seen, (record.requests_seen < RESULTS) ? record.requests_seen : RESULTS);
    end
    if (record.results_seen == RESULTS) begin
      total_queries++;
      void'(result_records.pop_front());
      outstanding--;
      completed_queries++;
    end
  endfunction

  int north_remaining = 0;
  bit north_level = 1;

  always @(posedge clk_north) begin
    if (latency_record != null && s_north_ready !== 1'b1) begin
      fail("north_ready low while a result latency is measured");
    end
    if (core_reset_released && s_north_valid === 1'b1 && s_north_ready === 1'b1) begin
      last_progress = cycle;
      check_result(s_north_last, s_north_data);
    end
    #(CORE_DRIVE_NS);
    north_ready = draw_ready(north_policy, north_random, north_remaining, north_level) && !north_hold_low;
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  logic        req_stalled = 0;
  logic [31:0] req_held;
  logic        north_stalled = 0;
  logic [64:0] north_held;

  always @(posedge clk_south) begin
    if (outputs_defined && $isunknown({s_south_ready, s_req_valid})) begin
      fail($sformatf("unknown control output: south_ready %b req_valid %b", s_south_ready, s_req_valid));
    end
    if (s_req_valid === 1'b1 && $isunknown(s_req_data)) begin
      fail("unknown req_data while req_valid");
    end
    if (req_stalled && !disturbed && (s_req_valid !== 1'b1 || s_req_data !== req_held)) begin
      fail("request withdrawn or changed before it was accepted");
    end
    // From a random start the ports mean nothing until a reset has acted
    req_stalled = (outputs_defined && s_req_valid === 1'b1 && s_req_ready !== 1'b1);
    req_held = s_req_data;

    // No transfer offered or accepted in a core reset or while disabled.
    // A reset that falls together with a sampling edge is judged one
    // sample later, since the gated outputs follow it in the same step.
    if (cycle > 2 && s_core_rst_n === 1'b0 && s_core_rst_n_before === 1'b0 && (s_south_ready !== 1'b0 || s_req_valid !== 1'b0 || s_north_valid !== 1'b0)) begin
      fail("south_ready, req_valid or north_valid not 0 while rst_n is low");
    end
    // The ports are gated from the reset port itself, so a sample taken
    // after rst_n fell, even within the same cycle, sees them low
    if (cycle > 2 && s_core_reset_settled && (s_south_ready !== 1'b0 || s_req_valid !== 1'b0)) begin
      fail($sformatf("south_ready %b or req_valid %b not 0 in the first cycle of a core reset",
                     s_south_ready, s_req_valid));
    end
    if (s_ready_must_be_low && s_ready_must_be_low_before && s_south_ready !== 1'b0) begin
      fail("south_ready not 0 after a core reset and before CTRL.enable is set");
    end
  end

  always @(posedge clk_north) begin
    if (outputs_defined && $isunknown({s_north_valid, s_north_last})) begin
      fail($sformatf("unknown control output: north_valid %b north_last %b", s_north_valid, s_north_last));
    end
    if (s_north_valid === 1'b1 && $isunknown(s_north_data)) begin
      fail("unknown north_data while north_valid");
    end
    if (north_stalled && !disturbed && (s_north_valid !== 1'b1 || {s_north_last, s_north_data} !== north_held)) begin
      fail("result beat withdrawn or changed before it was accepted");
    end
    if (cycle > 2 && s_north_reset_settled && s_north_valid !== 1'b0) begin
      fail("north_valid not 0 in the first cycle of a core reset");
    end
    north_stalled = (outputs_defined && s_north_valid === 1'b1 && s_north_ready !== 1'b1);
    north_held = {s_north_last, s_north_data};
  end

  always @(posedge presetn) begin
    apb_release_time = $realtime;
  end

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
  end

  always @(negedge pclk) begin
    if (presetn === 1'b0 && s_presetn_before === 1'b0 && apb_ready !== 1'b0) begin
      fail("apb_ready not 0 while presetn is low");
    end
    s_presetn_before = presetn;
    if (outputs_defined && presetn === 1'b1 && $isunknown({apb_ready, apb_slverr})) begin
      fail($sformatf("unknown APB output: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
    end
  end

  // Watchdog on progress
  always @(posedge clk_south) begin
    if (commands.size() == 0 && !south_busy && outstanding == 0 && job_code.size() == 0) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles with work outstanding (%0d queries, %0d commands, %0d vectors)",
                     STALL_CYCLES, outstanding, commands.size(), job_code.size()));
      finish_run();
    end
  end

  // ==========================================================================
  // South driver
  // ==========================================================================

  // The last vector of a measured query waits for a quiet port, and nothing
  // follows it until rank 0 has left, so that no other traffic is in flight
  function automatic bit measured_vector_waits();
    ann_query_record record;
    record = job_owner[0];
    return record.measure_latency && !record.free && record.vectors_sent == record.codes.size() - 1 &&
           cycle - last_south_beat < QUIET_CYCLES;
  endfunction

  function automatic ann_transfer next_transfer();
    byte values [DIMS];
    ann_transfer transfer;
    bit vector_due;
    bit query_waiting;
    vector_due = !hold_vectors && job_code.size() > 0 && job_due[0] <= cycle;
    query_waiting = commands.size() > 0 && commands[0].kind == KIND_QUERY && outstanding < max_outstanding;
    if (latency_record != null || (vector_due && measured_vector_waits())) begin
      return null;
    end

    // A query may go ahead of vectors that are due, which return in order
    if (vector_due && !(query_waiting && query_first_percent > 0 && gap_random.chance(query_first_percent))) begin
      host.vector(job_code[0], values);
      job_owner[0].vectors_sent++;
      void'(job_code.pop_front());
      void'(job_due.pop_front());
      void'(job_owner.pop_front());
      return vector_transfer(KIND_VECTOR, values, gap_random, "vector");
    end
    if (commands.size() > 0) begin
      if (commands[0].kind == KIND_QUERY && outstanding >= max_outstanding) begin
        return null;
      end
      transfer = commands.pop_front();
      if (transfer.kind == KIND_QUERY) begin
        outstanding++;
      end
      return transfer;
    end
    return null;
  endfunction

  task automatic south_driver();
    ann_transfer current;
    bit offering;
    current = null;
    offering = 0;
    driver_beat = 0;
    forever begin
      if (south_abort) begin
        current = null;
        offering = 0;
        driver_beat = 0;
      end else if (!offering) begin
        if (current == null) begin
          current = next_transfer();
        end
        if (current != null && driver_beat != pause_at_beat &&
            !(gap_percent > 0 && gap_random.chance(gap_percent))) begin
          offering = 1;
          south_kind = current.beats[driver_beat].kind;
          south_last = current.beats[driver_beat].last;
          south_data = current.beats[driver_beat].data;
        end
      end
      south_valid = offering;
      south_busy = (current != null);
      @(posedge clk_south);
      #(CORE_DRIVE_NS);
      if (offering && s_south_ready === 1'b1 && !south_abort) begin
        offering = 0;
        driver_beat++;
        if (driver_beat == current.beats.size()) begin
          current = null;
          driver_beat = 0;
        end
      end
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Returns 0 in done when presetn cut the access short
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit done);
    apb_busy = 1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_enable = 1'b1;
    waits = 0;
    done = 0;
    read_data = '0;
    error = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        break;
      end
      if (s_apb_ready === 1'b1) begin
        done = 1;
        read_data = s_apb_rdata;
        error = s_apb_slverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h not completed in %0d cycles", address, APB_TIMEOUT));
        break;
      end
    end
    #(APB_DRIVE_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    bit done;
    apb_access(0, address, '0, data, error, waits, done);
    if (!done) begin
      fail($sformatf("APB read of %03h cut short", address));
    end
    if (address < 12'h100 && !error && waits != 0 && $realtime - apb_release_time > 50.0) begin
      fail($sformatf("APB read of %03h took %0d wait cycles", address, waits));
    end
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data,
                                    input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    int waits;
    bit done;
    apb_access(1, address, data, unused, error, waits, done);
    if (!done || error !== expect_error) begin
      fail($sformatf("APB write of %08h to %03h: done %0d, slverr %0d, expected slverr %0d",
                     data, address, done, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error || (data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %03h gave %08h slverr %0d, expected %08h under mask %08h",
                     address, data, error, expected, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] expected, input int polls);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < polls; i++) begin
      apb_read(ADDR_STATUS, data, error);
      if (!error && data[2:0] == expected[2:0]) begin
        return;
      end
    end
    fail($sformatf("STATUS did not reach %0h, last read %08h", expected, data));
  endtask

  task automatic set_shift(int shift);
    apb_write_register(ADDR_LUT_SHIFT, shift);
    model.lut_shift = shift;
    shift_setting = shift;
  endtask

  // ==========================================================================
  // Host procedures
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_south);
  endtask

  task automatic wait_idle(int limit = 200000);
    longint start;
    start = cycle;
    while (commands.size() > 0 || south_busy || job_code.size() > 0 || outstanding > 0) begin
      @(posedge clk_south);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not drained in %0d cycles (%0d queries, %0d commands, %0d vectors)",
                       limit, outstanding, commands.size(), job_code.size()));
        return;
      end
    end
  endtask

  function automatic bit traffic_pending();
    return commands.size() > 0 || south_busy || job_code.size() > 0 || outstanding > 0;
  endfunction

  // QUERY_COUNT must lie between the completed queries seen before and
  // after each read
  task automatic read_count_in_traffic();
    logic [31:0] data;
    bit error;
    int earlier;
    int reads;
    reads = 0;
    while (traffic_pending()) begin
      earlier = completed_queries;
      apb_read(ADDR_QUERY_COUNT, data, error);
      if (error || longint'(data) < earlier || longint'(data) > completed_queries) begin
        fail($sformatf("QUERY_COUNT read %0d slverr %0d, with %0d to %0d queries completed",
                       data, error, earlier, completed_queries));
      end
      reads++;
    end
    $display("QUERY_COUNT read %0d times in traffic, %0d queries completed", reads, completed_queries);
  endtask

  task automatic run_counted();
    fork
      wait_idle();
      read_count_in_traffic();
    join
    apb_expect(ADDR_QUERY_COUNT, completed_queries);
  endtask

  function automatic void random_query(ref byte values [DIMS], input int magnitude);
    foreach (values[d]) values[d] = byte'(random.range(-magnitude, magnitude));
  endfunction

  function automatic void queue_query(byte values [DIMS]);
    commands.push_back(vector_transfer(KIND_QUERY, values, random, "query"));
  endfunction

  function automatic void queue_random_queries(int count, int magnitude);
    byte values [DIMS];
    repeat (count) begin
      random_query(values, magnitude);
      queue_query(values);
    end
  endfunction

  task automatic load_index();
    image.all_loads(commands);
    wait_idle();
  endtask

  function automatic void drop_host_state();
    commands.delete();
    job_code.delete();
    job_due.delete();
    job_owner.delete();
    vector_owner.delete();
    request_records.delete();
    result_records.delete();
    outstanding = 0;
    accepted_queries = 0;
    completed_queries = 0;
    latency_record = null;
    model.core_reset();
  endfunction

  // All three resets from time 0, released at random times past the minimum
  task automatic bring_up(int shift);
    real apb_release;
    real ref_release;
    real core_release;
    real now;
    apb_release = MINIMUM_RESET_NS + random.range(0, 4000) / 100.0;
    ref_release = MINIMUM_RESET_NS + random.range(0, 4000) / 100.0;
    core_release = MINIMUM_RESET_NS + random.range(0, 4000) / 100.0;
    now = 0.0;
    for (int step = 0; step < 3; step++) begin
      if (presetn === 1'b0 && apb_release <= ref_release && apb_release <= core_release) begin
        #(apb_release - now);
        now = apb_release;
        apb_release = 1.0e9;
        presetn = 1'b1;
      end else if (ref_rst_n === 1'b0 && ref_release <= core_release) begin
        #(ref_release - now);
        now = ref_release;
        ref_release = 1.0e9;
        ref_rst_n = 1'b1;
      end else begin
        #(core_release - now);
        now = core_release;
        core_release = 1.0e9;
        rst_n = 1'b1;
      end
    end
    wait_status(32'h7, 400);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CTRL, 0);
    apb_expect(ADDR_PLL_CFG, PLL_CFG_RESET);
    apb_expect(ADDR_LUT_SHIFT, 0);
    apb_expect(ADDR_QUERY_COUNT, 0);
    apb_write_register(ADDR_STATUS, 1);
    apb_expect(ADDR_STATUS, 6);
    set_shift(shift);
    apb_write_register(ADDR_CTRL, 1);
    apb_expect(ADDR_CTRL, 1);
    outputs_defined = 1;
    disturbed = 0;
  endtask

  // After a core reset the host drops its work, sees the event recorded and
  // the core disabled, and starts again with the index reloaded.
  task automatic recover(bit reload);
    south_abort = 1;
    wait_cycles(2);
    drop_host_state();
    wait_status(32'h7, 400);
    ready_must_be_low = 1;
    apb_expect(ADDR_CTRL, 0);
    apb_expect(ADDR_LUT_SHIFT, 0);
    apb_expect(ADDR_QUERY_COUNT, 0);
    apb_expect(ADDR_PLL_CFG, pll_setting);
    apb_write_register(ADDR_STATUS, 1);
    apb_expect(ADDR_STATUS, 6);
    set_shift(shift_setting);
    wait_cycles(20);
    south_abort = 0;
    ready_must_be_low = 0;
    apb_write_register(ADDR_CTRL, 1);
    disturbed = 0;
    if (reload) begin
      load_index();
    end
  endtask

  // Resets of the given ports, asserted together at an arbitrary instant
  task automatic reset_pulse(int ports, real length);
    disturbed = 1;
    if (ports & RESET_CORE) begin
      rst_n = 1'b0;
      ready_must_be_low = 1;
    end
    if (ports & RESET_APB) begin
      presetn = 1'b0;
    end
    if (ports & RESET_REF) begin
      ref_rst_n = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    ready_must_be_low = 1;
    if (ports & RESET_APB) begin
      pll_setting = int'(PLL_CFG_RESET);
    end
  endtask

  // An APB access in the first cycle after the reset ends, and a reserved
  // beat offered south, which must wait while the core is disabled.
  task automatic first_access(int ports);
    logic [31:0] data;
    bit error;
    commands.push_front(reserved_transfer(random));
    wait (!apb_busy);
    if (ports == RESET_CORE) begin
      apb_read(ADDR_LUT_SHIFT, data, error);
      if (data !== 0) begin
        fail($sformatf("LUT_SHIFT read %08h (slverr %0d) after a core reset", data, error));
      end
    end else if (ports == RESET_APB) begin
      apb_expect(ADDR_ID, ID_VALUE);
    end else if (ports == RESET_REF) begin
      apb_write_register(ADDR_PLL_CFG, pll_setting);
      apb_expect(ADDR_PLL_CFG, pll_setting);
    end else begin
      apb_expect(ADDR_STATUS, 1, 1);
    end
  endtask

  task automatic measure_core_period(int multiplier);
    realtime start;
    real period;
    real expected;
    @(posedge clk_south);
    start = $realtime;
    repeat (64) @(posedge clk_south);
    period = ($realtime - start) / 64.0;
    expected = ref_period / multiplier;
    $display("core clock period %0.4f ns at PLL_CFG multiplier %0d", period, multiplier);
    if (period < expected * 0.99 || period > expected * 1.01) begin
      fail($sformatf("clk_south period %0.4f ns, expected %0.4f ns", period, expected));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Full index with equal partitions, queries as fast as they are accepted
  task automatic test_workload();
    real interval;
    int steady;
    byte values [DIMS];
    bring_up(7);
    image.fill_random(random, 127, 16);
    image.equal_partitions(LANE_CODES / PARTITIONS);
    load_index();

    query_accept_cycle.delete();
    queue_random_queries(WORKLOAD_QUERIES, 127);
    wait_idle();
    steady = query_accept_cycle.size() - 1 - STEADY_FROM;
    if (steady < 1) begin
      fail("too few queries for a steady-state interval");
    end else begin
      interval = real'(query_accept_cycle[query_accept_cycle.size() - 1] - query_accept_cycle[STEADY_FROM]) / steady;
      $display("FIGURE query_interval_cycles %0.2f", interval);
    end

    // A lone query for the latency
    measure_next_query = 1;
    random_query(values, 127);
    queue_query(values);
    wait_idle();
    if (latency_figure < 0) begin
      fail("no result latency measured");
    end else begin
      $display("FIGURE result_latency_cycles %0d", latency_figure);
    end
    apb_expect(ADDR_QUERY_COUNT, completed_queries);
  endtask

  // --------------------------------------------------------------------------
  // Small queries between full ones
  // --------------------------------------------------------------------------

  // Every lane of every slice holds FULL_CODES codes in the full partition,
  // whose centroid is 127 in every dimension, so a query at 127 finds
  // CANDIDATES candidates. A query at -128 ranks that partition last and
  // the small partition first, which has codes in lane 0 of slice 0 only.
  localparam int FULL_PARTITION  = 5;
  localparam int SMALL_PARTITION = 10;
  localparam int FULL_CODES      = 32;
  localparam int SMALL_CODES     = 3;
  localparam int CASE_CYCLES     = 8000;
  localparam int RANDOM_ROUNDS   = 8;

  function automatic void small_query_index();
    foreach (image.centroid[s, p, d]) begin
      if (p == FULL_PARTITION) begin
        image.centroid[s][p][d] = 8'sd127;
      end else if (p == SMALL_PARTITION) begin
        image.centroid[s][p][d] = -8'sd3;
      end else begin
        image.centroid[s][p][d] = byte'(random.range(-3, 3));
      end
    end
    image.clear_tables();
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        image.start[s][l][FULL_PARTITION] = 0;
        image.count[s][l][FULL_PARTITION] = FULL_CODES;
      end
    end
    image.start[0][0][SMALL_PARTITION] = FULL_CODES;
    image.count[0][0][SMALL_PARTITION] = SMALL_CODES;
  endfunction

  function automatic ann_query_record find_record(int number);
    foreach (result_records[i]) begin
      if (result_records[i].number == number % NUMBER_RANGE) begin
        return result_records[i];
      end
    end
    return null;
  endfunction

  // Query index of a case, once accepted, with its candidate count checked
  task automatic case_query(string label, int first_query, int index, int expected,
                            output ann_query_record record);
    longint start;
    start = cycle;
    while (accepted_queries - first_query <= index && cycle - start < CASE_CYCLES) begin
      @(posedge clk_south);
    end
    record = find_record(first_query + index);
    if (record == null) begin
      fail($sformatf("small queries %s: query %0d of the case not accepted", label, index));
    end else if (record.codes.size() != expected) begin
      fail($sformatf("small queries %s: query %0d has %0d candidates, expected %0d",
                     label, index, record.codes.size(), expected));
    end
  endtask

  // Full (F) and small (S) queries go out back to back. Every candidate
  // vector is held until the first QUERY_SLOTS queries have sent all their
  // requests, then the vectors return back to back, one beat a cycle. The
  // host's limit of QUERY_SLOTS outstanding queries holds a fifth query
  // until the first result has left.
  task automatic small_query_case(string pattern, int small_codes, bit must_flow);
    byte full_query [DIMS];
    byte small_query [DIMS];
    ann_query_record record;
    ann_query_record first_record;
    string label;
    int expected [$];
    int held;
    int first_query;
    int first_requests;
    int requests;
    int refusals;
    longint start;

    foreach (full_query[d]) full_query[d] = 127;
    foreach (small_query[d]) small_query[d] = -128;
    image.count[0][0][SMALL_PARTITION] = small_codes;
    commands.push_back(image.table_load(0, 0));
    wait_idle();

    label = "";
    foreach (pattern[i]) begin
      expected.push_back((pattern[i] == "F") ? CANDIDATES : small_codes);
      label = {label, (i == 0) ? "" : ",", $sformatf("%0d", expected[i])};
    end

    hold_vectors = 1;
    first_query = accepted_queries;
    first_requests = total_requests;
    refusals = ready_refusals;
    first_refusal = -1;
    foreach (pattern[i]) begin
      if (pattern[i] == "F") begin
        queue_query(full_query);
      end else begin
        queue_query(small_query);
      end
    end

    held = (pattern.len() < QUERY_SLOTS) ? pattern.len() : QUERY_SLOTS;
    requests = 0;
    for (int i = 0; i < held; i++) begin
      case_query(label, first_query, i, expected[i], record);
      if (i == 0) begin
        first_record = record;
      end
      requests += expected[i];
    end
    start = cycle;
    while (total_requests - first_requests < requests && cycle - start < CASE_CYCLES) begin
      @(posedge clk_south);
    end
    if (total_requests - first_requests != requests) begin
      fail($sformatf("small queries %s: %0d requests with vectors held, expected %0d",
                     label, total_requests - first_requests, requests));
    end
    hold_vectors = 0;
    for (int i = held; i < pattern.len(); i++) begin
      case_query(label, first_query, i, expected[i], record);
    end
    wait_idle();

    // The first refusal is given from the first query's last vector beat
    refusals = ready_refusals - refusals;
    if (refusals == 0) begin
      $display("small queries %s: 0 vector beats refused with north_ready at 1", label);
    end else begin
      $display("small queries %s: %0d vector beats refused with north_ready at 1, the first %0d cycles after %s",
               label, refusals, (first_record == null) ? first_refusal : first_refusal - first_record.last_vector_cycle,
               "the first query's last vector");
    end
    if (must_flow && refusals != 0) begin
      fail($sformatf("small queries %s: candidate vector beat refused on %0d cycles with north_ready at 1, %s %0d",
                     label, refusals, "the first in cycle", first_refusal));
    end
  endtask

  // Four back-to-back queries, five with north_ready low, eight with a
  // short host latency, then small queries between full ones
  task automatic test_burst();
    int stalls;
    int accepted;
    bring_up(6);
    image.fill_random(random, 100, 16);
    image.random_partitions(random, 10);
    load_index();

    queue_random_queries(4, 100);
    wait_idle();

    // With north_ready low the lists of the four outstanding queries fill
    // the four result buffers. No candidate beat waits, since each query
    // has a buffer, and the host's limit holds the fifth query back.
    north_hold_low = 1;
    stalls = vector_stall_cycles;
    accepted = accepted_queries;
    queue_random_queries(QUERY_SLOTS + 1, 100);
    wait_cycles(3000);
    $display("north_ready low: %0d queries accepted, candidate vectors held for %0d cycles",
             accepted_queries - accepted, vector_stall_cycles - stalls);
    if (vector_stall_cycles != stalls) begin
      fail($sformatf("candidate vectors held for %0d cycles with north_ready low and a result buffer for each query",
                     vector_stall_cycles - stalls));
    end
    if (accepted_queries - accepted != QUERY_SLOTS) begin
      fail($sformatf("%0d queries accepted with north_ready low, expected %0d",
                     accepted_queries - accepted, QUERY_SLOTS));
    end
    north_hold_low = 0;
    wait_idle();

    host_latency = 20;
    queue_random_queries(8, 100);
    wait_idle();
    apb_expect(ADDR_QUERY_COUNT, completed_queries);

    // Small queries between full ones, north_ready and req_ready at 1
    req_policy = READY_ALWAYS;
    north_policy = READY_ALWAYS;
    host_latency = 1;
    small_query_index();
    load_index();
    small_query_case("FSF", 0, 1);
    small_query_case("FSF", 2, 1);
    small_query_case("FSF", SMALL_CODES, 1);
    small_query_case("FSSF", 0, 1);
    small_query_case("FSSF", 1, 1);
    small_query_case("FSSF", 2, 1);
    small_query_case("FSSSF", 0, 1);
    small_query_case("FSSSF", 1, 1);
    small_query_case("FSSSF", 2, 1);

    // Random rounds of four to six full and small queries
    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      string pattern;
      pattern = "";
      repeat (random.range(4, 6)) begin
        pattern = {pattern, (random.range(0, 4) < 2) ? "F" : "S"};
      end
      small_query_case(pattern, random.range(0, SMALL_CODES), 1);
    end
    apb_expect(ADDR_QUERY_COUNT, completed_queries);
  endtask

  // Long random holds of req_ready and north_ready, gaps, frequent ties
  task automatic test_holds();
    bring_up(2);
    image.fill_random(random, 6, 4);
    image.random_partitions(random, 12);
    host.tie_period = 7;
    load_index();

    req_policy = READY_HOLDS;
    north_policy = READY_HOLDS;
    gap_percent = 25;
    host_latency = random.range(1, 300);
    queue_random_queries(10, 20);
    wait_idle();

    req_policy = READY_RANDOM;
    north_policy = READY_RANDOM;
    host_latency = random.range(1, 50);
    queue_random_queries(6, 20);
    wait_idle();
  endtask

  // Empty, skewed and short partitions, and a query before any load
  function automatic void structured_query(ref byte values [DIMS], input int first);
    foreach (values[d]) values[d] = byte'(random.range(-30, 30));
    for (int p = 0; p < PARTITIONS; p++) begin
      values[p] = byte'(random.range(-50, 50));
    end
    for (int p = first; p < first + BEST_PARTITIONS && p < PARTITIONS; p++) begin
      values[p] = 100;
    end
  endfunction

  // The code that a query scores highest in a slice, with the index of
  // subspace 0 taken from its first codewords only, and the lowest entry
  // taken instead in the first worst subspaces
  function automatic logic [127:0] best_code(int slice, byte values [DIMS], int first_codewords,
                                             int worst = 0);
    logic [127:0] code;
    int best_index;
    int best_value;
    int value;
    int sum;
    code = '0;
    for (int k = 0; k < SUBSPACES; k++) begin
      best_index = 0;
      best_value = (k < worst) ? 128 : -129;
      for (int c = 0; c < ((k == 0) ? first_codewords : CODEWORDS); c++) begin
        sum = 0;
        for (int j = 0; j < 4; j++) begin
          sum += int'(values[4*k + j]) * int'(image.codebook[slice][k][c][j]);
        end
        value = sat8(rnd(sum, shift_setting));
        if ((k < worst) ? value < best_value : value > best_value) begin
          best_value = value;
          best_index = c;
        end
      end
      code[4*k +: 4] = 4'(best_index);
    end
    return code;
  endfunction

  task automatic test_partitions();
    byte values [DIMS];
    byte second [DIMS];
    bring_up(3);

    // The tables are empty before any load, so the query has no candidate
    queue_random_queries(1, 100);
    wait_idle();

    // Centroid p points along dimension p, so the query picks the partitions
    image.fill_random(random, 40, 16);
    foreach (image.centroid[s, p, d]) image.centroid[s][p][d] = (d == p) ? 8'sd64 : 8'sd0;
    image.clear_tables();
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        image.start[0][l][p] = 8 * p;
        image.count[0][l][p] = 8;
        image.start[1][l][p] = 8 * p;
        image.count[1][l][p] = (p < BEST_PARTITIONS) ? 0 : 8;
      end
      image.start[3][l][12] = 7;
      image.count[3][l][12] = 8;
    end
    image.start[2][0][8] = 40;
    image.count[2][0][8] = 3;
    image.start[2][1][9] = 300;
    image.count[2][1][9] = 2;
    image.start[3][0][10] = 0;
    image.count[3][0][10] = LANE_CODES;
    image.start[3][1][0] = 100;
    image.count[3][1][0] = LANE_CODES;
    load_index();

    // Slice 1 empty, then full, slice 2 with 5 codes, slice 3 with 512 a lane
    structured_query(values, 0);
    queue_query(values);
    structured_query(values, 8);
    queue_query(values);
    foreach (values[d]) values[d] = (d < PARTITIONS) ? 8'sd0 : byte'(random.range(-30, 30));
    queue_query(values);
    structured_query(values, 12);
    queue_query(values);
    wait_idle();

    req_policy = READY_RANDOM;
    north_policy = READY_RANDOM;
    for (int i = 0; i < 4; i++) begin
      structured_query(values, 4 * random.range(0, 3));
      queue_query(values);
    end
    wait_idle();

    // One lane of every slice at a time, so that every place of every lane
    // list reaches the requests. The first twelve codes come in descending
    // order and the thirteenth goes second, which moves every place below
    // it. The scan length is odd and ends on the best code. The slices hold
    // the same index, so the spine merge meets equal scores at every place
    // and a wrong score in any list changes the request order.
    req_policy = READY_ALWAYS;
    north_policy = READY_ALWAYS;
    structured_query(values, 0);
    for (int s = 1; s < SLICES; s++) begin
      image.codebook[s] = image.codebook[0];
      image.codes[s] = image.codes[0];
      commands.push_back(image.codebook_load(s));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < 13; a++) begin
          image.codes[s][l][a] = best_code(s, values, CODEWORDS, (a == 12) ? 1 : (a == 0) ? 0 : a + 1);
        end
        image.codes[s][l][32] = best_code(s, values, CODEWORDS);
        commands.push_back(image.code_load(s, l, 0, 17));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      image.clear_tables();
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < BEST_PARTITIONS; p++) begin
          image.start[s][lane][p] = 8 * p;
          image.count[s][lane][p] = (p == BEST_PARTITIONS - 1) ? 9 : 8;
        end
        for (int l = 0; l < LANES; l++) begin
          commands.push_back(image.table_load(s, l));
        end
      end
      queue_query(values);
      wait_idle();
    end

    // Nine codes in the lane, so that the three places below them must stay
    // invalid
    for (int lane = 0; lane < LANES; lane++) begin
      image.clear_tables();
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < BEST_PARTITIONS; p++) begin
          image.start[s][lane][p] = 8 * p;
          image.count[s][lane][p] = (p == 0) ? 3 : 2;
        end
        for (int l = 0; l < LANES; l++) begin
          commands.push_back(image.table_load(s, l));
        end
      end
      queue_query(values);
      wait_idle();
    end

    // A scan of 257 codes with the next query right behind it. The next LUT
    // build writes subspace 0 first, and must not reach the last lookup,
    // whose code reads one of those entries and is the best of its lane.
    image.clear_tables();
    for (int s = 0; s < SLICES; s++) begin
      image.codes[s][0][256] = best_code(s, values, 4);
      for (int p = 0; p < BEST_PARTITIONS; p++) begin
        image.start[s][0][p] = 64 * p;
        image.count[s][0][p] = (p == BEST_PARTITIONS - 1) ? 65 : 64;
      end
      commands.push_back(image.code_load(s, 0, 0, 129));
      for (int l = 0; l < LANES; l++) begin
        commands.push_back(image.table_load(s, l));
      end
    end
    second = values;
    for (int d = 0; d < 4; d++) begin
      second[d] = -values[d];
    end
    queue_query(values);
    queue_query(second);
    wait_idle();

    // Partition 0 scores 0x10000 after the shift, and every lane scans the
    // code with the lowest entry in every subspace before the best code, so
    // the list compares scores that first differ in bits 19:16
    foreach (values[d]) values[d] = 64;
    foreach (image.centroid[s, p, d]) image.centroid[s][p][d] = (p == 0) ? 8'sd64 : 8'sd0;
    image.clear_tables();
    for (int s = 0; s < SLICES; s++) begin
      commands.push_back(image.centroid_load(s));
      for (int l = 0; l < LANES; l++) begin
        image.codes[s][l][0] = best_code(s, values, CODEWORDS, SUBSPACES);
        image.codes[s][l][1] = best_code(s, values, CODEWORDS);
        image.count[s][l][0] = 2;
        commands.push_back(image.code_load(s, l, 0, 1));
        commands.push_back(image.table_load(s, l));
      end
    end
    queue_query(values);
    wait_idle();

    // Every table empty, so no requests and ten invalid places
    image.clear_tables();
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        commands.push_back(image.table_load(s, l));
      end
    end
    queue_random_queries(2, 100);
    wait_idle();

    list_places();
  endtask

  // --------------------------------------------------------------------------
  // Lane lists at their group boundaries
  // --------------------------------------------------------------------------

  // With LUT_SHIFT at 0, dimension 4k of the query at 1, dimension 4k+1 at
  // SCORE_WEIGHT and the codebook holding only its first dimension, a
  // partition scores exactly its centroid score plus the codeword values.
  // Subspace 0 then adds -8 to 7 and the others steps of 16.
  localparam int SCORE_WEIGHT = 127;
  localparam int PROBE_BASE   = 'hEEE2;
  localparam int FIRST_SCORE  = PROBE_BASE + 2000;
  localparam int OTHER_SCORE  = -20000;

  // First probe of each group: its scores differ from PROBE_BASE first in
  // that 4-bit group
  localparam int GROUP_BASE [5] = '{'hEEE3, 'hEEF0, 'hEF00, 'hF000, 'h10000};

  // Probe groups of the twelve places, one pattern a lane
  localparam int PLACE_GROUPS [6][LIST_DEPTH] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1},
    '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2},
    '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3},
    '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4},
    '{4, 4, 3, 3, 2, 2, 1, 1, 0, 0, 0, 0}
  };

  // Partitions in rank order: fill and probes, probes below the list, and
  // negative probes
  localparam int PART_HIGH = 5;
  localparam int PART_LOW  = 9;
  localparam int PART_SIGN = 2;
  localparam int PART_NONE = 12;
  localparam int HIGH_CODES = 2 * LIST_DEPTH;
  localparam int LOW_CODES  = 4;
  localparam int SIGN_CODES = 4;

  function automatic void spread(int slice, int partition, int offset, int total);
    int base;
    int extra;
    base = (total >= 0) ? total / SUBSPACES : -((SUBSPACES - 1 - total) / SUBSPACES);
    extra = total - base * SUBSPACES;
    for (int k = 0; k < SUBSPACES; k++) begin
      image.centroid[slice][partition][4*k + offset] = byte'(base + ((k < extra) ? 1 : 0));
    end
  endfunction

  function automatic void set_centroid_score(int slice, int partition, int score);
    for (int d = 0; d < DIMS; d++) begin
      image.centroid[slice][partition][d] = 0;
    end
    spread(slice, partition, 1, score / SCORE_WEIGHT);
    spread(slice, partition, 0, score % SCORE_WEIGHT);
  endfunction

  // A code whose codewords add up to total
  function automatic logic [127:0] sum_code(int total);
    logic [127:0] code;
    int unit;
    int rest;
    int step;
    unit = ((total % 16) + 16) % 16;
    unit = (unit > 7) ? unit - 16 : unit;
    code[3:0] = 4'(unit + 8);
    rest = (total - unit) / 16;
    for (int k = 1; k < SUBSPACES; k++) begin
      step = (rest > 7) ? 7 : (rest < -8) ? -8 : rest;
      code[4*k +: 4] = 4'(step + 8);
      rest -= step;
    end
    if (rest != 0) begin
      fail($sformatf("codeword sum %0d out of reach", total));
    end
    return code;
  endfunction

  // Twelve codes fill the list in shuffled order, twelve probes land at
  // places 0 to 11 in turn, each above the fill's best code by a step in
  // its place's group, then codes below the whole list follow: a tie with
  // the last place, two that cross every group boundary below the probes,
  // and negative scores. Every lane of every slice shows its list alone
  // once, with the same scores in all slices.
  task automatic list_places();
    byte values [DIMS];
    int fill [LIST_DEPTH];
    int order [LIST_DEPTH];
    int probe [LIST_DEPTH];
    int low [LOW_CODES];
    int sign [SIGN_CODES];
    int pattern;
    int count;
    int taken;
    int swap;
    int pick;
    int active;

    set_shift(0);
    foreach (values[d]) values[d] = (d % 4 == 0) ? 8'sd1 : (d % 4 == 1) ? 8'(SCORE_WEIGHT) : 8'sd0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SUBSPACES; k++) begin
        for (int c = 0; c < CODEWORDS; c++) begin
          for (int j = 0; j < 4; j++) begin
            image.codebook[s][k][c][j] = (j != 0) ? 8'sd0 : byte'((k == 0) ? c - 8 : 16 * (c - 8));
          end
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        set_centroid_score(s, p, OTHER_SCORE);
      end
      set_centroid_score(s, PART_HIGH, FIRST_SCORE);
      set_centroid_score(s, PART_LOW, FIRST_SCORE - 1);
      set_centroid_score(s, PART_SIGN, 0);
      set_centroid_score(s, PART_NONE, -1000);
      commands.push_back(image.centroid_load(s));
      commands.push_back(image.codebook_load(s));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < SLICES; s++) begin
        pattern = (lane - s + LANES) % LANES;
        fill[0] = PROBE_BASE;
        fill[1] = PROBE_BASE;
        for (int i = 2; i < LIST_DEPTH; i++) begin
          fill[i] = fill[i-1] - random.range(0, 20);
        end
        foreach (order[i]) order[i] = i;
        for (int i = LIST_DEPTH - 1; i > 0; i--) begin
          pick = random.range(0, i);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        taken = 0;
        for (int group = 4; group >= 0; group--) begin
          count = 0;
          for (int p = 0; p < LIST_DEPTH; p++) begin
            count += (PLACE_GROUPS[pattern][p] == group) ? 1 : 0;
          end
          for (int i = 0; i < count; i++) begin
            probe[taken] = GROUP_BASE[group] + count - 1 - i;
            taken++;
          end
        end
        low = '{probe[LIST_DEPTH-1], PROBE_BASE - 3, PROBE_BASE - 4, PROBE_BASE - 19};
        sign = '{-1, -5, -300, -3000};
        for (int i = 0; i < LIST_DEPTH; i++) begin
          image.codes[s][lane][i] = sum_code(fill[order[i]] - FIRST_SCORE);
          image.codes[s][lane][LIST_DEPTH + i] = sum_code(probe[i] - FIRST_SCORE);
        end
        for (int i = 0; i < LOW_CODES; i++) begin
          image.codes[s][lane][HIGH_CODES + i] = sum_code(low[i] - FIRST_SCORE + 1);
        end
        for (int i = 0; i < SIGN_CODES; i++) begin
          image.codes[s][lane][HIGH_CODES + LOW_CODES + i] = sum_code(sign[i]);
        end
        commands.push_back(image.code_load(s, lane, 0, (HIGH_CODES + LOW_CODES + SIGN_CODES) / 2));
      end
    end

    // Lane (query + slice) of each slice holds codes
    for (int query = 0; query < LANES; query++) begin
      image.clear_tables();
      for (int s = 0; s < SLICES; s++) begin
        active = (query + s) % LANES;
        image.start[s][active][PART_HIGH] = 0;
        image.count[s][active][PART_HIGH] = HIGH_CODES;
        image.start[s][active][PART_LOW] = HIGH_CODES;
        image.count[s][active][PART_LOW] = LOW_CODES;
        image.start[s][active][PART_SIGN] = HIGH_CODES + LOW_CODES;
        image.count[s][active][PART_SIGN] = SIGN_CODES;
        for (int l = 0; l < LANES; l++) begin
          commands.push_back(image.table_load(s, l));
        end
      end
      queue_query(values);
      wait_idle();
    end
  endtask

  // Loads between queries, a load behind four queries with vectors held,
  // and loads with wrap, no data, a lane beyond LANES, and reserved beats
  function automatic void new_centroids(int slice);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int d = 0; d < DIMS; d++) begin
        image.centroid[slice][p][d] = byte'(random.range(-60, 60));
      end
    end
  endfunction

  function automatic void new_codebook(int slice);
    for (int s = 0; s < SUBSPACES; s++) begin
      for (int k = 0; k < CODEWORDS; k++) begin
        for (int j = 0; j < 4; j++) begin
          image.codebook[slice][s][k][j] = byte'(random.range(-60, 60));
        end
      end
    end
  endfunction

  task automatic test_loads();
    int slice;
    int lane;
    int first_loads;
    logic [255:0] words [$];
    bring_up(4);
    image.fill_random(random, 60, 16);
    image.random_partitions(random, 8);
    load_index();

    for (int i = 0; i < 6; i++) begin
      queue_random_queries(1, 60);
      slice = random.range(0, SLICES - 1);
      lane = random.range(0, LANES - 1);
      case (i % 3)
        0: begin
          for (int p = 0; p < PARTITIONS; p++) begin
            image.count[slice][lane][p] = random.range(0, 8);
          end
          image.code_loads(slice, lane, commands);
          commands.push_back(image.table_load(slice, lane));
        end
        1: begin
          new_codebook(slice);
          commands.push_back(image.codebook_load(slice));
        end
        default: begin
          new_centroids(slice);
          commands.push_back(image.centroid_load(slice));
        end
      endcase
    end
    wait_idle();

    // The load waits for the slices, which drain without vectors
    hold_vectors = 1;
    queue_random_queries(4, 60);
    new_centroids(2);
    commands.push_back(image.centroid_load(2));
    first_loads = loads_accepted;
    for (int i = 0; i < 20000 && loads_accepted == first_loads; i++) begin
      @(posedge clk_south);
    end
    if (loads_accepted == first_loads) begin
      fail("index load behind four queries not accepted while candidate vectors were held back");
    end
    hold_vectors = 0;
    wait_idle();

    // Code words across the end of the lane, table words from word 1
    for (int a = 0; a < 12; a++) begin
      image.codes[1][0][(LANE_CODES - 6 + a) % LANE_CODES] = {4{random.next()}};
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      image.start[1][0][p] = LANE_CODES - 6;
      image.count[1][0][p] = 12;
    end
    commands.push_back(image.code_load(1, 0, CODE_WORDS - 3, 6));
    words.delete();
    words.push_back(image.table_word(1, 0, 1));
    words.push_back(image.table_word(1, 0, 0));
    commands.push_back(load_transfer(1, int'(TARGET_TABLE), 0, 1, words));

    // No data, a lane beyond the slice, reserved beats
    words.delete();
    commands.push_back(load_transfer(0, int'(TARGET_CENTROIDS), 0, 5, words));
    words.push_back({8{32'h0200_0000}});
    words.push_back({8{32'h0200_0000}});
    for (int l = LANES; l < 8; l++) begin
      commands.push_back(load_transfer(0, int'(TARGET_TABLE), l, 0, words));
    end
    commands.push_back(reserved_transfer(random));
    queue_random_queries(2, 60);
    commands.push_back(reserved_transfer(random));
    queue_random_queries(2, 60);
    wait_idle();
  endtask

  // Each reset alone and all together at the minimum length in mid-traffic,
  // and rst_n for 3 ns, each followed by a query on the emptied tables
  task automatic test_core_resets();
    int ports [5];
    real length [5];
    ports = '{RESET_CORE, RESET_APB, RESET_REF, RESET_ALL, RESET_CORE};
    length = '{MINIMUM_RESET_NS, MINIMUM_RESET_NS, MINIMUM_RESET_NS, MINIMUM_RESET_NS, 3.0};
    bring_up(5);
    image.fill_random(random, 100, 16);
    image.random_partitions(random, 6);
    load_index();
    req_policy = READY_RANDOM;

    for (int i = 0; i < 5; i++) begin
      queue_random_queries(6, 100);
      wait_cycles(random.range(50, 1500));
      #(random.range(0, 700) / 1000.0);
      $display("reset of ports %0d for %0.1f ns at cycle %0d", ports[i], length[i], cycle);
      reset_pulse(ports[i], length[i]);
      first_access(ports[i]);
      recover(0);
      queue_random_queries(1, 100);
      wait_idle();
      load_index();
      queue_random_queries(3, 100);
      wait_idle();
    end
  endtask

  // Resets in every cycle of a core register access and of a PLL_CFG write
  task automatic test_crossing_resets();
    logic [31:0] data;
    bit error;
    int waits;
    bit done;
    int access_cycles;
    int ports [3];
    int multiplier;
    ports = '{RESET_CORE, RESET_APB, RESET_REF};
    bring_up(9);

    apb_access(0, ADDR_LUT_SHIFT, '0, data, error, waits, done);
    access_cycles = waits + 2;
    $display("core register read takes %0d wait cycles", waits);

    // Two reads, the reset early and late in the cycle, and a write
    foreach (ports[i]) begin
      for (int offset = 0; offset <= access_cycles; offset++) begin
        for (int trial = 0; trial < 3; trial++) begin
          fork
            begin
              apb_access(trial == 2, ADDR_LUT_SHIFT, 32'h5, data, error, waits, done);
            end
            begin
              @(posedge pclk);
              repeat (offset) @(posedge pclk);
              #((trial == 1) ? random.range(500, 990) / 100.0 : random.range(10, 500) / 100.0);
              reset_pulse(ports[i], MINIMUM_RESET_NS);
            end
          join
          if (done && trial < 2 && !(error ? data == 0 : data == 9)) begin
            fail($sformatf("LUT_SHIFT read %08h slverr %0d with a reset of ports %0d in cycle %0d",
                           data, error, ports[i], offset));
          end
          if (!done && ports[i] != RESET_APB) begin
            fail($sformatf("core register access cut short by a reset of ports %0d", ports[i]));
          end
          first_access(ports[i]);
          recover(0);
        end
      end
    end

    // A reference reset keeps the written PLL_CFG value, presetn does not
    foreach (ports[i]) begin
      if (ports[i] == RESET_CORE) begin
        continue;
      end
      for (int offset = 0; offset <= 12; offset += (ports[i] == RESET_REF) ? 1 : 3) begin
        apb_write_register(ADDR_CTRL, 0);
        multiplier = (pll_setting == 14) ? 13 : 14;
        apb_write_register(ADDR_PLL_CFG, multiplier);
        pll_setting = multiplier;
        repeat (offset) @(posedge ref_clk);
        #(random.range(10, 990) / 100.0);
        reset_pulse(ports[i], MINIMUM_RESET_NS);
        first_access(ports[i]);
        repeat (30) @(posedge ref_clk);
        recover(0);
        measure_core_period(pll_setting);
      end
    end
  endtask

  // Lock loss by a stopped reference and by a 3 ns dip, the PLL
  // configuration through the reference and APB resets, and a PLL_CFG
  // write while the reference is stopped
  task automatic test_pll();
    bring_up(5);
    image.fill_random(random, 100, 16);
    image.random_partitions(random, 6);
    load_index();

    queue_random_queries(6, 100);
    wait_cycles(random.range(200, 1200));
    $display("reference clock stopped at cycle %0d", cycle);
    disturbed = 1;
    ref_stopped = 1;
    #100.0;
    ref_stopped = 0;
    ready_must_be_low = 1;
    recover(1);
    queue_random_queries(3, 100);
    wait_idle();

    queue_random_queries(6, 100);
    wait_cycles(random.range(200, 1200));
    $display("lock dip at cycle %0d", cycle);
    disturbed = 1;
    ann_pll_control_pkg::lock_drop = 1;
    #3.0;
    ann_pll_control_pkg::lock_drop = 0;
    ready_must_be_low = 1;
    recover(1);
    queue_random_queries(3, 100);
    wait_idle();

    // Multiplier 13, kept through a reference reset
    apb_write_register(ADDR_CTRL, 0);
    disturbed = 1;
    apb_write_register(ADDR_PLL_CFG, 13);
    pll_setting = 13;
    wait_status(32'h1, 100);
    recover(1);
    measure_core_period(13);
    queue_random_queries(3, 100);
    wait_idle();

    reset_pulse(RESET_REF, MINIMUM_RESET_NS);
    first_access(RESET_REF);
    repeat (30) @(posedge ref_clk);
    recover(1);
    measure_core_period(13);
    queue_random_queries(3, 100);
    wait_idle();

    // presetn returns the PLL to the reset configuration
    reset_pulse(RESET_APB, MINIMUM_RESET_NS);
    first_access(RESET_APB);
    repeat (30) @(posedge ref_clk);
    recover(1);
    measure_core_period(int'(PLL_CFG_RESET));
    queue_random_queries(3, 100);
    wait_idle();

    // Multiplier 13 written while the reference is stopped
    apb_write_register(ADDR_CTRL, 0);
    disturbed = 1;
    ref_stopped = 1;
    #50.0;
    apb_write_register(ADDR_PLL_CFG, 13);
    pll_setting = 13;
    #200.0;
    ref_stopped = 0;
    ready_must_be_low = 1;
    recover(0);
    measure_core_period(13);
  endtask

  // Registers, unmapped addresses, core registers in reset, enable in a
  // transfer, and test mode with scan_en at 0
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    int waits;
    bit done;
    logic [31:0] status_before;
    logic [31:0] status_low;
    logic [31:0] status_after;
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_after;
    bit read_error;
    logic [11:0] unmapped [8];
    unmapped = '{12'h002, 12'h010, 12'h014, 12'h0FC, 12'h108, 12'h10C, 12'h800, 12'hFFC};
    bring_up(0);

    // Read-only fields and write-one-to-clear
    apb_write_register(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write_register(ADDR_QUERY_COUNT, 32'h55);
    apb_expect(ADDR_QUERY_COUNT, 0);
    apb_write_register(ADDR_STATUS, 32'h6);
    apb_expect(ADDR_STATUS, 6);
    for (int shift = 0; shift < 16; shift++) begin
      set_shift(shift);
      apb_expect(ADDR_LUT_SHIFT, shift);
    end
    apb_write_register(ADDR_CTRL, 0);
    apb_expect(ADDR_CTRL, 0);
    apb_write_register(ADDR_CTRL, 1);
    apb_expect(ADDR_CTRL, 1);

    // Unmapped addresses: error, read as 0, write nothing
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], '0, data, error, waits, done);
      if (!done || !error || data !== 0) begin
        fail($sformatf("read of unmapped %03h: done %0d slverr %0d data %08h", unmapped[i], done, error, data));
      end
      apb_write_register(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_expect(ADDR_CTRL, 1);
    apb_expect(ADDR_PLL_CFG, PLL_CFG_RESET);
    apb_expect(ADDR_LUT_SHIFT, 15);
    apb_expect(ADDR_STATUS, 6);

    // Core registers while the core is in reset complete at once
    disturbed = 1;
    rst_n = 1'b0;
    ready_must_be_low = 1;
    for (int i = 0; i < 8; i++) begin
      apb_access(i % 2, (i % 4 < 2) ? ADDR_LUT_SHIFT : ADDR_QUERY_COUNT, 32'h3, data, error, waits, done);
      if (!done || !error || waits != 0 || data !== 0) begin
        fail($sformatf("core register access in reset: done %0d slverr %0d waits %0d data %08h",
                       done, error, waits, data));
      end
    end
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h1, 32'h5);
    rst_n = 1'b1;
    first_access(RESET_CORE);
    recover(0);

    // Enable cleared inside a query transfer, which then continues
    image.fill_random(random, 100, 16);
    image.random_partitions(random, 6);
    load_index();
    pause_at_beat = 2;
    queue_random_queries(1, 100);
    wait (driver_beat == 2);
    wait_cycles(4);
    apb_write_register(ADDR_CTRL, 0);
    wait_cycles(20);
    ready_must_be_low = 1;
    pause_at_beat = -1;
    wait_cycles(200);
    ready_must_be_low = 0;
    apb_write_register(ADDR_CTRL, 1);
    queue_random_queries(3, 100);
    wait_idle();
    apb_expect(ADDR_QUERY_COUNT, completed_queries);

    // Test mode, entered with every reset low
    disturbed = 1;
    ready_must_be_low = 1;
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    #(MINIMUM_RESET_NS);
    test_mode = 1'b1;
    scan_running = 1;
    #(MINIMUM_RESET_NS);
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    rst_n = 1'b1;
    pll_setting = int'(PLL_CFG_RESET);
    shift_setting = 5;
    image.random_partitions(random, 3);
    recover(1);
    queue_random_queries(3, 100);
    wait_idle();

    // rst_n in mid-traffic resets the core on its own
    queue_random_queries(4, 100);
    wait_cycles(random.range(100, 600));
    reset_pulse(RESET_CORE, TEST_RESET_NS);
    first_access(RESET_CORE);
    recover(1);
    queue_random_queries(2, 100);
    wait_idle();
    apb_expect(ADDR_QUERY_COUNT, completed_queries);

    // Lock counts as 1 in test mode, so a loss of lock in mid-traffic
    // leaves STATUS, CTRL and the queries as they were
    apb_write_register(ADDR_STATUS, 1);
    apb_read(ADDR_STATUS, status_before, error);
    apb_read(ADDR_CTRL, ctrl_before, read_error);
    error |= read_error;
    queue_random_queries(4, 100);
    wait_cycles(random.range(100, 600));
    #(random.range(0, 999) / 100.0);
    $display("lock dropped in test mode at cycle %0d, %0d queries outstanding", cycle, outstanding);
    ann_pll_control_pkg::lock_drop = 1;
    #(random.range(0, 20000) / 100.0);
    apb_read(ADDR_STATUS, status_low, read_error);
    error |= read_error;
    ann_pll_control_pkg::lock_drop = 0;
    $display("lock restored at cycle %0d", cycle);
    apb_read(ADDR_STATUS, status_after, read_error);
    error |= read_error;
    apb_read(ADDR_CTRL, ctrl_after, read_error);
    error |= read_error;
    if (error || status_before[1] !== 1'b1 || status_low !== status_before ||
        status_after !== status_before || ctrl_after !== ctrl_before) begin
      fail($sformatf({"loss of lock in test mode: STATUS %08h before, %08h with lock low, %08h after, ",
                      "CTRL %08h before, %08h after, slverr %0d"},
                     status_before, status_low, status_after, ctrl_before, ctrl_after, error));
    end
    queue_random_queries(2, 100);
    wait_idle();
    apb_expect(ADDR_QUERY_COUNT, completed_queries);
  endtask

  // Random mixture of traffic, loads, holds and disturbances
  task automatic test_random();
    int choice;
    bring_up(random.range(0, 8));
    image.fill_random(random, random.chance(50) ? 8 : 120, random.chance(50) ? 4 : 16);
    image.random_partitions(random, random.range(1, 16));
    host.tie_period = random.chance(50) ? 0 : random.range(3, 11);
    load_index();

    for (int step = 0; step < 8; step++) begin
      req_policy = random.range(0, 2);
      north_policy = random.range(0, 2);
      gap_percent = random.chance(50) ? 0 : random.range(5, 40);
      host_latency = random.range(1, 300);
      queue_random_queries(random.range(1, 5), 100);
      choice = random.range(0, 9);
      if (choice < 3) begin
        image.random_partitions(random, random.range(0, 16));
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < LANES; l++) begin
            image.code_loads(s, l, commands);
            commands.push_back(image.table_load(s, l));
          end
        end
        queue_random_queries(random.range(1, 3), 100);
      end else if (choice == 3) begin
        commands.push_back(reserved_transfer(random));
      end else if (choice == 4) begin
        wait_cycles(random.range(10, 1000));
        #(random.range(0, 700) / 1000.0);
        reset_pulse(1 << random.range(0, 2), MINIMUM_RESET_NS);
        first_access(RESET_ALL);
        repeat (30) @(posedge ref_clk);
        recover(1);
      end else if (choice == 5) begin
        wait_cycles(random.range(10, 1000));
        disturbed = 1;
        ann_pll_control_pkg::lock_drop = 1;
        #(random.range(1, 50) * 1.0);
        ann_pll_control_pkg::lock_drop = 0;
        ready_must_be_low = 1;
        recover(1);
      end
      wait_idle();
    end
    apb_expect(ADDR_QUERY_COUNT, completed_queries);
  endtask

  // Query numbers across their wrap, queries on an undefined index and on
  // empty tables, and the requests of four queries with no vector returned
  task automatic test_wrap();
    int first_requests;
    int held_candidates;
    int held_cycles;
    bring_up(4);

    // A query before any load, then one on empty tables alone, each with
    // ten invalid places whatever the memories hold
    queue_random_queries(1, 100);
    wait_idle();
    image.clear_tables();
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        commands.push_back(image.table_load(s, l));
      end
    end
    queue_random_queries(1, 100);
    wait_idle();

    // Most numbers go by on empty tables, without vectors, and the last 64
    // before the wrap have requests
    queue_random_queries(NUMBER_RANGE - 64 - accepted_queries, 100);
    run_counted();

    // Every query of this index has 48 candidates. Four of them send all
    // their requests before any vector returns.
    image.fill_random(random, 100, 16);
    image.equal_partitions(2);
    load_index();
    hold_vectors = 1;
    req_policy = READY_RANDOM;
    first_requests = total_requests;
    queue_random_queries(QUERY_SLOTS, 100);
    held_cycles = 0;
    while (held_cycles < HOLD_CYCLES && total_requests - first_requests < HELD_REQUESTS) begin
      @(posedge clk_south);
      held_cycles++;
    end
    wait_cycles(200);
    $display("%0d requests in %0d cycles with no vector returned", total_requests - first_requests, held_cycles);
    held_candidates = 0;
    foreach (result_records[i]) held_candidates += result_records[i].codes.size();
    if (held_candidates != HELD_REQUESTS) begin
      fail($sformatf("index gives %0d candidates to the held queries, expected %0d",
                     held_candidates, HELD_REQUESTS));
    end
    if (total_requests - first_requests != HELD_REQUESTS) begin
      fail($sformatf("%0d requests sent with no vector returned, expected %0d",
                     total_requests - first_requests, HELD_REQUESTS));
    end

    // Their vectors return in request order, with the next queries between them
    hold_vectors = 0;
    query_first_percent = 50;
    north_policy = READY_RANDOM;
    host_latency = random.range(1, 50);
    queue_random_queries(NUMBER_RANGE - accepted_queries, 100);
    run_counted();
    queue_random_queries(8, 100);
    run_counted();
    $display("%0d requests and %0d queries came while vectors of an earlier query were due",
             mixed_requests, mixed_queries);
    if (mixed_requests == 0 || mixed_queries == 0) begin
      fail("no request or query came between the vectors of an earlier query");
    end

    // The numbers start again at 0 after a core reset, and the next query
    // finds the tables emptied by it
    reset_pulse(RESET_CORE, MINIMUM_RESET_NS);
    first_access(RESET_CORE);
    recover(0);
    queue_random_queries(1, 100);
    wait_idle();
    apb_expect(ADDR_QUERY_COUNT, 1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // The resets fall at time 0, so that the synchronizers see an edge
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", ref_period)) begin
      ref_period = 10.0;
    end

    // Run as the slice's bench, the given period is the core clock's, which
    // the PLL makes from the 10 ns reference
    if (ref_period < 2.0) begin
      ref_period = 10.0;
    end
    trace = $test$plusargs("trace");
    random = new(seed);
    gap_random = new(seed + 101);
    req_random = new(seed + 202);
    north_random = new(seed + 303);
    model = new();
    image = new();
    host = new(32'(seed) * 32'h0101_0101);
    pclk_phase = random.range(50, 950) / 100.0;
    $display("test %s seed %0d reference period %0.2f ns pclk phase %0.2f ns LANES %0d",
             test_name, seed, ref_period, pclk_phase, LANES);

    if (self_test() != 0) begin
      fail("reference model self-test");
    end

    run_clocks();
    fork
      south_driver();
    join_none

    case (test_name)
      "workload":        test_workload();
      "burst":           test_burst();
      "holds":           test_holds();
      "partitions":      test_partitions();
      "loads":           test_loads();
      "core_resets":     test_core_resets();
      "crossing_resets": test_crossing_resets();
      "pll":             test_pll();
      "apb":             test_apb();
      "random":          test_random();
      "wrap":            test_wrap();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("test not finished in %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

endmodule
