// ============================================================================
// stm_best.sv                 Best candidate of a pixel and its neighbours
// ============================================================================
module stm_best #(
  parameter int WIDTH    = 8,
  parameter int TAG_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [WIDTH-1:0]          in_valid,
  input  logic [WIDTH*24-1:0]       in_score,
  input  logic [WIDTH-1:0]          in_ok,
  input  logic [WIDTH*5-1:0]        in_index,
  input  logic [WIDTH*TAG_BITS-1:0] in_tag,
  output logic                      out_valid,
  output logic                      out_found,
  output logic [4:0]                out_index,
  output logic signed [23:0]        out_g0,
  output logic signed [23:0]        out_gm,
  output logic signed [23:0]        out_gp,
  output logic                      out_gm_ok,
  output logic                      out_gp_ok,
  output logic [TAG_BITS-1:0]       out_tag
);

  localparam int LATENCY = 2;

  // ---------------------------------------------------------------- tree shape
  // The first stage reduces the lanes to at most two candidates per pixel,
  // and the second takes the last level and the running best.
  function automatic int levels_of(int count);
    int levels = 0;
    while ((1 << levels) < count) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int width_at(int level);
    return (WIDTH + (1 << level) - 1) >> level;
  endfunction

  localparam int EARLY_LEVELS = (levels_of(WIDTH) > 0) ? levels_of(WIDTH) - 1 : 0;
  localparam int EARLY_COUNT  = width_at(EARLY_LEVELS);

  // ---------------------------------------------------------------- candidate
  // minus and plus are the scores of index-1 and index+1. plus_wait marks a
  // candidate whose successor has not arrived yet.
  typedef struct packed {
    logic               present;
    logic               ok;
    logic signed [23:0] score;
    logic [4:0]         index;
    logic signed [23:0] minus;
    logic               minus_ok;
    logic signed [23:0] plus;
    logic               plus_ok;
    logic               plus_wait;
  } candidate_t;

  // a is the earlier one and wins ties
  function automatic candidate_t pick(candidate_t a, candidate_t b);
    logic a_wins;
    a_wins = !b.present || (a.present && (!b.ok || (a.ok && (a.score >= b.score))));
    return a_wins ? a : b;
  endfunction

  // ---------------------------------------------------------------- lanes
  logic signed [23:0] score  [WIDTH];
  logic [4:0]         index  [WIDTH];
  logic [WIDTH-1:0]   is_end;
  logic [WIDTH-1:0]   after_end;
  logic               end_seen;
  logic               has_end;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      score[i]  = in_score[24*i +: 24];
      index[i]  = in_index[5*i +: 5];
      is_end[i] = in_valid[i] && (index[i] == 5'd31);
    end
    end_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_end[i] = end_seen;
      end_seen     = end_seen || is_end[i];
    end
  end

  assign has_end = end_seen;

  // ---------------------------------------------------------------- neighbours
  // The nearest valid lane below, or the last candidate of an earlier cycle,
  // is index-1. The nearest valid lane above is index+1.
  logic signed [23:0] last_score_q;
  logic               last_ok_q;
  logic signed [23:0] below_score [WIDTH];
  logic               below_ok    [WIDTH];
  logic signed [23:0] above_score [WIDTH];
  logic               above_ok    [WIDTH];
  logic               above_found [WIDTH];
  logic signed [23:0] top_score;
  logic               top_ok;
  logic signed [23:0] bottom_score;
  logic               bottom_ok;
  logic               bottom_found;

  always_comb begin
    top_score = last_score_q;
    top_ok    = last_ok_q;
    for (int i = 0; i < WIDTH; i++) begin
      below_score[i] = top_score;
      below_ok[i]    = top_ok;
      if (in_valid[i]) begin
        top_score = score[i];
        top_ok    = in_ok[i];
      end
    end
    bottom_score = '0;
    bottom_ok    = 1'b0;
    bottom_found = 1'b0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      above_score[i] = bottom_score;
      above_ok[i]    = bottom_ok;
      above_found[i] = bottom_found;
      if (in_valid[i]) begin
        bottom_score = score[i];
        bottom_ok    = in_ok[i];
        bottom_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_score_q <= '0;
      last_ok_q    <= 1'b0;
    end else if (|in_valid) begin
      last_score_q <= top_score;
      last_ok_q    <= top_ok;
    end
  end

  // ---------------------------------------------------------------- leaves
  candidate_t leaf [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      leaf[i].present  = in_valid[i];
      leaf[i].ok       = in_ok[i];
      leaf[i].score    = score[i];
      leaf[i].index    = index[i];
      leaf[i].minus    = (index[i] == 5'd0) ? 24'sd0 : below_score[i];
      leaf[i].minus_ok = (index[i] != 5'd0) && below_ok[i];
      if (index[i] == 5'd31) begin
        leaf[i].plus      = 24'sd0;
        leaf[i].plus_ok   = 1'b0;
        leaf[i].plus_wait = 1'b0;
      end else begin
        leaf[i].plus      = above_score[i];
        leaf[i].plus_ok   = above_ok[i];
        leaf[i].plus_wait = !above_found[i];
      end
    end
  end

  // ---------------------------------------------------------------- early levels
  // Tree A holds the lanes up to the end of a pixel, which continue the
  // running best. Tree B holds the lanes of the pixel that starts after it.
  candidate_t node_a [WIDTH];
  candidate_t node_b [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      node_a[i]         = leaf[i];
      node_a[i].present = in_valid[i] && !after_end[i];
      node_b[i]         = leaf[i];
      node_b[i].present = in_valid[i] && after_end[i];
    end
    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (2 * j + 1 < width_at(level)) begin
          node_a[j] = pick(node_a[2*j], node_a[2*j+1]);
          node_b[j] = pick(node_b[2*j], node_b[2*j+1]);
        end else if (2 * j < width_at(level)) begin
          node_a[j] = node_a[2*j];
          node_b[j] = node_b[2*j];
        end
      end
    end
  end

  // ---------------------------------------------------------------- first stage
  // The lowest valid lane also completes a running best that waits for its
  // index+1 score.
  candidate_t [EARLY_COUNT-1:0] early_a_q;
  candidate_t [EARLY_COUNT-1:0] early_b_q;
  logic                         has_end_q;
  logic [TAG_BITS-1:0]          end_tag;
  logic [TAG_BITS-1:0]          end_tag_q;
  logic                         first_found_q;
  logic signed [23:0]           first_score_q;
  logic                         first_ok_q;

  always_comb begin
    end_tag = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (is_end[i]) begin
        end_tag = in_tag[TAG_BITS*i +: TAG_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_a_q     <= '0;
      early_b_q     <= '0;
      has_end_q     <= 1'b0;
      end_tag_q     <= '0;
      first_found_q <= 1'b0;
      first_score_q <= '0;
      first_ok_q    <= 1'b0;
    end else begin
      for (int j = 0; j < EARLY_COUNT; j++) begin
        early_a_q[j] <= node_a[j];
        early_b_q[j] <= node_b[j];
      end
      has_end_q     <= has_end;
      end_tag_q     <= end_tag;
      first_found_q <= bottom_found;
      first_score_q <= bottom_score;
      first_ok_q    <= bottom_ok;
    end
  end

  // ---------------------------------------------------------------- running best
  candidate_t running_q;
  candidate_t waiting;
  candidate_t best_a;
  candidate_t best_b;
  candidate_t merged;

  always_comb begin
    best_a = early_a_q[0];
    best_b = early_b_q[0];
    for (int j = 1; j < EARLY_COUNT; j++) begin
      best_a = pick(best_a, early_a_q[j]);
      best_b = pick(best_b, early_b_q[j]);
    end
    waiting = running_q;
    if (running_q.plus_wait && first_found_q) begin
      waiting.plus      = first_score_q;
      waiting.plus_ok   = first_ok_q;
      waiting.plus_wait = 1'b0;
    end
    merged = pick(waiting, best_a);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= '0;
    end else if (has_end_q) begin
      running_q <= best_b;
    end else begin
      running_q <= merged;
    end
  end

  // ---------------------------------------------------------------- result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_found <= 1'b0;
      out_index <= '0;
      out_g0    <= '0;
      out_gm    <= '0;
      out_gp    <= '0;
      out_gm_ok <= 1'b0;
      out_gp_ok <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_valid <= has_end_q;
      out_found <= merged.present && merged.ok;
      out_index <= merged.index;
      out_g0    <= merged.score;
      out_gm    <= merged.minus;
      out_gp    <= merged.plus;
      out_gm_ok <= merged.minus_ok;
      out_gp_ok <= merged.plus_ok;
      out_tag   <= end_tag_q;
    end
  end

  // ---------------------------------------------------------------- checks
  a_latency : assert property (
    @(posedge clk) LATENCY == stm_pkg::BEST_LATENCY
  ) else $error("best stages differ from BEST_LATENCY");

  a_one_end : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(is_end)
  ) else $error("two pixels end in one cycle");

  a_no_wait_at_end : assert property (
    @(posedge clk) disable iff (!rst_n)
    has_end_q |-> !merged.plus_wait
  ) else $error("pixel result without its index+1 score");

endmodule
