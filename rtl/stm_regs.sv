// ============================================================================
// stm_regs.sv                 Register port, pass control and BIST start
// ============================================================================
module stm_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // pass control
  output logic [8:0]  cfg_rows,
  output logic        pass_start,
  output logic        pass1_start,
  output logic        pass2_start,
  output logic        pass_active,
  output logic        pass1_active,
  output logic        pass2_active,
  input  logic        pass1_done,
  input  logic        pass2_done,
  input  logic        err_frame,
  input  logic        err_row,

  // slice status
  input  logic [3:0]  row_stall,
  input  logic [3:0]  row_busy,

  // idle levels
  input  logic        input_idle,
  input  logic        pyramid_idle,
  input  logic        matcher_idle,
  input  logic        dist_idle,
  input  logic        collector_idle,

  // coarse-map window
  output logic        win_req,
  output logic        win_we,
  output logic [1:0]  win_bank,
  output logic [8:0]  win_word,
  output logic        win_half,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata,

  // BIST: tap_bist_start from tck, bist_status to tck under the
  // status_want / status_given handshake
  input  logic        tap_bist_start,
  input  logic        status_want,
  output logic        status_given,
  output logic [10:0] bist_status,
  output logic        bist_start,
  input  logic [6:0]  bist_done,
  input  logic [6:0]  bist_fail
);

  import stm_pkg::*;

  // ---------------------------------------------------------------- register map
  localparam logic [13:0] WORD_ID      = 14'h0000;
  localparam logic [13:0] WORD_CTRL    = 14'h0001;
  localparam logic [13:0] WORD_STATUS  = 14'h0002;
  localparam logic [13:0] WORD_ROWS    = 14'h0003;
  localparam logic [13:0] WORD_ERRORS  = 14'h0004;
  localparam logic [13:0] WORD_LANES   = 14'h0005;
  localparam logic [13:0] WORD_STALLS0 = 14'h0008;
  localparam logic [1:0]  WINDOW_TAG   = 2'b10;

  localparam logic [8:0]  ROWS_RESET   = 9'(MAX_ROWS);

  // ================================================================ reg_clk side
  // ---------------------------------------------------------------- bridge resets
  // Either reset clears both halves of the handshake: the core reset is
  // carried into reg_clk here and the port reset into clk further down.
  logic core_reset_seen_n;
  logic bridge_reg_rst_n;

  stm_reset_sync u_core_reset_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_seen_n)
  );

  assign bridge_reg_rst_n = reg_rst_n && core_reset_seen_n;

  // ---------------------------------------------------------------- port flops
  // The access's own flops take no reset and load only on the cycle in which
  // a request first shows, so they hold the requested access until the next
  // one, across reg_rst_n too: the core half, whose request level clears some
  // gates after the port reset, can capture only the access requested.
  logic        port_req;
  logic        port_we;
  logic [13:0] port_word;
  logic [31:0] port_wdata;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !port_req) begin
      port_we    <= reg_we;
      port_word  <= reg_addr[15:2];
      port_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------- request half
  logic        request_level;
  logic        acknowledge_level;
  logic        acknowledge_seen;
  logic        core_ready_level;
  logic        core_ready_seen;
  logic [31:0] access_rdata;
  logic        request_take;
  logic        request_answered;

  stm_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (bridge_reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  stm_sync u_core_ready_sync (
    .clk   (reg_clk),
    .rst_n (bridge_reg_rst_n),
    .d     (core_ready_level),
    .q     (core_ready_seen)
  );

  // A request starts only once the old acknowledge has gone and the core
  // half reports idle, so a half that left reset never sees a stale level
  assign request_take     = port_req && !reg_ack && !request_level && !acknowledge_seen && core_ready_seen;
  assign request_answered = request_level && acknowledge_seen;

  always_ff @(posedge reg_clk or negedge bridge_reg_rst_n) begin
    if (!bridge_reg_rst_n) begin
      request_level <= 1'b0;
    end else if (request_take) begin
      request_level <= 1'b1;
    end else if (request_answered) begin
      request_level <= 1'b0;
    end
  end

  // reg_ack belongs to the port and only reg_rst_n clears it: an access
  // already answered when rst_n arrives must not run a second time
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (request_answered) begin
      reg_ack <= 1'b1;
    end else if (!port_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'b0;
    end else if (request_answered) begin
      reg_rdata <= access_rdata;
    end
  end

  // ================================================================ clk side
  // ---------------------------------------------------------------- bridge resets
  logic port_reset_seen_n;
  logic bridge_core_rst_n;

  stm_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_reset_seen_n)
  );

  assign bridge_core_rst_n = rst_n && port_reset_seen_n;

  // ---------------------------------------------------------------- acknowledge half
  logic request_seen;
  logic core_armed;
  logic executing;
  logic access_start;
  logic access_done;
  logic access_idle;

  stm_sync u_request_sync (
    .clk   (clk),
    .rst_n (bridge_core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign access_start = core_armed && request_seen && !acknowledge_level && !executing && access_idle;

  // Armed once the request half is seen idle after reset
  always_ff @(posedge clk or negedge bridge_core_rst_n) begin
    if (!bridge_core_rst_n) begin
      core_armed <= 1'b0;
    end else if (!request_seen && access_idle) begin
      core_armed <= 1'b1;
    end
  end

  // An access left running by reg_rst_n still ends in the core, but its
  // end sets no acknowledge because executing was cleared
  always_ff @(posedge clk or negedge bridge_core_rst_n) begin
    if (!bridge_core_rst_n) begin
      executing         <= 1'b0;
      acknowledge_level <= 1'b0;
      core_ready_level  <= 1'b0;
    end else begin
      if (access_start) begin
        executing <= 1'b1;
      end else if (access_done) begin
        executing <= 1'b0;
      end
      if (executing && access_done) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
      core_ready_level <= core_armed && access_idle;
    end
  end

  // ---------------------------------------------------------------- access engine
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WINDOW
  } access_state_t;

  access_state_t access_state;
  logic          access_we;
  logic [13:0]   access_word;
  logic [31:0]   access_wdata;
  logic [31:0]   register_rdata;
  logic          access_window;
  logic          register_write;

  assign access_idle    = access_state == ACCESS_IDLE;
  assign access_window  = access_word[13:12] == WINDOW_TAG;
  assign register_write = access_state == ACCESS_DECODE && !access_window && access_we;
  assign access_done    = (access_state == ACCESS_DECODE && !access_window)
                       || (access_state == ACCESS_WINDOW && win_ack);

  // The port flops have been stable for the two synchronizer cycles here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_we    <= 1'b0;
      access_word  <= 14'b0;
      access_wdata <= 32'b0;
      win_req      <= 1'b0;
    end else begin
      win_req <= 1'b0;
      unique case (access_state)
        ACCESS_IDLE : begin
          if (access_start) begin
            access_we    <= port_we;
            access_word  <= port_word;
            access_wdata <= port_wdata;
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE : begin
          if (access_window) begin
            win_req      <= 1'b1;
            access_state <= ACCESS_WINDOW;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_WINDOW : begin
          if (win_ack) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default : begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data takes no reset: rst_n clears the acknowledge half's levels
  // some gates after the core reset, and a reg_clk edge in between must load
  // the word read, not a cleared one
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE && !access_window) begin
      access_rdata <= register_rdata;
    end else if (access_state == ACCESS_WINDOW && win_ack) begin
      access_rdata <= win_rdata;
    end
  end

  assign win_we    = access_we;
  assign win_bank  = access_word[11:10];
  assign win_word  = access_word[9:1];
  assign win_half  = access_word[0];
  assign win_wdata = access_wdata;

  // ---------------------------------------------------------------- input registers
  logic [3:0] row_stall_q;
  logic [3:0] row_busy_q;
  logic [6:0] bist_done_q;
  logic [6:0] bist_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_stall_q <= 4'b0;
      row_busy_q  <= 4'b0;
      bist_done_q <= 7'b0;
      bist_fail_q <= 7'b0;
    end else begin
      row_stall_q <= row_stall;
      row_busy_q  <= row_busy;
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // ---------------------------------------------------------------- pass control
  logic [8:0] rows;
  logic       rows_valid;
  logic       ctrl_write;
  logic [1:0] ctrl_request;
  logic       start_conflict;
  logic       start_accept;
  logic       bist_busy;
  logic       pass1_end;
  logic       pass2_end;
  logic       pass1_active_next;
  logic       pass2_active_next;
  logic       done1;
  logic       done2;

  assign ctrl_write     = register_write && access_word == WORD_CTRL;
  assign ctrl_request   = ctrl_write ? access_wdata[1:0] : 2'b00;
  assign start_conflict = ctrl_request == 2'b11 || pass_active || bist_busy;
  assign start_accept   = ctrl_request != 2'b00 && !start_conflict && rows_valid;
  assign pass1_end      = pass1_active && pass1_done;
  assign pass2_end      = pass2_active && pass2_done;

  always_comb begin
    pass1_active_next = pass1_active;
    pass2_active_next = pass2_active;
    if (start_accept) begin
      pass1_active_next = ctrl_request[0];
      pass2_active_next = ctrl_request[1];
    end else begin
      if (pass1_end) begin
        pass1_active_next = 1'b0;
      end
      if (pass2_end) begin
        pass2_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start   <= 1'b0;
      pass1_start  <= 1'b0;
      pass2_start  <= 1'b0;
      pass_active  <= 1'b0;
      pass1_active <= 1'b0;
      pass2_active <= 1'b0;
      cfg_rows     <= ROWS_RESET;
    end else begin
      pass_start   <= start_accept;
      pass1_start  <= start_accept && ctrl_request[0];
      pass2_start  <= start_accept && ctrl_request[1];
      pass_active  <= pass1_active_next || pass2_active_next;
      pass1_active <= pass1_active_next;
      pass2_active <= pass2_active_next;
      if (start_accept) begin
        cfg_rows <= rows;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done1 <= 1'b0;
      done2 <= 1'b0;
    end else if (start_accept) begin
      done1 <= 1'b0;
      done2 <= 1'b0;
    end else begin
      if (pass1_end) begin
        done1 <= 1'b1;
      end
      if (pass2_end) begin
        done2 <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- ROWS
  logic [8:0] rows_written;

  assign rows_written = access_wdata[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows       <= ROWS_RESET;
      rows_valid <= 1'b1;
    end else if (register_write && access_word == WORD_ROWS) begin
      rows       <= rows_written;
      rows_valid <= rows_written[1:0] == 2'b00 && rows_written != 9'd0 && rows_written <= 9'(MAX_ROWS);
    end
  end

  // ---------------------------------------------------------------- ERRORS
  // An event in the cycle of a clearing write stays set
  logic [3:0] errors;
  logic [3:0] errors_event;
  logic [3:0] errors_clear;

  assign errors_event = {
    ctrl_request != 2'b00 && !rows_valid,
    err_row,
    err_frame,
    ctrl_request != 2'b00 && start_conflict
  };
  assign errors_clear = (register_write && access_word == WORD_ERRORS) ? access_wdata[3:0] : 4'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 4'b0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_event;
    end
  end

  // ---------------------------------------------------------------- STALLS
  // The high half steps on a registered all-ones flag of the low half, so no
  // carry chain is longer than 16 bits and a read never sees a half step
  logic [SLICES-1:0][15:0] stalls_low;
  logic [SLICES-1:0][15:0] stalls_high;
  logic [SLICES-1:0]       stalls_low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalls_low      <= '0;
      stalls_high     <= '0;
      stalls_low_full <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (pass_start) begin
          stalls_low[k]      <= 16'd0;
          stalls_high[k]     <= 16'd0;
          stalls_low_full[k] <= 1'b0;
        end else if (row_stall_q[k]) begin
          stalls_low[k]      <= stalls_low[k] + 16'd1;
          stalls_low_full[k] <= stalls_low[k] == 16'hFFFE;
          if (stalls_low_full[k]) begin
            stalls_high[k] <= stalls_high[k] + 16'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- read mux
  always_comb begin
    unique case (access_word)
      WORD_ID          : register_rdata = BLOCK_ID;
      WORD_STATUS      : register_rdata = {27'b0, bist_busy, done2, done1, pass2_active, pass1_active};
      WORD_ROWS        : register_rdata = {23'b0, rows};
      WORD_ERRORS      : register_rdata = {28'b0, errors};
      WORD_LANES       : register_rdata = 32'(LANES);
      WORD_STALLS0     : register_rdata = {stalls_high[0], stalls_low[0]};
      WORD_STALLS0 + 1 : register_rdata = {stalls_high[1], stalls_low[1]};
      WORD_STALLS0 + 2 : register_rdata = {stalls_high[2], stalls_low[2]};
      WORD_STALLS0 + 3 : register_rdata = {stalls_high[3], stalls_low[3]};
      default          : register_rdata = 32'b0;
    endcase
  end

  // ---------------------------------------------------------------- BIST start
  // The edge detector is loaded with the synchronized level for the first
  // three cycles after reset, so a START left high across rst_n starts nothing
  logic       start_level_seen;
  logic       start_level_last;
  logic [1:0] prime_count;
  logic       start_primed;
  logic       start_edge;
  logic       core_idle;
  logic       bist_accept;
  logic       bist_refuse;

  stm_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_bist_start),
    .q     (start_level_seen)
  );

  assign start_primed = prime_count == 2'd3;
  assign start_edge   = start_primed && start_level_seen && !start_level_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count      <= 2'd0;
      start_level_last <= 1'b0;
    end else begin
      start_level_last <= start_level_seen;
      if (!start_primed) begin
        prime_count <= prime_count + 2'd1;
      end
    end
  end

  assign core_idle   = !pass_active && !start_accept && !bist_busy
                    && input_idle && pyramid_idle && matcher_idle
                    && dist_idle && collector_idle && row_busy_q == 4'b0;
  assign bist_accept = start_edge && core_idle;
  assign bist_refuse = start_edge && !core_idle;

  // ---------------------------------------------------------------- BIST run
  // An engine counts as finished once its done has been low after the start
  // and is high again, because the done of the last run lingers a few cycles
  logic [6:0] engine_cleared;
  logic       bist_finish;
  logic       bist_ended;
  logic       bist_refused;
  logic       bist_passed;

  assign bist_finish = bist_busy && (engine_cleared & bist_done_q) == 7'h7F;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start     <= 1'b0;
      bist_busy      <= 1'b0;
      engine_cleared <= 7'b0;
      bist_ended     <= 1'b0;
      bist_refused   <= 1'b0;
      bist_passed    <= 1'b0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        bist_busy      <= 1'b1;
        engine_cleared <= 7'b0;
        bist_ended     <= 1'b0;
        bist_refused   <= 1'b0;
        bist_passed    <= 1'b0;
      end else begin
        engine_cleared <= engine_cleared | ~bist_done_q;
        if (bist_finish) begin
          bist_busy   <= 1'b0;
          bist_ended  <= 1'b1;
          bist_passed <= bist_fail_q == 7'b0;
        end
        if (bist_refuse) begin
          bist_refused <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- BIST status
  // The TAP asks for a word by toggling status_want. Once the toggle is seen
  // here, bist_status loads the status and status_given answers with the
  // same value; the TAP copies bist_status only after it has seen the answer,
  // and asks again only after that copy, so the word never changes while it
  // crosses. bist_status takes no reset, so a reset here, which clears
  // status_given at once, never changes a word that the TAP may be copying.
  // After reset the answer waits until the synchronizer holds the TAP's level.
  logic [10:0] bist_status_now;
  logic        status_want_seen;

  assign bist_status_now = {bist_fail_q, bist_passed, bist_refused, bist_ended, bist_busy};

  stm_sync u_status_want_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_want),
    .q     (status_want_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_given <= 1'b0;
    end else if (start_primed && status_want_seen != status_given) begin
      status_given <= status_want_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (start_primed && status_want_seen != status_given) begin
      bist_status <= bist_status_now;
    end
  end

  // ---------------------------------------------------------------- checks
  a_acknowledge_requested : assert property (
    @(posedge clk) disable iff (!bridge_core_rst_n)
    $rose(acknowledge_level) |-> request_seen
  ) else $error("register acknowledge raised without a request");

  // The slices' engines run over 512 words like the coarse map's, behind the
  // slice's start and done registers, so their done rises two cycles later
  for (genvar k = 0; k < 4; k++) begin : g_slice_bist
    a_slice_bist_end : assert property (
      @(posedge clk) disable iff (!rst_n)
      (bist_done[k] && !$past(bist_done[k])) == ($past(bist_done[6], 2) && !$past(bist_done[6], 3))
    ) else $error("slice %0d BIST done not two cycles after the coarse map's", k);
  end

endmodule
