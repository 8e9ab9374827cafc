// ===========================================================================
// ann_model_pkg.sv  Reference model of the index and scoring rules
// ===========================================================================

package ann_model_pkg;

  import ann_pkg::*;

  // ===========================================================================
  // Sizes and records
  // ===========================================================================

  localparam int WIDE_WORDS  = 64;
  localparam int CODE_WORDS  = 256;
  localparam int TABLE_WORDS = 2;
  localparam int LANE_CODES  = 512;
  localparam int CANDIDATES  = SLICES * LIST_DEPTH;
  localparam int QUERY_BEATS = 4;

  typedef enum int {
    TRANSFER_OPEN,
    TRANSFER_QUERY,
    TRANSFER_LOAD,
    TRANSFER_VECTOR,
    TRANSFER_RESERVED
  } transfer_t;

  typedef struct {
    logic [1:0]   kind;
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int         score;
    logic [1:0] slice;
    logic [2:0] lane;
    logic [8:0] address;
  } candidate_t;

  // ===========================================================================
  // Arithmetic and port formats
  // ===========================================================================

  function automatic int rnd(int value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int sat8(int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic logic [13:0] code_identity(candidate_t entry);
    return {entry.slice, entry.lane, entry.address};
  endfunction

  function automatic logic [31:0] request_word(logic [13:0] code, int index, int query);
    logic [31:0] word;
    word = '0;
    word[13:0] = code;
    word[21:16] = index[5:0];
    word[31:24] = query[7:0];
    return word;
  endfunction

  function automatic logic [63:0] result_word(bit valid, int score, logic [13:0] code,
                                              int query, int rank);
    logic [63:0] word;
    word = '0;
    word[63] = valid;
    word[59:56] = rank[3:0];
    word[55:48] = query[7:0];
    if (valid) begin
      word[45:32] = code;
      word[31:0] = score;
    end
    return word;
  endfunction

  function automatic logic [31:0] load_header(int slice, int target, int lane, int start);
    logic [31:0] word;
    word = '0;
    word[1:0] = slice[1:0];
    word[3:2] = target[1:0];
    word[6:4] = lane[2:0];
    word[15:8] = start[7:0];
    return word;
  endfunction

  function automatic logic [255:0] vector_beat(byte values [DIMS], int beat);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = values[32*beat + i];
    end
    return data;
  endfunction

  function automatic int exact_score(byte query [DIMS], byte vector [DIMS]);
    int sum;
    sum = 0;
    for (int d = 0; d < DIMS; d++) begin
      sum += int'(query[d]) * int'(vector[d]);
    end
    return sum;
  endfunction

  // Places of the results in request order of the candidates: descending
  // score, the earlier request first on equal scores, RESULTS at most.
  function automatic void rank_exact(int scores [$], output int order [$]);
    int position;
    order.delete();
    for (int i = 0; i < scores.size(); i++) begin
      position = order.size();
      for (int j = 0; j < order.size(); j++) begin
        if (scores[order[j]] < scores[i]) begin
          position = j;
          break;
        end
      end
      if (position < RESULTS) begin
        order.insert(position, i);
        if (order.size() > RESULTS) begin
          void'(order.pop_back());
        end
      end
    end
  endfunction

  // ===========================================================================
  // Index, south transfers and approximate scoring
  // ===========================================================================

  class ann_model;

    // Index as written by loads
    logic [255:0] centroid_word  [SLICES][WIDE_WORDS];
    logic [255:0] codebook_word  [SLICES][WIDE_WORDS];
    logic [255:0] code_word      [SLICES][LANES][CODE_WORDS];
    logic [255:0] table_word     [SLICES][LANES][TABLE_WORDS];
    bit           centroid_known [SLICES][WIDE_WORDS];
    bit           codebook_known [SLICES][WIDE_WORDS];
    bit           code_known     [SLICES][LANES][CODE_WORDS];
    bit           table_known    [SLICES][LANES][TABLE_WORDS];
    int           lut_shift;

    // South transfer in progress
    logic [1:0]   open_kind;
    int           open_beats;
    logic [15:0]  header;
    byte          query  [DIMS];
    byte          vector [DIMS];

    // Last evaluation
    int           centroid_score [SLICES][PARTITIONS];
    int           best_partition [SLICES][BEST_PARTITIONS];
    int           lut            [SLICES][SUBSPACES][CODEWORDS];
    candidate_t   lane_list      [SLICES][LANES][$];
    candidate_t   slice_list     [SLICES][$];
    candidate_t   candidates     [$];
    string        fault;

    function new();
      core_reset();
    endfunction

    // A core reset empties the partition tables, leaves the rest of the
    // index undefined and loses a partial transfer
    function void core_reset();
      foreach (centroid_known[s, w]) centroid_known[s][w] = 0;
      foreach (codebook_known[s, w]) codebook_known[s][w] = 0;
      foreach (code_known[s, l, w]) code_known[s][l][w] = 0;
      foreach (table_known[s, l, w]) begin
        table_word[s][l][w] = '0;
        table_known[s][l][w] = 1;
      end
      lut_shift = 0;
      open_beats = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Field access
    // -------------------------------------------------------------------------

    function int centroid(int slice, int partition, int dimension);
      return int'($signed(centroid_word[slice][4*partition + dimension/32][8*(dimension%32) +: 8]));
    endfunction

    function int codeword(int slice, int subspace, int index, int dimension);
      logic [255:0] word;
      word = codebook_word[slice][2*subspace + index/8];
      return int'($signed(word[32*(index%8) + 8*dimension +: 8]));
    endfunction

    function int partition_start(int slice, int lane, int partition);
      return int'(table_word[slice][lane][partition/8][32*(partition%8) +: 9]);
    endfunction

    function int partition_count(int slice, int lane, int partition);
      return int'(table_word[slice][lane][partition/8][32*(partition%8) + 16 +: 10]);
    endfunction

    function logic [127:0] code(int slice, int lane, int address);
      return code_word[slice][lane][address/2][128*(address%2) +: 128];
    endfunction

    // -------------------------------------------------------------------------
    // South beats in order of acceptance
    // -------------------------------------------------------------------------

    function transfer_t accept_beat(beat_t beat);
      if (open_beats == 0) begin
        open_kind = beat.kind;
        if (beat.kind == KIND_RESERVED) begin
          return TRANSFER_RESERVED;
        end
        if (beat.kind == KIND_LOAD) begin
          header = beat.data[15:0];
          open_beats = beat.last ? 0 : 1;
          return beat.last ? TRANSFER_LOAD : TRANSFER_OPEN;
        end
      end

      case (open_kind)
        KIND_QUERY: begin
          for (int i = 0; i < 32; i++) begin
            query[32*open_beats + i] = byte'(beat.data[8*i +: 8]);
          end
          open_beats++;
          if (open_beats == QUERY_BEATS) begin
            open_beats = 0;
            return TRANSFER_QUERY;
          end
        end
        KIND_VECTOR: begin
          for (int i = 0; i < 32; i++) begin
            vector[32*open_beats + i] = byte'(beat.data[8*i +: 8]);
          end
          open_beats++;
          if (open_beats == QUERY_BEATS) begin
            open_beats = 0;
            return TRANSFER_VECTOR;
          end
        end
        default: begin
          write_word(open_beats - 1, beat.data);
          open_beats++;
          if (beat.last) begin
            open_beats = 0;
            return TRANSFER_LOAD;
          end
        end
      endcase
      return TRANSFER_OPEN;
    endfunction

    function void write_word(int beat, logic [255:0] data);
      int slice;
      int target;
      int lane;
      int word;
      slice = int'(header[1:0]);
      target = int'(header[3:2]);
      lane = int'(header[6:4]);
      word = int'(header[15:8]) + beat;
      case (target)
        int'(TARGET_CENTROIDS): begin
          centroid_word[slice][word % WIDE_WORDS] = data;
          centroid_known[slice][word % WIDE_WORDS] = 1;
        end
        int'(TARGET_CODEBOOK): begin
          codebook_word[slice][word % WIDE_WORDS] = data;
          codebook_known[slice][word % WIDE_WORDS] = 1;
        end
        int'(TARGET_CODES): begin
          if (lane < LANES) begin
            code_word[slice][lane][word % CODE_WORDS] = data;
            code_known[slice][lane][word % CODE_WORDS] = 1;
          end
        end
        default: begin
          if (lane < LANES) begin
            table_word[slice][lane][word % TABLE_WORDS] = data;
            table_known[slice][lane][word % TABLE_WORDS] = 1;
          end
        end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Query evaluation
    // -------------------------------------------------------------------------

    function void evaluate();
      int head [SLICES];
      int choice;
      fault = "";
      candidates.delete();
      for (int s = 0; s < SLICES; s++) begin
        score_slice(s);
        head[s] = 0;
      end

      // Spine merge, the lower slice first on equal scores
      forever begin
        choice = -1;
        for (int s = 0; s < SLICES; s++) begin
          if (head[s] < slice_list[s].size()) begin
            if (choice < 0 || slice_list[s][head[s]].score > slice_list[choice][head[choice]].score) begin
              choice = s;
            end
          end
        end
        if (choice < 0) begin
          break;
        end
        candidates.push_back(slice_list[choice][head[choice]]);
        head[choice]++;
      end
    endfunction

    function bit slice_has_codes(int slice);
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < TABLE_WORDS; w++) begin
          if (!table_known[slice][l][w]) begin
            fault = $sformatf("slice %0d lane %0d has an unwritten partition table", slice, l);
            return 0;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (partition_count(slice, l, p) != 0) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function void score_slice(int slice);
      candidate_t list [$];
      candidate_t entry;
      logic [127:0] value;
      int head [LANES];
      int choice;
      int scaled;
      int sum;
      int start;
      int count;
      int address;
      int position;
      bit taken [PARTITIONS];

      slice_list[slice].delete();
      for (int l = 0; l < LANES; l++) begin
        lane_list[slice][l].delete();
      end

      // Empty tables give no candidates, whatever the memories hold
      if (!slice_has_codes(slice) || fault.len() != 0) begin
        for (int r = 0; r < BEST_PARTITIONS; r++) begin
          best_partition[slice][r] = -1;
        end
        return;
      end
      for (int w = 0; w < WIDE_WORDS; w++) begin
        if (!centroid_known[slice][w]) begin
          fault = $sformatf("slice %0d ranks an unwritten centroid word %0d", slice, w);
          return;
        end
      end

      // Rank
      for (int p = 0; p < PARTITIONS; p++) begin
        sum = 0;
        for (int d = 0; d < DIMS; d++) begin
          sum += int'(query[d]) * centroid(slice, p, d);
        end
        centroid_score[slice][p] = sum;
        taken[p] = 0;
      end
      for (int r = 0; r < BEST_PARTITIONS; r++) begin
        choice = -1;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!taken[p] && (choice < 0 || centroid_score[slice][p] > centroid_score[slice][choice])) begin
            choice = p;
          end
        end
        taken[choice] = 1;
        best_partition[slice][r] = choice;
      end

      // Lookup table
      for (int s = 0; s < SUBSPACES; s++) begin
        for (int k = 0; k < CODEWORDS; k++) begin
          sum = 0;
          for (int j = 0; j < 4; j++) begin
            sum += int'(query[4*s + j]) * codeword(slice, s, k, j);
          end
          lut[slice][s][k] = sat8(rnd(sum, lut_shift));
        end
      end

      // Lane scans in rank order, each partition from its first address up
      for (int l = 0; l < LANES; l++) begin
        list.delete();
        for (int r = 0; r < BEST_PARTITIONS; r++) begin
          start = partition_start(slice, l, best_partition[slice][r]);
          count = partition_count(slice, l, best_partition[slice][r]);
          scaled = centroid_score[slice][best_partition[slice][r]] >>> lut_shift;
          for (int i = 0; i < count; i++) begin
            address = (start + i) % LANE_CODES;
            if (!code_known[slice][l][address/2]) begin
              fault = $sformatf("slice %0d lane %0d scans an unwritten code %0d", slice, l, address);
              return;
            end
            for (int w = 0; w < WIDE_WORDS; w++) begin
              if (!codebook_known[slice][w]) begin
                fault = $sformatf("slice %0d uses an unwritten codebook word %0d", slice, w);
                return;
              end
            end
            value = code(slice, l, address);
            sum = scaled;
            for (int s = 0; s < SUBSPACES; s++) begin
              sum += lut[slice][s][value[4*s +: 4]];
            end
            entry.score = sum;
            entry.slice = slice[1:0];
            entry.lane = l[2:0];
            entry.address = address[8:0];

            // A code with the same score as a kept one goes after it
            position = list.size();
            for (int j = 0; j < list.size(); j++) begin
              if (list[j].score < entry.score) begin
                position = j;
                break;
              end
            end
            if (position < LIST_DEPTH) begin
              list.insert(position, entry);
              if (list.size() > LIST_DEPTH) begin
                void'(list.pop_back());
              end
            end
          end
        end
        lane_list[slice][l] = list;
        head[l] = 0;
      end

      // Slice merge, the lower lane first on equal scores
      while (slice_list[slice].size() < LIST_DEPTH) begin
        choice = -1;
        for (int l = 0; l < LANES; l++) begin
          if (head[l] < lane_list[slice][l].size()) begin
            if (choice < 0 || lane_list[slice][l][head[l]].score > lane_list[slice][choice][head[choice]].score) begin
              choice = l;
            end
          end
        end
        if (choice < 0) begin
          break;
        end
        slice_list[slice].push_back(lane_list[slice][choice][head[choice]]);
        head[choice]++;
      end
    endfunction

  endclass

  // ===========================================================================
  // Self-test on hand-worked cases
  // ===========================================================================

  // Query q[0] = 3, q[1] = -2, q[4] = 1 at LUT_SHIFT 1. Slice 0 ranks
  // partitions 7, 1, 2, 5 (scores 9, 4, 4, 4) and its lanes 0 and 1 overlap
  // across partitions and the address wrap. Slice 1 has 14 codes in one
  // lane, so ties are cut at 12. Slices 2 and 3 have empty tables and
  // unwritten memories.

  function automatic int check_value(string name, longint seen, longint expected);
    if (seen != expected) begin
      $display("BENCH FAIL model self-test: %s is %0d, expected %0d", name, seen, expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic void load(ann_model model, int slice, int target, int lane, int start,
                               logic [255:0] words [$]);
    beat_t beat;
    beat.kind = KIND_LOAD;
    beat.last = (words.size() == 0);
    beat.data = '0;
    beat.data[31:0] = load_header(slice, target, lane, start);
    void'(model.accept_beat(beat));
    foreach (words[i]) begin
      beat.last = (i == words.size() - 1);
      beat.data = words[i];
      void'(model.accept_beat(beat));
    end
  endfunction

  function automatic int self_test();
    ann_model model;
    logic [255:0] words [$];
    beat_t beat;
    transfer_t transfer;
    int errors;
    int scores [$];
    int order [$];
    byte query [DIMS];
    byte vector [DIMS];
    logic [13:0] expected_code [24];
    int expected_score [24];
    int expected_order [10];

    errors = 0;

    // Rounding, saturation and formats
    errors += check_value("rnd(5, 1)", rnd(5, 1), 3);
    errors += check_value("rnd(-5, 1)", rnd(-5, 1), -2);
    errors += check_value("rnd(-3, 1)", rnd(-3, 1), -1);
    errors += check_value("rnd(-6, 2)", rnd(-6, 2), -1);
    errors += check_value("rnd(-24, 4)", rnd(-24, 4), -1);
    errors += check_value("rnd(23, 4)", rnd(23, 4), 1);
    errors += check_value("rnd(24, 4)", rnd(24, 4), 2);
    errors += check_value("rnd(7, 0)", rnd(7, 0), 7);
    errors += check_value("sat8(300)", sat8(300), 127);
    errors += check_value("sat8(-200)", sat8(-200), -128);
    errors += check_value("request word", request_word(14'h1205, 7, 42), 32'h2A07_1205);
    errors += check_value("result word", result_word(1, -5, 14'h1205, 42, 3),
                          64'h832A_1205_FFFF_FFFB);
    errors += check_value("invalid result word", result_word(0, -5, 14'h1205, 42, 9),
                          64'h092A_0000_0000_0000);
    errors += check_value("load header", load_header(2, 3, 5, 255), 32'h0000_FF5E);

    // Query before any load: the tables are empty
    model = new();
    model.evaluate();
    errors += check_value("fault before any load", model.fault.len(), 0);
    errors += check_value("candidates before any load", model.candidates.size(), 0);

    // Centroids: p0 d0 = 1, p1 d1 = -2, p2 d4 = 4, p3 d0 = -1, p5 d0,d1 = 2,1, p7 d0 = 3
    for (int slice = 0; slice < 2; slice++) begin
      words.delete();
      for (int w = 0; w < WIDE_WORDS; w++) begin
        words.push_back('0);
      end
      words[0] = 256'h01;
      words[4] = 256'hFE00;
      words[8] = 256'h04_0000_0000;
      words[12] = 256'hFF;
      words[20] = 256'h0102;
      words[28] = 256'h03;
      load(model, slice, 0, 0, 0, words);

      // Codebook: subspace 0 codewords 1 to 6, subspace 1 codewords 1 and 2
      words.delete();
      for (int w = 0; w < WIDE_WORDS; w++) begin
        words.push_back('0);
      end
      words[0] = 256'h00000000_000001FF_00000101_0000649C_00009C64_00000500_0000000A_00000000;
      words[2] = 256'h000000FD_00000007_00000000;
      load(model, slice, 1, 0, 0, words);
    end

    // Slice 0 lane 0 codes, the last word with a wrapping load
    words.delete();
    words.push_back({128'h3, 128'h11});
    words.push_back({128'h0, 128'h4});
    load(model, 0, 2, 0, 0, words);
    words.delete();
    words.push_back({128'h16, 128'h25});
    load(model, 0, 2, 0, 5, words);
    words.delete();
    words.push_back({128'h0, 128'h2});
    words.push_back({128'h3, 128'h11});
    load(model, 0, 2, 0, 255, words);

    // Slice 0 lane 1 codes
    words.delete();
    words.push_back({128'h11, 128'h0});
    load(model, 0, 2, 1, 2, words);
    words.delete();
    words.push_back({128'h3, 128'h15});
    load(model, 0, 2, 1, 10, words);
    words.delete();
    words.push_back({128'h4, 128'h0});
    load(model, 0, 2, 1, 15, words);

    // Slice 1 lane 0 codes 100 to 113: subspace 0 index 0, 1, 5 in turn
    words.delete();
    words.push_back({128'h1, 128'h0});
    words.push_back({128'h0, 128'h5});
    words.push_back({128'h5, 128'h1});
    words.push_back({128'h1, 128'h0});
    words.push_back({128'h0, 128'h5});
    words.push_back({128'h5, 128'h1});
    words.push_back({128'h1, 128'h0});
    load(model, 1, 2, 0, 50, words);

    // Partition tables, with word 1 written first through the wrap
    words.delete();
    words.push_back('0);
    words.push_back({32'h0003_0000, 32'h0, 32'h0003_01FE, 32'h0, 32'h0, 32'h0,
                     32'h0002_000A, 32'h0005_0064});
    load(model, 0, 3, 0, 1, words);
    words.delete();
    words.push_back({32'h0001_0005, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0002_0014,
                     32'h0002_001E, 32'h0});
    words.push_back('0);
    load(model, 0, 3, 1, 0, words);
    words.delete();
    words.push_back({32'h000E_0064, 224'h0});
    words.push_back('0);
    load(model, 1, 3, 0, 0, words);

    // A lane beyond the slice and a load with no data write nothing
    words.delete();
    words.push_back({8{32'h0001_0000}});
    load(model, 0, 3, 7, 0, words);
    words.delete();
    load(model, 2, 3, 0, 0, words);

    // Empty tables elsewhere, over unwritten centroids and codebooks
    words = '{256'h0, 256'h0};
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slice >= 2 || lane >= 2 || (slice == 1 && lane == 1)) begin
          load(model, slice, 3, lane, 0, words);
        end
      end
    end

    // Query beats
    model.lut_shift = 1;
    beat.kind = KIND_QUERY;
    beat.last = 0;
    for (int b = 0; b < QUERY_BEATS; b++) begin
      beat.data = (b == 0) ? 256'h00000001_0000FE03 : '0;
      transfer = model.accept_beat(beat);
    end
    errors += check_value("query transfer", int'(transfer), int'(TRANSFER_QUERY));
    model.evaluate();
    errors += check_value("fault", model.fault.len(), 0);
    if (model.fault.len() != 0) begin
      $display("BENCH FAIL model self-test: %s", model.fault);
    end

    // Rank with ties
    errors += check_value("best partition 0", model.best_partition[0][0], 7);
    errors += check_value("best partition 1", model.best_partition[0][1], 1);
    errors += check_value("best partition 2", model.best_partition[0][2], 2);
    errors += check_value("best partition 3", model.best_partition[0][3], 5);
    errors += check_value("score of partition 7", model.centroid_score[0][7], 9);
    errors += check_value("score of partition 3", model.centroid_score[0][3], -3);

    // Lookup table
    errors += check_value("L[0][1]", model.lut[0][0][1], 15);
    errors += check_value("L[0][2]", model.lut[0][0][2], -5);
    errors += check_value("L[0][3]", model.lut[0][0][3], 127);
    errors += check_value("L[0][4]", model.lut[0][0][4], -128);
    errors += check_value("L[0][5]", model.lut[0][0][5], 1);
    errors += check_value("L[0][6]", model.lut[0][0][6], -2);
    errors += check_value("L[1][1]", model.lut[0][1][1], 4);
    errors += check_value("L[1][2]", model.lut[0][1][2], -1);
    errors += check_value("L[5][3]", model.lut[0][5][3], 0);

    // Lane and slice lists
    errors += check_value("slice 0 lane 0 list", model.lane_list[0][0].size(), 8);
    errors += check_value("slice 0 lane 1 list", model.lane_list[0][1].size(), 5);
    errors += check_value("slice 0 list", model.slice_list[0].size(), 12);
    errors += check_value("slice 1 list", model.slice_list[1].size(), 12);
    errors += check_value("slice 2 list", model.slice_list[2].size(), 0);

    // Candidates in request order
    expected_code = '{14'h0001, 14'h0215, 14'h0000, 14'h0205, 14'h0000,
                      14'h1065, 14'h1068, 14'h106B, 14'h106E, 14'h1071,
                      14'h0214, 14'h1066, 14'h1069, 14'h106C, 14'h106F,
                      14'h000B, 14'h1064, 14'h1067, 14'h106A, 14'h000A,
                      14'h01FF, 14'h021E, 14'h01FE, 14'h0002};
    expected_score = '{131, 129, 23, 23, 21, 19, 19, 19, 19, 19, 7, 5, 5, 5, 5,
                       4, 4, 4, 4, 2, 2, 2, -3, -124};
    errors += check_value("candidates", model.candidates.size(), 24);
    if (model.candidates.size() == 24) begin
      for (int i = 0; i < 24; i++) begin
        errors += check_value($sformatf("candidate %0d code", i),
                              code_identity(model.candidates[i]), expected_code[i]);
        errors += check_value($sformatf("candidate %0d score", i),
                              model.candidates[i].score, expected_score[i]);
      end
    end

    // Exact scores
    foreach (query[d]) query[d] = 0;
    foreach (vector[d]) vector[d] = 0;
    query[0] = 3;
    query[1] = -2;
    query[4] = 1;
    vector[0] = 2;
    vector[1] = 3;
    vector[4] = -7;
    errors += check_value("exact score", exact_score(query, vector), -7);
    foreach (vector[d]) vector[d] = -128;
    errors += check_value("exact score of -128", exact_score(query, vector), -256);
    foreach (query[d]) query[d] = -128;
    errors += check_value("largest exact score", exact_score(query, vector), 2097152);

    // Result places: ties keep request order, short lists leave places empty
    scores.delete();
    for (int i = 0; i < 24; i++) begin
      scores.push_back((i % 5) * 10);
    end
    rank_exact(scores, order);
    expected_order = '{4, 9, 14, 19, 3, 8, 13, 18, 23, 2};
    errors += check_value("result places", order.size(), 10);
    for (int i = 0; i < 10 && i < order.size(); i++) begin
      errors += check_value($sformatf("result %0d", i), order[i], expected_order[i]);
    end
    scores = '{-1, 5, -1};
    rank_exact(scores, order);
    errors += check_value("short result places", order.size(), 3);
    if (order.size() == 3) begin
      errors += check_value("short result 0", order[0], 1);
      errors += check_value("short result 1", order[1], 0);
      errors += check_value("short result 2", order[2], 2);
    end

    return errors;
  endfunction

endpackage
