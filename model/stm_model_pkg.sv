// ============================================================================
// stm_model_pkg.sv            Bit-exact reference model of the matcher
// ============================================================================
package stm_model_pkg;

  import stm_pkg::*;

  typedef logic [STACK_BITS-1:0]  stack_t;
  typedef logic [RESULT_BITS-1:0] result_t;
  typedef logic [MAP_BITS-1:0]    map_t;

  typedef stack_t  image_row_t  [COLUMNS];
  typedef stack_t  coarse_row_t [COARSE_COLUMNS];
  typedef map_t    map_row_t    [COARSE_COLUMNS];
  typedef result_t result_row_t [COLUMNS];
  typedef longint  score_set_t  [CANDIDATES];
  typedef bit      valid_set_t  [CANDIDATES];

  typedef struct {
    longint sum;
    longint square_sum;
    longint variance;
    longint root;
    longint norm;
    bit     nonzero;
  } stack_stats_t;

  typedef struct {
    bit     found;
    int     index;
    longint g0;
    int     offset;
    int     confidence;
  } match_t;

  // ================================================================ model
  // Static methods, so that a simulator compiles each one once instead of
  // expanding it at every call
  class model;

    // ---------------------------------------------------------------- stacks
    static function automatic longint shot(stack_t s, int k);
      return longint'(s[8*k +: 8]);
    endfunction

    static function automatic longint stack_sum(stack_t s);
      longint total = 0;
      for (int k = 0; k < 8; k++) begin
        total += shot(s, k);
      end
      return total;
    endfunction

    static function automatic longint stack_square_sum(stack_t s);
      longint total = 0;
      for (int k = 0; k < 8; k++) begin
        total += shot(s, k) * shot(s, k);
      end
      return total;
    endfunction

    static function automatic longint floor_sqrt(longint value);
      longint root = 0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        longint trial = root + (longint'(1) << bit_index);
        if (trial * trial <= value) begin
          root = trial;
        end
      end
      return root;
    endfunction

    static function automatic stack_stats_t stack_stats(stack_t s);
      stack_stats_t stats;
      stats.sum        = stack_sum(s);
      stats.square_sum = stack_square_sum(s);
      stats.variance   = 8 * stats.square_sum - stats.sum * stats.sum;
      stats.root       = floor_sqrt(stats.variance);
      stats.nonzero    = stats.variance > 0;
      stats.norm       = 0;
      if (stats.nonzero) begin
        stats.norm = (longint'(1) << 20) / stats.root;
        if (stats.norm > (longint'(1) << 20) - 1) begin
          stats.norm = (longint'(1) << 20) - 1;
        end
      end
      return stats;
    endfunction

    // ---------------------------------------------------------------- candidate score
    static function automatic longint stack_product(stack_t a, stack_t b);
      longint total = 0;
      for (int k = 0; k < 8; k++) begin
        total += shot(a, k) * shot(b, k);
      end
      return total;
    endfunction

    static function automatic longint numerator(stack_t a, stack_t b);
      return 8 * stack_product(a, b) - stack_sum(a) * stack_sum(b);
    endfunction

    static function automatic longint normalized_score(stack_t a, stack_t b, longint right_norm);
      return (numerator(a, b) * right_norm) >>> 8;
    endfunction

    static function automatic longint score(stack_t a, stack_t b);
      stack_stats_t right = stack_stats(b);
      return normalized_score(a, b, right.norm);
    endfunction

    // ---------------------------------------------------------------- best candidate
    static function automatic void best_candidate(input score_set_t scores, input valid_set_t valid,
                                                  output bit found, output int index);
      found = 0;
      index = 0;
      for (int d = 0; d < CANDIDATES; d++) begin
        if (valid[d] && (!found || scores[d] > scores[index])) begin
          found = 1;
          index = d;
        end
      end
    endfunction

    // ---------------------------------------------------------------- parabolic refinement
    static function automatic int parabola_offset(longint gm, longint g0, longint gp,
                                                  int fraction_bits);
      longint a = gm - gp;
      longint b = 2 * g0 - gm - gp;
      longint magnitude;
      if (b == 0) begin
        return 0;
      end
      magnitude = ((longint'(1) << fraction_bits) * (a < 0 ? -a : a) + b) / (2 * b);
      return int'(a > 0 ? -magnitude : magnitude);
    endfunction

    static function automatic int refinement(score_set_t scores, valid_set_t valid, int index,
                                             int fraction_bits);
      if (index == 0 || index == CANDIDATES - 1) begin
        return 0;
      end
      if (!valid[index - 1] || !valid[index + 1]) begin
        return 0;
      end
      return parabola_offset(scores[index - 1], scores[index], scores[index + 1], fraction_bits);
    endfunction

    // ---------------------------------------------------------------- confidence
    static function automatic int confidence(longint g0, longint left_norm);
      longint scaled = (g0 * left_norm) >>> 27;
      if (scaled < 0) begin
        scaled = 0;
      end
      if (scaled > 31) begin
        scaled = 31;
      end
      return int'(scaled);
    endfunction

    // ---------------------------------------------------------------- one left stack
    // right[d] is the right stack of candidate d, used only where present[d] is set
    static function automatic match_t match_candidates(stack_t left, stack_stats_t left_stats,
                                                       stack_t right [CANDIDATES],
                                                       stack_stats_t right_stats [CANDIDATES],
                                                       bit present [CANDIDATES], int fraction_bits);
      match_t     match;
      score_set_t scores;
      valid_set_t valid;
      for (int d = 0; d < CANDIDATES; d++) begin
        valid[d]  = present[d] && left_stats.nonzero && right_stats[d].nonzero;
        scores[d] = valid[d] ? normalized_score(left, right[d], right_stats[d].norm) : 0;
      end
      best_candidate(scores, valid, match.found, match.index);
      match.g0         = match.found ? scores[match.index] : 0;
      match.offset     = match.found ? refinement(scores, valid, match.index, fraction_bits) : 0;
      match.confidence = match.found ? confidence(match.g0, left_stats.norm) : 0;
      return match;
    endfunction

    static function automatic match_t match_stack(stack_t left, stack_t right [CANDIDATES],
                                                  bit present [CANDIDATES], int fraction_bits);
      stack_stats_t right_stats [CANDIDATES];
      for (int d = 0; d < CANDIDATES; d++) begin
        right_stats[d] = stack_stats(right[d]);
      end
      return match_candidates(left, stack_stats(left), right, right_stats, present, fraction_bits);
    endfunction

    // ---------------------------------------------------------------- pass two
    static function automatic int band_start(int m);
      int start = 2 * m - 16;
      if (start < 0) begin
        start = 0;
      end
      if (start > 96) begin
        start = 96;
      end
      return start;
    endfunction

    static function automatic result_t fine_pixel(stack_t left, stack_t right [CANDIDATES],
                                                  stack_stats_t right_stats [CANDIDATES],
                                                  bit present [CANDIDATES], int start);
      match_t match = match_candidates(left, stack_stats(left), right, right_stats, present, 4);
      if (!match.found) begin
        return '0;
      end
      return {11'(16 * (start + match.index) + match.offset), 5'(match.confidence)};
    endfunction

    static function automatic result_t fine_result(image_row_t left_row, image_row_t right_row,
                                                   int x, int m);
      stack_t       right [CANDIDATES];
      stack_stats_t right_stats [CANDIDATES];
      bit           present [CANDIDATES];
      int           start = band_start(m);
      for (int d = 0; d < CANDIDATES; d++) begin
        present[d]     = x - (start + d) >= 0;
        right[d]       = present[d] ? right_row[x - (start + d)] : '0;
        right_stats[d] = stack_stats(right[d]);
      end
      return fine_pixel(left_row[x], right, right_stats, present, start);
    endfunction

    // The same as fine_result for every column, with each right stack's
    // normalizer worked out once per row
    static function automatic void fine_row(input image_row_t left_row, input image_row_t right_row,
                                            input map_row_t map_row, output result_row_t results);
      stack_stats_t row_stats [COLUMNS];
      for (int x = 0; x < COLUMNS; x++) begin
        row_stats[x] = stack_stats(right_row[x]);
      end
      for (int x = 0; x < COLUMNS; x++) begin
        stack_t       right [CANDIDATES];
        stack_stats_t right_stats [CANDIDATES];
        bit           present [CANDIDATES];
        int           start = band_start(int'(map_row[x >> 2]));
        for (int d = 0; d < CANDIDATES; d++) begin
          int column = x - (start + d);
          present[d]     = column >= 0;
          right[d]       = present[d] ? right_row[column] : '0;
          right_stats[d] = present[d] ? row_stats[column] : stack_stats('0);
        end
        results[x] = fine_pixel(left_row[x], right, right_stats, present, start);
      end
    endfunction

    // ---------------------------------------------------------------- pass one
    static function automatic void coarse_row(input image_row_t row0, input image_row_t row1,
                                              input image_row_t row2, input image_row_t row3,
                                              output coarse_row_t coarse);
      for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
        for (int k = 0; k < 8; k++) begin
          longint total = 8;
          for (int i = 0; i < 4; i++) begin
            total += shot(row0[4 * xc + i], k) + shot(row1[4 * xc + i], k)
                   + shot(row2[4 * xc + i], k) + shot(row3[4 * xc + i], k);
          end
          coarse[xc][8*k +: 8] = 8'(total >> 4);
        end
      end
    endfunction

    static function automatic map_t coarse_result(coarse_row_t left, coarse_row_t right, int xc);
      stack_t right_stacks [CANDIDATES];
      bit     present [CANDIDATES];
      match_t match;
      int     m;
      for (int d = 0; d < CANDIDATES; d++) begin
        present[d]      = xc - d >= 0;
        right_stacks[d] = present[d] ? right[xc - d] : '0;
      end
      match = match_stack(left[xc], right_stacks, present, 1);
      if (!match.found) begin
        return '0;
      end
      m = 2 * match.index + match.offset;
      if (m < 0) begin
        m = 0;
      end
      if (m > 63) begin
        m = 63;
      end
      return map_t'(m);
    endfunction

    static function automatic void coarse_map_row(input coarse_row_t left, input coarse_row_t right,
                                                  output map_row_t map_row);
      for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
        map_row[xc] = coarse_result(left, right, xc);
      end
    endfunction

    // ---------------------------------------------------------------- coarse-map layout
    static function automatic int map_address(int yc, int w);
      return 4 * yc + w;
    endfunction

    static function automatic logic [63:0] map_word(map_row_t map_row, int bank, int w);
      logic [63:0] word = '0;
      for (int p = 0; p < MAP_PER_WORD; p++) begin
        word[6*p +: 6] = map_row[BANK_COLUMNS * bank + MAP_PER_WORD * w + p];
      end
      return word;
    endfunction

    static function automatic logic [15:0] window_address(int bank, int word, int half);
      return 16'h8000 | 16'(bank << 12) | 16'(word << 3) | 16'(half << 2);
    endfunction

  endclass

endpackage
