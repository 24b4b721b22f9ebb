// ============================================================================
// stm_coarse_matcher.sv       Coarse disparity search of pass one
// ============================================================================
module stm_coarse_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pass1_start,
  input  logic        pass1_active,
  input  logic [8:0]  cfg_rows,

  input  logic        coarse_row_ready,
  output logic        coarse_read,
  output logic [7:0]  coarse_read_column,
  input  logic [63:0] coarse_left_data,
  input  logic [63:0] coarse_right_data,

  output logic        cmap_write_valid,
  output logic [1:0]  cmap_write_bank,
  output logic [8:0]  cmap_write_word,
  output logic [63:0] cmap_write_data,
  input  logic        cmap_write_ack,

  output logic        pass1_done,
  output logic        matcher_idle
);

  import stm_pkg::*;

  // ---------------------------------------------------------------- schedule
  // Each column is read twice: once for the normalizer and again when its
  // normalizer leaves the pipeline, so that the stacks need not be carried
  // through it. The second read lands in the read register in the cycle of
  // the right normalizer and stays there for the first lane step.
  localparam int WINDOW_LAG     = NORMALIZER_LATENCY + 2;
  localparam int READ_CYCLES    = 8 * COARSE_COLUMNS;
  localparam int SCHEDULE_LAST  = READ_CYCLES - 8 + WINDOW_LAG;
  localparam int STEPS          = CANDIDATES / COARSE_LANES;

  // ---------------------------------------------------------------- clock gate
  logic matcher_clk;
  logic matcher_enable;
  logic row_busy;

  assign matcher_enable = pass1_start || pass1_active || row_busy || cmap_write_valid || pass1_done;

  stm_clock_gate u_matcher_gate (
    .clk       (clk),
    .enable    (matcher_enable),
    .test_mode (test_mode),
    .gated_clk (matcher_clk)
  );

  // ---------------------------------------------------------------- row reads
  logic        reading;
  logic [10:0] schedule;
  logic        normalize_due;
  logic        window_due;
  logic        read_normalize;
  logic [7:0]  window_column;

  assign normalize_due = (schedule[2:0] == 3'd0) && (schedule < 11'(READ_CYCLES));
  assign window_due    = (schedule[2:0] == 3'(WINDOW_LAG % 8)) && (schedule >= 11'(WINDOW_LAG));

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading            <= 1'b0;
      schedule           <= '0;
      window_column      <= '0;
      coarse_read        <= 1'b0;
      coarse_read_column <= '0;
      read_normalize     <= 1'b0;
    end else begin
      if (coarse_row_ready) begin
        reading  <= 1'b1;
        schedule <= '0;
      end else if (reading) begin
        reading  <= schedule != 11'(SCHEDULE_LAST);
        schedule <= schedule + 11'd1;
      end
      if (coarse_row_ready) begin
        window_column <= '0;
      end else if (reading && window_due) begin
        window_column <= window_column + 8'd1;
      end
      coarse_read    <= reading && (normalize_due || window_due);
      read_normalize <= normalize_due;
      if (reading && (normalize_due || window_due)) begin
        coarse_read_column <= normalize_due ? schedule[10:3] : window_column;
      end
    end
  end

  // ---------------------------------------------------------------- normalizer
  logic        normalize_delay1;
  logic        normalize_delay2;
  logic        normalize_delay3;
  logic        window_delay1;
  logic        window_delay2;

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_delay1 <= 1'b0;
      normalize_delay2 <= 1'b0;
      normalize_delay3 <= 1'b0;
      window_delay1    <= 1'b0;
      window_delay2    <= 1'b0;
    end else begin
      normalize_delay1 <= coarse_read && read_normalize;
      normalize_delay2 <= normalize_delay1;
      normalize_delay3 <= normalize_delay2;
      window_delay1    <= coarse_read && !read_normalize;
      window_delay2    <= window_delay1;
    end
  end

  // Registered feed, so that no select sits in front of the squares
  logic        normalize_valid;
  logic        normalize_right;
  logic [63:0] normalize_stack;

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_valid <= 1'b0;
      normalize_right <= 1'b0;
      normalize_stack <= '0;
    end else begin
      normalize_valid <= normalize_delay2 || normalize_delay3;
      normalize_right <= normalize_delay3;
      if (normalize_delay2 || normalize_delay3) begin
        normalize_stack <= normalize_delay3 ? coarse_right_data : coarse_left_data;
      end
    end
  end

  logic        normalized_valid;
  logic [10:0] normalized_sum;
  logic [19:0] normalized_norm;
  logic        normalized_nonzero;
  logic        normalized_right;

  stm_normalizer #(
    .TAG_BITS (1)
  ) u_normalizer (
    .clk         (matcher_clk),
    .rst_n       (rst_n),
    .in_valid    (normalize_valid),
    .in_stack    (normalize_stack),
    .in_tag      (normalize_right),
    .out_valid   (normalized_valid),
    .out_stack   (),
    .out_sum     (normalized_sum),
    .out_norm    (normalized_norm),
    .out_nonzero (normalized_nonzero),
    .out_tag     (normalized_right)
  );

  // ---------------------------------------------------------------- left pixel
  logic        left_found;
  logic        shift;
  logic [10:0] left_sum;
  logic        left_nonzero;

  assign left_found = normalized_valid && !normalized_right;
  assign shift      = normalized_valid && normalized_right;

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_sum     <= '0;
      left_nonzero <= 1'b0;
    end else if (left_found) begin
      left_sum     <= normalized_sum;
      left_nonzero <= normalized_nonzero;
    end
  end

  // ---------------------------------------------------------------- right window
  // Entry d holds right column x - d for the pixel x in the lanes. A row
  // start clears every nonzero flag, so entries left of column 0 never match.
  logic                    window_clk;
  logic [CANDIDATES-1:0][63:0] window_stack;
  logic [CANDIDATES-1:0][10:0] window_sum;
  logic [CANDIDATES-1:0][19:0] window_norm;
  logic [CANDIDATES-1:0]       window_nonzero;

  stm_clock_gate u_window_gate (
    .clk       (matcher_clk),
    .enable    (shift || coarse_row_ready),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stack   <= '0;
      window_sum     <= '0;
      window_norm    <= '0;
      window_nonzero <= '0;
    end else if (coarse_row_ready) begin
      window_nonzero <= '0;
    end else begin
      window_stack   <= {window_stack[CANDIDATES-2:0], coarse_right_data};
      window_sum     <= {window_sum[CANDIDATES-2:0], normalized_sum};
      window_norm    <= {window_norm[CANDIDATES-2:0], normalized_norm};
      window_nonzero <= {window_nonzero[CANDIDATES-2:0], normalized_nonzero};
    end
  end

  // ---------------------------------------------------------------- lane feed
  logic                            issuing;
  logic [2:0]                      step;
  logic                            feed_valid;
  logic [2:0]                      feed_step;
  logic [63:0]                     feed_left_stack;
  logic [10:0]                     feed_left_sum;
  logic                            feed_left_nonzero;
  logic [COARSE_LANES-1:0][63:0]   feed_right_stack;
  logic [COARSE_LANES-1:0][10:0]   feed_right_sum;
  logic [COARSE_LANES-1:0][19:0]   feed_right_norm;
  logic [COARSE_LANES-1:0]         feed_right_nonzero;

  // Each lane has its own copy of the step, one-hot, so that the select of
  // its 96 feed multiplexers is a register beside them: one shared 3-bit
  // index fanned out to all 384 across the matcher and missed the period.
  // Bit k - 1 of a copy stands for step k; step 0 has no bit, so that the
  // copies reset to zero like every other register.
  logic [STEPS-2:0] lane_hot [COARSE_LANES];

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step    <= '0;
    end else if (shift) begin
      issuing <= 1'b1;
      step    <= '0;
    end else if (issuing) begin
      issuing <= step != 3'(STEPS - 1);
      step    <= step + 3'd1;
    end
  end

  for (genvar i = 0; i < COARSE_LANES; i++) begin : g_lane_hot
    always_ff @(posedge matcher_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_hot[i] <= '0;
      end else if (shift) begin
        lane_hot[i] <= '0;
      end else if (issuing) begin
        lane_hot[i] <= (lane_hot[i] == '0) ? (STEPS-1)'(1) : lane_hot[i] << 1;
      end
    end
  end

  // The feed of lane i from the window, candidates COARSE_LANES k + i
  logic [COARSE_LANES-1:0][63:0] pick_stack;
  logic [COARSE_LANES-1:0][10:0] pick_sum;
  logic [COARSE_LANES-1:0][19:0] pick_norm;
  logic [COARSE_LANES-1:0]       pick_nonzero;

  always_comb begin
    pick_stack   = '0;
    pick_sum     = '0;
    pick_norm    = '0;
    pick_nonzero = '0;
    for (int i = 0; i < COARSE_LANES; i++) begin
      for (int k = 0; k < STEPS; k++) begin
        if (k == 0 ? lane_hot[i] == '0 : lane_hot[i][k == 0 ? 0 : k - 1]) begin
          pick_stack[i]   |= window_stack[COARSE_LANES * k + i];
          pick_sum[i]     |= window_sum[COARSE_LANES * k + i];
          pick_norm[i]    |= window_norm[COARSE_LANES * k + i];
          pick_nonzero[i] |= window_nonzero[COARSE_LANES * k + i];
        end
      end
    end
  end

  // synthesis translate_off
  logic [STEPS-1:0] step_onehot;
  assign step_onehot = STEPS'(1) << step;

  always @(posedge matcher_clk) begin
    if (rst_n) begin
      for (int i = 0; i < COARSE_LANES; i++) begin
        a_lane_hot : assert ({lane_hot[i], lane_hot[i] == '0} == step_onehot)
          else $error("lane %0d select %b is not the step %0d", i, lane_hot[i], step);
      end
    end
  end
  // synthesis translate_on

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid         <= 1'b0;
      feed_step          <= '0;
      feed_left_stack    <= '0;
      feed_left_sum      <= '0;
      feed_left_nonzero  <= 1'b0;
      feed_right_stack   <= '0;
      feed_right_sum     <= '0;
      feed_right_norm    <= '0;
      feed_right_nonzero <= '0;
    end else begin
      feed_valid <= issuing;
      if (issuing && step == 3'd0) begin
        feed_left_stack   <= coarse_left_data;
        feed_left_sum     <= left_sum;
        feed_left_nonzero <= left_nonzero;
      end
      if (issuing) begin
        feed_step <= step;
        feed_right_stack   <= pick_stack;
        feed_right_sum     <= pick_sum;
        feed_right_norm    <= pick_norm;
        feed_right_nonzero <= pick_nonzero;
      end
    end
  end

  // ---------------------------------------------------------------- lanes
  logic [COARSE_LANES-1:0]               lane_valid;
  logic [COARSE_LANES-1:0][23:0]         lane_score;
  logic [COARSE_LANES-1:0]               lane_ok;
  logic [COARSE_LANES-1:0][2:0]          lane_step;
  logic [COARSE_LANES-1:0][4:0]          lane_index;

  stm_zncc_lane #(
    .TAG_BITS (3)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (feed_valid),
    .in_left_stack  (feed_left_stack),
    .in_left_sum    (feed_left_sum),
    .in_right_stack (feed_right_stack[0]),
    .in_right_sum   (feed_right_sum[0]),
    .in_right_norm  (feed_right_norm[0]),
    .in_ok          (feed_right_nonzero[0] && feed_left_nonzero),
    .in_tag         (feed_step),
    .out_valid      (lane_valid[0]),
    .out_score      (lane_score[0]),
    .out_ok         (lane_ok[0]),
    .out_tag        (lane_step[0])
  );

  stm_zncc_lane #(
    .TAG_BITS (3)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (feed_valid),
    .in_left_stack  (feed_left_stack),
    .in_left_sum    (feed_left_sum),
    .in_right_stack (feed_right_stack[1]),
    .in_right_sum   (feed_right_sum[1]),
    .in_right_norm  (feed_right_norm[1]),
    .in_ok          (feed_right_nonzero[1] && feed_left_nonzero),
    .in_tag         (feed_step),
    .out_valid      (lane_valid[1]),
    .out_score      (lane_score[1]),
    .out_ok         (lane_ok[1]),
    .out_tag        (lane_step[1])
  );

  stm_zncc_lane #(
    .TAG_BITS (3)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (feed_valid),
    .in_left_stack  (feed_left_stack),
    .in_left_sum    (feed_left_sum),
    .in_right_stack (feed_right_stack[2]),
    .in_right_sum   (feed_right_sum[2]),
    .in_right_norm  (feed_right_norm[2]),
    .in_ok          (feed_right_nonzero[2] && feed_left_nonzero),
    .in_tag         (feed_step),
    .out_valid      (lane_valid[2]),
    .out_score      (lane_score[2]),
    .out_ok         (lane_ok[2]),
    .out_tag        (lane_step[2])
  );

  stm_zncc_lane #(
    .TAG_BITS (3)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_valid       (feed_valid),
    .in_left_stack  (feed_left_stack),
    .in_left_sum    (feed_left_sum),
    .in_right_stack (feed_right_stack[3]),
    .in_right_sum   (feed_right_sum[3]),
    .in_right_norm  (feed_right_norm[3]),
    .in_ok          (feed_right_nonzero[3] && feed_left_nonzero),
    .in_tag         (feed_step),
    .out_valid      (lane_valid[3]),
    .out_score      (lane_score[3]),
    .out_ok         (lane_ok[3]),
    .out_tag        (lane_step[3])
  );

  always_comb begin
    for (int i = 0; i < COARSE_LANES; i++) begin
      lane_index[i] = {lane_step[i], 2'(i)};
    end
  end

  // ---------------------------------------------------------------- winner
  logic               best_valid;
  logic               best_found;
  logic [4:0]         best_index;
  logic signed [23:0] best_g0;
  logic signed [23:0] best_gm;
  logic signed [23:0] best_gp;
  logic               best_gm_ok;
  logic               best_gp_ok;

  stm_best #(
    .WIDTH    (COARSE_LANES),
    .TAG_BITS (1)
  ) u_best (
    .clk       (matcher_clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid),
    .in_score  (lane_score),
    .in_ok     (lane_ok),
    .in_index  (lane_index),
    .in_tag    ('0),
    .out_valid (best_valid),
    .out_found (best_found),
    .out_index (best_index),
    .out_g0    (best_g0),
    .out_gm    (best_gm),
    .out_gp    (best_gp),
    .out_gm_ok (best_gm_ok),
    .out_gp_ok (best_gp_ok),
    .out_tag   ()
  );

  // ---------------------------------------------------------------- refinement
  // The coarse map has no confidence, so the left normalizer is not needed
  logic              refined_valid;
  logic              refined_found;
  logic [4:0]        refined_index;
  logic signed [4:0] refined_offset;
  logic [5:0]        coarse_result;

  stm_subpixel #(
    .FRACTION_BITS (1),
    .TAG_BITS      (1)
  ) u_subpixel (
    .clk            (matcher_clk),
    .rst_n          (rst_n),
    .in_valid       (best_valid),
    .in_found       (best_found),
    .in_index       (best_index),
    .in_g0          (best_g0),
    .in_gm          (best_gm),
    .in_gp          (best_gp),
    .in_gm_ok       (best_gm_ok),
    .in_gp_ok       (best_gp_ok),
    .in_left_norm   ('0),
    .in_tag         ('0),
    .out_valid      (refined_valid),
    .out_found      (refined_found),
    .out_index      (refined_index),
    .out_offset     (refined_offset),
    .out_confidence (),
    .out_tag        ()
  );

  // The offset is 0 at both ends of the search, so 2 d + o needs no clamp
  assign coarse_result = refined_found ? {refined_index, 1'b0} + 6'(refined_offset) : 6'd0;

  // ---------------------------------------------------------------- word packing
  logic [6:0]  last_coarse_row;
  logic [53:0] packed_results;
  logic [3:0]  result_position;
  logic [1:0]  result_group;
  logic [1:0]  result_bank;
  logic [6:0]  result_row;
  logic        word_complete;
  logic        row_complete;
  logic        write_row_end;
  logic        write_frame_end;

  assign word_complete = refined_valid && result_position == 4'(MAP_PER_WORD - 1);
  assign row_complete  = word_complete && result_group == 2'd3 && result_bank == 2'd3;

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_coarse_row <= '0;
    end else if (pass1_start) begin
      last_coarse_row <= cfg_rows[8:2] - 7'd1;
    end
  end

  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_results  <= '0;
      result_position <= '0;
      result_group    <= '0;
      result_bank     <= '0;
      result_row      <= '0;
    end else if (pass1_start) begin
      result_position <= '0;
      result_group    <= '0;
      result_bank     <= '0;
      result_row      <= '0;
    end else if (refined_valid) begin
      packed_results  <= {coarse_result, packed_results[53:6]};
      result_position <= word_complete ? 4'd0 : result_position + 4'd1;
      if (word_complete) begin
        result_group <= result_group + 2'd1;
      end
      if (word_complete && result_group == 2'd3) begin
        result_bank <= result_bank + 2'd1;
      end
      if (row_complete) begin
        result_row <= result_row + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------- map write
  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmap_write_valid <= 1'b0;
      cmap_write_bank  <= '0;
      cmap_write_word  <= '0;
      cmap_write_data  <= '0;
      write_row_end    <= 1'b0;
      write_frame_end  <= 1'b0;
    end else if (word_complete) begin
      cmap_write_valid <= 1'b1;
      cmap_write_bank  <= result_bank;
      cmap_write_word  <= {result_row, result_group};
      cmap_write_data  <= {4'd0, coarse_result, packed_results};
      write_row_end    <= row_complete;
      write_frame_end  <= row_complete && result_row == last_coarse_row;
    end else if (cmap_write_ack) begin
      cmap_write_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- status
  always_ff @(posedge matcher_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy   <= 1'b0;
      pass1_done <= 1'b0;
    end else begin
      if (coarse_row_ready) begin
        row_busy <= 1'b1;
      end else if (cmap_write_ack && write_row_end) begin
        row_busy <= 1'b0;
      end
      pass1_done <= cmap_write_ack && write_frame_end;
    end
  end

  assign matcher_idle = !row_busy && !cmap_write_valid;

  // ---------------------------------------------------------------- checks
  a_schedule : assert property (
    @(posedge clk) (WINDOW_LAG % 8 != 0) && (WINDOW_LAG % 8 != 7)
  ) else $error("window reads collide with normalizer reads");

  a_row_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    coarse_row_ready |-> !row_busy
  ) else $error("coarse row ready while the previous one is matched");

  a_window_data : assert property (
    @(posedge clk) disable iff (!rst_n)
    shift |-> window_delay2
  ) else $error("right stack not in the read register at the window shift");

  a_write_taken : assert property (
    @(posedge clk) disable iff (!rst_n)
    word_complete |-> !cmap_write_valid || cmap_write_ack
  ) else $error("coarse-map word overrun");

  a_result_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    refined_valid && refined_found |-> ({1'b0, refined_index, 1'b0} + 7'(refined_offset)) < 7'd64
  ) else $error("coarse result outside 0 to 63");

endmodule
