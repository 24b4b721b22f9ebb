// ============================================================================
// frydek_stm_tb.sv            Self-checking testbench of the matcher
// ============================================================================
`timescale 1ns / 1ps

module frydek_stm_tb;

  import stm_pkg::*;
  import stm_model_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int FRAME_ROWS    = 32;
  localparam int FRAME_COARSE  = FRAME_ROWS / 4;
  localparam int QUARTER_BEATS = SLICE_COLUMNS / 4;

  // ---------------------------------------------------------------- register map
  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL   = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ROWS   = 16'h000C;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h0010;
  localparam logic [15:0] ADDRESS_LANES  = 16'h0014;
  localparam logic [15:0] ADDRESS_STALLS = 16'h0020;

  localparam logic [31:0] CTRL_PASS1     = 32'h1;
  localparam logic [31:0] CTRL_PASS2     = 32'h2;

  localparam int          STATUS_BUSY1   = 0;
  localparam int          STATUS_BUSY2   = 1;
  localparam int          STATUS_DONE1   = 2;
  localparam int          STATUS_DONE2   = 3;
  localparam int          STATUS_BIST    = 4;

  localparam logic [31:0] ERROR_START    = 32'h1;
  localparam logic [31:0] ERROR_FRAME    = 32'h2;
  localparam logic [31:0] ERROR_ROW      = 32'h4;
  localparam logic [31:0] ERROR_ROWS     = 32'h8;

  // ---------------------------------------------------------------- TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;

  localparam int          MBIST_BUSY      = 0;
  localparam int          MBIST_DONE      = 1;
  localparam int          MBIST_REFUSED   = 2;
  localparam int          MBIST_PASS      = 3;

  // ---------------------------------------------------------------- BIST run
  // Ten accesses per word of the 512-word groups and six cycles of enable
  // lead and tail. The start and status crossings are not specified, so the
  // bench allows them 1 us together with its polling step of seven TCK
  // periods. An element lost or added moves the end by 4 us.
  localparam int          BIST_RUN_CYCLES   = 10 * 512 + 6;
  localparam realtime     BIST_ALLOWANCE_NS = 1000.0;

  // ---------------------------------------------------------------- reset lengths
  localparam realtime CORE_RESET_NS     = 112.0;
  localparam realtime REGISTER_RESET_NS = 112.0;
  localparam realtime TAP_RESET_NS      = 50.0;

  // ---------------------------------------------------------------- ports
  // The clocks start low without an event, so that no simulator sees a
  // falling edge at time 0
  logic        clk     = 1'b0;
  logic        rst_n;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic        tck     = 1'b0;
  logic        trst_n;

  logic [63:0] stream_data  [2];
  logic        stream_valid [2];
  logic        stream_last  [2];
  logic        stream_user  [2];
  wire  [1:0]  stream_ready;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire  [1:0]  m_axis_tdest;
  wire         m_axis_tlast;
  wire         m_axis_tuser;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic        tms;
  logic        tdi;
  wire         tdo;

  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  frydek_stm dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axis_left_tdata   (stream_data[0]),
    .s_axis_left_tvalid  (stream_valid[0]),
    .s_axis_left_tready  (stream_ready[0]),
    .s_axis_left_tlast   (stream_last[0]),
    .s_axis_left_tuser   (stream_user[0]),
    .s_axis_right_tdata  (stream_data[1]),
    .s_axis_right_tvalid (stream_valid[1]),
    .s_axis_right_tready (stream_ready[1]),
    .s_axis_right_tlast  (stream_last[1]),
    .s_axis_right_tuser  (stream_user[1]),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdest        (m_axis_tdest),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  realtime clk_period_ns = 7.8125;
  bit      clk_running   = 1'b1;
  longint  clk_cycle     = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = clk_running ? !clk : 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // The three clocks start with odd offsets so that no edges of two clocks
  // ever coincide and the bench's own actions never race the design.
  initial begin
    #1.3;
    forever begin
      #10.0;
      reg_clk = !reg_clk;
    end
  end

  // A hold stretches the next low phase of TCK by tck_hold_ns, as a TAP
  // controller that stops its clock does. tck_next_fall is the first falling
  // edge whose low phase a hold set now still stretches.
  realtime tck_hold_ns   = 0.0;
  realtime tck_next_rise = 27.7;
  realtime tck_next_fall = 52.7;

  initial begin
    realtime hold;
    #2.7;
    forever begin
      #25.0;
      tck           = 1'b1;
      tck_next_rise = $realtime + 50.0;
      tck_next_fall = $realtime + 25.0;
      #25.0;
      tck           = 1'b0;
      hold          = tck_hold_ns;
      tck_hold_ns   = 0.0;
      tck_next_rise = $realtime + 25.0 + hold;
      tck_next_fall = tck_next_rise + 25.0;
      if (hold > 0.0) begin
        #(hold);
      end
    end
  end


  // ================================================================ bench state
  // ---------------------------------------------------------------- reporting
  string   test_name;
  int      error_count   = 0;
  realtime watchdog_ns   = 1.0e6;

  // ---------------------------------------------------------------- random numbers
  // Stimulus, input gaps and output ready draw from separate xorshift
  // states, so that no draw depends on the order in which processes wake
  longint unsigned data_state  = 64'h2545_F491_4F6C_DD1D;
  longint unsigned gap_state   = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned ready_state = 64'hD6E8_FEB8_6659_FD93;

  // ---------------------------------------------------------------- frame and coarse map
  stack_t   left_image  [FRAME_ROWS][COLUMNS];
  stack_t   right_image [FRAME_ROWS][COLUMNS];
  map_row_t map_rows    [FRAME_COARSE];

  // ---------------------------------------------------------------- input streams
  // Index 0 is the left camera and 1 the right one. All drive and sample
  // work happens on the falling edge, half a cycle away from the design.
  int          stream_total     [2];
  int          stream_taken     [2];
  int          stream_gap       [2];
  int          stream_gap_left  [2];
  bit          stream_predicted [2];
  longint      beat_cycle       [2][FRAME_ROWS * COLUMNS];
  int          last_flips [2][$];
  int          user_flips [2][$];
  realtime     pass_request_time;
  bit          ready_check;
  int          ready_dips;

  // ---------------------------------------------------------------- output stream
  typedef struct packed {
    logic [8:0]  row;
    logic [5:0]  beat;
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t   expected_beats [4][$];
  int      quarter_beats  [4];
  int      rows_complete;
  longint  row_done_cycle [FRAME_ROWS];
  realtime row_done_time  [FRAME_ROWS];
  bit      monitor_enabled;
  int      ready_percent = 100;
  int      pause_per_mille;
  int      pause_longest;
  int      pause_left;
  bit      offer_pending;
  logic [67:0] offer_held;

  // ---------------------------------------------------------------- register port
  int      reg_epoch;
  realtime reg_ack_rise;

  // ---------------------------------------------------------------- passes
  int pass_rows;

  // ---------------------------------------------------------------- TAP
  int      tap_epoch;
  int      tap_edges;
  realtime tap_capture_time;
  realtime tap_update_time;

  // ---------------------------------------------------------------- resets
  bit      reset_done;
  realtime reset_start;
  realtime reset_end;
  bit      edge_log;
  realtime clk_rises     [$];
  realtime reg_clk_rises [$];

  typedef struct {
    int          stream;
    int          index;
    logic [31:0] error;
    string       what;
  } marker_event_t;

`ifdef CROSSING_FORCES
  // ---------------------------------------------------------------- crossing faults
  // access the engine may start
  bit          access_watch;
  logic        access_expected_we;
  logic [13:0] access_expected_word;
  logic [31:0] access_expected_wdata;
  int          access_expected_starts;

  // held words and TAP copy
  bit          status_skew_on;
  bit          status_held [2048];
  logic [10:0] status_last;
  logic [10:0] status_arrived;
  int          status_changes;
  int          status_lags;
  int          status_straddles;
  int          status_copies;
  realtime     status_skew_ns;
  realtime     status_due;
  realtime     status_bit_due [11];
  realtime     status_load_time;
  realtime     status_margin_least;
  int          status_margins;
  int          status_tck_rises;
  realtime     tck_planned_rise;
  bit          tck_planned_seen;
