// ===========================================================================
// ann_tb_pkg.sv  Stimulus, index images and host records of the testbench
// ===========================================================================

package ann_tb_pkg;

  import ann_pkg::*;
  import ann_model_pkg::*;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // The bench draws from its own generator, so that a seed gives the same
  // stimulus in every simulator.
  class ann_random;

    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

  endclass

  // ===========================================================================
  // South transfers
  // ===========================================================================

  class ann_transfer;

    logic [1:0] kind;
    beat_t      beats [$];
    string      name;

    function new(logic [1:0] kind, string name);
      this.kind = kind;
      this.name = name;
    endfunction

    function void add(logic last, logic [255:0] data);
      beat_t beat;
      beat.kind = kind;
      beat.last = last;
      beat.data = data;
      beats.push_back(beat);
    endfunction

  endclass

  // Queries and vectors ignore south_last, so it is drawn at random there
  function automatic ann_transfer vector_transfer(logic [1:0] kind, byte values [DIMS],
                                                  ann_random random, string name);
    ann_transfer transfer;
    transfer = new(kind, name);
    for (int b = 0; b < 4; b++) begin
      transfer.add(random.chance(20), vector_beat(values, b));
    end
    return transfer;
  endfunction

  function automatic ann_transfer reserved_transfer(ann_random random);
    ann_transfer transfer;
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = random.next();
    end
    transfer = new(KIND_RESERVED, "reserved");
    transfer.add(random.chance(50), data);
    return transfer;
  endfunction

  function automatic ann_transfer load_transfer(int slice, int target, int lane, int start,
                                                logic [255:0] words [$]);
    ann_transfer transfer;
    logic [255:0] header;
    header = '0;
    header[31:0] = load_header(slice, target, lane, start);
    transfer = new(KIND_LOAD, $sformatf("load slice %0d target %0d lane %0d", slice, target, lane));
    transfer.add(words.size() == 0, header);
    foreach (words[i]) begin
      transfer.add(i == words.size() - 1, words[i]);
    end
    return transfer;
  endfunction

  // ===========================================================================
  // Index image
  // ===========================================================================

  class ann_index_image;

    byte          centroid [SLICES][PARTITIONS][DIMS];
    byte          codebook [SLICES][SUBSPACES][CODEWORDS][4];
    logic [127:0] codes    [SLICES][LANES][LANE_CODES];
    int           start    [SLICES][LANES][PARTITIONS];
    int           count    [SLICES][LANES][PARTITIONS];

    function void fill_random(ann_random random, int magnitude, int code_values);
      foreach (centroid[s, p, d]) centroid[s][p][d] = byte'(random.range(-magnitude, magnitude));
      foreach (codebook[s, k, c, j]) codebook[s][k][c][j] = byte'(random.range(-magnitude, magnitude));
      foreach (codes[s, l, a]) begin
        for (int k = 0; k < SUBSPACES; k++) begin
          codes[s][l][a][4*k +: 4] = 4'(random.range(0, code_values - 1));
        end
      end
      clear_tables();
    endfunction

    function void clear_tables();
      foreach (start[s, l, p]) begin
        start[s][l][p] = 0;
        count[s][l][p] = 0;
      end
    endfunction

    function void equal_partitions(int per_lane);
      foreach (start[s, l, p]) begin
        start[s][l][p] = p * per_lane;
        count[s][l][p] = per_lane;
      end
    endfunction

    // Partitions of random sizes, laid out from a random first address
    function void random_partitions(ann_random random, int largest);
      int address;
      foreach (start[s, l, p]) begin
        if (p == 0) begin
          address = random.range(0, LANE_CODES - 1);
        end
        start[s][l][p] = address;
        count[s][l][p] = random.range(0, largest);
        address = (address + count[s][l][p]) % LANE_CODES;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Memory words
    // -------------------------------------------------------------------------

    function logic [255:0] centroid_word(int slice, int word);
      logic [255:0] data;
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = centroid[slice][word/4][32*(word%4) + i];
      end
      return data;
    endfunction

    function logic [255:0] codebook_word(int slice, int word);
      logic [255:0] data;
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < 4; j++) begin
          data[32*c + 8*j +: 8] = codebook[slice][word/2][8*(word%2) + c][j];
        end
      end
      return data;
    endfunction

    function logic [255:0] table_word(int slice, int lane, int word);
      logic [255:0] data;
      data = '0;
      for (int i = 0; i < 8; i++) begin
        data[32*i +: 9] = start[slice][lane][8*word + i][8:0];
        data[32*i + 16 +: 10] = count[slice][lane][8*word + i][9:0];
      end
      return data;
    endfunction

    // -------------------------------------------------------------------------
    // Load transfers
    // -------------------------------------------------------------------------

    function ann_transfer centroid_load(int slice);
      logic [255:0] words [$];
      for (int w = 0; w < WIDE_WORDS; w++) begin
        words.push_back(centroid_word(slice, w));
      end
      return load_transfer(slice, int'(TARGET_CENTROIDS), 0, 0, words);
    endfunction

    function ann_transfer codebook_load(int slice);
      logic [255:0] words [$];
      for (int w = 0; w < WIDE_WORDS; w++) begin
        words.push_back(codebook_word(slice, w));
      end
      return load_transfer(slice, int'(TARGET_CODEBOOK), 0, 0, words);
    endfunction

    function ann_transfer table_load(int slice, int lane);
      logic [255:0] words [$];
      words.push_back(table_word(slice, lane, 0));
      words.push_back(table_word(slice, lane, 1));
      return load_transfer(slice, int'(TARGET_TABLE), lane, 0, words);
    endfunction

    // Code words from first, count words, wrapping at the end of the lane
    function ann_transfer code_load(int slice, int lane, int first, int words_to_send);
      logic [255:0] words [$];
      int word;
      for (int i = 0; i < words_to_send; i++) begin
        word = (first + i) % CODE_WORDS;
        words.push_back({codes[slice][lane][2*word + 1], codes[slice][lane][2*word]});
      end
      return load_transfer(slice, int'(TARGET_CODES), lane, first, words);
    endfunction

    // Code words that the partitions of a lane use, as runs of loads
    function void code_loads(int slice, int lane, ref ann_transfer loads [$]);
      bit used [CODE_WORDS];
      int first;
      int length;
      foreach (used[w]) used[w] = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int i = 0; i < count[slice][lane][p]; i++) begin
          used[((start[slice][lane][p] + i) % LANE_CODES) / 2] = 1;
        end
      end
      first = 0;
      while (first < CODE_WORDS) begin
        if (!used[first]) begin
          first++;
        end else begin
          length = 0;
          while (first + length < CODE_WORDS && used[first + length]) begin
            length++;
          end
          loads.push_back(code_load(slice, lane, first, length));
          first += length;
        end
      end
    endfunction

    function void all_loads(ref ann_transfer loads [$]);
      for (int s = 0; s < SLICES; s++) begin
        loads.push_back(centroid_load(s));
        loads.push_back(codebook_load(s));
        for (int l = 0; l < LANES; l++) begin
          code_loads(s, l, loads);
          loads.push_back(table_load(s, l));
        end
      end
    endfunction

  endclass

  // ===========================================================================
  // Host vectors
  // ===========================================================================

  class ann_host_vectors;

    bit [31:0] seed;
    int        tie_period;

    function new(bit [31:0] seed);
      this.seed = seed;
      tie_period = 0;
    endfunction

    // With a tie period, codes share vectors, so exact scores tie often
    function void vector(logic [13:0] code, output byte values [DIMS]);
      bit [31:0] key;
      bit [31:0] mix;
      key = (tie_period == 0) ? 32'(code) : 32'(code) % tie_period;
      for (int d = 0; d < DIMS; d++) begin
        mix = seed ^ (key * 32'h9E37_79B1) ^ ((d + 1) * 32'h85EB_CA77);
        mix ^= mix >> 15;
        mix *= 32'h2C1B_3C6D;
        mix ^= mix >> 12;
        mix *= 32'h297A_2D39;
        mix ^= mix >> 15;
        values[d] = byte'(mix[7:0]);
      end
    endfunction

  endclass

  // ===========================================================================
  // Query records
  // ===========================================================================

  // A free query ran on an undefined index: its requests are taken as they
  // come and its results are checked against them.
  class ann_query_record;

    int           number;
    bit           free;
    byte          query [DIMS];
    logic [13:0]  codes [$];
    int           scores [$];
    logic [63:0]  results [$];
    int           requests_seen;
    int           vectors_sent;
    int           results_seen;
    bit           measure_latency;
    longint       last_vector_cycle;

    function new(int number);
      this.number = number;
      requests_seen = 0;
      vectors_sent = 0;
      results_seen = 0;
      measure_latency = 0;
      last_vector_cycle = -1;
    endfunction

    function void add_candidate(logic [13:0] code, ann_host_vectors host);
      byte values [DIMS];
      host.vector(code, values);
      codes.push_back(code);
      scores.push_back(exact_score(query, values));
    endfunction

    function void make_results();
      int order [$];
      rank_exact(scores, order);
      results.delete();
      for (int r = 0; r < RESULTS; r++) begin
        if (r < order.size()) begin
          results.push_back(result_word(1, scores[order[r]], codes[order[r]], number, r));
        end else begin
          results.push_back(result_word(0, 0, '0, number, r));
        end
      end
    endfunction

  endclass

endpackage
