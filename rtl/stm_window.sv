// ============================================================================
// stm_window.sv               Right-stack window and candidate issue
// ============================================================================
module stm_window #(
  parameter int OUT_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         clear,
  input  logic                         slice_first,

  // rows of the buffers
  input  logic                         next_begun,
  input  logic                         next_full,
  output logic                         switch_row,
  output logic                         release_row,

  // fill writes, for the row-start preload
  input  logic                         write_valid,
  input  logic                         write_left,
  input  logic signed [9:0]            write_column,
  input  logic [63:0]                  write_data,
  input  logic                         write_last,

  // reads of the active buffer
  output logic                         read_valid,
  output logic [8:0]                   read_address,
  input  logic [63:0]                  read_data,

  // coarse map
  output logic                         coarse_select,
  output logic                         coarse_fetch,
  input  logic [1:0]                   store_ready,
  output logic                         cursor_start,
  output logic                         cursor_step,
  input  logic [6:0]                   cursor_band,
  input  logic [6:0]                   cursor_band_next,
  input  logic [6:0]                   first_band,

  // lane operands
  output logic [stm_pkg::LANES-1:0]    lane_valid,
  output logic [stm_pkg::LANES*64-1:0] lane_left_stack,
  output logic [stm_pkg::LANES*11-1:0] lane_left_sum,
  output logic [stm_pkg::LANES*64-1:0] lane_right_stack,
  output logic [stm_pkg::LANES*11-1:0] lane_right_sum,
  output logic [stm_pkg::LANES*20-1:0] lane_right_norm,
  output logic [stm_pkg::LANES-1:0]    lane_ok,
  output logic [stm_pkg::LANES*6-1:0]  lane_tag,

  // pixels started, one result each
  output logic                         pixel_valid,
  output logic [5:0]                   pixel_band_half,
  output logic [19:0]                  pixel_left_norm,
  output logic                         pixel_parity,
  input  logic                         result_sent,

  output logic                         stall,
  output logic                         busy
);

  import stm_pkg::*;

  // ---------------------------------------------------------------- sizes
  // The window has G rows of L banks. Entry (row, bank) holds the column
  // base + L row + bank of the row being matched, modulo W.
  localparam int L        = LANES;
  localparam int G        = (40 + L - 1) / L;
  localparam int W        = L * G;
  localparam int PIXELS   = SLICE_COLUMNS;
  localparam int PENDING  = NORMALIZER_LATENCY + 3;
  localparam bit TWO_RUNS = (CANDIDATES % L) != 0;
  localparam int TURNS    = (L > 4) ? 3 : 2;

  // Lefts of the first pixels that are captured during the fill, enough
  // for the left reads after a row start to land before their pixels issue
  function automatic int first_lefts();
    int count = 1;
    while ((CANDIDATES * count) / L - count < NORMALIZER_LATENCY + 5) begin
      count++;
    end
    return count;
  endfunction

  localparam int Q         = first_lefts();
  localparam int D         = (Q + 2 <= 8) ? 8 : 16;
  localparam int SLOT_BITS = (D == 8) ? 3 : 4;
  localparam int PRELOAD   = W + Q;

  localparam logic signed [9:0] LOWEST_RIGHT = -10'sd127;

  localparam logic [1:0] KIND_WINDOW  = 2'd0;
  localparam logic [1:0] KIND_SLOT    = 2'd1;
  localparam logic [1:0] KIND_PRELOAD = 2'd2;

  typedef struct packed {
    logic [3:0] row;
    logic [2:0] bank;
  } entry_t;

  typedef struct packed {
    logic        nonzero;
    logic [19:0] norm;
    logic [10:0] sum;
    logic [63:0] stack;
  } stack_t;

  // ---------------------------------------------------------------- entry arithmetic
  function automatic entry_t entry_split(input logic [6:0] value);
    entry_t entry;
    entry.row = '0;
    for (int g = 1; g < G; g++) begin
      if (value >= 7'(g * L)) begin
        entry.row = 4'(g);
      end
    end
    entry.bank = 3'(value - 7'(entry.row) * 7'(L));
    return entry;
  endfunction

  function automatic entry_t entry_constant(input int value);
    entry_t entry;
    entry.row  = 4'(value / L);
    entry.bank = 3'(value % L);
    return entry;
  endfunction

  function automatic logic [3:0] row_previous(input logic [3:0] row);
    return (row == 4'd0) ? 4'(G - 1) : row - 4'd1;
  endfunction

  function automatic entry_t entry_next(input entry_t entry);
    entry_t result;
    if (entry.bank == 3'(L - 1)) begin
      result.bank = '0;
      result.row  = (entry.row == 4'(G - 1)) ? 4'd0 : entry.row + 4'd1;
    end else begin
      result.bank = entry.bank + 3'd1;
      result.row  = entry.row;
    end
    return result;
  endfunction

  function automatic entry_t entry_previous(input entry_t entry);
    entry_t result;
    if (entry.bank == 3'd0) begin
      result.bank = 3'(L - 1);
      result.row  = row_previous(entry.row);
    end else begin
      result.bank = entry.bank - 3'd1;
      result.row  = entry.row;
    end
    return result;
  endfunction

  function automatic entry_t entry_subtract(input entry_t a, input entry_t b);
    entry_t      result;
    logic        borrow;
    logic [4:0]  row;
    borrow      = a.bank < b.bank;
    result.bank = borrow ? 3'(4'(a.bank) + 4'(L) - 4'(b.bank)) : a.bank - b.bank;
    row         = 5'(a.row) - 5'(b.row) - 5'(borrow);
    result.row  = row[4] ? 4'(row + 5'(G)) : row[3:0];
    return result;
  endfunction

  // value < 4 W
  function automatic logic [6:0] entry_reduce(input logic [7:0] value);
    logic [7:0] result;
    result = value;
    for (int m = 3; m >= 1; m--) begin
      if (result >= 8'(m * W)) begin
        result = result - 8'(m * W);
      end
    end
    return result[6:0];
  endfunction

  function automatic logic signed [9:0] clamp_low(input logic signed [9:0] column,
                                                  input logic              first);
    if (first && column < 0) begin
      return '0;
    end else begin
      return column;
    end
  endfunction

  // ================================================================ row control
  logic [8:0] next_row;
  logic [8:0] active_row;
  logic       buffer_active;
  logic       cursor_armed;
  logic [7:0] issue_pixel;
  logic [7:0] produce_pixel;
  logic       issue_retire;
  logic       issue_free;
  logic       preload_ready;
  logic       next_complete;
  logic       switch_data;
  logic [1:0] band_known;

  assign coarse_select = next_row[2];
  assign active_row    = next_row - 9'd1;
  assign coarse_fetch  = write_last && next_row[1:0] == 2'd3;
  assign next_complete = next_full || write_last;
  assign issue_free    = issue_pixel == 8'(PIXELS)
                      || (issue_retire && issue_pixel == 8'(PIXELS - 1));
  assign switch_row    = issue_free && next_complete && preload_ready && cursor_armed
                      && band_known[1];
  assign cursor_start  = !cursor_armed && produce_pixel == 8'(PIXELS) && store_ready[next_row[2]];

  // A finished row keeps its buffer while the next row is being captured,
  // so that the row after it cannot overwrite the preload.
  assign release_row   = buffer_active && issue_free && (switch_row || !next_begun);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row      <= '0;
      buffer_active <= 1'b0;
      cursor_armed  <= 1'b0;
      switch_data   <= 1'b0;
    end else if (clear) begin
      next_row      <= '0;
      buffer_active <= 1'b0;
      cursor_armed  <= 1'b0;
      switch_data   <= 1'b0;
    end else begin
      switch_data <= switch_row;
      if (switch_row) begin
        next_row      <= next_row + 9'd1;
        buffer_active <= 1'b1;
        cursor_armed  <= 1'b0;
      end else begin
        if (release_row) begin
          buffer_active <= 1'b0;
        end
        if (cursor_start) begin
          cursor_armed <= 1'b1;
        end
      end
    end
  end

  // ================================================================ preload capture
  // The right stacks of columns base to base + W - 1 and the lefts of the
  // first Q pixels of the next row are taken from the fill bus as they are
  // written. Preload entry n becomes window entry n of the new row.
  logic [6:0]        capture_band;
  logic signed [9:0] capture_base;
  entry_t            capture_base_entry;
  entry_t            capture_band_entry;
  logic signed [9:0] capture_offset;
  logic              capture_right;
  logic              capture_left;
  logic [6:0]        capture_index;
  logic [6:0]        capture_count;
  logic [6:0]        job_count;
  logic [6:0]        landed_count;

  // The band comes straight from the coarse store, so the values derived
  // from it take a second register stage, and band_known marks them valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_known         <= '0;
      capture_band       <= '0;
      capture_base       <= '0;
      capture_base_entry <= '0;
      capture_band_entry <= '0;
    end else begin
      band_known         <= switch_row ? 2'b00 : {band_known[0], store_ready[next_row[2]]};
      capture_band       <= first_band;
      capture_base       <= slice_first ? 10'sd0 : -signed'(10'(capture_band)) - 10'sd31;
      capture_base_entry <= slice_first ? entry_t'('0)
                                        : entry_split(entry_reduce(8'(capture_band) + 8'd31));
      capture_band_entry <= entry_split(entry_reduce(8'(capture_band)));
    end
  end

  assign capture_offset = write_column - capture_base;
  assign capture_right  = write_valid && !write_left
                       && capture_offset >= 0 && capture_offset < signed'(10'(W));
  assign capture_left   = write_valid && write_left && write_column < signed'(10'(Q));
  assign capture_index  = capture_left ? 7'(W + write_column) : 7'(capture_offset);

  // ================================================================ normalizer feed
  // One stack enters the normalizer per cycle: a read of the active buffer,
  // or else a captured stack, in the order of capture.
  logic            read_go;
  logic            job_go;
  logic [8:0]      read_tag;
  logic [2:0]      feed_valid;
  logic [2:0]      feed_preload;
  logic [2:0][8:0] feed_tag;
  logic [63:0]     preload_raw [PRELOAD];

  assign job_go     = !read_go && job_count < capture_count;
  assign read_valid = read_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid   <= '0;
      feed_preload <= '0;
      feed_tag     <= '0;
    end else begin
      feed_valid   <= {feed_valid[1:0], read_go || job_go};
      feed_preload <= {feed_preload[1:0], job_go};
      feed_tag     <= {feed_tag[1:0], job_go ? {KIND_PRELOAD, job_count} : read_tag};
    end
  end

  logic        norm_in_valid;
  logic [63:0] norm_in_stack;
  logic [8:0]  norm_in_tag;
  logic [63:0] job_stack;

  always_comb begin
    job_stack = '0;
    for (int n = 0; n < PRELOAD; n++) begin
      if (feed_tag[2][6:0] == 7'(n)) begin
        job_stack = preload_raw[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_in_valid <= 1'b0;
      norm_in_stack <= '0;
      norm_in_tag   <= '0;
    end else begin
      norm_in_valid <= feed_valid[2];
      norm_in_tag   <= feed_tag[2];
      if (feed_valid[2]) begin
        norm_in_stack <= feed_preload[2] ? job_stack : read_data;
      end
    end
  end

  logic        norm_out_valid;
  logic [63:0] norm_out_stack;
  logic [10:0] norm_out_sum;
  logic [19:0] norm_out_norm;
  logic        norm_out_nonzero;
  stack_t      norm_out;
  logic [8:0]  norm_out_tag;
  logic        norm_window;
  logic        norm_slot;
  logic        norm_preload;

  stm_normalizer #(
    .TAG_BITS (9)
  ) u_normalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (norm_in_valid),
    .in_stack    (norm_in_stack),
    .in_tag      (norm_in_tag),
    .out_valid   (norm_out_valid),
    .out_stack   (norm_out_stack),
    .out_sum     (norm_out_sum),
    .out_norm    (norm_out_norm),
    .out_nonzero (norm_out_nonzero),
    .out_tag     (norm_out_tag)
  );

  assign norm_out     = {norm_out_nonzero, norm_out_norm, norm_out_sum, norm_out_stack};
  assign norm_window  = norm_out_valid && norm_out_tag[8:7] == KIND_WINDOW;
  assign norm_slot    = norm_out_valid && norm_out_tag[8:7] == KIND_SLOT;
  assign norm_preload = norm_out_valid && norm_out_tag[8:7] == KIND_PRELOAD;

  // ---------------------------------------------------------------- preload counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
      job_count     <= '0;
      landed_count  <= '0;
    end else if (clear || switch_row) begin
      capture_count <= '0;
      job_count     <= '0;
      landed_count  <= '0;
    end else begin
      if (capture_right || capture_left) begin
        capture_count <= capture_count + 7'd1;
      end
      if (job_go) begin
        job_count <= job_count + 7'd1;
      end
      if (norm_preload) begin
        landed_count <= landed_count + 7'd1;
      end
    end
  end

  assign preload_ready = landed_count == 7'(PRELOAD);

  // ================================================================ storage
  // Each entry of the window, the preload and the pixel slots has its own
  // clock gate, which opens only for a write.
  stack_t               preload [PRELOAD];
  stack_t               window  [G][L];
  logic [D-1:0][95:0]   slot_data;

  for (genvar n = 0; n < PRELOAD; n++) begin : g_preload
    logic raw_clk;
    logic result_clk;

    stm_clock_gate u_raw_gate (
      .clk       (clk),
      .enable    ((capture_right || capture_left) && capture_index == 7'(n)),
      .test_mode (test_mode),
      .gated_clk (raw_clk)
    );

    stm_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (norm_preload && norm_out_tag[6:0] == 7'(n)),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    logic [63:0] raw_q;
    logic [31:0] result_q;

    always_ff @(posedge raw_clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_q <= '0;
      end else begin
        raw_q <= write_data;
      end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_q <= '0;
      end else begin
        result_q <= norm_out[95:64];
      end
    end

    assign preload_raw[n] = raw_q;
    assign preload[n]     = {result_q, raw_q};
  end

  // The preload moves in one cycle after the row switch, when the last
  // lane operands of the old row have been read.
  for (genvar g = 0; g < G; g++) begin : g_row
    for (genvar b = 0; b < L; b++) begin : g_bank
      logic entry_clk;

      stm_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (switch_data || (norm_window && norm_out_tag[6:0] == {4'(g), 3'(b)})),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      stack_t entry_q;

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else if (switch_data) begin
          entry_q <= preload[L*g+b];
        end else begin
          entry_q <= norm_out;
        end
      end

      assign window[g][b] = entry_q;
    end
  end

  for (genvar s = 0; s < D; s++) begin : g_slot
    logic slot_clk;

    stm_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((switch_data && s < Q) || (norm_slot && norm_out_tag[SLOT_BITS-1:0] == SLOT_BITS'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    stack_t data_q;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else if (switch_data && s < Q) begin
        data_q <= preload[W + ((s < Q) ? s : 0)];
      end else begin
        data_q <= norm_out;
      end
    end

    assign slot_data[s] = data_q;
  end

  // ================================================================ producer
  // The producer walks the pixels of the active row ahead of the issue. For
  // each it reads the left stack and extends the window, a contiguous run
  // of columns low to high, until it holds the pixel's 32 columns. Columns
  // leave the window only when no pixel between the issue and the
  // producer needs them.
  logic signed [9:0] produce_top;
  logic signed [9:0] produce_low;
  logic              produce_need;
  logic [6:0]        produce_band;
  entry_t            produce_top_entry;
  entry_t            produce_pixel_entry;
  logic              produce_left_done;

  logic signed [9:0] window_low;
  logic signed [9:0] window_high;
  entry_t            window_low_entry;
  entry_t            window_high_entry;
  logic [6:0]        window_span;

  logic              hull_any;
  logic signed [9:0] hull_low;
  logic signed [9:0] hull_high;
  logic              last_need;
  logic signed [9:0] last_low;
  logic signed [9:0] last_top;

  logic              produce_active;
  logic              produce_room;
  logic              need_up;
  logic              need_down;
  logic              disjoint;
  logic              window_full;
  logic              drop_low_ok;
  logic              drop_high_ok;
  logic              act_left;
  logic              act_reset;
  logic              act_up;
  logic              act_down;
  logic              act_finish;
  entry_t            up_entry;
  entry_t            down_entry;
  entry_t            reset_entry;
  logic signed [9:0] column_floor;

  assign column_floor   = slice_first ? 10'sd0 : LOWEST_RIGHT;
  assign produce_active = produce_pixel < 8'(PIXELS);
  assign produce_room   = 8'(produce_pixel - issue_pixel) < 8'(D);
  assign need_up        = produce_need && produce_top > window_high;
  assign need_down      = produce_need && produce_low < window_low;
  assign disjoint       = produce_need && (produce_low > window_high + 10'sd1
                                           || produce_top < window_low - 10'sd1);
  assign window_full    = window_span == 7'(W);

  assign drop_low_ok  = window_low < produce_low
                     && (!hull_any || window_low < hull_low)
                     && (!last_need || window_low < last_low);
  assign drop_high_ok = window_high > produce_top
                     && (!hull_any || window_high > hull_high)
                     && (!last_need || window_high > last_top);

  always_comb begin
    act_left   = 1'b0;
    act_reset  = 1'b0;
    act_up     = 1'b0;
    act_down   = 1'b0;
    act_finish = 1'b0;
    if (produce_active && produce_room) begin
      if (!produce_left_done) begin
        act_left = 1'b1;
      end else if (disjoint) begin
        act_reset = produce_pixel == issue_pixel;
      end else if (need_up) begin
        act_up = !window_full || drop_low_ok;
      end else if (need_down) begin
        act_down = !window_full || drop_high_ok;
      end else begin
        act_finish = 1'b1;
      end
    end
  end

  assign read_go     = act_left || act_up || act_down;
  assign up_entry    = entry_next(window_high_entry);
  assign down_entry  = entry_previous(window_low_entry);
  assign reset_entry = (produce_low == produce_top - 10'sd31)
                     ? entry_subtract(produce_top_entry, entry_constant(31))
                     : entry_t'('0);

  always_comb begin
    if (act_left) begin
      read_address = 9'(produce_pixel);
      read_tag     = {KIND_SLOT, 7'(produce_pixel[SLOT_BITS-1:0])};
    end else if (act_up) begin
      read_address = 9'(window_high + 10'sd288);
      read_tag     = {KIND_WINDOW, up_entry};
    end else begin
      read_address = 9'(window_low + 10'sd286);
      read_tag     = {KIND_WINDOW, down_entry};
    end
  end

  // ---------------------------------------------------------------- next pixel
  // Within a cell the top column moves by one. The next cell's band entry
  // is registered a cycle after the cursor moves, and cells are at least
  // four finishes apart.
  logic [7:0]        step_pixel;
  logic              step_cell;
  logic [6:0]        step_band;
  entry_t            step_pixel_entry;
  entry_t            step_top_entry;
  logic signed [9:0] step_top;
  entry_t            band_next_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_next_entry <= '0;
    end else begin
      band_next_entry <= entry_split(entry_reduce(8'(cursor_band_next)));
    end
  end

  assign step_pixel       = produce_pixel + 8'd1;
  assign step_cell        = step_pixel[1:0] == 2'd0;
  assign step_band        = step_cell ? cursor_band_next : cursor_band;
  assign step_pixel_entry = entry_next(produce_pixel_entry);
  assign step_top_entry   = step_cell ? entry_subtract(step_pixel_entry, band_next_entry)
                                      : entry_next(produce_top_entry);
  assign step_top         = signed'(10'(step_pixel)) - signed'(10'(step_band));
  assign cursor_step      = act_finish && step_cell;

  // ---------------------------------------------------------------- row start
  // Pixel 0 is complete at the switch. Pixel 1 starts in cell 0.
  logic signed [9:0] first_top;
  entry_t            first_top_entry;
  logic signed [9:0] start_top;
  entry_t            start_pixel_entry;
  entry_t            start_top_entry;

  assign first_top         = -signed'(10'(capture_band));
  assign first_top_entry   = entry_subtract(capture_base_entry, capture_band_entry);
  assign start_top         = first_top + 10'sd1;
  assign start_pixel_entry = entry_next(capture_base_entry);
  assign start_top_entry   = entry_next(first_top_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      produce_pixel       <= 8'(PIXELS);
      produce_top         <= '0;
      produce_low         <= '0;
      produce_need        <= 1'b0;
      produce_band        <= '0;
      produce_top_entry   <= '0;
      produce_pixel_entry <= '0;
      produce_left_done   <= 1'b0;
    end else if (clear) begin
      produce_pixel <= 8'(PIXELS);
    end else if (switch_row) begin
      produce_pixel       <= 8'd1;
      produce_top         <= start_top;
      produce_low         <= clamp_low(start_top - 10'sd31, slice_first);
      produce_need        <= start_top >= column_floor;
      produce_band        <= capture_band;
      produce_top_entry   <= start_top_entry;
      produce_pixel_entry <= start_pixel_entry;
      produce_left_done   <= Q > 1;
    end else if (act_left) begin
      produce_left_done <= 1'b1;
    end else if (act_finish) begin
      produce_pixel       <= step_pixel;
      produce_top         <= step_top;
      produce_low         <= clamp_low(step_top - 10'sd31, slice_first);
      produce_need        <= step_top >= column_floor;
      produce_band        <= step_band;
      produce_top_entry   <= step_top_entry;
      produce_pixel_entry <= step_pixel_entry;
      produce_left_done   <= step_pixel < 8'(Q);
    end
  end

  // ---------------------------------------------------------------- window range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low        <= '0;
      window_high       <= -10'sd1;
      window_low_entry  <= '0;
      window_high_entry <= entry_constant(W - 1);
      window_span       <= '0;
    end else if (switch_row) begin
      window_low        <= capture_base;
      window_high       <= capture_base + signed'(10'(W - 1));
      window_low_entry  <= '0;
      window_high_entry <= entry_constant(W - 1);
      window_span       <= 7'(W);
    end else if (act_reset) begin
      window_low        <= produce_low;
      window_high       <= produce_low - 10'sd1;
      window_low_entry  <= reset_entry;
      window_high_entry <= entry_previous(reset_entry);
      window_span       <= '0;
    end else if (act_up) begin
      window_high       <= window_high + 10'sd1;
      window_high_entry <= up_entry;
      if (window_full) begin
        window_low       <= window_low + 10'sd1;
        window_low_entry <= entry_next(window_low_entry);
      end else begin
        window_span <= window_span + 7'd1;
      end
    end else if (act_down) begin
      window_low       <= window_low - 10'sd1;
      window_low_entry <= down_entry;
      if (window_full) begin
        window_high       <= window_high - 10'sd1;
        window_high_entry <= entry_previous(window_high_entry);
      end else begin
        window_span <= window_span + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------- pixel slots
  logic signed [9:0]    slot_top       [D];
  logic signed [9:0]    slot_low       [D];
  entry_t               slot_top_entry [D];
  logic [5:0]           slot_band_half [D];
  logic [SLOT_BITS-1:0] produce_slot;

  assign produce_slot = produce_pixel[SLOT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < D; s++) begin
        slot_top[s]       <= '0;
        slot_low[s]       <= '0;
        slot_top_entry[s] <= '0;
        slot_band_half[s] <= '0;
      end
    end else if (switch_row) begin
      slot_top[0]       <= first_top;
      slot_low[0]       <= clamp_low(first_top - 10'sd31, slice_first);
      slot_top_entry[0] <= first_top_entry;
      slot_band_half[0] <= capture_band[6:1];
    end else if (act_finish) begin
      slot_top[produce_slot]       <= produce_top;
      slot_low[produce_slot]       <= produce_low;
      slot_top_entry[produce_slot] <= produce_top_entry;
      slot_band_half[produce_slot] <= produce_band[6:1];
    end
  end

  // ---------------------------------------------------------------- in-flight hull
  // Columns needed by the pixels from the issue to the producer, one cycle
  // old. The pixel finished in the last cycle is added on its own.
  logic [D-1:0]         in_flight;
  logic signed [9:0]    low_tree  [2*D];
  logic signed [9:0]    high_tree [2*D];
  logic [2*D-1:0]       any_tree;
  logic [SLOT_BITS-1:0] slot_current;
  logic [SLOT_BITS-1:0] slot_following;

  assign slot_current   = issue_pixel[SLOT_BITS-1:0];
  assign slot_following = slot_current + SLOT_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (clear) begin
      in_flight <= '0;
    end else if (switch_row) begin
      in_flight    <= '0;
      in_flight[0] <= first_top >= column_floor;
    end else begin
      for (int s = 0; s < D; s++) begin
        if (act_finish && produce_slot == SLOT_BITS'(s)) begin
          in_flight[s] <= produce_need;
        end else if (issue_retire && slot_current == SLOT_BITS'(s)) begin
          in_flight[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < D; s++) begin
      low_tree[D+s]  = slot_low[s];
      high_tree[D+s] = slot_top[s];
      any_tree[D+s]  = in_flight[s];
    end
    low_tree[0]  = '0;
    high_tree[0] = '0;
    any_tree[0]  = 1'b0;
    for (int n = D - 1; n >= 1; n--) begin
      any_tree[n] = any_tree[2*n] || any_tree[2*n+1];
      if (!any_tree[2*n+1] || (any_tree[2*n] && low_tree[2*n] < low_tree[2*n+1])) begin
        low_tree[n] = low_tree[2*n];
      end else begin
        low_tree[n] = low_tree[2*n+1];
      end
      if (!any_tree[2*n+1] || (any_tree[2*n] && high_tree[2*n] > high_tree[2*n+1])) begin
        high_tree[n] = high_tree[2*n];
      end else begin
        high_tree[n] = high_tree[2*n+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hull_any  <= 1'b0;
      hull_low  <= '0;
      hull_high <= '0;
      last_need <= 1'b0;
      last_low  <= '0;
      last_top  <= '0;
    end else begin
      hull_any  <= any_tree[1];
      hull_low  <= low_tree[1];
      hull_high <= high_tree[1];
      last_need <= act_finish && produce_need;
      last_low  <= produce_low;
      last_top  <= produce_top;
    end
  end

  // ---------------------------------------------------------------- readiness
  // A read lands in the window NORMALIZER_LATENCY + 5 cycles after its
  // decision. A finished pixel may issue once every read decided before it
  // was finished has landed.
  logic [PENDING-1:0]      pending_read;
  logic [PENDING-1:0][7:0] pending_pixel;
  logic [7:0]              ready_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_read  <= '0;
      pending_pixel <= '0;
    end else if (clear || switch_row) begin
      pending_read  <= '0;
    end else begin
      pending_read  <= {pending_read[PENDING-2:0], read_go};
      pending_pixel <= {pending_pixel[PENDING-2:0], produce_pixel};
    end
  end

  always_comb begin
    ready_pixels = produce_pixel;
    for (int k = 0; k < PENDING; k++) begin
      if (pending_read[k]) begin
        ready_pixels = pending_pixel[k];
      end
    end
  end

  // ================================================================ issue
  // Candidates leave as one stream, L per cycle, and a pixel boundary can
  // fall inside a cycle. Stage one picks a row in every bank, stage two
  // reads the banks and turns them to the lanes.
  logic [4:0]  issue_candidate;
  logic [4:0]  reserved;
  logic        current_ready;
  logic        current_go;
  logic        boundary;
  logic        following_go;
  logic        credit;
  logic        pixel_start;
  logic [5:0]  candidate_end;

  assign credit        = reserved < 5'(OUT_DEPTH);
  assign current_ready = issue_pixel < 8'(PIXELS) && issue_pixel < ready_pixels;
  assign current_go    = current_ready && (issue_candidate != 5'd0 || credit);
  assign candidate_end = 6'(issue_candidate) + 6'(L);
  assign boundary      = candidate_end > 6'd32;
  assign following_go  = current_go && boundary
                      && issue_pixel < 8'(PIXELS - 1)
                      && issue_pixel + 8'd1 < ready_pixels
                      && credit;
  assign issue_retire  = current_go && candidate_end >= 6'd32;
  assign pixel_start   = (current_go && issue_candidate == 5'd0) || following_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pixel     <= 8'(PIXELS);
      issue_candidate <= '0;
    end else if (clear) begin
      issue_pixel     <= 8'(PIXELS);
      issue_candidate <= '0;
    end else if (switch_row) begin
      issue_pixel     <= '0;
      issue_candidate <= '0;
    end else if (current_go) begin
      if (candidate_end < 6'd32) begin
        issue_candidate <= 5'(candidate_end);
      end else begin
        issue_pixel     <= issue_pixel + 8'd1;
        issue_candidate <= following_go ? 5'(candidate_end - 6'd32) : 5'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(pixel_start) - 5'(result_sent);
    end
  end

  // ---------------------------------------------------------------- stage one
  // Lane j of the current pixel takes entry first - j, which sits in bank
  // (first.bank - j) mod L, one row lower where that bank number is above
  // first.bank. The following pixel is a second run of the same form.
  logic [L-1:0]             issue_second;
  logic [L-1:0]             issue_go;
  logic [L-1:0]             issue_column_ok;
  logic [4:0]               issue_index [L];
  entry_t                   first_entry;
  logic [L-1:0][G-1:0]      first_rows;

  always_comb begin
    for (int j = 0; j < L; j++) begin
      logic [5:0]        candidate;
      logic signed [9:0] top;
      candidate          = 6'(issue_candidate) + 6'(j);
      issue_second[j]    = candidate >= 6'd32;
      issue_index[j]     = candidate[4:0];
      issue_go[j]        = issue_second[j] ? following_go : current_go;
      top                = issue_second[j] ? slot_top[slot_following] : slot_top[slot_current];
      issue_column_ok[j] = top - signed'(10'(issue_index[j])) >= column_floor;
    end
    first_entry = entry_subtract(slot_top_entry[slot_current], entry_split(7'(issue_candidate)));
    for (int b = 0; b < L; b++) begin
      first_rows[b] = G'(1) << ((3'(b) <= first_entry.bank) ? first_entry.row
                                                             : row_previous(first_entry.row));
    end
  end

  logic [L-1:0]         pick_valid;
  logic [L-1:0]         pick_second;
  logic [L-1:0]         pick_column_ok;
  logic [4:0]           pick_index [L];
  logic [L-1:0][G-1:0]  pick_first_rows;
  logic [2:0]           pick_first_bank;
  logic [SLOT_BITS-1:0] pick_slot_current;
  logic [SLOT_BITS-1:0] pick_slot_following;
  logic                 pick_parity;
  logic                 pick_start;
  logic                 pick_start_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid          <= '0;
      pick_second         <= '0;
      pick_column_ok      <= '0;
      pick_first_rows     <= '0;
      pick_first_bank     <= '0;
      pick_slot_current   <= '0;
      pick_slot_following <= '0;
      pick_parity         <= 1'b0;
      pick_start          <= 1'b0;
      pick_start_second   <= 1'b0;
      for (int j = 0; j < L; j++) begin
        pick_index[j] <= '0;
      end
    end else begin
      pick_valid          <= issue_go;
      pick_second         <= issue_second;
      pick_column_ok      <= issue_column_ok;
      pick_first_rows     <= first_rows;
      pick_first_bank     <= first_entry.bank;
      pick_slot_current   <= slot_current;
      pick_slot_following <= slot_following;
      pick_parity         <= issue_pixel[0];
      pick_start          <= pixel_start;
      pick_start_second   <= following_go;
      pick_index          <= issue_index;
    end
  end

  // ---------------------------------------------------------------- stage two
  // Bank outputs in reverse order, turned by (L - bank) mod L, give lane j
  // the bank (bank - j) mod L.
  function automatic logic [2:0] turn_of(input logic [2:0] bank);
    return (bank == 3'd0) ? 3'd0 : 3'(4'(L) - 4'(bank));
  endfunction

  typedef stack_t [L-1:0] lane_stacks_t;

  function automatic lane_stacks_t read_run(input logic [L-1:0][G-1:0] rows,
                                            input logic [2:0]          bank);
    lane_stacks_t banks;
    lane_stacks_t turning;
    lane_stacks_t turned;
    logic [2:0]   turn;
    for (int b = 0; b < L; b++) begin
      banks[b] = '0;
      for (int g = 0; g < G; g++) begin
        banks[b] = banks[b] | (rows[b][g] ? window[g][b] : '0);
      end
    end
    turn = turn_of(bank);
    for (int i = 0; i < L; i++) begin
      turning[i] = banks[(L - i) % L];
    end
    for (int k = 0; k < TURNS; k++) begin
      for (int i = 0; i < L; i++) begin
        turned[i] = turn[k] ? turning[(i + (1 << k)) % L] : turning[i];
      end
      turning = turned;
    end
    return turning;
  endfunction

  lane_stacks_t first_out;
  lane_stacks_t lane_right;

  always_comb begin
    first_out = read_run(pick_first_rows, pick_first_bank);
  end

  // The following pixel starts at lane 32 - candidate with its entry
  // second, so lane j takes bank (second.bank + 32 - candidate - j) mod L.
  if (TWO_RUNS) begin : g_second_run
    entry_t              second_entry;
    logic [2:0]          second_bank;
    logic [L-1:0][G-1:0] second_rows;
    logic [2:0]          pick_second_bank;
    logic [L-1:0][G-1:0] pick_second_rows;
    lane_stacks_t        second_out;

    always_comb begin
      second_entry = slot_top_entry[slot_following];
      second_bank  = 3'((4'(second_entry.bank) + 4'((CANDIDATES - 32'(issue_candidate)) % L)) % L);
      for (int b = 0; b < L; b++) begin
        second_rows[b] = G'(1) << ((3'(b) <= second_entry.bank) ? second_entry.row
                                                                 : row_previous(second_entry.row));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_second_bank <= '0;
        pick_second_rows <= '0;
      end else begin
        pick_second_bank <= second_bank;
        pick_second_rows <= second_rows;
      end
    end

    always_comb begin
      second_out = read_run(pick_second_rows, pick_second_bank);
    end

    for (genvar j = 0; j < L; j++) begin : g_pick
      assign lane_right[j] = pick_second[j] ? second_out[j] : first_out[j];
    end
  end else begin : g_one_run
    assign lane_right = first_out;
  end

  logic [L-1:0]        operand_valid;
  logic [L-1:0]        operand_ok;
  logic [L-1:0]        operand_second;
  logic [L-1:0][4:0]   operand_index;
  logic [L-1:0][63:0]  operand_right_stack;
  logic [L-1:0][10:0]  operand_right_sum;
  logic [L-1:0][19:0]  operand_right_norm;
  logic [L-1:0][63:0]  operand_left_stack;
  logic [L-1:0][10:0]  operand_left_sum;
  logic                operand_parity;
  stack_t              left_current;
  stack_t              left_following;

  assign left_current   = slot_data[pick_slot_current];
  assign left_following = slot_data[pick_slot_following];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid  <= '0;
      operand_ok     <= '0;
      operand_second <= '0;
      operand_parity <= 1'b0;
    end else begin
      operand_valid  <= pick_valid;
      operand_second <= pick_second;
      operand_parity <= pick_parity;
      for (int j = 0; j < L; j++) begin
        operand_ok[j] <= pick_column_ok[j]
                      && lane_right[j].nonzero
                      && (pick_second[j] ? left_following.nonzero : left_current.nonzero);
      end
    end
  end

  for (genvar j = 0; j < L; j++) begin : g_operand
    logic operand_clk;

    stm_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (pick_valid[j]),
      .test_mode (test_mode),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_index[j]       <= '0;
        operand_right_stack[j] <= '0;
        operand_right_sum[j]   <= '0;
        operand_right_norm[j]  <= '0;
        operand_left_stack[j]  <= '0;
        operand_left_sum[j]    <= '0;
      end else begin
        operand_index[j]       <= pick_index[j];
        operand_right_stack[j] <= lane_right[j].stack;
        operand_right_sum[j]   <= lane_right[j].sum;
        operand_right_norm[j]  <= lane_right[j].norm;
        operand_left_stack[j]  <= pick_second[j] ? left_following.stack : left_current.stack;
        operand_left_sum[j]    <= pick_second[j] ? left_following.sum : left_current.sum;
      end
    end

    assign lane_valid[j]                = operand_valid[j];
    assign lane_ok[j]                   = operand_ok[j];
    assign lane_left_stack[64*j +: 64]  = operand_left_stack[j];
    assign lane_left_sum[11*j +: 11]    = operand_left_sum[j];
    assign lane_right_stack[64*j +: 64] = operand_right_stack[j];
    assign lane_right_sum[11*j +: 11]   = operand_right_sum[j];
    assign lane_right_norm[20*j +: 20]  = operand_right_norm[j];
    assign lane_tag[6*j +: 6]           = {operand_parity ^ operand_second[j], operand_index[j]};
  end

  // ---------------------------------------------------------------- pixel record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid     <= 1'b0;
      pixel_band_half <= '0;
      pixel_left_norm <= '0;
      pixel_parity    <= 1'b0;
    end else begin
      pixel_valid <= pick_start;
      if (pick_start) begin
        pixel_band_half <= pick_start_second ? slot_band_half[pick_slot_following]
                                             : slot_band_half[pick_slot_current];
        pixel_left_norm <= pick_start_second ? left_following.norm : left_current.norm;
        pixel_parity    <= pick_parity ^ pick_start_second;
      end
    end
  end

  // ================================================================ status
  assign stall = (issue_pixel < 8'(PIXELS) && !current_ready)
              || (issue_pixel == 8'(PIXELS) && next_full);
  assign busy  = issue_pixel < 8'(PIXELS) || produce_pixel < 8'(PIXELS) || reserved != '0;

  // ================================================================ checks
  a_capture_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    (capture_right || capture_left) |-> capture_index == capture_count
  ) else $error("preload capture out of order");

  a_capture_band : assert property (
    @(posedge clk) disable iff (!rst_n)
    (capture_right && !slice_first) |-> band_known[1]
  ) else $error("preload capture before the band of its row is known");

  a_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    switch_data |-> !(norm_out_valid && !norm_preload)
  ) else $error("window write at the row switch");

  a_credit : assert property (
    @(posedge clk) disable iff (!rst_n)
    reserved <= 5'(OUT_DEPTH)
  ) else $error("more pixels in flight than output entries");

  a_cursor_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    cursor_step |-> store_ready[active_row[2]]
  ) else $error("band cursor runs ahead of the coarse map");

  // A lane reads its right stack from the window in the cycle after the
  // pick. After a row switch the range is already the new row's while the
  // old row's last lanes read, so those are held to the range before it.
  let read_column(j) = slot_top[pick_second[j] ? pick_slot_following : pick_slot_current]
                       - signed'(10'(pick_index[j]));

  for (genvar j = 0; j < L; j++) begin : g_read_check
    a_column_held : assert property (
      @(posedge clk) disable iff (!rst_n)
      (pick_valid[j] && pick_column_ok[j])
        |-> read_column(j) >= (switch_data ? $past(window_low) : window_low)
         && read_column(j) <= (switch_data ? $past(window_high) : window_high)
    ) else $error("lane %0d reads a column that has left the window", j);
  end

endmodule
