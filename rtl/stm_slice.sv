// ============================================================================
// stm_slice.sv                Fine matcher slice of 160 columns
// ============================================================================
module stm_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  cfg_index,

  // rows
  input  logic        row_start,
  output logic        row_done,
  output logic        row_busy,
  output logic        row_stall,

  // fill bus
  input  logic        fill_left_valid,
  input  logic [9:0]  fill_left_column,
  input  logic [63:0] fill_left_data,
  input  logic        fill_right_valid,
  input  logic [9:0]  fill_right_column,
  input  logic [63:0] fill_right_data,

  // coarse map
  output logic        cm_req_valid,
  output logic [8:0]  cm_req_addr,
  input  logic        cm_resp_valid,
  input  logic [63:0] cm_resp_data,

  // results
  output logic        res_valid,
  output logic [15:0] res_data,
  input  logic        res_ready,

  // memory BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  import stm_pkg::*;

  // Pixels from their first candidate to the collector, with room for the
  // issue stages, the result register and both output registers, rounded
  // up to a power of two
  localparam int PIPE_PIXELS  = ((LANE_LATENCY + BEST_LATENCY + SUBPIXEL_LATENCY + 12) * LANES
                                 + CANDIDATES - 1) / CANDIDATES + 2;
  localparam int POINTER_BITS = (PIPE_PIXELS <= 4) ? 2 : (PIPE_PIXELS <= 8) ? 3 : 4;
  localparam int OUT_DEPTH    = 1 << POINTER_BITS;
  localparam int COUNT_BITS   = POINTER_BITS + 1;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ================================================================ boundary inputs
  logic [1:0]  cfg_index_q;
  logic        row_start_q;
  logic        fill_left_valid_q;
  logic [9:0]  fill_left_column_q;
  logic [63:0] fill_left_data_q;
  logic        fill_right_valid_q;
  logic [9:0]  fill_right_column_q;
  logic [63:0] fill_right_data_q;
  logic        cm_resp_valid_q;
  logic [63:0] cm_resp_data_q;
  logic        res_ready_q;
  logic        bist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_index_q         <= '0;
      row_start_q         <= 1'b0;
      fill_left_valid_q   <= 1'b0;
      fill_left_column_q  <= '0;
      fill_left_data_q    <= '0;
      fill_right_valid_q  <= 1'b0;
      fill_right_column_q <= '0;
      fill_right_data_q   <= '0;
      cm_resp_valid_q     <= 1'b0;
      cm_resp_data_q      <= '0;
      res_ready_q         <= 1'b0;
      bist_start_q        <= 1'b0;
    end else begin
      cfg_index_q         <= cfg_index;
      row_start_q         <= row_start;
      fill_left_valid_q   <= fill_left_valid;
      fill_left_column_q  <= fill_left_column;
      fill_left_data_q    <= fill_left_data;
      fill_right_valid_q  <= fill_right_valid;
      fill_right_column_q <= fill_right_column;
      fill_right_data_q   <= fill_right_data;
      cm_resp_valid_q     <= cm_resp_valid;
      cm_resp_data_q      <= cm_resp_data;
      res_ready_q         <= res_ready;
      bist_start_q        <= bist_start;
    end
  end

  // ================================================================ row buffers
  logic               write_valid;
  logic               write_left;
  logic signed [9:0]  write_column;
  logic [63:0]        write_data;
  logic               write_last;
  logic               next_begun;
  logic               next_full;
  logic               rows_held;
  logic               switch_row;
  logic               release_row;
  logic               read_valid;
  logic [8:0]         read_address;
  logic [63:0]        read_data;
  logic               bist_en;
  logic               bist_men;
  logic               bist_wen;
  logic [8:0]         bist_addr;
  logic [63:0]        bist_wdata;
  logic [127:0]       bist_rdata;

  stm_slice_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clear             (row_start_q),
    .slice_index       (cfg_index_q),
    .fill_left_valid   (fill_left_valid_q),
    .fill_left_column  (fill_left_column_q),
    .fill_left_data    (fill_left_data_q),
    .fill_right_valid  (fill_right_valid_q),
    .fill_right_column (fill_right_column_q),
    .fill_right_data   (fill_right_data_q),
    .write_valid       (write_valid),
    .write_left        (write_left),
    .write_column      (write_column),
    .write_data        (write_data),
    .write_last        (write_last),
    .next_begun        (next_begun),
    .next_full         (next_full),
    .rows_held         (rows_held),
    .switch_row        (switch_row),
    .release_row       (release_row),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data         (read_data),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata        (bist_rdata)
  );

  // ================================================================ coarse map
  logic       coarse_select;
  logic       coarse_fetch;
  logic [1:0] store_ready;
  logic       cursor_start;
  logic       cursor_step;
  logic [6:0] cursor_band;
  logic [6:0] cursor_band_next;
  logic [6:0] first_band;

  stm_coarse_fetch u_coarse (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (row_start_q),
    .fetch_next       (coarse_fetch),
    .cm_req_valid     (cm_req_valid),
    .cm_req_addr      (cm_req_addr),
    .cm_resp_valid    (cm_resp_valid_q),
    .cm_resp_data     (cm_resp_data_q),
    .store_ready      (store_ready),
    .cursor_start     (cursor_start),
    .cursor_select    (coarse_select),
    .cursor_step      (cursor_step),
    .cursor_band      (cursor_band),
    .cursor_band_next (cursor_band_next),
    .first_select     (coarse_select),
    .first_band       (first_band)
  );

  // ================================================================ window
  logic [LANES-1:0]    lane_valid;
  logic [LANES*64-1:0] lane_left_stack;
  logic [LANES*11-1:0] lane_left_sum;
  logic [LANES*64-1:0] lane_right_stack;
  logic [LANES*11-1:0] lane_right_sum;
  logic [LANES*20-1:0] lane_right_norm;
  logic [LANES-1:0]    lane_ok;
  logic [LANES*6-1:0]  lane_tag;
  logic                pixel_valid;
  logic [5:0]          pixel_band_half;
  logic [19:0]         pixel_left_norm;
  logic                pixel_parity;
  logic                result_sent;
  logic                window_stall;
  logic                window_busy;

  stm_window #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clear            (row_start_q),
    .slice_first      (cfg_index_q == 2'd0),
    .next_begun       (next_begun),
    .next_full        (next_full),
    .switch_row       (switch_row),
    .release_row      (release_row),
    .write_valid      (write_valid),
    .write_left       (write_left),
    .write_column     (write_column),
    .write_data       (write_data),
    .write_last       (write_last),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_data        (read_data),
    .coarse_select    (coarse_select),
    .coarse_fetch     (coarse_fetch),
    .store_ready      (store_ready),
    .cursor_start     (cursor_start),
    .cursor_step      (cursor_step),
    .cursor_band      (cursor_band),
    .cursor_band_next (cursor_band_next),
    .first_band       (first_band),
    .lane_valid       (lane_valid),
    .lane_left_stack  (lane_left_stack),
    .lane_left_sum    (lane_left_sum),
    .lane_right_stack (lane_right_stack),
    .lane_right_sum   (lane_right_sum),
    .lane_right_norm  (lane_right_norm),
    .lane_ok          (lane_ok),
    .lane_tag         (lane_tag),
    .pixel_valid      (pixel_valid),
    .pixel_band_half  (pixel_band_half),
    .pixel_left_norm  (pixel_left_norm),
    .pixel_parity     (pixel_parity),
    .result_sent      (result_sent),
    .stall            (window_stall),
    .busy             (window_busy)
  );

  // ================================================================ lanes
  logic [LANES-1:0]    score_valid;
  logic [LANES*24-1:0] score;
  logic [LANES-1:0]    score_ok;
  logic [LANES*5-1:0]  score_index;
  logic [LANES-1:0]    score_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] tag;

    stm_zncc_lane #(
      .TAG_BITS (6)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .in_valid       (lane_valid[lane]),
      .in_left_stack  (lane_left_stack[64*lane +: 64]),
      .in_left_sum    (lane_left_sum[11*lane +: 11]),
      .in_right_stack (lane_right_stack[64*lane +: 64]),
      .in_right_sum   (lane_right_sum[11*lane +: 11]),
      .in_right_norm  (lane_right_norm[20*lane +: 20]),
      .in_ok          (lane_ok[lane]),
      .in_tag         (lane_tag[6*lane +: 6]),
      .out_valid      (score_valid[lane]),
      .out_score      (score[24*lane +: 24]),
      .out_ok         (score_ok[lane]),
      .out_tag        (tag)
    );

    assign score_index[5*lane +: 5] = tag[4:0];
    assign score_parity[lane]       = tag[5];
  end

  // ================================================================ best candidate
  logic               best_valid;
  logic               best_found;
  logic [4:0]         best_index;
  logic signed [23:0] best_g0;
  logic signed [23:0] best_gm;
  logic signed [23:0] best_gp;
  logic               best_gm_ok;
  logic               best_gp_ok;
  logic               best_parity;

  stm_best #(
    .WIDTH    (LANES),
    .TAG_BITS (1)
  ) u_best (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (score_valid),
    .in_score  (score),
    .in_ok     (score_ok),
    .in_index  (score_index),
    .in_tag    (score_parity),
    .out_valid (best_valid),
    .out_found (best_found),
    .out_index (best_index),
    .out_g0    (best_g0),
    .out_gm    (best_gm),
    .out_gp    (best_gp),
    .out_gm_ok (best_gm_ok),
    .out_gp_ok (best_gp_ok),
    .out_tag   (best_parity)
  );

  // ---------------------------------------------------------------- pixel records
  // Band start and left normalizer of every started pixel, in issue order
  logic [OUT_DEPTH-1:0][26:0] record;
  logic [POINTER_BITS-1:0]    record_write;
  logic [POINTER_BITS-1:0]    record_read;
  logic [COUNT_BITS-1:0]      record_count;
  logic [5:0]                 record_band_half;
  logic [19:0]                record_left_norm;
  logic                       record_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record       <= '0;
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      if (pixel_valid) begin
        record[record_write] <= {pixel_parity, pixel_left_norm, pixel_band_half};
        record_write         <= record_write + 1'b1;
      end
      if (best_valid) begin
        record_read <= record_read + 1'b1;
      end
      record_count <= record_count + COUNT_BITS'(pixel_valid) - COUNT_BITS'(best_valid);
    end
  end

  assign {record_parity, record_left_norm, record_band_half} = record[record_read];

  // ================================================================ refinement
  logic              fine_valid;
  logic              fine_found;
  logic [4:0]        fine_index;
  logic signed [4:0] fine_offset;
  logic [4:0]        fine_confidence;
  logic [5:0]        fine_band_half;

  stm_subpixel #(
    .FRACTION_BITS (4),
    .TAG_BITS      (6)
  ) u_subpixel (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (best_valid),
    .in_found       (best_found),
    .in_index       (best_index),
    .in_g0          (best_g0),
    .in_gm          (best_gm),
    .in_gp          (best_gp),
    .in_gm_ok       (best_gm_ok),
    .in_gp_ok       (best_gp_ok),
    .in_left_norm   (record_left_norm),
    .in_tag         (record_band_half),
    .out_valid      (fine_valid),
    .out_found      (fine_found),
    .out_index      (fine_index),
    .out_offset     (fine_offset),
    .out_confidence (fine_confidence),
    .out_tag        (fine_band_half)
  );

  // ---------------------------------------------------------------- result
  // disparity = 16 (b + index) + offset, 0 to 2032
  logic [6:0]  disparity_whole;
  logic [11:0] disparity;
  logic        result_valid;
  logic [15:0] result;

  assign disparity_whole = {fine_band_half, 1'b0} + 7'(fine_index);
  assign disparity       = {1'b0, disparity_whole, 4'b0000} + 12'(signed'(fine_offset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result       <= '0;
    end else begin
      result_valid <= fine_valid;
      if (fine_valid) begin
        result <= fine_found ? {disparity[10:0], fine_confidence} : 16'd0;
      end
    end
  end

  // ---------------------------------------------------------------- output queue
  logic [OUT_DEPTH-1:0][15:0] queue;
  logic [POINTER_BITS-1:0]    queue_write;
  logic [POINTER_BITS-1:0]    queue_read;
  logic [COUNT_BITS-1:0]      queue_count;

  assign result_sent = res_ready_q && queue_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      res_valid   <= 1'b0;
      res_data    <= '0;
    end else begin
      if (result_valid) begin
        queue[queue_write] <= result;
        queue_write        <= queue_write + 1'b1;
      end
      if (result_sent) begin
        queue_read <= queue_read + 1'b1;
        res_data   <= queue[queue_read];
      end
      res_valid   <= result_sent;
      queue_count <= queue_count + COUNT_BITS'(result_valid) - COUNT_BITS'(result_sent);
    end
  end

  // ================================================================ memory BIST
  logic bist_busy;
  logic bist_end;
  logic bist_error;

  stm_mbist #(
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .COUNT     (2)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start_q),
    .busy       (bist_busy),
    .done       (bist_end),
    .fail       (bist_error),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  // ================================================================ boundary outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done  <= 1'b0;
      row_busy  <= 1'b0;
      row_stall <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      row_done  <= release_row;
      row_busy  <= rows_held || window_busy;
      row_stall <= window_stall;
      bist_done <= bist_end;
      bist_fail <= bist_error;
    end
  end

  // ================================================================ checks
  a_record_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    best_valid |-> (record_count != '0 && record_parity == best_parity)
  ) else $error("pixel result out of step with its record");

  a_queue_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    result_valid |-> (queue_count < COUNT_BITS'(OUT_DEPTH) || result_sent)
  ) else $error("output queue overflow");

endmodule
