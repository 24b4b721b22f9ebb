// ============================================================================
// stm_pyramid.sv              4x4 block averages of both cameras
// ============================================================================
module stm_pyramid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pass1_active,

  input  logic        pix_left_valid,
  input  logic [9:0]  pix_left_column,
  input  logic [8:0]  pix_left_row,
  input  logic [63:0] pix_left_data,
  input  logic        pix_right_valid,
  input  logic [9:0]  pix_right_column,
  input  logic [8:0]  pix_right_row,
  input  logic [63:0] pix_right_data,

  output logic        coarse_row_ready,
  input  logic        coarse_read,
  input  logic [7:0]  coarse_read_column,
  output logic [63:0] coarse_left_data,
  output logic [63:0] coarse_right_data,

  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail,

  output logic        pyramid_idle
);

  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  // ---------------------------------------------------------------- clock gate
  logic pyramid_clk;
  logic pyramid_enable;

  assign pyramid_enable = pass1_active || !pyramid_idle;

  stm_clock_gate u_pyramid_gate (
    .clk       (clk),
    .enable    (pyramid_enable),
    .test_mode (test_mode),
    .gated_clk (pyramid_clk)
  );

  // ---------------------------------------------------------------- pixels
  logic [1:0]       pixel_valid;
  logic [1:0][9:0]  pixel_column;
  logic [1:0][8:0]  pixel_row;
  logic [1:0][63:0] pixel_data;

  assign pixel_valid  = {pix_right_valid, pix_left_valid} & {2{pass1_active}};
  assign pixel_column = {pix_right_column, pix_left_column};
  assign pixel_row    = {pix_right_row, pix_left_row};
  assign pixel_data   = {pix_right_data, pix_left_data};

  // ---------------------------------------------------------------- macro ports
  logic [1:0]       sum_men;
  logic [1:0]       sum_wen;
  logic [1:0][8:0]  sum_address;
  logic [1:0][63:0] sum_wdata;
  logic [1:0][63:0] sum_rdata;
  logic [1:0]       row_men;
  logic [1:0]       row_wen;
  logic [1:0][7:0]  row_address;
  logic [1:0][63:0] row_wdata;
  logic [1:0][63:0] row_rdata;

  logic [1:0]       camera_idle;
  logic [1:0]       row_written;
  logic             row_release;

  // ---------------------------------------------------------------- per camera
  for (genvar c = 0; c < 2; c++) begin : g_camera

    logic [1:0] phase;
    logic [7:0] column;
    logic [1:0] row_phase;

    assign phase     = pixel_column[c][1:0];
    assign column    = pixel_column[c][9:2];
    assign row_phase = pixel_row[c][1:0];

    // horizontal sums
    logic [7:0][9:0] horizontal_sum;

    always_ff @(posedge pyramid_clk or negedge rst_n) begin
      if (!rst_n) begin
        horizontal_sum <= '0;
      end else if (pixel_valid[c]) begin
        for (int k = 0; k < 8; k++) begin
          horizontal_sum[k] <= ((phase == 2'd0) ? 10'd0 : horizontal_sum[k])
                               + {2'd0, pixel_data[c][8*k +: 8]};
        end
      end
    end

    // running-sum reads
    // Pixels 0 and 1 of a column read its two words, except in the first
    // row of a coarse row, which starts the sums afresh.
    logic       read_issue;
    logic       read_low;
    logic [8:0] read_address;
    logic       low_delay1;
    logic       low_delay2;
    logic       column_done;
    logic [7:0] done_column;
    logic [1:0] done_row_phase;

    always_ff @(posedge pyramid_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issue     <= 1'b0;
        read_low       <= 1'b0;
        read_address   <= '0;
        low_delay1     <= 1'b0;
        low_delay2     <= 1'b0;
        column_done    <= 1'b0;
        done_column    <= '0;
        done_row_phase <= '0;
      end else begin
        read_issue  <= pixel_valid[c] && !phase[1] && (row_phase != 2'd0);
        read_low    <= !phase[0];
        low_delay1  <= read_issue && read_low;
        low_delay2  <= low_delay1;
        column_done <= pixel_valid[c] && (phase == 2'd3);
        if (pixel_valid[c] && !phase[1]) begin
          read_address <= {column, phase[0]};
        end
        if (pixel_valid[c] && phase == 2'd3) begin
          done_column    <= column;
          done_row_phase <= row_phase;
        end
      end
    end

    // low word kept
    logic [47:0] low_word;

    always_ff @(posedge pyramid_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_word <= '0;
      end else if (low_delay2) begin
        low_word <= sum_rdata[c][47:0];
      end
    end

    // vertical accumulation
    // The high word stays in the wrapper's read register until the next
    // column's first read returns, which is never before this cycle.
    logic [95:0]      previous;
    logic [7:0][11:0] block_sum;
    logic [7:0][7:0]  block_mean;

    assign previous = (done_row_phase == 2'd0) ? 96'd0 : {sum_rdata[c][47:0], low_word};

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        block_sum[k]  = previous[12*k +: 12] + {2'd0, horizontal_sum[k]};
        block_mean[k] = 8'((previous[12*k +: 12] + {2'd0, horizontal_sum[k]} + 12'd8) >> 4);
      end
    end

    // write buffer
    // The two writes of a column take cycles without a read. The next
    // column issues only two reads before it refills the buffer, and it
    // spans at least four cycles, so the buffer is always free by then.
    logic [95:0] write_data;
    logic [7:0]  write_column;
    logic        low_pending;
    logic        high_pending;
    logic        mean_pending;
    logic        low_issue;
    logic        high_issue;

    assign low_issue  = low_pending && !read_issue;
    assign high_issue = high_pending && !low_pending && !read_issue;

    always_ff @(posedge pyramid_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_data   <= '0;
        write_column <= '0;
        low_pending  <= 1'b0;
        high_pending <= 1'b0;
        mean_pending <= 1'b0;
      end else begin
        if (column_done) begin
          write_data   <= (done_row_phase == 2'd3) ? {32'd0, block_mean} : block_sum;
          write_column <= done_column;
        end
        low_pending  <= column_done ? (done_row_phase != 2'd3) : low_pending && !low_issue;
        high_pending <= column_done ? (done_row_phase != 2'd3) : high_pending && !high_issue;
        mean_pending <= column_done && (done_row_phase == 2'd3);
      end
    end

    // running-sum port
    assign sum_men[c]     = read_issue || low_issue || high_issue;
    assign sum_wen[c]     = !read_issue;
    assign sum_address[c] = read_issue ? read_address : {write_column, high_issue};
    assign sum_wdata[c]   = {16'd0, high_issue ? write_data[95:48] : write_data[47:0]};

    // coarse-row port
    // The matcher reads a finished row within about 1300 cycles of its
    // release, and the first write of the next row follows at least 1760
    // pixel pairs later, so a read and a write never share a cycle and the
    // input is never stalled for this port.
    assign row_men[c]     = mean_pending || coarse_read;
    assign row_wen[c]     = mean_pending;
    assign row_address[c] = mean_pending ? write_column : coarse_read_column;
    assign row_wdata[c]   = write_data[63:0];

    // finished coarse row
    always_ff @(posedge pyramid_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_written[c] <= 1'b0;
      end else if (row_release) begin
        row_written[c] <= 1'b0;
      end else if (mean_pending && write_column == 8'd159) begin
        row_written[c] <= 1'b1;
      end
    end

    assign camera_idle[c] = !read_issue
                            && !low_delay1
                            && !low_delay2
                            && !column_done
                            && !low_pending
                            && !high_pending
                            && !mean_pending
                            && !row_written[c];

    // checks
    a_write_slot : assert property (
      @(posedge clk) disable iff (!rst_n)
      column_done |-> !low_pending && (!high_pending || high_issue)
    ) else $error("running-sum write buffer still busy");

    a_row_port : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(mean_pending && coarse_read)
    ) else $error("coarse-row write meets a matcher read");

  end

  // Right rows finish 160 pixels ahead of the left ones
  assign row_release      = row_written == 2'b11;
  assign coarse_row_ready = row_release;
  assign pyramid_idle     = camera_idle == 2'b11;

  assign coarse_left_data  = row_rdata[LEFT];
  assign coarse_right_data = row_rdata[RIGHT];

  // ---------------------------------------------------------------- BIST
  logic        sum_bist_en;
  logic        sum_bist_men;
  logic        sum_bist_wen;
  logic [8:0]  sum_bist_address;
  logic [63:0] sum_bist_wdata;
  logic        row_bist_en;
  logic        row_bist_men;
  logic        row_bist_wen;
  logic [7:0]  row_bist_address;
  logic [31:0] row_bist_wdata;

  stm_mbist #(
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .COUNT     (2)
  ) u_sum_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .busy       (),
    .done       (bist_done[0]),
    .fail       (bist_fail[0]),
    .bist_en    (sum_bist_en),
    .bist_men   (sum_bist_men),
    .bist_wen   (sum_bist_wen),
    .bist_addr  (sum_bist_address),
    .bist_wdata (sum_bist_wdata),
    .bist_rdata ({sum_rdata[RIGHT], sum_rdata[LEFT]})
  );

  stm_mbist #(
    .ADDR_BITS (8),
    .DATA_BITS (32),
    .COUNT     (4)
  ) u_row_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .busy       (),
    .done       (bist_done[1]),
    .fail       (bist_fail[1]),
    .bist_en    (row_bist_en),
    .bist_men   (row_bist_men),
    .bist_wen   (row_bist_wen),
    .bist_addr  (row_bist_address),
    .bist_wdata (row_bist_wdata),
    .bist_rdata ({row_rdata[RIGHT], row_rdata[LEFT]})
  );

  // ---------------------------------------------------------------- running sums
  stm_sram_512x64 u_pyr_sum_left (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (sum_men[LEFT]),
    .wen        (sum_wen[LEFT]),
    .addr       (sum_address[LEFT]),
    .wdata      (sum_wdata[LEFT]),
    .wmask      ({64{1'b1}}),
    .rdata      (sum_rdata[LEFT]),
    .bist_en    (sum_bist_en),
    .bist_men   (sum_bist_men),
    .bist_wen   (sum_bist_wen),
    .bist_addr  (sum_bist_address),
    .bist_wdata (sum_bist_wdata)
  );

  stm_sram_512x64 u_pyr_sum_right (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (sum_men[RIGHT]),
    .wen        (sum_wen[RIGHT]),
    .addr       (sum_address[RIGHT]),
    .wdata      (sum_wdata[RIGHT]),
    .wmask      ({64{1'b1}}),
    .rdata      (sum_rdata[RIGHT]),
    .bist_en    (sum_bist_en),
    .bist_men   (sum_bist_men),
    .bist_wen   (sum_bist_wen),
    .bist_addr  (sum_bist_address),
    .bist_wdata (sum_bist_wdata)
  );

  // ---------------------------------------------------------------- coarse rows
  stm_sram_256x32 u_coarse_row_left_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (row_men[LEFT]),
    .wen        (row_wen[LEFT]),
    .addr       (row_address[LEFT]),
    .wdata      (row_wdata[LEFT][31:0]),
    .wmask      ({32{1'b1}}),
    .rdata      (row_rdata[LEFT][31:0]),
    .bist_en    (row_bist_en),
    .bist_men   (row_bist_men),
    .bist_wen   (row_bist_wen),
    .bist_addr  (row_bist_address),
    .bist_wdata (row_bist_wdata)
  );

  stm_sram_256x32 u_coarse_row_left_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (row_men[LEFT]),
    .wen        (row_wen[LEFT]),
    .addr       (row_address[LEFT]),
    .wdata      (row_wdata[LEFT][63:32]),
    .wmask      ({32{1'b1}}),
    .rdata      (row_rdata[LEFT][63:32]),
    .bist_en    (row_bist_en),
    .bist_men   (row_bist_men),
    .bist_wen   (row_bist_wen),
    .bist_addr  (row_bist_address),
    .bist_wdata (row_bist_wdata)
  );

  stm_sram_256x32 u_coarse_row_right_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (row_men[RIGHT]),
    .wen        (row_wen[RIGHT]),
    .addr       (row_address[RIGHT]),
    .wdata      (row_wdata[RIGHT][31:0]),
    .wmask      ({32{1'b1}}),
    .rdata      (row_rdata[RIGHT][31:0]),
    .bist_en    (row_bist_en),
    .bist_men   (row_bist_men),
    .bist_wen   (row_bist_wen),
    .bist_addr  (row_bist_address),
    .bist_wdata (row_bist_wdata)
  );

  stm_sram_256x32 u_coarse_row_right_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (row_men[RIGHT]),
    .wen        (row_wen[RIGHT]),
    .addr       (row_address[RIGHT]),
    .wdata      (row_wdata[RIGHT][63:32]),
    .wmask      ({32{1'b1}}),
    .rdata      (row_rdata[RIGHT][63:32]),
    .bist_en    (row_bist_en),
    .bist_men   (row_bist_men),
    .bist_wen   (row_bist_wen),
    .bist_addr  (row_bist_address),
    .bist_wdata (row_bist_wdata)
  );

endmodule
