// ============================================================================
// frydek_stm.sv               Space-time stereo matcher top level
// ============================================================================
module frydek_stm (
  input  logic        clk,
  input  logic        rst_n,

  // left stream
  input  logic [63:0] s_axis_left_tdata,
  input  logic        s_axis_left_tvalid,
  output logic        s_axis_left_tready,
  input  logic        s_axis_left_tlast,
  input  logic        s_axis_left_tuser,

  // right stream
  input  logic [63:0] s_axis_right_tdata,
  input  logic        s_axis_right_tvalid,
  output logic        s_axis_right_tready,
  input  logic        s_axis_right_tlast,
  input  logic        s_axis_right_tuser,

  // output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [1:0]  m_axis_tdest,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_rst_n;
  logic port_rst_n;

  stm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  stm_reset_sync u_port_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  // Each slice takes its reset from a register of its own beside it. The
  // slice needs its reset pin settled 3 ns into the cycle, which the
  // synchronizer's net across the die cannot give, so the slices leave
  // reset one clk cycle after the rest of the core.
  logic [3:0] slice_rst_q;
  logic [3:0] slice_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_rst_q <= '0;
    end else begin
      slice_rst_q <= '1;
    end
  end

  assign slice_rst_n = test_mode ? {4{rst_n}} : slice_rst_q;

  // ---------------------------------------------------------------- nets
  logic [8:0]   cfg_rows;
  logic         pass_start;
  logic         pass1_start;
  logic         pass2_start;
  logic         pass_active;
  logic         pass1_active;
  logic         pass2_active;
  logic         pass1_done;
  logic         pass2_done;
  logic         err_frame;
  logic         err_row;

  logic         pix_left_valid;
  logic [9:0]   pix_left_column;
  logic [8:0]   pix_left_row;
  logic [63:0]  pix_left_data;
  logic         pix_right_valid;
  logic [9:0]   pix_right_column;
  logic [8:0]   pix_right_row;
  logic [63:0]  pix_right_data;
  logic         pix_hold;

  logic         coarse_row_ready;
  logic         coarse_read;
  logic [7:0]   coarse_read_column;
  logic [63:0]  coarse_left_data;
  logic [63:0]  coarse_right_data;

  logic         cmap_write_valid;
  logic [1:0]   cmap_write_bank;
  logic [8:0]   cmap_write_word;
  logic [63:0]  cmap_write_data;
  logic         cmap_write_ack;

  logic         win_req;
  logic         win_we;
  logic [1:0]   win_bank;
  logic [8:0]   win_word;
  logic         win_half;
  logic [31:0]  win_wdata;
  logic         win_ack;
  logic [31:0]  win_rdata;

  logic [3:0]   cm_req_valid;
  logic [35:0]  cm_req_addr;
  logic [3:0]   cm_resp_valid;
  logic [255:0] cm_resp_data;

  logic [3:0]   row_start;
  logic [3:0]   row_done;
  logic [3:0]   row_busy;
  logic [3:0]   row_stall;
  logic [3:0]   fill_left_valid;
  logic [39:0]  fill_left_column;
  logic [255:0] fill_left_data;
  logic [3:0]   fill_right_valid;
  logic [39:0]  fill_right_column;
  logic [255:0] fill_right_data;

  logic [3:0]   res_valid;
  logic [63:0]  res_data;
  logic [3:0]   res_ready;

  logic         input_idle;
  logic         pyramid_idle;
  logic         matcher_idle;
  logic         dist_idle;
  logic         collector_idle;

  logic         bist_start;
  logic [3:0]   slice_bist_done;
  logic [3:0]   slice_bist_fail;
  logic [1:0]   pyramid_bist_done;
  logic [1:0]   pyramid_bist_fail;
  logic         cmap_bist_done;
  logic         cmap_bist_fail;
  logic         tap_bist_start;
  logic [10:0]  bist_status;
  logic         status_want;
  logic         status_given;

  // ---------------------------------------------------------------- input
  stm_input u_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .s_axis_left_tdata   (s_axis_left_tdata),
    .s_axis_left_tvalid  (s_axis_left_tvalid),
    .s_axis_left_tready  (s_axis_left_tready),
    .s_axis_left_tlast   (s_axis_left_tlast),
    .s_axis_left_tuser   (s_axis_left_tuser),
    .s_axis_right_tdata  (s_axis_right_tdata),
    .s_axis_right_tvalid (s_axis_right_tvalid),
    .s_axis_right_tready (s_axis_right_tready),
    .s_axis_right_tlast  (s_axis_right_tlast),
    .s_axis_right_tuser  (s_axis_right_tuser),
    .pass_start          (pass_start),
    .pass_active         (pass_active),
    .cfg_rows            (cfg_rows),
    .pix_left_valid      (pix_left_valid),
    .pix_left_column     (pix_left_column),
    .pix_left_row        (pix_left_row),
    .pix_left_data       (pix_left_data),
    .pix_right_valid     (pix_right_valid),
    .pix_right_column    (pix_right_column),
    .pix_right_row       (pix_right_row),
    .pix_right_data      (pix_right_data),
    .pix_hold            (pix_hold),
    .input_done          (),
    .input_idle          (input_idle),
    .err_frame           (err_frame),
    .err_row             (err_row)
  );

  // ---------------------------------------------------------------- pass one
  stm_pyramid u_pyramid (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .pass1_active       (pass1_active),
    .pix_left_valid     (pix_left_valid),
    .pix_left_column    (pix_left_column),
    .pix_left_row       (pix_left_row),
    .pix_left_data      (pix_left_data),
    .pix_right_valid    (pix_right_valid),
    .pix_right_column   (pix_right_column),
    .pix_right_row      (pix_right_row),
    .pix_right_data     (pix_right_data),
    .coarse_row_ready   (coarse_row_ready),
    .coarse_read        (coarse_read),
    .coarse_read_column (coarse_read_column),
    .coarse_left_data   (coarse_left_data),
    .coarse_right_data  (coarse_right_data),
    .bist_start         (bist_start),
    .bist_done          (pyramid_bist_done),
    .bist_fail          (pyramid_bist_fail),
    .pyramid_idle       (pyramid_idle)
  );

  stm_coarse_matcher u_coarse_matcher (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .pass1_start        (pass1_start),
    .pass1_active       (pass1_active),
    .cfg_rows           (cfg_rows),
    .coarse_row_ready   (coarse_row_ready),
    .coarse_read        (coarse_read),
    .coarse_read_column (coarse_read_column),
    .coarse_left_data   (coarse_left_data),
    .coarse_right_data  (coarse_right_data),
    .cmap_write_valid   (cmap_write_valid),
    .cmap_write_bank    (cmap_write_bank),
    .cmap_write_word    (cmap_write_word),
    .cmap_write_data    (cmap_write_data),
    .cmap_write_ack     (cmap_write_ack),
    .pass1_done         (pass1_done),
    .matcher_idle       (matcher_idle)
  );

  // ---------------------------------------------------------------- coarse map
  stm_coarse_map u_coarse_map (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cm_req_valid     (cm_req_valid),
    .cm_req_addr      (cm_req_addr),
    .cm_resp_valid    (cm_resp_valid),
    .cm_resp_data     (cm_resp_data),
    .cmap_write_valid (cmap_write_valid),
    .cmap_write_bank  (cmap_write_bank),
    .cmap_write_word  (cmap_write_word),
    .cmap_write_data  (cmap_write_data),
    .cmap_write_ack   (cmap_write_ack),
    .win_req          (win_req),
    .win_we           (win_we),
    .win_bank         (win_bank),
    .win_word         (win_word),
    .win_half         (win_half),
    .win_wdata        (win_wdata),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata),
    .bist_start       (bist_start),
    .bist_done        (cmap_bist_done),
    .bist_fail        (cmap_bist_fail)
  );

  // ---------------------------------------------------------------- pass two
  stm_distributor u_distributor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pass2_start       (pass2_start),
    .pass2_active      (pass2_active),
    .pix_left_valid    (pix_left_valid),
    .pix_left_column   (pix_left_column),
    .pix_left_data     (pix_left_data),
    .pix_right_valid   (pix_right_valid),
    .pix_right_column  (pix_right_column),
    .pix_right_data    (pix_right_data),
    .pix_hold          (pix_hold),
    .row_start         (row_start),
    .row_done          (row_done),
    .fill_left_valid   (fill_left_valid),
    .fill_left_column  (fill_left_column),
    .fill_left_data    (fill_left_data),
    .fill_right_valid  (fill_right_valid),
    .fill_right_column (fill_right_column),
    .fill_right_data   (fill_right_data),
    .dist_idle         (dist_idle)
  );

  stm_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .cfg_index         (2'd0),
    .row_start         (row_start[0]),
    .row_done          (row_done[0]),
    .row_busy          (row_busy[0]),
    .row_stall         (row_stall[0]),
    .fill_left_valid   (fill_left_valid[0]),
    .fill_left_column  (fill_left_column[9:0]),
    .fill_left_data    (fill_left_data[63:0]),
    .fill_right_valid  (fill_right_valid[0]),
    .fill_right_column (fill_right_column[9:0]),
    .fill_right_data   (fill_right_data[63:0]),
    .cm_req_valid      (cm_req_valid[0]),
    .cm_req_addr       (cm_req_addr[8:0]),
    .cm_resp_valid     (cm_resp_valid[0]),
    .cm_resp_data      (cm_resp_data[63:0]),
    .res_valid         (res_valid[0]),
    .res_data          (res_data[15:0]),
    .res_ready         (res_ready[0]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[0]),
    .bist_fail         (slice_bist_fail[0])
  );

  stm_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .cfg_index         (2'd1),
    .row_start         (row_start[1]),
    .row_done          (row_done[1]),
    .row_busy          (row_busy[1]),
    .row_stall         (row_stall[1]),
    .fill_left_valid   (fill_left_valid[1]),
    .fill_left_column  (fill_left_column[19:10]),
    .fill_left_data    (fill_left_data[127:64]),
    .fill_right_valid  (fill_right_valid[1]),
    .fill_right_column (fill_right_column[19:10]),
    .fill_right_data   (fill_right_data[127:64]),
    .cm_req_valid      (cm_req_valid[1]),
    .cm_req_addr       (cm_req_addr[17:9]),
    .cm_resp_valid     (cm_resp_valid[1]),
    .cm_resp_data      (cm_resp_data[127:64]),
    .res_valid         (res_valid[1]),
    .res_data          (res_data[31:16]),
    .res_ready         (res_ready[1]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[1]),
    .bist_fail         (slice_bist_fail[1])
  );

  stm_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .cfg_index         (2'd2),
    .row_start         (row_start[2]),
    .row_done          (row_done[2]),
    .row_busy          (row_busy[2]),
    .row_stall         (row_stall[2]),
    .fill_left_valid   (fill_left_valid[2]),
    .fill_left_column  (fill_left_column[29:20]),
    .fill_left_data    (fill_left_data[191:128]),
    .fill_right_valid  (fill_right_valid[2]),
    .fill_right_column (fill_right_column[29:20]),
    .fill_right_data   (fill_right_data[191:128]),
    .cm_req_valid      (cm_req_valid[2]),
    .cm_req_addr       (cm_req_addr[26:18]),
    .cm_resp_valid     (cm_resp_valid[2]),
    .cm_resp_data      (cm_resp_data[191:128]),
    .res_valid         (res_valid[2]),
    .res_data          (res_data[47:32]),
    .res_ready         (res_ready[2]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[2]),
    .bist_fail         (slice_bist_fail[2])
  );

  stm_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .cfg_index         (2'd3),
    .row_start         (row_start[3]),
    .row_done          (row_done[3]),
    .row_busy          (row_busy[3]),
    .row_stall         (row_stall[3]),
    .fill_left_valid   (fill_left_valid[3]),
    .fill_left_column  (fill_left_column[39:30]),
    .fill_left_data    (fill_left_data[255:192]),
    .fill_right_valid  (fill_right_valid[3]),
    .fill_right_column (fill_right_column[39:30]),
    .fill_right_data   (fill_right_data[255:192]),
    .cm_req_valid      (cm_req_valid[3]),
    .cm_req_addr       (cm_req_addr[35:27]),
    .cm_resp_valid     (cm_resp_valid[3]),
    .cm_resp_data      (cm_resp_data[255:192]),
    .res_valid         (res_valid[3]),
    .res_data          (res_data[63:48]),
    .res_ready         (res_ready[3]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[3]),
    .bist_fail         (slice_bist_fail[3])
  );

  stm_collector u_collector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pass2_start    (pass2_start),
    .cfg_rows       (cfg_rows),
    .pass2_done     (pass2_done),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .collector_idle (collector_idle)
  );

  // ---------------------------------------------------------------- registers
  stm_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_rows       (cfg_rows),
    .pass_start     (pass_start),
    .pass1_start    (pass1_start),
    .pass2_start    (pass2_start),
    .pass_active    (pass_active),
    .pass1_active   (pass1_active),
    .pass2_active   (pass2_active),
    .pass1_done     (pass1_done),
    .pass2_done     (pass2_done),
    .err_frame      (err_frame),
    .err_row        (err_row),
    .row_stall      (row_stall),
    .row_busy       (row_busy),
    .input_idle     (input_idle),
    .pyramid_idle   (pyramid_idle),
    .matcher_idle   (matcher_idle),
    .dist_idle      (dist_idle),
    .collector_idle (collector_idle),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_bank       (win_bank),
    .win_word       (win_word),
    .win_half       (win_half),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .tap_bist_start (tap_bist_start),
    .status_want    (status_want),
    .status_given   (status_given),
    .bist_status    (bist_status),
    .bist_start     (bist_start),
    .bist_done      ({cmap_bist_done, pyramid_bist_done, slice_bist_done}),
    .bist_fail      ({cmap_bist_fail, pyramid_bist_fail, slice_bist_fail})
  );

  // ---------------------------------------------------------------- TAP
  stm_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_start_level (tap_bist_start),
    .status_want      (status_want),
    .status_given     (status_given),
    .bist_status      (bist_status)
  );

  // ---------------------------------------------------------------- top scan chains
  // Chains 16 to 19 are stitched after placement
  assign scan_out[19:16] = 4'b0;

endmodule