`endif

  // ================================================================ sequences
  class frydek_stm_bench;

    // ---------------------------------------------------------------- reporting
    task fail(string message);
      error_count++;
      if (error_count <= 40) begin
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      end
      if (error_count == 200) begin
        finish_bench();
      end
    endtask

    task note(string message);
      $display("NOTE at %0.1f ns: %s", $realtime, message);
    endtask

    task finish_bench();
      if (error_count == 0) begin
        $display("test %s ended at %0.1f ns", test_name, $realtime);
        $display("BENCH PASS");
      end else begin
        $display("test %s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ---------------------------------------------------------------- random numbers
    function longint unsigned next_state(longint unsigned state);
      longint unsigned value = state;
      value ^= value << 13;
      value ^= value >> 7;
      value ^= value << 17;
      return value;
    endfunction

    function logic [63:0] data_random();
      data_state = next_state(data_state);
      return data_state;
    endfunction

    function int data_below(int limit);
      return int'(data_random() % longint'(limit));
    endfunction

    function int gap_below(int limit);
      gap_state = next_state(gap_state);
      return int'(gap_state % longint'(limit));
    endfunction

    function int ready_below(int limit);
      ready_state = next_state(ready_state);
      return int'(ready_state % longint'(limit));
    endfunction

    // ---------------------------------------------------------------- frame and coarse map
    function stack_t flat_stack(int value);
      return {8{8'(value)}};
    endfunction

    task make_random_frame(int rows);
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < COLUMNS; x++) begin
          left_image[y][x]  = data_random();
          right_image[y][x] = data_random();
        end
      end
    endtask

    // Scene disparity of right column x, in multiples of 4 but for one stretch,
    // so that the coarse search finds the same shift and pass two refines it
    function int scene_disparity(int x, int y);
      int disparity = 24 + 4 * ((x / 80) % 5) + 8 * ((y / 4) % 2);
      if (x / 80 == 3) begin
        disparity += 2;
      end
      return disparity;
    endfunction

    task make_structured_frame(int rows);
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < COLUMNS; x++) begin
          left_image[y][x] = data_random();
          if (data_below(50) == 0) begin
            left_image[y][x] = flat_stack(data_below(256));
          end
        end
        for (int x = 0; x < COLUMNS; x++) begin
          int source = x + scene_disparity(x, y);
          if (source < COLUMNS) begin
            right_image[y][x] = left_image[y][source] ^ (data_random() & 64'h0101_0101_0101_0101);
          end else begin
            right_image[y][x] = data_random();
          end
          if (data_below(60) == 0) begin
            right_image[y][x] = flat_stack(data_below(256));
          end else if (data_below(80) == 0) begin
            right_image[y][x] = ~right_image[y][x];
          end
        end
      end
    endtask

    // Random rows in which every left stack is copied to the right column of
    // the given candidate of its band, so that this candidate wins. Where two
    // pixels meet on one column, the later one keeps it.
    task make_matched_frame(int rows, int candidate);
      make_random_frame(rows);
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < COLUMNS; x++) begin
          int column = x - model::band_start(int'(map_rows[y >> 2][x >> 2])) - candidate;
          if (column >= 0) begin
            right_image[y][column] = left_image[y][x];
          end
        end
      end
    endtask

    task make_flat_map(int value);
      for (int yc = 0; yc < FRAME_COARSE; yc++) begin
        for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
          map_rows[yc][xc] = map_t'(value);
        end
      end
    endtask

    task make_random_map();
      for (int yc = 0; yc < FRAME_COARSE; yc++) begin
        for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
          map_rows[yc][xc] = map_t'(data_below(64));
        end
      end
    endtask

    // Band start rises and falls by 2 every coarse cell, between 0 and 96
    task make_tilted_map();
      for (int yc = 0; yc < FRAME_COARSE; yc++) begin
        for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
          int phase = (xc + 12 * yc) % 96;
          map_rows[yc][xc] = map_t'(8 + (phase < 48 ? phase : 96 - phase));
        end
      end
    endtask

    // Band start jumps between 0 and 96, every 8 cells in the even coarse
    // rows and every cell in the odd ones
    task make_jump_map();
      for (int yc = 0; yc < FRAME_COARSE; yc++) begin
        for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
          int period = (yc % 2 == 0) ? 8 : 1;
          map_rows[yc][xc] = map_t'(((xc / period) % 2 == 0) ? 8 : 56);
        end
      end
    endtask

    // Band start falls by 4 every coarse cell, from 96 to 4, and then jumps
    // back to 96. Each coarse row starts five cells further on.
    task make_steep_map();
      for (int yc = 0; yc < FRAME_COARSE; yc++) begin
        for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
          map_rows[yc][xc] = map_t'(56 - 2 * ((xc + 5 * yc) % 24));
        end
      end
    endtask

    // Band start 4c + 2 in cells c = 0 to 23, which puts pixel 4c + 2 on
    // its own column
    task make_edge_map();
      for (int yc = 0; yc < FRAME_COARSE; yc++) begin
        for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
          map_rows[yc][xc] = map_t'(xc < 24 ? 2 * xc + 9 : 24);
        end
      end
    endtask

    // Every pixel on its own column has the same left stack, and column 0
    // holds its complement. The only valid candidate of such a pixel then
    // has the lowest score, and a candidate left of column 0 that was
    // wrongly taken as valid would win.
    task make_edge_frame(int rows);
      stack_t anchor = 64'h10F0_3CC3_5AA5_E01F;
      make_random_frame(rows);
      for (int y = 0; y < rows; y++) begin
        for (int c = 0; c < 24; c++) begin
          left_image[y][4 * c + 2] = anchor;
        end
        right_image[y][0] = ~anchor;
      end
    endtask

    task model_pass_one(int rows);
      coarse_row_t left_coarse;
      coarse_row_t right_coarse;
      for (int yc = 0; yc < rows / 4; yc++) begin
        model::coarse_row(left_image[4 * yc], left_image[4 * yc + 1], left_image[4 * yc + 2],
                   left_image[4 * yc + 3], left_coarse);
        model::coarse_row(right_image[4 * yc], right_image[4 * yc + 1], right_image[4 * yc + 2],
                   right_image[4 * yc + 3], right_coarse);
        model::coarse_map_row(left_coarse, right_coarse, map_rows[yc]);
      end
    endtask

    // ---------------------------------------------------------------- input streams
    function bit listed(int list [$], int index);
      foreach (list[i]) begin
        if (list[i] == index) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function stack_t beat_stack(int stream, int index);
      int row    = index / COLUMNS;
      int column = index % COLUMNS;
      return stream == 0 ? left_image[row][column] : right_image[row][column];
    endfunction


    task arm_streams(int rows, int gap_percent);
      for (int stream = 0; stream < 2; stream++) begin
        stream_taken[stream]     = 0;
        stream_total[stream]     = rows * COLUMNS;
        stream_gap[stream]       = gap_percent;
        stream_gap_left[stream]  = 0;
        stream_predicted[stream] = 1'b0;
      end
    endtask

    task abandon_streams();
      for (int stream = 0; stream < 2; stream++) begin
        stream_total[stream]     = 0;
        stream_taken[stream]     = 0;
        stream_predicted[stream] = 1'b0;
        last_flips[stream].delete();
        user_flips[stream].delete();
      end
    endtask

    function bit streams_done();
      return stream_taken[0] >= stream_total[0] && stream_taken[1] >= stream_total[1];
    endfunction

    // ---------------------------------------------------------------- output stream
    function string describe_results(logic [63:0] expected, logic [63:0] actual);
      string text = "";
      for (int i = 0; i < 4; i++) begin
        if (expected[16*i +: 16] !== actual[16*i +: 16]) begin
          text = {text, $sformatf(" [result %0d: expected d=%0d c=%0d, got d=%0d c=%0d]", i,
                                  expected[16*i+5 +: 11], expected[16*i +: 5],
                                  actual[16*i+5 +: 11], actual[16*i +: 5])};
        end
      end
      return text;
    endfunction

    task take_beat();
      beat_t expected;
      int    quarter;
      int    complete;
      if ($isunknown({m_axis_tdest, m_axis_tlast, m_axis_tuser, m_axis_tdata})) begin
        fail($sformatf("output beat with unknown bits: dest %b data %h", m_axis_tdest,
                       m_axis_tdata));
        return;
      end
      quarter = int'(m_axis_tdest);
      if (expected_beats[quarter].size() == 0) begin
        fail($sformatf("unexpected output beat for quarter %0d: %h", quarter, m_axis_tdata));
        return;
      end
      expected = expected_beats[quarter].pop_front();
      if (m_axis_tdata !== expected.data) begin
        fail($sformatf("quarter %0d row %0d beat %0d (columns %0d..%0d): data %h, expected %h%s",
                       quarter, expected.row, expected.beat,
                       SLICE_COLUMNS * quarter + 4 * expected.beat,
                       SLICE_COLUMNS * quarter + 4 * expected.beat + 3,
                       m_axis_tdata, expected.data, describe_results(expected.data, m_axis_tdata)));
      end
      if (m_axis_tlast !== expected.last || m_axis_tuser !== expected.user) begin
        fail($sformatf("quarter %0d row %0d beat %0d: TLAST %b TUSER %b, expected %b %b",
                       quarter, expected.row, expected.beat, m_axis_tlast, m_axis_tuser,
                       expected.last, expected.user));
      end
      quarter_beats[quarter]++;

      // row complete in every quarter
      complete = quarter_beats[0];
      for (int q = 1; q < 4; q++) begin
        if (quarter_beats[q] < complete) begin
          complete = quarter_beats[q];
        end
      end
      complete = complete / QUARTER_BEATS;
      while (rows_complete < complete && rows_complete < FRAME_ROWS) begin
        row_done_cycle[rows_complete] = clk_cycle;
        row_done_time[rows_complete]  = $realtime;
        rows_complete++;
      end
    endtask

    task output_policy(int percent, int pauses, int longest);
      ready_percent   = percent;
      pause_per_mille = pauses;
      pause_longest   = longest;
      pause_left      = 0;
    endtask

    task flush_scoreboard();
      for (int q = 0; q < 4; q++) begin
        expected_beats[q].delete();
        quarter_beats[q] = 0;
      end
      rows_complete = 0;
      offer_pending = 1'b0;
    endtask

    function int beats_remaining();
      return expected_beats[0].size() + expected_beats[1].size() + expected_beats[2].size()
           + expected_beats[3].size();
    endfunction

    task expect_pass_two(int rows);
      result_row_t results;
      beat_t       beat;
      flush_scoreboard();
      for (int y = 0; y < rows; y++) begin
        model::fine_row(left_image[y], right_image[y], map_rows[y >> 2], results);
        for (int q = 0; q < 4; q++) begin
          for (int j = 0; j < QUARTER_BEATS; j++) begin
            int column = SLICE_COLUMNS * q + 4 * j;
            beat.row  = 9'(y);
            beat.beat = 6'(j);
            beat.user = y == 0 && j == 0;
            beat.last = j == QUARTER_BEATS - 1;
            beat.data = {results[column + 3], results[column + 2], results[column + 1],
                         results[column]};
            expected_beats[q].push_back(beat);
          end
        end
      end
    endtask

    // ---------------------------------------------------------------- register port
    // One four-phase access. A reg_rst_n pulse abandons it, and acked then
    // stays 0; ack_time is when reg_ack rose.
    task reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit acked, output realtime ack_time);
      @(negedge reg_clk);
      reg_request(write, address, data, read_data, acked, ack_time);
    endtask

    // The same, from a falling edge of reg_clk that the caller is at
    task reg_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit acked, output realtime ack_time);
      int epoch   = reg_epoch;
      int waited  = 0;
      bit waiting;
      acked     = 1'b0;
      read_data = 'x;
      ack_time  = 0.0;

      while (reg_ack !== 1'b0 && epoch == reg_epoch) begin
        @(negedge reg_clk);
        if (++waited > 5000) begin
          fail("reg_ack stays high before a request");
          return;
        end
      end
      if (epoch != reg_epoch) begin
        return;
      end
      reg_we    = write;
      reg_addr  = address;
      reg_wdata = data;
      reg_req   = 1'b1;

      // The loops end on flags: a break out of a loop that waits on a clock
      // lost the loop's assignments in one simulator build
      waited = 0;
      waiting = 1'b1;
      while (waiting) begin
        @(negedge reg_clk);
        if (epoch != reg_epoch) begin
          waiting = 1'b0;
        end else if (reg_ack === 1'b1) begin
          acked     = 1'b1;
          read_data = reg_rdata;
          ack_time  = reg_ack_rise;
          waiting   = 1'b0;
        end else if (++waited > 5000) begin
          fail($sformatf("no reg_ack for the %s of %h", string'(write ? "write" : "read"),
                         address));
          waiting = 1'b0;
        end
      end
      reg_req = 1'b0;

      waited = 0;
      while (acked && reg_ack !== 1'b0 && epoch == reg_epoch && waited <= 5000) begin
        @(negedge reg_clk);
        if (++waited > 5000) begin
          fail("reg_ack stays high after the request fell");
        end
      end
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit          acked;
      realtime     ack_time;
      reg_access(1'b1, address, data, ignored, acked, ack_time);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      bit      acked;
      realtime ack_time;
      reg_access(1'b0, address, 32'h0, data, acked, ack_time);
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                              string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, value, address, expected,
                       mask));
      end
    endtask

    task wait_status(int bit_index, bit level, realtime limit_ns, string what);
      logic [31:0] value;
      realtime     deadline = $realtime + limit_ns;
      forever begin
        reg_read(ADDRESS_STATUS, value);
        if (value[bit_index] === level) begin
          return;
        end
        if ($realtime > deadline) begin
          fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns (STATUS %h)", what, bit_index,
                         level, limit_ns, value));
          return;
        end
        #500.0;
      end
    endtask

    // ---------------------------------------------------------------- coarse-map window
    task preload_map(int coarse_rows);
      for (int yc = 0; yc < coarse_rows; yc++) begin
        for (int bank = 0; bank < SLICES; bank++) begin
          for (int w = 0; w < 4; w++) begin
            logic [63:0] word = model::map_word(map_rows[yc], bank, w);
            reg_write(model::window_address(bank, model::map_address(yc, w), 0), word[31:0]);
            reg_write(model::window_address(bank, model::map_address(yc, w), 1), word[63:32]);
          end
        end
      end
    endtask

    task check_map(int coarse_rows, string what);
      for (int yc = 0; yc < coarse_rows; yc++) begin
        for (int bank = 0; bank < SLICES; bank++) begin
          for (int w = 0; w < 4; w++) begin
            logic [63:0] word = model::map_word(map_rows[yc], bank, w);
            reg_expect(model::window_address(bank, model::map_address(yc, w), 0), word[31:0], '1,
                       $sformatf("%s, coarse row %0d bank %0d word %0d low", what, yc, bank, w));
            reg_expect(model::window_address(bank, model::map_address(yc, w), 1), word[63:32], '1,
                       $sformatf("%s, coarse row %0d bank %0d word %0d high", what, yc, bank, w));
          end
        end
      end
    endtask

    // ---------------------------------------------------------------- passes
    task start_pass(int which, int rows, int gap_percent);
      pass_rows = rows;
      if (which == 2) begin
        expect_pass_two(rows);
      end else begin
        flush_scoreboard();
      end
      reg_write(ADDRESS_ROWS, 32'(rows));
      arm_streams(rows, gap_percent);
      pass_request_time = $realtime;
      reg_write(ADDRESS_CTRL, which == 1 ? CTRL_PASS1 : CTRL_PASS2);
      reg_expect(ADDRESS_STATUS, which == 1 ? 32'h1 : 32'h2, which == 1 ? 32'h5 : 32'ha,
                 $sformatf("STATUS just after the start of pass %0d", which));
    endtask

    // Waits for every beat of both inputs and every expected output beat
    task finish_pass(int which, string what);
      longint limit = 64'd20000 + longint'(pass_rows) * COLUMNS * 48 / LANES;
      longint start = clk_cycle;
      while (!(streams_done() && beats_remaining() == 0)) begin
        @(negedge clk);
        if (clk_cycle - start > limit) begin
          fail({$sformatf("%s: pass %0d not complete after %0d cycles ", what, which, limit),
                $sformatf("(left %0d/%0d, right %0d/%0d, %0d output beats missing)",
                          stream_taken[0], stream_total[0], stream_taken[1], stream_total[1],
                          beats_remaining())});
          return;
        end
      end
      wait_status(which == 1 ? STATUS_DONE1 : STATUS_DONE2, 1'b1, 200000.0,
                  $sformatf("%s, end of pass %0d", what, which));
      reg_expect(ADDRESS_STATUS, 32'h0, which == 1 ? 32'h1 : 32'h2,
                 $sformatf("%s, STATUS after pass %0d", what, which));
    endtask

    task run_pass(int which, int rows, int gap_percent, string what);
      start_pass(which, rows, gap_percent);
      finish_pass(which, what);
    endtask

    function real mean_row_cycles(int first, int last);
      return real'(row_done_cycle[last] - row_done_cycle[first - 1]) / real'(last - first + 1);
    endfunction

    // ---------------------------------------------------------------- TAP
    task tap_step(int epoch, logic mode, logic data_in, output logic data_out);
      data_out = 1'bx;
      if (epoch != tap_epoch) begin
        return;
      end
      @(negedge tck);
      if (epoch != tap_epoch) begin
        return;
      end
      tms = mode;
      tdi = data_in;
      @(posedge tck);
      data_out = tdo;
      tap_edges++;
    endtask

    // Both scans start and end in Run-Test/Idle
    task tap_ir(logic [3:0] code, output logic [3:0] captured);
      int   epoch = tap_epoch;
      logic out;
      tap_step(epoch, 1'b1, 1'b0, out);
      tap_step(epoch, 1'b1, 1'b0, out);
      tap_step(epoch, 1'b0, 1'b0, out);
      tap_step(epoch, 1'b0, 1'b0, out);
      for (int i = 0; i < 4; i++) begin
        tap_step(epoch, i == 3, code[i], out);
        captured[i] = out;
      end
      tap_step(epoch, 1'b1, 1'b0, out);
      tap_step(epoch, 1'b0, 1'b0, out);
    endtask

    // The register is captured on the third rising edge and updated on the
    // last one, and both edges are kept for the BIST timing checks
    task tap_dr(int width, logic [31:0] data_in, output logic [31:0] data_out);
      int   epoch = tap_epoch;
      logic out;
      data_out = '0;
      tap_step(epoch, 1'b1, 1'b0, out);
      tap_step(epoch, 1'b0, 1'b0, out);
      tap_step(epoch, 1'b0, 1'b0, out);
      tap_capture_time = $realtime;
      for (int i = 0; i < width; i++) begin
        tap_step(epoch, i == width - 1, data_in[i], out);
        data_out[i] = out;
      end
      tap_step(epoch, 1'b1, 1'b0, out);
      tap_step(epoch, 1'b0, 1'b0, out);
      tap_update_time = $realtime;
    endtask

    task tap_instruction(logic [3:0] code);
      logic [3:0] captured;
      tap_ir(code, captured);
      if (captured !== 4'b0001) begin
        fail($sformatf("IR captured %b, expected 0001", captured));
      end
    endtask

    // trst_n with TMS at 1, released half a TCK period before a rising edge
    task tap_pin_reset(realtime length);
      tap_epoch++;
      @(negedge tck);
      #1.0;
      tms    = 1'b1;
      trst_n = 1'b0;
      #(length);
      trst_n = 1'b1;
    endtask

    // IDCODE on the very first edges after the release: TMS 0, 1, 0, 0
    task tap_reset_and_identify(realtime length, string what);
      logic [31:0] value;
      tap_pin_reset(length);
      #2.0;
      tms = 1'b0;
      @(posedge tck);
      tap_dr(32, 32'h0, value);
      if (value !== IDCODE) begin
        fail($sformatf("%s: IDCODE %h, expected %h", what, value, IDCODE));
      end
    endtask

    task mbist_status(output logic [15:0] status);
      logic [31:0] value;
      tap_instruction(IR_MBIST_STATUS);
      tap_dr(16, 32'h0, value);
      status = value[15:0];
    endtask

    task mbist_start_level(logic level);
      logic [31:0] ignored;
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, {31'h0, level}, ignored);
    endtask

    // ---------------------------------------------------------------- resets
    task core_reset(realtime length);
      rst_n = 1'b0;
      abandon_streams();
      flush_scoreboard();
      #1.0;
      if (stream_ready !== 2'b00 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("rst_n asserted but TREADY %b and TVALID %b", stream_ready, m_axis_tvalid));
      end
      #(length - 1.0);
      rst_n = 1'b1;
    endtask

    task register_reset(realtime length);
      reg_epoch++;
      reg_rst_n = 1'b0;
      #1.0;
      if (reg_ack !== 1'b0) begin
        fail("reg_rst_n asserted but reg_ack high");
      end
      #(length - 1.0);
      reg_rst_n = 1'b1;
    endtask

    task power_on_reset();
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      trst_n    = 1'b0;
      #400.0;
      @(negedge tck);
      #1.0;
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
      trst_n    = 1'b1;
      #2.0;
      tms = 1'b0;
      monitor_enabled = 1'b1;
      repeat (4) @(negedge reg_clk);
    endtask

    // ---------------------------------------------------------------- model self-test
    // Hand-worked cases. Stack a has shots 0 to 3 at 0 and 4 to 7 at 255,
    // b is its complement, c drops shot 7 of a, e keeps shots 4 and 5, and
    // f is a with shot 7 at 254.
    task expect_value(longint actual, longint expected, string what);
      if (actual != expected) begin
        fail($sformatf("model self-test %s: %0d, expected %0d", what, actual, expected));
      end
    endtask

    task model_self_test();
      stack_t       a = 64'hFFFF_FFFF_0000_0000;
      stack_t       b = 64'h0000_0000_FFFF_FFFF;
      stack_t       c = 64'h00FF_FFFF_0000_0000;
      stack_t       e = 64'h0000_FFFF_0000_0000;
      stack_t       f = 64'hFEFF_FFFF_0000_0000;
      stack_t       s = 64'h0000_0000_0000_0001;
      stack_stats_t stats;
      image_row_t   left_row;
      image_row_t   right_row;
      coarse_row_t  left_coarse;
      coarse_row_t  right_coarse;
      map_row_t     map_row;

      // normalizers
      stats = model::stack_stats(flat_stack(100));
      expect_value(stats.sum, 800, "S of a flat stack");
      expect_value(stats.variance, 0, "V of a flat stack");
      expect_value(stats.nonzero, 0, "flat stack valid");
      stats = model::stack_stats(a);
      expect_value(stats.sum, 1020, "S(a)");
      expect_value(stats.variance, 1040400, "V(a)");
      expect_value(stats.root, 1020, "q(a)");
      expect_value(stats.norm, 1028, "R(a)");
      stats = model::stack_stats(c);
      expect_value(stats.root, 987, "q(c)");
      expect_value(stats.norm, 1062, "R(c)");
      stats = model::stack_stats(s);
      expect_value(stats.variance, 7, "V(s)");
      expect_value(stats.norm, 524288, "R(s)");

      // scores and confidence
      expect_value(model::score(a, a), 4177856, "G perfect match");
      expect_value(model::score(a, b), -4177857, "G anti-match, floored");
      expect_value(model::score(a, c), 3237025, "G(a, c)");
      expect_value(model::score(a, e), 2412021, "G(a, e)");
      expect_value(model::score(a, f), 4177820, "G(a, f)");
      expect_value(model::score(s, s), 14336, "G(s, s)");
      expect_value(model::confidence(4177856, 1028), 31, "confidence of a perfect match");
      expect_value(model::confidence(3237025, 1028), 24, "confidence of G(a, c)");
      expect_value(model::confidence(-4177857, 1028), 0, "confidence of an anti-match");
      expect_value(model::confidence(14336, 524288), 31, "confidence clamped at 31");

      // refinement rounding
      expect_value(model::parabola_offset(0, 10, 10, 4), 8, "offset half a pixel, F = 4");
      expect_value(model::parabola_offset(0, 10, 10, 1), 1, "offset half a pixel, F = 1");
      expect_value(model::parabola_offset(4, 10, 2, 4), -1, "offset -1.14 steps");
      expect_value(model::parabola_offset(2, 17, 0, 4), -1, "offset -0.5 steps, away from zero");
      expect_value(model::parabola_offset(0, 17, 2, 4), 1, "offset +0.5 steps, away from zero");
      expect_value(model::parabola_offset(2, 18, 0, 4), 0, "offset -0.47 steps");
      expect_value(model::parabola_offset(2, 3, 0, 1), -1, "offset -0.5 steps, F = 1");
      expect_value(model::parabola_offset(2, 4, 0, 1), 0, "offset -0.33 steps, F = 1");
      expect_value(model::parabola_offset(5, 5, 5, 4), 0, "offset with B = 0");
      expect_value(model::parabola_offset(100, 200, 160, 4), 3, "offset 3.43 steps");
      expect_value(model::parabola_offset(100, 200, 160, 1), 0, "offset 0.21 steps, F = 1");

      // band clamping
      expect_value(model::band_start(0), 0, "band start of m = 0");
      expect_value(model::band_start(8), 0, "band start of m = 8");
      expect_value(model::band_start(9), 2, "band start of m = 9");
      expect_value(model::band_start(24), 32, "band start of m = 24");
      expect_value(model::band_start(56), 96, "band start of m = 56");
      expect_value(model::band_start(63), 96, "band start of m = 63");

      // pixels on flat rows
      for (int x = 0; x < COLUMNS; x++) begin
        left_row[x]  = flat_stack(7);
        right_row[x] = flat_stack(9);
      end
      left_row[300] = a;
      right_row[260] = a;
      expect_value(model::fine_result(left_row, right_row, 300, 24), 16'h501F,
                   "single match at d = 40");
      right_row[265] = a;
      expect_value(model::fine_result(left_row, right_row, 300, 24), 16'h461F,
                   "tie of d = 35 and 40");
      right_row[265] = flat_stack(9);
      right_row[260] = b;
      expect_value(model::fine_result(left_row, right_row, 300, 24), 16'h5000, "anti-match alone");
      right_row[260] = a;
      right_row[261] = e;
      right_row[259] = c;
      expect_value(model::fine_result(left_row, right_row, 300, 24), 16'h505F,
                   "refined to 40 + 2/16");
      left_row[300] = flat_stack(50);
      expect_value(model::fine_result(left_row, right_row, 300, 24), 0, "flat left stack");
      left_row[300] = a;
      right_row[268] = a;
      right_row[267] = c;
      expect_value(model::fine_result(left_row, right_row, 300, 24), 16'h401F,
                   "winner first in band");
      left_row[10] = a;
      right_row[0] = a;
      expect_value(model::fine_result(left_row, right_row, 10, 24), 0, "band left of column 0");
      left_row[5] = a;
      right_row[2] = a;
      expect_value(model::fine_result(left_row, right_row, 5, 0), 16'h061F, "band clamped at 0");
      left_row[639] = a;
      right_row[512] = a;
      right_row[513] = c;
      expect_value(model::fine_result(left_row, right_row, 639, 63), 16'hFE1F,
                   "band clamped at 96, last");

      // coarse averaging and search
      for (int x = 0; x < COLUMNS; x++) begin
        left_row[x]  = 64'h0;
        right_row[x] = {8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0, 8'hFF, 8'h0};
      end
      for (int i = 0; i < 4; i++) begin
        left_row[40 + i][7:0]   = 8'(i);
        left_row[40 + i][39:32] = 8'hFF;
        right_row[40 + i][39:32] = 8'hFF;
      end
      right_row[41][23:16] = 8'd8;
      right_row[42][31:24] = 8'd7;
      model::coarse_row(left_row, left_row, left_row, right_row, left_coarse);
      expect_value(left_coarse[10][7:0], 1, "coarse shot 0, (18 + 8) >> 4");
      expect_value(left_coarse[10][15:8], 64, "coarse shot 1, (1020 + 8) >> 4");
      expect_value(left_coarse[10][23:16], 1, "coarse shot 2, (8 + 8) >> 4");
      expect_value(left_coarse[10][31:24], 0, "coarse shot 3, (7 + 8) >> 4");
      expect_value(left_coarse[10][39:32], 255, "coarse shot 4, (4080 + 8) >> 4");
      expect_value(left_coarse[11][15:8], 64, "coarse shot 1 of the next cell");
      for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
        left_coarse[xc]  = flat_stack(3);
        right_coarse[xc] = flat_stack(4);
      end
      left_coarse[50]  = a;
      right_coarse[40] = a;
      expect_value(model::coarse_result(left_coarse, right_coarse, 50), 20, "coarse match at 10");
      right_coarse[41] = e;
      right_coarse[39] = f;
      expect_value(model::coarse_result(left_coarse, right_coarse, 50), 21, "coarse match at 10.5");
      expect_value(model::coarse_result(left_coarse, right_coarse, 49), 0, "coarse flat pixel");

      // map layout
      for (int xc = 0; xc < COARSE_COLUMNS; xc++) begin
        map_row[xc] = '0;
      end
      map_row[60] = 6'd1;
      map_row[69] = 6'd63;
      expect_value(longint'(model::map_word(map_row, 1, 2)), 64'h0FC0_0000_0000_0001,
                   "map word packing");
      expect_value(longint'(model::window_address(2, 479, 1)), 16'hAEFC, "window address");
    endtask

    // ================================================================ tests
    // ---------------------------------------------------------------- workload
    // row_cycles is measured at the output: a row is complete when the last
    // of its 160 beats has been taken, and the mean runs over rows 2 to 31.
    // Fill writes of each slice in the power window, from the beats taken at
    // the inputs. A slice buffers the left stacks of its 160 columns and the
    // right stacks of columns 160 k - 127 to 160 k + 159.
    task fill_duty(longint first_cycle, longint last_cycle);
      int writes [SLICES] = '{default: 0};
      for (int index = 0; index < FRAME_ROWS * COLUMNS; index++) begin
        int column = index % COLUMNS;
        if (beat_cycle[0][index] > first_cycle && beat_cycle[0][index] <= last_cycle) begin
          writes[column / SLICE_COLUMNS]++;
        end
        if (beat_cycle[1][index] > first_cycle && beat_cycle[1][index] <= last_cycle) begin
          for (int k = 0; k < SLICES; k++) begin
            if (column >= SLICE_COLUMNS * k - 127 && column < SLICE_COLUMNS * (k + 1)) begin
              writes[k]++;
            end
          end
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        $display("FIGURE fill_duty%0d %0.3f", k,
                 real'(writes[k]) / real'(last_cycle - first_cycle));
      end
      note("the reads of the active buffers and the other macros are not visible at the ports");
    endtask

    task test_workload();
      logic [31:0] lanes;
      real         row_cycles;
      real         ratio;

      reg_read(ADDRESS_LANES, lanes);
      if (lanes !== 32'(LANES)) begin
        fail($sformatf("LANES reads %0d, the package has %0d", lanes, LANES));
      end
      $display("FIGURE lanes %0d", LANES);

      make_random_frame(FRAME_ROWS);
      make_flat_map(24);
      preload_map(FRAME_COARSE);
      output_policy(100, 0, 1);
      ready_dips  = 0;
      ready_check = LANES == 8;
      run_pass(2, FRAME_ROWS, 0, "workload");
      ready_check = 1'b0;

      row_cycles = mean_row_cycles(2, FRAME_ROWS - 1);
      ratio      = row_cycles * LANES / 5120.0;
      $display("FIGURE row_cycles %0.2f", row_cycles);
      $display("FIGURE power_start_ns %0.1f", row_done_time[1]);
      $display("FIGURE power_end_ns %0.1f", row_done_time[FRAME_ROWS - 1]);
      fill_duty(row_done_cycle[1], row_done_cycle[FRAME_ROWS - 1]);
      if (ratio > 1.02) begin
        note($sformatf("throughput goal missed: row_cycles x L / 5120 = %0.4f, above 1.02", ratio));
      end else begin
        note($sformatf("throughput ratio %0.4f meets the goal of 1.02", ratio));
      end

      // At L = 8 the block takes one pair per cycle, so TREADY must not fall
      if (LANES == 8) begin
        if (ready_dips != 0) begin
          fail($sformatf("input TREADY low in %0d cycles between the frame's ends", ready_dips));
        end
      end else begin
        note($sformatf("input flow check skipped: L = %0d takes fewer than one pixel per cycle",
                       LANES));
      end

      for (int k = 0; k < SLICES; k++) begin
        reg_expect(ADDRESS_STALLS + 16'(4 * k), 32'h0, '1, $sformatf("STALLS%0d, flat map", k));
      end
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after the workload");
    endtask

    // ---------------------------------------------------------------- frame
    // Window reads of coarse rows 0 and 1 while pass one writes them. Every
    // read returns the old word or the new one, and never the old one again
    // after the new one.
    task watch_map_during_pass_one(logic [63:0] old_word);
      bit          seen_new [2][SLICES][4][2];
      int          changes = 0;
      int          polls   = 0;
      bit          done    = 1'b0;
      int          yc;
      int          bank;
      int          w;
      int          half;
      logic [63:0] word;
      logic [31:0] fresh;
      logic [31:0] stale;
      logic [31:0] value;
      logic [31:0] status;

      foreach (seen_new[i, j, k, l]) begin
        seen_new[i][j][k][l] = 1'b0;
      end
      while (!done) begin
        yc    = (polls / 32) % 2;
        bank  = polls % 4;
        w     = (polls / 4) % 4;
        half  = (polls / 16) % 2;
        word  = model::map_word(map_rows[yc], bank, w);
        fresh = half ? word[63:32] : word[31:0];
        stale = half ? old_word[63:32] : old_word[31:0];
        reg_read(model::window_address(bank, model::map_address(yc, w), half), value);
        if (value === fresh) begin
          if (!seen_new[yc][bank][w][half]) begin
            changes++;
          end
          seen_new[yc][bank][w][half] = 1'b1;
        end else if (value !== stale || seen_new[yc][bank][w][half]) begin
          fail({$sformatf("window read during pass one, coarse row %0d bank %0d word %0d ",
                          yc, bank, w),
                $sformatf("half %0d: %h, old %h, new %h, new seen before %0d", half, value,
                          stale, fresh, seen_new[yc][bank][w][half])});
        end
        polls++;
        if (polls % 16 == 0) begin
          reg_read(ADDRESS_STATUS, status);
          done = status[STATUS_DONE1] === 1'b1 || polls > 4000;
        end
      end
      note($sformatf("%0d window reads during pass one, %0d of 64 half words seen to change",
                     polls, changes));
      if (changes == 0) begin
        fail("no window read during pass one saw a word change");
      end
    endtask

    task test_frame();
      logic [63:0] old_word = 64'h0FFF_FFFF_FFFF_FFFF;
      int          valid_results;

      make_structured_frame(8);
      model_pass_one(8);
      output_policy(100, 0, 1);
      for (int yc = 0; yc < 2; yc++) begin
        for (int bank = 0; bank < SLICES; bank++) begin
          for (int w = 0; w < 4; w++) begin
            reg_write(model::window_address(bank, model::map_address(yc, w), 0), old_word[31:0]);
            reg_write(model::window_address(bank, model::map_address(yc, w), 1), old_word[63:32]);
          end
        end
      end
      start_pass(1, 8, 0);
      watch_map_during_pass_one(old_word);
      finish_pass(1, "frame");
      check_map(2, "coarse map of pass one");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after pass one");

      // pass two on the map that pass one left
      valid_results = 0;
      start_pass(2, 8, 0);
      foreach (expected_beats[q, i]) begin
        for (int r = 0; r < 4; r++) begin
          valid_results += expected_beats[q][i].data[16*r +: 5] != 0;
        end
      end
      if (valid_results < 8 * COLUMNS / 2) begin
        fail($sformatf("the frame has only %0d results with a confidence above 0", valid_results));
      end
      finish_pass(2, "frame");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after pass two");
      reg_expect(ADDRESS_STATUS, 32'h8, 32'hB, "STATUS after both passes");
    endtask

    // ---------------------------------------------------------------- tilted
    // Stall bound for the jump map. A step from x to x + 1 with band start
    // moving by s needs n = min(|1 - s|, 32) new right stacks, read one per
    // cycle from the single-port row buffer. A step with n <= 1 fits the free
    // read slots of every pixel (32 / L - 1 >= 3), so it never stalls. In the
    // worst case none of a larger step's stacks was read ahead, and the lanes
    // then wait for n reads plus the latency of one read: the access cycle,
    // the two cycles to valid read data, the normalizer that every right
    // stack passes before it can be scored, and the window write. That
    // latency is taken as NORMALIZER_LATENCY + 8. A row start under a map
    // that is not flat may need all 32 stacks the same way.
    function int jump_stall_bound(int slice, int rows);
      int latency = NORMALIZER_LATENCY + 8;
      int bound   = 0;
      for (int y = 0; y < rows; y++) begin
        bound += 32 + latency;
        for (int x = SLICE_COLUMNS * slice; x < SLICE_COLUMNS * (slice + 1) - 1; x++) begin
          int step    = model::band_start(int'(map_rows[y >> 2][(x + 1) >> 2]))
                      - model::band_start(int'(map_rows[y >> 2][x >> 2]));
          int missing = (1 - step) < 0 ? step - 1 : 1 - step;
          if (missing > 32) begin
            missing = 32;
          end
          if (missing > 1) begin
            bound += missing + latency;
          end
        end
      end
      return bound;
    endfunction

    task test_tilted();
      logic [31:0] stalls;
      real         row_cycles;
      real         ratio;

      // jumps first, so the tilted pass also shows STALLS cleared by a start
      make_random_frame(8);
      make_jump_map();
      preload_map(2);
      output_policy(100, 0, 1);
      run_pass(2, 8, 0, "jump map");
      for (int k = 0; k < SLICES; k++) begin
        int bound = jump_stall_bound(k, 8);
        reg_read(ADDRESS_STALLS + 16'(4 * k), stalls);
        $display("FIGURE jump_stalls%0d %0d", k, stalls);
        if ($isunknown(stalls) || stalls > 32'(bound)) begin
          fail($sformatf("STALLS%0d is %0d on the jump map, bound %0d", k, stalls, bound));
        end
      end

      make_random_frame(8);
      make_tilted_map();
      preload_map(2);
      run_pass(2, 8, 0, "tilted map");
      row_cycles = mean_row_cycles(2, 7);
      ratio      = row_cycles * LANES / 5120.0;
      $display("FIGURE tilted_row_cycles %0.2f", row_cycles);
      if (ratio > 1.02) begin
        note($sformatf("throughput goal missed on the tilted map: ratio %0.4f", ratio));
      end else begin
        note($sformatf("throughput ratio %0.4f on the tilted map meets the goal", ratio));
      end
      for (int k = 0; k < SLICES; k++) begin
        reg_expect(ADDRESS_STALLS + 16'(4 * k), 32'h0, '1, $sformatf("STALLS%0d, tilted map", k));
      end

      // Pixels 4c + 2 of slice 0 have their band start at their own column,
      // so candidate 0 meets column 0 and the others lie left of the image.
      make_edge_map();
      make_edge_frame(4);
      preload_map(1);
      run_pass(2, 4, 0, "band start at the pixel's own column");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after the tilted runs");
    endtask

    // ---------------------------------------------------------------- backpressure
    task test_backpressure();
      make_structured_frame(8);
      model_pass_one(8);
      output_policy(100, 0, 1);
      run_pass(1, 8, 30, "pass one with input gaps");
      check_map(2, "coarse map of pass one with gaps");

      // long pauses fill the collector, so the slices and inputs are held too
      output_policy(35, 4, 500);
      run_pass(2, 4, 25, "pass two with backpressure");

      // A falling band makes the pixels in flight span more than the window,
      // and a slow output holds each pixel before its first candidate. The
      // last candidate of every band wins, so a column that leaves the window
      // before its pixel has used it changes the result.
      make_steep_map();
      make_matched_frame(4, CANDIDATES - 1);
      preload_map(1);
      output_policy(5, 0, 1);
      run_pass(2, 4, 0, "pass two on a falling band with a slow output");
      output_policy(100, 0, 1);
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after backpressure");
    endtask

    // ---------------------------------------------------------------- regs
    task refused_start(logic [31:0] rows, logic [31:0] command);
      reg_write(ADDRESS_ROWS, rows);
      reg_expect(ADDRESS_ROWS, rows & 32'h1FF, '1, $sformatf("ROWS holds %0d", rows & 32'h1FF));
      pass_request_time = $realtime + 1.0e9;
      reg_write(ADDRESS_CTRL, command);
      reg_expect(ADDRESS_ERRORS, ERROR_ROWS, '1, $sformatf("ERRORS after a start with ROWS %0d",
                                                           rows & 32'h1FF));
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h3, "STATUS after a refused start");
      reg_write(ADDRESS_ERRORS, ERROR_ROWS);
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS cleared");
    endtask

    task test_regs();
      logic [31:0] value;
      logic [63:0] word;
      int          words [8] = '{0, 1, 2, 3, 4, 255, 478, 479};

      // identity and reset values
      reg_expect(ADDRESS_ID, BLOCK_ID, '1, "ID");
      reg_expect(16'h0001, BLOCK_ID, '1, "ID at byte offset 1");
      reg_expect(16'h0003, BLOCK_ID, '1, "ID at byte offset 3");
      reg_expect(ADDRESS_LANES, 32'(LANES), '1, "LANES");
      reg_expect(ADDRESS_ROWS, 32'd480, '1, "ROWS after reset");
      reg_expect(ADDRESS_STATUS, 32'h0, '1, "STATUS after reset");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after reset");
      for (int k = 0; k < SLICES; k++) begin
        reg_expect(ADDRESS_STALLS + 16'(4 * k), 32'h0, '1, $sformatf("STALLS%0d after reset", k));
      end

      // unlisted addresses and read-only registers
      reg_write(16'h0018, 32'hFFFF_FFFF);
      reg_expect(16'h0018, 32'h0, '1, "unlisted 0x0018");
      reg_expect(16'h001C, 32'h0, '1, "unlisted 0x001C");
      reg_expect(16'h0030, 32'h0, '1, "unlisted 0x0030");
      reg_expect(16'h0100, 32'h0, '1, "unlisted 0x0100");
      reg_expect(16'h4000, 32'h0, '1, "unlisted 0x4000");
      reg_expect(16'h7FFC, 32'h0, '1, "unlisted 0x7FFC");
      reg_write(16'hC000, 32'h1234_5678);
      reg_expect(16'hC000, 32'h0, '1, "unlisted 0xC000");
      reg_expect(16'hFFFC, 32'h0, '1, "unlisted 0xFFFC");
      reg_write(ADDRESS_ID, 32'h0);
      reg_write(ADDRESS_LANES, 32'h0);
      reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDRESS_STALLS, 32'h5);
      reg_expect(ADDRESS_ID, BLOCK_ID, '1, "ID after a write");
      reg_expect(ADDRESS_LANES, 32'(LANES), '1, "LANES after a write");
      reg_expect(ADDRESS_STATUS, 32'h0, '1, "STATUS after a write");
      reg_expect(ADDRESS_STALLS, 32'h0, '1, "STALLS0 after a write");
      reg_expect(ADDRESS_ROWS, 32'd480, '1, "ROWS after unlisted writes");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after unlisted writes");

      // ROWS values
      reg_write(ADDRESS_ROWS, 32'd4);
      reg_expect(ADDRESS_ROWS, 32'd4, '1, "ROWS 4");
      reg_write(ADDRESS_ROWS, 32'd476);
      reg_expect(ADDRESS_ROWS, 32'd476, '1, "ROWS 476");
      reg_write(16'h000F, 32'hFFFF_FE0C);
      reg_expect(ADDRESS_ROWS, 32'd12, '1, "ROWS bits 8:0 only, byte offset 3");

      // refused starts
      refused_start(32'd0, CTRL_PASS1);
      refused_start(32'd2, CTRL_PASS2);
      refused_start(32'd6, CTRL_PASS1);
      refused_start(32'd482, CTRL_PASS2);
      refused_start(32'd484, CTRL_PASS1);
      refused_start(32'd511, CTRL_PASS2);
      reg_write(ADDRESS_ROWS, 32'd8);
      reg_write(ADDRESS_CTRL, CTRL_PASS1 | CTRL_PASS2);
      reg_expect(ADDRESS_ERRORS, ERROR_START, '1, "ERRORS after CTRL with both bits");
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h3, "STATUS after CTRL with both bits");
      reg_write(ADDRESS_ERRORS, 32'hE);
      reg_expect(ADDRESS_ERRORS, ERROR_START, '1, "ERRORS kept by a write of other bits");
      reg_write(ADDRESS_ERRORS, ERROR_START);
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS cleared by a write of 1");

      // window: all banks, both halves
      for (int bank = 0; bank < SLICES; bank++) begin
        foreach (words[i]) begin
          reg_write(model::window_address(bank, words[i], 0), {4'(bank), 12'(words[i]), 16'hA5C3});
          reg_write(model::window_address(bank, words[i], 1),
                    {4'h0, 4'(bank), 12'(words[i]), 12'h3C5});
        end
      end
      for (int bank = 0; bank < SLICES; bank++) begin
        foreach (words[i]) begin
          reg_expect(model::window_address(bank, words[i], 0),
                     {4'(bank), 12'(words[i]), 16'hA5C3}, '1,
                     $sformatf("window bank %0d word %0d low", bank, words[i]));
          reg_expect(model::window_address(bank, words[i], 1),
                     {4'h0, 4'(bank), 12'(words[i]), 12'h3C5},
                     '1, $sformatf("window bank %0d word %0d high", bank, words[i]));
        end
      end
      reg_write(model::window_address(3, 255, 0), 32'h0765_4321);
      reg_expect(model::window_address(3, 255, 0), 32'h0765_4321, '1, "window low half rewritten");
      reg_expect(model::window_address(3, 255, 1), {4'h0, 4'd3, 12'd255, 12'h3C5}, '1,
                 "window high half kept");
      for (int bank = 0; bank < SLICES; bank++) begin
        reg_write(model::window_address(bank, 480, 0), 32'h0FFF_FFFF);
        reg_write(model::window_address(bank, 511, 1), 32'h0FFF_FFFF);
        reg_expect(model::window_address(bank, 480, 0),
                   32'h0, '1, $sformatf("bank %0d word 480", bank));
        reg_expect(model::window_address(bank, 480, 1),
                   32'h0, '1, $sformatf("bank %0d word 480", bank));
        reg_expect(model::window_address(bank, 495, 0),
                   32'h0, '1, $sformatf("bank %0d word 495", bank));
        reg_expect(model::window_address(bank, 511, 1),
                   32'h0, '1, $sformatf("bank %0d word 511", bank));
        reg_expect(model::window_address(bank, 0, 0), {4'(bank), 12'd0, 16'hA5C3}, '1,
                   $sformatf("bank %0d word 0 after writes above 479", bank));
      end

      // pass two with window accesses and refused starts in flight
      make_random_frame(4);
      make_random_map();
      preload_map(1);
      start_pass(2, 4, 0);
      for (int i = 0; i < 8; i++) begin
        int bank = i % 4;
        int w    = (i / 2) % 4;
        word = model::map_word(map_rows[0], bank, w);
        reg_expect(model::window_address(bank, w, i % 2), i % 2 ? word[63:32] : word[31:0], '1,
                   $sformatf("window read during pass two, bank %0d word %0d", bank, w));
        reg_write(model::window_address(bank, w, i % 2), i % 2 ? word[63:32] : word[31:0]);
        reg_write(model::window_address(bank, 400 + i, 0), 32'(i * 32'h0101_0101));
        reg_expect(model::window_address(bank, 400 + i, 0), 32'(i * 32'h0101_0101), '1,
                   "window word 400 during pass two");
      end
      reg_write(ADDRESS_CTRL, CTRL_PASS1);
      reg_expect(ADDRESS_ERRORS, ERROR_START, '1, "ERRORS after PASS1 during pass two");
      reg_write(ADDRESS_ERRORS, ERROR_START);
      reg_write(ADDRESS_CTRL, CTRL_PASS2);
      reg_expect(ADDRESS_ERRORS, ERROR_START, '1, "ERRORS after PASS2 during pass two");
      reg_write(ADDRESS_ERRORS, ERROR_START);
      reg_expect(ADDRESS_STATUS, 32'h2, 32'hA, "STATUS during pass two");
      finish_pass(2, "pass two with window accesses");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after pass two");

      // A new start clears DONE2. The pass would repeat the results above, so
      // rst_n abandons it.
      start_pass(2, 4, 0);
      core_reset(CORE_RESET_NS);
      repeat (20) @(negedge clk);
      reg_expect(ADDRESS_STATUS, 32'h0, 32'hF, "STATUS after rst_n ended the second pass two");
    endtask

    // ---------------------------------------------------------------- tap
    task test_tap();
      logic [31:0] value;
      logic [15:0] status;
      logic [3:0]  captured;
      int          busy_captures;
      realtime     run_start;
      realtime     run_end;
      realtime     done_time;
      bit          polling;

      // IDCODE on the first edges after trst_n, at its minimum length
      tap_reset_and_identify(TAP_RESET_NS, "after trst_n");

      // instruction capture and BYPASS for its own and unused codes
      tap_instruction(IR_BYPASS);
      tap_dr(8, 32'hB5, value);
      if (value[7:0] !== 8'h6A) begin
        fail($sformatf("BYPASS shifted out %h, expected 6A", value[7:0]));
      end
      tap_instruction(4'b0000);
      tap_dr(8, 32'h4D, value);
      if (value[7:0] !== 8'h9A) begin
        fail($sformatf("code 0000 shifted out %h, expected the bypass 9A", value[7:0]));
      end
      tap_instruction(4'b0101);
      tap_dr(8, 32'hC3, value);
      if (value[7:0] !== 8'h86) begin
        fail($sformatf("code 0101 shifted out %h, expected the bypass 86", value[7:0]));
      end
      tap_instruction(IR_IDCODE);
      tap_dr(32, 32'h0, value);
      if (value !== IDCODE) begin
        fail($sformatf("IDCODE by instruction %h", value));
      end

      // Test-Logic-Reset by TMS selects IDCODE again
      tap_instruction(IR_BYPASS);
      for (int i = 0; i < 5; i++) begin
        logic ignored;
        tap_step(tap_epoch, 1'b1, 1'b0, ignored);
      end
      begin
        logic ignored;
        tap_step(tap_epoch, 1'b0, 1'b0, ignored);
      end
      tap_dr(32, 32'h0, value);
      if (value !== IDCODE) begin
        fail($sformatf("IDCODE after five TMS ones: %h", value));
      end

      // idle status
      mbist_status(status);
      if (status[MBIST_BUSY] !== 1'b0 || status[MBIST_DONE] !== 1'b0
          || status[MBIST_REFUSED] !== 1'b0 || status[15:11] !== 5'h0) begin
        fail($sformatf("MBIST_STATUS before any run: %h", status));
      end

      // BIST while idle, with trst_n and a refused pass start in its run
      mbist_start_level(1'b0);
      mbist_start_level(1'b1);
      run_start = tap_update_time;
      run_end   = run_start + BIST_RUN_CYCLES * clk_period_ns;
      mbist_status(status);
      if (status[MBIST_BUSY] !== 1'b1) begin
        fail($sformatf("MBIST_STATUS right after the start: %h, expected BUSY", status));
      end
      reg_expect(ADDRESS_STATUS, 32'h10, 32'h1F, "STATUS during BIST");
      reg_write(ADDRESS_ROWS, 32'd4);
      reg_write(ADDRESS_CTRL, CTRL_PASS2);
      reg_expect(ADDRESS_ERRORS, ERROR_START, '1, "ERRORS after a pass start during BIST");
      reg_write(ADDRESS_ERRORS, ERROR_START);
      tap_reset_and_identify(TAP_RESET_NS, "trst_n during BIST");

      // Run length. Every capture inside the engines' 5126 cycles shows the
      // run busy, and DONE is seen by the end of the allowance.
      tap_instruction(IR_MBIST_STATUS);
      busy_captures = 0;
      done_time     = 0.0;
      polling       = 1'b1;
      while (polling) begin
        tap_dr(2, 32'h0, value);
        if (tap_capture_time < run_end) begin
          if (value[1:0] !== 2'b01) begin
            fail($sformatf("BIST status %b at %0.0f ns into a run of %0.0f ns", value[1:0],
                           tap_capture_time - run_start, run_end - run_start));
          end
          busy_captures++;
        end else if (value[MBIST_DONE] === 1'b1) begin
          done_time = tap_capture_time;
          polling   = 1'b0;
        end else if ($realtime > run_end + BIST_ALLOWANCE_NS) begin
          fail($sformatf("BIST not done %0.0f ns after the start, %0.0f ns after the run",
                         tap_capture_time - run_start, tap_capture_time - run_end));
          polling = 1'b0;
        end
      end
      if (busy_captures == 0) begin
        fail("no capture of the BIST status inside the run after trst_n");
      end
      if (done_time > 0.0) begin
        note($sformatf("BIST done seen %0.1f ns after the engines' %0d cycles",
                       done_time - run_end, BIST_RUN_CYCLES));
      end
      mbist_status(status);
      if (status !== 16'h000A) begin
        fail($sformatf("MBIST_STATUS at the end of BIST %h, expected DONE and PASS (000A)",
                       status));
      end
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h1F, "STATUS after BIST");

      // trst_n with START still high starts nothing
      tap_reset_and_identify(TAP_RESET_NS, "trst_n after BIST");
      #3000.0;
      mbist_status(status);
      if (status !== 16'h000A) begin
        fail($sformatf("MBIST_STATUS after trst_n with START high %h, expected 000A", status));
      end

      // a start during pass two is refused and the pass stays exact
      make_random_frame(4);
      make_random_map();
      preload_map(1);
      start_pass(2, 4, 0);
      mbist_start_level(1'b0);
      mbist_start_level(1'b1);
      #1000.0;
      mbist_status(status);
      if (status[MBIST_REFUSED] !== 1'b1 || status[MBIST_BUSY] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS after a start during pass two %h, expected REFUSED", status));
      end
      reg_expect(ADDRESS_STATUS, 32'h2, 32'h12, "STATUS after the refused BIST start");
      finish_pass(2, "pass two with a BIST start");
      mbist_status(status);
      if (status[MBIST_REFUSED] !== 1'b1 || status[MBIST_BUSY] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS after the pass %h, expected REFUSED", status));
      end
    endtask

    // One access interrupted by a reset that starts offset ns after the
    // request, then a read of ROWS in the first cycle after the release. The
    // interrupted access either writes ROWS or reads ID, whose value no other
    // access returns, so a stale acknowledge shows as a wrong read.
    task reset_during_access(bit core, bit write, realtime offset);
      logic [31:0] before_value = 32'd8;
      logic [31:0] written      = 32'd20;
      logic [31:0] expected;
      logic [31:0] answer;
      logic [31:0] value;
      logic [31:0] again;
      bit          acked;
      realtime     ack_time;
      string       what;

      what = $sformatf("%s reset at +%0.1f ns into a %s", string'(core ? "core" : "register"),
                       offset, string'(write ? "write" : "read"));
      reg_write(ADDRESS_ROWS, before_value);
      reset_done  = 1'b0;
      reset_start = 1.0e12;
      reset_end   = 1.0e12;
      fork
        begin
          bit      acked_after;
          realtime ack_time_after;
          reg_access(write, write ? ADDRESS_ROWS : ADDRESS_ID, written, answer, acked, ack_time);
          while (!reset_done) begin
            @(negedge reg_clk);
          end
          reg_request(1'b0, ADDRESS_ROWS, 32'h0, value, acked_after, ack_time_after);
        end
        begin
          @(negedge reg_clk);
          #(offset);
          reset_start = $realtime;
          if (core) begin
            core_reset(CORE_RESET_NS);
          end else begin
            register_reset(REGISTER_RESET_NS);
          end
          reset_end  = $realtime;
          reset_done = 1'b1;
        end
      join
      reg_read(ADDRESS_ROWS, again);

      if (acked && ack_time > reset_start && ack_time < reset_end) begin
        fail({what, ": reg_ack rose during the reset"});
      end
      if (!write && acked && answer !== BLOCK_ID) begin
        fail($sformatf("%s: the read of ID returned %h", what, answer));
      end

      // ROWS after the reset
      if (core) begin
        expected = 32'd480;
        if (!acked) begin
          fail({what, ": the access was never acknowledged"});
        end else if (write && ack_time > reset_start) begin
          expected = written;
        end
        if (value !== expected) begin
          fail($sformatf("%s: ROWS %0d, expected %0d", what, value, expected));
        end
      end else if (!write || acked) begin
        expected = write ? written : before_value;
        if (value !== expected) begin
          fail($sformatf("%s: ROWS %0d, expected %0d (acknowledged %0d)", what, value, expected,
                         acked));
        end
      end else if (value !== written && value !== before_value) begin
        fail($sformatf("%s: ROWS %0d after an abandoned write", what, value));
      end
      if (again !== value) begin
        fail($sformatf("%s: ROWS read %0d then %0d", what, value, again));
      end
    endtask

    // rst_n shortly after the acknowledge of a write of CTRL that started
    // pass two. The bridge must not execute the write a second time.
    task reset_after_start(realtime offset);
      string what = $sformatf("rst_n %0.1f ns after a start was acknowledged", offset);
      reg_write(ADDRESS_ROWS, 32'd4);
      flush_scoreboard();
      arm_streams(4, 0);
      pass_request_time = $realtime;
      fork
        reg_write(ADDRESS_CTRL, CTRL_PASS2);
        begin
          @(posedge reg_ack);
          #(offset);
          core_reset(CORE_RESET_NS);
        end
      join
      #2000.0;
      check_core_reset_values(what);
      if (stream_ready !== 2'b00) begin
        fail($sformatf("%s: TREADY %b", what, stream_ready));
      end
    endtask

    // rst_n at offset ns after the TAP raised START, with MBIST_CTRL in the
    // instruction register. Whether the start was still in its crossing or
    // had begun a run, no run may follow the reset.
    task reset_after_bist_start(realtime offset);
      logic [31:0] ignored;
      tap_dr(1, 32'h0, ignored);
      tap_dr(1, 32'h1, ignored);
      #(offset);
      core_reset(CORE_RESET_NS);
      #1000.0;
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h10,
                 $sformatf("STATUS.BIST after rst_n %0.1f ns after a BIST start", offset));
    endtask

    task check_core_reset_values(string what);
      reg_expect(ADDRESS_ROWS, 32'd480, '1, {what, ": ROWS"});
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h1F, {what, ": STATUS"});
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, {what, ": ERRORS"});
      for (int k = 0; k < SLICES; k++) begin
        reg_expect(ADDRESS_STALLS + 16'(4 * k), 32'h0, '1, $sformatf("%s: STALLS%0d", what, k));
      end
    endtask

    task wait_output_beats(int count);
      longint start = clk_cycle;
      while (quarter_beats.sum() < count) begin
        @(negedge clk);
        if (clk_cycle - start > 200000) begin
          fail("no output beats in mid-pass");
          return;
        end
      end
    endtask

    // ---------------------------------------------------------------- release of rst_n
    // The n-th rising edge of clk (or reg_clk) after time t
    function realtime rise_after(bit of_clk, realtime t, int n);
      int seen = 0;
      if (of_clk) begin
        foreach (clk_rises[i]) begin
          if (clk_rises[i] > t) begin
            seen++;
            if (seen == n) begin
              return clk_rises[i];
            end
          end
        end
      end else begin
        foreach (reg_clk_rises[i]) begin
          if (reg_clk_rises[i] > t) begin
            seen++;
            if (seen == n) begin
              return reg_clk_rises[i];
            end
          end
        end
      end
      return -1.0;
    endfunction

    // A read waits across rst_n and is acknowledged once both halves of the
    // bridge are ready. Its acknowledge follows from the release: the core
    // leaves reset on the second clk edge after rst_n rises (its two-stage
    // synchronizer), the port half on the second reg_clk edge after that,
    // and the handshake then takes its edges in order.
    task release_acknowledge(realtime offset);
      realtime     release_time;
      realtime     core_out;
      realtime     ready_level;
      realtime     port_out;
      realtime     request_level;
      realtime     acknowledge_level;
      realtime     expected;
      logic [31:0] value;
      bit          acked;
      realtime     ack_time;

      @(negedge reg_clk);
      rst_n = 1'b0;
      fork
        begin
          #20.0;
          reg_access(1'b0, ADDRESS_ID, 32'h0, value, acked, ack_time);
        end
        begin
          #(CORE_RESET_NS);
          @(posedge clk);
          #(offset);
          clk_rises.delete();
          reg_clk_rises.delete();
          edge_log     = 1'b1;
          rst_n        = 1'b1;
          release_time = $realtime;
        end
      join
      edge_log = 1'b0;

      core_out          = rise_after(1'b1, release_time, 2);
      ready_level       = rise_after(1'b1, core_out, 2);
      port_out          = rise_after(1'b0, core_out, 2);
      request_level     = rise_after(1'b0, port_out > ready_level ? port_out : ready_level, 3);
      acknowledge_level = rise_after(1'b1, request_level, 4);
      expected          = rise_after(1'b0, acknowledge_level, 3);
      if (!acked || value !== BLOCK_ID) begin
        fail($sformatf("read of ID waiting across rst_n: acknowledged %0d, data %h", acked, value));
      end else if (expected < 0.0 || ack_time < expected - 0.01 || ack_time > expected + 0.01) begin
        fail($sformatf("read waiting across rst_n released %0.2f ns after a clk edge: reg_ack at %0.2f ns after the release, expected %0.2f",
                       offset, ack_time - release_time, expected - release_time));
      end
    endtask

    task test_resets();
      logic [31:0] value;
      logic [31:0] idcode;
      logic [15:0] status;
      bit          acked;
      realtime     ack_time;

      make_random_frame(4);
      make_random_map();
      preload_map(1);

      // rst_n in mid-pass, mid-access and mid-shift
      note("resets: rst_n in mid-pass");
      start_pass(2, 4, 0);
      wait_output_beats(30);
      reset_start = 1.0e12;
      fork
        begin
          logic [31:0] ignored;
          reg_access(1'b1, ADDRESS_ROWS, 32'd16, ignored, acked, ack_time);
        end
        begin
          tap_dr(32, 32'h0, idcode);
        end
        begin
          #60.0;
          reset_start = $realtime;
          core_reset(CORE_RESET_NS);
        end
      join
      if (!acked) begin
        fail("write across rst_n never acknowledged");
      end
      if (idcode !== IDCODE) begin
        fail($sformatf("IDCODE shifted across rst_n: %h", idcode));
      end
      reg_expect(ADDRESS_ROWS, ack_time < reset_start ? 32'd480 : 32'd16, '1,
                 "ROWS after a write across rst_n");
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h1F, "STATUS after rst_n in mid-pass");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS after rst_n in mid-pass");
      repeat (200) @(negedge clk);
      preload_map(1);

      // reg_rst_n and then trst_n in one pass, each in mid-access and
      // mid-shift. The exact results of the pass also show that the core
      // came back from the rst_n above.
      note("resets: reg_rst_n and trst_n in mid-pass");
      start_pass(2, 4, 0);
      reg_write(ADDRESS_CTRL, CTRL_PASS2);
      wait_output_beats(30);
      fork
        begin
          logic [31:0] ignored;
          reg_access(1'b0, ADDRESS_STATUS, 32'h0, ignored, acked, ack_time);
        end
        begin
          tap_dr(32, 32'h0, idcode);
        end
        begin
          @(negedge reg_clk);
          #12.0;
          register_reset(REGISTER_RESET_NS);
          reg_expect(ADDRESS_ROWS, 32'd4, '1, "ROWS read right after reg_rst_n");
        end
      join
      if (acked) begin
        note("the read interrupted by reg_rst_n was acknowledged before the reset");
      end
      if (idcode !== IDCODE) begin
        fail($sformatf("IDCODE shifted across reg_rst_n: %h", idcode));
      end
      reg_expect(ADDRESS_ERRORS, ERROR_START, '1, "ERRORS kept across reg_rst_n");
      reg_write(ADDRESS_ERRORS, ERROR_START);

      tap_instruction(IR_MBIST_STATUS);
      wait_output_beats(300);
      fork
        begin
          reg_expect(ADDRESS_ROWS, 32'd4, '1, "ROWS read across trst_n");
        end
        begin
          logic [31:0] ignored;
          tap_dr(16, 32'h0, ignored);
        end
        begin
          #320.0;
          tap_reset_and_identify(TAP_RESET_NS, "trst_n in mid-shift");
        end
      join
      finish_pass(2, "pass two across reg_rst_n and trst_n");
      mbist_status(status);
      if (status[MBIST_BUSY] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS after trst_n %h", status));
      end

      // a BIST start still in its crossing is dropped by rst_n
      note("resets: rst_n on a BIST start in its crossing");
      mbist_start_level(1'b0);
      tap_instruction(IR_MBIST_CTRL);
      fork
        begin
          logic [31:0] ignored;
          tap_dr(1, 32'h1, ignored);
        end
        begin
          int first = tap_edges;
          while (tap_edges < first + 5) begin
            @(posedge tck);
          end
          #1.0;
          core_reset(CORE_RESET_NS + 40.0);
        end
      join
      #3000.0;
      mbist_status(status);
      if (status[MBIST_BUSY] !== 1'b0 || status[MBIST_DONE] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS after a start dropped by rst_n %h", status));
      end
      reg_expect(ADDRESS_STATUS, 32'h0, 32'h10, "STATUS.BIST after a dropped start");

      // minimum lengths, all together
      note("resets: all resets together");
      fork
        begin
          @(negedge tck);
          #1.0;
          core_reset(CORE_RESET_NS);
        end
        begin
          @(negedge tck);
          #1.0;
          register_reset(REGISTER_RESET_NS);
        end
        tap_reset_and_identify(TAP_RESET_NS, "trst_n with the other resets");
      join
      check_core_reset_values("all resets together");

      // every clk cycle of one access, whose acknowledge falls about 150 ns
      // after the request
      note("resets: resets in every cycle of an access");
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 28; offset++) begin
          reset_during_access(kind < 2, kind % 2 == 0, 0.37 + offset * 7.8125);
        end
      end

      // completed starts stay single
      note("resets: rst_n after completed starts");
      for (int offset = 0; offset < 8; offset++) begin
        reset_after_start(0.37 + offset * 7.8125);
      end
      tap_instruction(IR_MBIST_CTRL);
      for (int offset = 0; offset < 10; offset++) begin
        reset_after_bist_start(0.37 + offset * 7.8125);
      end
      mbist_status(status);
      if (status[MBIST_BUSY] !== 1'b0 || status[MBIST_DONE] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS after the resets that followed BIST starts %h", status));
      end

      // rst_n while clk is stopped
      // release through the core's synchronizer, at 20 phases
      note("resets: acknowledge after the release of rst_n");
      for (int phase = 0; phase < 20; phase++) begin
        release_acknowledge(0.37 + phase * 2.05);
      end

      note("resets: rst_n with clk stopped");
      preload_map(1);
      start_pass(2, 4, 0);
      wait_output_beats(30);
      @(negedge clk);
      clk_running = 1'b0;
      #40.0;
      core_reset(200.0);
      #60.0;
      clk_running = 1'b1;
      repeat (100) @(negedge clk);
      check_core_reset_values("rst_n with clk stopped");
      preload_map(1);
      run_pass(2, 4, 0, "pass two after rst_n with clk stopped");
    endtask

    // ---------------------------------------------------------------- markers
    task check_marker_event(marker_event_t event_entry);
      logic [31:0] value;
      longint      start = clk_cycle;
      while (stream_taken[event_entry.stream] <= event_entry.index) begin
        @(negedge clk);
        if (clk_cycle - start > 400000) begin
          fail($sformatf("%s: beat %0d never taken", event_entry.what, event_entry.index));
          return;
        end
      end
      repeat (40) @(negedge clk);
      reg_read(ADDRESS_ERRORS, value);
      for (int i = 1; i < 10 && value === 32'h0; i++) begin
        reg_read(ADDRESS_ERRORS, value);
      end
      if (value !== event_entry.error) begin
        fail($sformatf("%s: ERRORS %h, expected %h", event_entry.what, value, event_entry.error));
      end
      reg_write(ADDRESS_ERRORS, event_entry.error);
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, {event_entry.what, ": ERRORS cleared"});
    endtask

    task test_markers();
      marker_event_t events [$];

      make_random_frame(8);
      make_random_map();
      preload_map(2);

      // flips by beat index, in the order in which the beats are taken
      events.push_back('{0, 0, ERROR_FRAME, "left TUSER missing"});
      events.push_back('{1, 1279, ERROR_ROW, "right TLAST early"});
      events.push_back('{0, 1920, ERROR_ROW, "left TLAST late"});
      events.push_back('{1, 2800, ERROR_FRAME, "right TUSER extra"});
      events.push_back('{0, 3199, ERROR_ROW, "left TLAST missing"});
      events.push_back('{1, 4479, ERROR_ROW, "right TLAST missing"});
      events.push_back('{0, 4900, ERROR_FRAME, "left TUSER extra"});
      abandon_streams();
      user_flips[0].push_back(0);
      last_flips[1].push_back(1278);
      last_flips[1].push_back(1279);
      last_flips[0].push_back(1919);
      last_flips[0].push_back(1920);
      user_flips[1].push_back(2800);
      last_flips[0].push_back(3199);
      last_flips[1].push_back(4479);
      user_flips[0].push_back(4900);
      start_pass(2, 8, 0);
      foreach (events[i]) begin
        check_marker_event(events[i]);
      end
      finish_pass(2, "pass two with marker errors");
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS at the end of the marker pass");

      events.delete();
      events.push_back('{1, 0, ERROR_FRAME, "right TUSER missing"});
      events.push_back('{0, 1279, ERROR_ROW, "left TLAST early"});
      abandon_streams();
      user_flips[1].push_back(0);
      last_flips[0].push_back(1278);
      last_flips[0].push_back(1279);
      start_pass(2, 4, 0);
      foreach (events[i]) begin
        check_marker_event(events[i]);
      end
      finish_pass(2, "second pass with marker errors");
      abandon_streams();
      reg_expect(ADDRESS_ERRORS, 32'h0, '1, "ERRORS at the end of the second marker pass");
    endtask

`ifdef CROSSING_FORCES
    // ================================================================ crossing faults
    // Zero-delay simulation changes both halves of a crossing in one time
    // step, so these tests force nets inside the design to give a crossing
    // an arrival order that the layout allows. A bench that also runs on
    // netlists may not reach inside the design, so they build only with
    // CROSSING_FORCES defined.
    function real data_fraction();
      return real'(data_below(1 << 20)) / real'(1 << 20);
    endfunction

    // ---------------------------------------------------------------- crossing_port_reset
    task access_started(logic write, logic [13:0] word, logic [31:0] wdata);
      if (write === access_expected_we && word === access_expected_word
          && wdata === access_expected_wdata) begin
        access_expected_starts++;
        if (access_expected_starts > 1) begin
          fail($sformatf("the requested write of word %h started %0d times", word,
                         access_expected_starts));
        end
      end else begin
        fail({$sformatf("an access that was never requested started: %s of word %h, data %h; ",
                        string'(write ? "write" : "read"), word, wdata),
              $sformatf("requested: write of word %h, data %h", access_expected_word,
                        access_expected_wdata)});
      end
    endtask

    // reg_rst_n in the clk cycle in which the engine starts a write, while
    // the port reset reaches the core half's qualifier one clk edge late.
    // The requester drops its request and changes address and data in the
    // reset. The engine may run the requested write, and no other access.
    task port_reset_at_start(logic [15:0] address, logic [31:0] before_value, logic [31:0] data,
                             string what);
      logic [31:0] value;
      realtime     request_time;
      int          waited   = 0;
      bit          starting = 1'b0;

      reg_write(address, before_value);

      // requested write
      access_expected_we     = 1'b1;
      access_expected_word   = address[15:2];
      access_expected_wdata  = data;
      access_expected_starts = 0;
      access_watch           = 1'b1;
      @(negedge reg_clk);
      request_time = $realtime;
      reg_we       = 1'b1;
      reg_addr     = address;
      reg_wdata    = data;
      reg_req      = 1'b1;

      // clk cycle of the start
      while (!starting && waited < 2000) begin
        @(negedge clk);
        starting = dut.u_regs.access_start === 1'b1;
        waited++;
      end
      if (!starting) begin
        fail({what, ": the engine never started the write"});
        reg_req      = 1'b0;
        access_watch = 1'b0;
        return;
      end

      // port reset, late qualifier
      force dut.u_regs.bridge_core_rst_n = 1'b1;
      fork
        register_reset(REGISTER_RESET_NS);
        begin
          reg_req   = 1'b0;
          reg_we    = data_below(2) == 1;
          reg_addr  = 16'(data_random());
          reg_wdata = data_random();
          @(posedge clk);
          @(negedge clk);
          release dut.u_regs.bridge_core_rst_n;
          #0.1;
          if (dut.u_regs.request_seen !== 1'b0) begin
            fail({what, ": the core half's request level stayed set after the release"});
          end
        end
      join

      // bridge idle again
      repeat (40) @(negedge clk);
      access_watch = 1'b0;
      if (reg_ack_rise > request_time) begin
        fail({what, ": reg_ack rose for a request abandoned by reg_rst_n"});
      end
      reg_read(address, value);
      if (value !== before_value && value !== data) begin
        fail($sformatf("%s: %h reads %h after the abandoned write of %h, before it %h", what,
                       address, value, data, before_value));
      end
      note($sformatf("%s: the engine started the requested write %0d times, %h reads %s", what,
                     access_expected_starts, address,
                     string'(value === data ? "the new value" : "the old value")));
    endtask

    task test_crossing_port_reset();
      for (int i = 0; i < 2; i++) begin
        port_reset_at_start(16'h8004, data_random() & 32'h0FFF_FFFF,
                            data_random() & 32'h0FFF_FFFF,
                            $sformatf("reg_rst_n at the start of window write %0d", i));
        port_reset_at_start(ADDRESS_ROWS, 32'd8, 32'(4 * (2 + data_below(100))),
                            $sformatf("reg_rst_n at the start of ROWS write %0d", i));
      end
    endtask

    // ---------------------------------------------------------------- crossing_core_reset
    // rst_n in the reg_clk period at whose end reg_ack rises for a read,
    // while the core reset reaches the port half's qualifier one reg_clk
    // edge late. The acknowledge then carries the word read before the
    // reset, or comes after the release with the word read then.
    task core_reset_at_answer(logic [15:0] address, logic [31:0] before_value,
                              logic [31:0] after_value, string what);
      logic [31:0] value;
      realtime     ack_time;
      realtime     reset_time;
      int          waited    = 0;
      bit          answering = 1'b0;
      bit          acked     = 1'b0;

      @(negedge reg_clk);
      reg_we    = 1'b0;
      reg_addr  = address;
      reg_wdata = 32'h0;
      reg_req   = 1'b1;

      // period before the acknowledge
      while (!answering && waited < 2000) begin
        @(negedge reg_clk);
        answering = dut.u_regs.request_answered === 1'b1;
        waited++;
      end
      if (!answering) begin
        fail({what, ": the read was never answered"});
        reg_req = 1'b0;
        return;
      end

      // core reset, late qualifier
      reset_time = $realtime;
      force dut.u_regs.bridge_reg_rst_n = 1'b1;
      fork
        core_reset(CORE_RESET_NS);
        begin
          @(posedge reg_clk);
          @(negedge reg_clk);
          release dut.u_regs.bridge_reg_rst_n;
          #0.1;
          if (dut.u_regs.acknowledge_seen !== 1'b0) begin
            fail({what, ": the port half's acknowledge level stayed set after the release"});
          end
        end
        begin
          int cycles = 0;
          while (!acked && cycles < 5000) begin
            @(negedge reg_clk);
            if (reg_ack === 1'b1) begin
              acked    = 1'b1;
              value    = reg_rdata;
              ack_time = reg_ack_rise;
            end
            cycles++;
          end
          reg_req = 1'b0;
        end
      join

      // requester done
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 5000) begin
        @(negedge reg_clk);
        waited++;
      end
      if (!acked) begin
        fail({what, ": the read was never acknowledged"});
      end else if (value !== before_value && value !== after_value) begin
        fail($sformatf("%s: reg_ack rose with %h, expected %h read before rst_n or %h after it",
                       what, value, before_value, after_value));
      end else begin
        note($sformatf("%s: acknowledged %s with %h", what,
                       string'(ack_time < reset_time + CORE_RESET_NS ? "across the reset"
                                                                    : "after the release"),
                       value));
      end
    endtask

    task test_crossing_core_reset();
      logic [31:0] rows;
      for (int i = 0; i < 2; i++) begin
        core_reset_at_answer(ADDRESS_ID, BLOCK_ID, BLOCK_ID,
                             $sformatf("rst_n at the answer of ID read %0d", i));
        rows = 32'(4 * (2 + data_below(100)));
        reg_write(ADDRESS_ROWS, rows);
        core_reset_at_answer(ADDRESS_ROWS, rows, 32'd480,
                             $sformatf("rst_n at the answer of ROWS read %0d", i));
        reg_expect(ADDRESS_ROWS, 32'd480, '1, "ROWS after rst_n");
      end
    endtask

    // ---------------------------------------------------------------- crossing_status
    // TAP's status input forced
    task status_skew_begin();
      real skew;

      // bit delay bound
      status_skew_ns = clk_period_ns;
      if ($value$plusargs("status_skew_ns=%f", skew)) begin
        status_skew_ns = skew;
      end
      if (status_skew_ns < 0.5) begin
        fail($sformatf("status_skew_ns=%0.3f is below the 0.5 ns that the delays need",
                       status_skew_ns));
      end

      foreach (status_held[i]) begin
        status_held[i] = 1'b0;
      end
      status_held[0]   = 1'b1;
      status_last      = dut.u_regs.bist_status;
      if (!$isunknown(status_last)) begin
        status_held[status_last] = 1'b1;
      end
      status_arrived   = status_last;
      status_changes   = 0;
      status_lags      = 0;
      status_straddles = 0;
      status_copies    = 0;
      status_margins   = 0;
      status_due       = $realtime;
      status_load_time = $realtime;
      foreach (status_bit_due[b]) begin
        status_bit_due[b] = $realtime;
      end
      force dut.u_tap.bist_status = status_arrived;
      status_skew_on   = 1'b1;
    endtask

    task status_skew_end();
      status_skew_on = 1'b0;
      release dut.u_tap.bist_status;
    endtask

    task status_arrive(int index, logic value, realtime delay);
      fork
        begin
          #(delay);
          status_arrived[index] = value;
        end
      join_none
    endtask

    // TAP input lags, then settles
    task status_follow(int change, logic [10:0] word);
      fork
        begin
          #0.05;
          if (dut.u_tap.bist_status !== dut.u_regs.bist_status) begin
            status_lags++;
          end
          #(status_skew_ns - 0.05);
          if (status_skew_on && change == status_changes && dut.u_tap.bist_status !== word) begin
            fail($sformatf("the TAP's status input %h never reached the core's word %h",
                           dut.u_tap.bist_status, word));
          end
        end
      join_none
    endtask

    // Each changed bit reaches the TAP with its own delay, up to one clk
    // period or status_skew_ns. When the next TCK rising edge falls inside
    // that bound and two or more bits changed, half of them, rounded up,
    // arrive before the edge and the others after it, in a random order.
    // A bit never overtakes its own earlier value, as on a wire.
    task status_changed(logic [10:0] word);
      int      changed [$];
      realtime delays [11];
      int      early;
      int      change = ++status_changes;
      realtime most   = status_skew_ns - 0.1;
      realtime first  = 1.0e9;
      realtime last   = 0.0;
      realtime gap;
      realtime rise;
      realtime least;
      bit      split;

      // changed bits, shuffled
      for (int b = 0; b < 11; b++) begin
        if (word[b] !== status_last[b]) begin
          changed.push_back(b);
        end
      end
      for (int i = changed.size() - 1; i > 0; i--) begin
        int j     = data_below(i + 1);
        int swap  = changed[i];
        changed[i] = changed[j];
        changed[j] = swap;
      end

      // next TCK rising edge, certain once TCK is low
      gap   = tck_next_rise - $realtime;
      split = changed.size() >= 2 && gap > 0.3 && gap < most - 0.2;
      early = (changed.size() + 1) / 2;

      // delays off TCK edges
      foreach (changed[i]) begin
        if (split && i < early) begin
          delays[i] = 0.1 + (gap - 0.3) * data_fraction();
        end else if (split) begin
          delays[i] = gap + 0.2 + (most - gap - 0.2) * data_fraction();
        end else begin
          delays[i] = 0.1 + (most - 0.1) * data_fraction();
        end
        least = status_bit_due[changed[i]] - $realtime + 0.001;
        if (delays[i] < least) begin
          delays[i] = least;
        end

        // clear of the nearest TCK rise, 50 ns apart when not held
        rise = gap + 50.0 * $floor((delays[i] - gap) / 50.0 + 0.5);
        if (delays[i] > rise - 0.1 && delays[i] < rise + 0.1) begin
          delays[i] = rise > 0.2 && rise - 0.1 > least ? rise - 0.1 : rise + 0.1;
        end
      end

      // arrivals
      foreach (changed[i]) begin
        status_arrive(changed[i], word[changed[i]], delays[i]);
        status_bit_due[changed[i]] = $realtime + delays[i];
        first = delays[i] < first ? delays[i] : first;
        last  = delays[i] > last ? delays[i] : last;
      end
      if ($realtime + last > status_due) begin
        status_due = $realtime + last;
      end
      status_count_straddle(first, last);
      status_last = word;
      status_follow(change, word);
    endtask

    // TCK rising edge between the first and last arrival
    task status_count_straddle(realtime first, realtime last);
      fork
        begin
          int rises;
          #(first);
          rises = status_tck_rises;
          #(last - first);
          if (status_tck_rises != rises) begin
            status_straddles++;
          end
        end
      join_none
    endtask

    // The margin of a load runs from the last arrival since the previous
    // load. A negative margin or an input that differs from the core's word
    // means that status_seen copied a word still on its way.
    task status_loaded();
      realtime margin = $realtime - status_due;

      if (status_due > status_load_time) begin
        if (status_margins == 0 || margin < status_margin_least) begin
          status_margin_least = margin;
        end
        status_margins++;
        if (margin < 0.0 || dut.u_tap.bist_status !== dut.u_regs.bist_status) begin
          fail($sformatf("status_seen loaded %h while the core held %h, margin %0.3f ns",
                         dut.u_tap.bist_status, dut.u_regs.bist_status, margin));
        end
      end else if (dut.u_tap.bist_status !== dut.u_regs.bist_status) begin
        fail($sformatf("status_seen loaded %h while the core held %h, with no change pending",
                       dut.u_tap.bist_status, dut.u_regs.bist_status));
      end
      status_load_time = $realtime;
    endtask

    task status_check(logic [10:0] word, string where);
      if ($isunknown(word)) begin
        fail($sformatf("%s %h at the TAP has unknown bits", where, word));
      end else if (!status_held[word]) begin
        fail($sformatf("%s %h at the TAP, a word that the core's status never held", where,
                       word));
      end
    endtask

    task status_read_check(logic [15:0] status, string what);
      if (status[15:11] !== 5'h0) begin
        fail($sformatf("%s: MBIST_STATUS %h has bits above 10", what, status));
      end
      status_check(status[10:0], {what, ": MBIST_STATUS"});
    endtask

    // A TCK rising edge at target, moved by at most 1 ps onto an odd
    // picosecond. At their nominal periods the edges of clk and reg_clk fall
    // on even picoseconds, so no TCK edge then meets one of theirs.
    task tck_rise_at(realtime target);
      longint rise  = longint'(target * 1000.0);
      longint first = longint'((tck_next_fall + 25.0) * 1000.0);
      if (rise % 2 == 0) begin
        rise++;
      end
      if (rise < first) begin
        fail($sformatf("TCK rising edge asked for %0.3f ns, before the next one that can move",
                       target));
        return;
      end
      tck_planned_rise = real'(rise) / 1000.0;
      tck_planned_seen = 1'b0;
      tck_hold_ns      = real'((rise - first) % 50000) / 1000.0;
    endtask

    // BUSY's rise and fall in the core, in clk cycles. Once the first run
    // has given the run's length, a TCK rising edge is placed 1 to 6.8 ns
    // after the clk edge that lies offset cycles after BUSY's fall.
    task status_place_edge(int offset, inout longint run_cycles, input string what);
      longint  rise_cycle;
      longint  fall_cycle;
      realtime edge_time;
      realtime period;
      bit      placed = 1'b0;
      int      waited = 0;

      // BUSY rises
      while (dut.u_regs.bist_busy !== 1'b1 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (dut.u_regs.bist_busy !== 1'b1) begin
        fail({what, ": BUSY never rose in the core"});
        return;
      end
      rise_cycle = clk_cycle;

      // TCK edge before the fall
      if (run_cycles > 0) begin
        while (clk_cycle < rise_cycle + run_cycles - 24) begin
          @(negedge clk);
        end
        edge_time = $realtime;
        @(negedge clk);
        period    = $realtime - edge_time;
        edge_time = $realtime - period / 2.0
                  + real'(rise_cycle + run_cycles + offset - clk_cycle) * period;
        tck_rise_at(edge_time + 1.0 + (clk_period_ns - 2.0) * data_fraction());
        placed = 1'b1;
      end

      // BUSY falls
      waited = 0;
      while (dut.u_regs.bist_busy !== 1'b0 && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      fall_cycle = clk_cycle;
      if (dut.u_regs.bist_busy !== 1'b0) begin
        fail({what, ": BUSY never fell in the core"});
      end else if (run_cycles == 0) begin
        run_cycles = fall_cycle - rise_cycle;
      end else if (fall_cycle - rise_cycle != run_cycles) begin
        fail($sformatf("%s: BUSY lasted %0d clk cycles, %0d in the first run: TCK edge misplaced",
                       what, fall_cycle - rise_cycle, run_cycles));
      end

      // planned edge seen
      if (placed) begin
        while ($realtime < tck_planned_rise + 1.0) begin
          @(negedge clk);
        end
        if (!tck_planned_seen) begin
          fail($sformatf("%s: no TCK rising edge at %0.3f ns", what, tck_planned_rise));
        end
      end
    endtask

    // accepted run, polled
    task status_run(int offset, bit refuse, inout longint run_cycles, input string what);
      logic [31:0] value;
      logic [10:0] expected = refuse ? 11'h00E : 11'h00A;
      realtime     deadline;
      bit          polling  = 1'b1;
      bit          refused  = 1'b0;

      mbist_start_level(1'b0);
      mbist_start_level(1'b1);
      deadline = $realtime + BIST_RUN_CYCLES * clk_period_ns + 20000.0;
      fork
        status_place_edge(offset, run_cycles, what);
        begin
          tap_instruction(IR_MBIST_STATUS);
          while (polling) begin
            tap_dr(16, 32'h0, value);
            status_read_check(value[15:0], what);
            if (value[MBIST_DONE] === 1'b1 && value[MBIST_BUSY] === 1'b0) begin
              polling = 1'b0;
              if (value[10:0] !== expected) begin
                fail($sformatf("%s: MBIST_STATUS %h at the end, expected %h", what, value[15:0],
                               expected));
              end
            end else if ($realtime > deadline) begin
              fail($sformatf("%s: MBIST_STATUS %h, DONE not seen", what, value[15:0]));
              polling = 1'b0;
            end else if (refuse && !refused && value[MBIST_BUSY] === 1'b1) begin
              mbist_start_level(1'b0);
              mbist_start_level(1'b1);
              tap_instruction(IR_MBIST_STATUS);
              refused = 1'b1;
            end
          end
        end
      join
    endtask

    // rst_n before a TCK edge
    task status_clear_by_reset(string what);
      logic [15:0] status;
      realtime     gap = 1.0 + (clk_period_ns - 2.0) * data_fraction();
      longint      start;

      @(negedge tck);
      start = longint'((tck_next_rise - gap) * 1000.0);
      if (start % 2 == 0) begin
        start++;
      end
      #(real'(start) / 1000.0 - $realtime);
      core_reset(CORE_RESET_NS);
      #2000.0;
      mbist_status(status);
      status_read_check(status, what);
      if (status !== 16'h0000) begin
        fail($sformatf("%s: MBIST_STATUS %h, expected 0000", what, status));
      end
    endtask

    task test_crossing_status();
      logic [15:0] status;
      longint      run_cycles = 0;

      // skew on, idle word
      status_skew_begin();
      mbist_status(status);
      status_read_check(status, "idle");

      // measured run, then placed edges
      status_run(0, 1'b0, run_cycles, "first run");
      note($sformatf("BUSY lasts %0d clk cycles in the core", run_cycles));
      status_run(0, 1'b1, run_cycles, "TCK edge on the end's clk edge, refused start");
      status_run(1, 1'b1, run_cycles, "TCK edge one clk cycle after the end, refused start");
      status_run(2, 1'b0, run_cycles, "TCK edge two clk cycles after the end");
      status_clear_by_reset("rst_n on DONE and PASS");
      status_skew_end();

      // skew in effect
      if (status_lags == 0) begin
        fail({"the TAP's status input never lagged the core's word: the force did not act, ",
              "or it moved the core's word as well"});
      end
      if (status_copies == 0) begin
        fail("status_seen never changed");
      end
      if (status_margins == 0) begin
        fail("status_seen never loaded after a change of the core's word");
      end
      note({$sformatf("%0d changes of the core's status word, %0d seen late at the TAP, ",
                      status_changes, status_lags),
            $sformatf("%0d with a TCK rising edge between their bits' arrivals, ",
                      status_straddles),
            $sformatf("%0d words at status_seen, ", status_copies),
            $sformatf("bits up to %0.3f ns late, smallest margin %0.3f ns over %0d loads",
                      status_skew_ns, status_margin_least, status_margins)});
    endtask
`endif

  endclass

  frydek_stm_bench bench = new();

  // ================================================================ processes
  // ---------------------------------------------------------------- watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        bench.fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name,
                             watchdog_ns));
        bench.finish_bench();
      end
    end
  end

  // ---------------------------------------------------------------- input streams
  always @(negedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin

      // beat taken at the last rising edge
      if (stream_predicted[stream]) begin
        if (stream_taken[stream] >= stream_total[stream]) begin
          bench.fail($sformatf("%s stream: a beat was taken beyond the %0d of the pass",
                               string'(stream == 0 ? "left" : "right"), stream_total[stream]));
        end else if ($realtime < pass_request_time) begin
          bench.fail($sformatf("%s stream: a beat was taken before the pass was started",
                               string'(stream == 0 ? "left" : "right")));
        end
        if (stream_taken[stream] < FRAME_ROWS * COLUMNS) begin
          beat_cycle[stream][stream_taken[stream]] = clk_cycle;
        end
        stream_taken[stream]++;
      end

      // next beat, or a gap
      if (stream_taken[stream] < stream_total[stream]) begin
        if (!(stream_valid[stream] && !stream_predicted[stream])) begin
          if (stream_gap_left[stream] > 0) begin
            stream_gap_left[stream]--;
            stream_valid[stream] = 1'b0;
          end else if (stream_gap[stream] > 0 && bench.gap_below(100) < stream_gap[stream]) begin
            stream_gap_left[stream] = bench.gap_below(6);
            stream_valid[stream]    = 1'b0;
          end else begin
            stream_valid[stream] = 1'b1;
          end
        end
        stream_data[stream] = bench.beat_stack(stream, stream_taken[stream]);
        stream_last[stream] = (stream_taken[stream] % COLUMNS == COLUMNS - 1)
                            ^ bench.listed(last_flips[stream], stream_taken[stream]);
        stream_user[stream] = (stream_taken[stream] == 0)
                            ^ bench.listed(user_flips[stream], stream_taken[stream]);
      end else begin
        // A foreign beat stays offered after the frame: taking it is an error
        stream_valid[stream] = 1'b1;
        stream_data[stream]  = 64'hDEAD_BEEF_0BAD_F00D;
        stream_last[stream]  = 1'b0;
        stream_user[stream]  = 1'b0;
      end

      stream_predicted[stream] = stream_valid[stream] && stream_ready[stream] === 1'b1 && rst_n;
    end

    // The right stream leads by 160 beats. Either stream may run ahead of
    // its pair by the port flop and the two-beat skid buffer only.
    if (stream_total[1] > 0 && stream_taken[1] > stream_taken[0] + RIGHT_LEAD + 3) begin
      bench.fail($sformatf("right beat %0d taken with only %0d left beats", stream_taken[1],
                           stream_taken[0]));
    end
    if (stream_taken[1] < stream_total[1] && stream_taken[0] > 3
        && stream_taken[0] > stream_taken[1] - RIGHT_LEAD + 3) begin
      bench.fail($sformatf("left beat %0d taken with only %0d right beats", stream_taken[0],
                           stream_taken[1]));
    end

    // both inputs flowing between the frame's ends
    if (ready_check && stream_taken[0] > 0 && stream_taken[1] < stream_total[1]
        && stream_ready !== 2'b11) begin
      ready_dips++;
    end
  end

  // ---------------------------------------------------------------- output stream
  always @(negedge clk) begin

    // ready for the next rising edge
    if (pause_left > 0) begin
      pause_left--;
      m_axis_tready = 1'b0;
    end else if (pause_per_mille > 0 && bench.ready_below(1000) < pause_per_mille) begin
      pause_left    = 1 + bench.ready_below(pause_longest);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = bench.ready_below(100) < ready_percent;
    end

    if (monitor_enabled) begin

      // an offered beat stays until taken
      if (offer_pending && rst_n) begin
        if (m_axis_tvalid !== 1'b1) begin
          bench.fail("TVALID fell before its beat was taken");
        end else if ({m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== offer_held) begin
          bench.fail("output beat changed before it was taken");
        end
      end
      offer_pending = 1'b0;

      // nothing moves while the core is in reset
      if (!rst_n && (m_axis_tvalid !== 1'b0 || stream_ready !== 2'b00)) begin
        bench.fail($sformatf("rst_n low but TVALID %b, TREADY %b", m_axis_tvalid, stream_ready));
      end

      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tready) begin
          bench.take_beat();
        end else begin
          offer_pending = 1'b1;
          offer_held    = {m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata};
        end
      end else if (m_axis_tvalid !== 1'b0) begin
        bench.fail("TVALID unknown");
      end
    end
  end

  // ---------------------------------------------------------------- register port
  always @(posedge reg_ack) begin
    reg_ack_rise = $realtime;
  end

  // clock edges after a reset release
  always @(posedge clk) begin
    if (edge_log) begin
      clk_rises.push_back($realtime);
    end
  end

  always @(posedge reg_clk) begin
    if (edge_log) begin
      reg_clk_rises.push_back($realtime);
    end
  end

  always @(negedge reg_clk) begin
    if (monitor_enabled && !reg_rst_n && reg_ack !== 1'b0) begin
      bench.fail("reg_ack high while reg_rst_n is low");
    end
  end

`ifdef CROSSING_FORCES
  // ---------------------------------------------------------------- crossing faults
  // engine starts
  logic [1:0] access_state_last = 2'd0;

  always @(negedge clk) begin
    if (access_watch && access_state_last == 2'd0 && dut.u_regs.access_state != 2'd0) begin
      bench.access_started(dut.u_regs.access_we, dut.u_regs.access_word, dut.u_regs.access_wdata);
    end
    access_state_last = dut.u_regs.access_state;
  end

  // core and TAP status words
  always @(dut.u_regs.bist_status) begin
    if (status_skew_on) begin
      if (!$isunknown(dut.u_regs.bist_status)) begin
        status_held[dut.u_regs.bist_status] = 1'b1;
      end
      bench.status_changed(dut.u_regs.bist_status);
    end
  end

  // Every load of status_seen is seen here before the edge takes effect
  always @(posedge tck) begin
    status_tck_rises++;
    if (status_skew_on && trst_n === 1'b1 && dut.u_tap.status_prime == 2'd3
        && dut.u_tap.status_asked && dut.u_tap.status_given_seen == dut.u_tap.status_want) begin
      bench.status_loaded();
    end
  end

  always @(dut.u_tap.status_seen) begin
    if (status_skew_on) begin
      status_copies++;
      if (trst_n === 1'b1 && $realtime != status_load_time) begin
        bench.fail($sformatf("status_seen changed to %h at no load that the bench saw",
                             dut.u_tap.status_seen));
      end
      bench.status_check(dut.u_tap.status_seen, "status_seen");
    end
  end

  // planned TCK edge
  always @(posedge tck) begin
    if ($realtime > tck_planned_rise - 0.0005 && $realtime < tck_planned_rise + 0.0005) begin
      tck_planned_seen = 1'b1;
    end
  end
`endif

  // ================================================================ main
  initial begin
    int seed;

    // bench state before anything runs
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    trst_n        = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    m_axis_tready = 1'b0;
    monitor_enabled   = 1'b0;
    pass_request_time = 0.0;
    ready_check   = 1'b0;
    ready_dips    = 0;
    reg_epoch     = 0;
    tap_epoch     = 0;
    tap_edges     = 0;
    pause_per_mille = 0;
    pause_longest = 1;
    pause_left    = 0;
    for (int stream = 0; stream < 2; stream++) begin
      stream_valid[stream]     = 1'b0;
      stream_data[stream]      = '0;
      stream_last[stream]      = 1'b0;
      stream_user[stream]      = 1'b0;
      stream_total[stream]     = 0;
      stream_taken[stream]     = 0;
      stream_gap[stream]       = 0;
      stream_gap_left[stream]  = 0;
      stream_predicted[stream] = 1'b0;
    end
    bench.flush_scoreboard();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    data_state   = data_state ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    gap_state    = gap_state ^ (longint'(seed) * 64'h0000_0001_0000_0193);
    ready_state  = ready_state ^ (longint'(seed) * 64'h0000_0001_0000_01A7);
    $display("test %s, seed %0d, L = %0d, clk period %0.4f ns", test_name, seed, LANES,
             clk_period_ns);

    bench.model_self_test();
    bench.power_on_reset();

    case (test_name)
      "workload":     bench.test_workload();
      "frame":        bench.test_frame();
      "tilted":       bench.test_tilted();
      "backpressure": bench.test_backpressure();
      "regs":         bench.test_regs();
      "tap":          bench.test_tap();
      "resets":       bench.test_resets();
      "markers":      bench.test_markers();
`ifdef CROSSING_FORCES
      "crossing_port_reset": bench.test_crossing_port_reset();
      "crossing_core_reset": bench.test_crossing_core_reset();
      "crossing_status":     bench.test_crossing_status();
`else
      "crossing_port_reset", "crossing_core_reset", "crossing_status":
        bench.fail({"test ", test_name, " forces nets inside the design and runs only in a ",
                    "build with CROSSING_FORCES defined"});
`endif
      default:        bench.fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (200) @(negedge clk);
    if (bench.beats_remaining() != 0) begin
      bench.fail($sformatf("%0d expected output beats never came", bench.beats_remaining()));
    end
    bench.finish_bench();
  end

endmodule
