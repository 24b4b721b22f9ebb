// ============================================================================
// scan_shift_tb.sv            Flush and pattern shift through every chain
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  // ---------------------------------------------------------------- shift clock
  // 25 MHz on every clock port. scan_in changes and scan_out is taken late in
  // the cycle, after the falling edge, so that falling-edge flops at the head
  // of a chain also count one cycle each.
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime SAMPLE_AT    = 30.0;

`ifdef NETSIM_SCAN_SLICE
  localparam int    CHAINS = 4;
  localparam string LEVEL  = "stm_slice";
`else
  localparam int    CHAINS = 20;
  localparam string LEVEL  = "frydek_stm";
`endif

  // ---------------------------------------------------------------- stream
  // Five segments of SEGMENT cycles each: all 0, all 1, 0101..., 0011...
  // and all 0 to bring the last pattern out. SEGMENT must be at least the
  // longest chain, so that every pattern fills the chain it passes through.
  localparam int    SEGMENTS      = 5;
  localparam int    REPORT_LIMIT  = 5;
  localparam string SEGMENT_NAMES [SEGMENTS] = '{"flush 0", "flush 1", "0101", "0011", "tail 0"};

  int segment_cycles;
  int total_cycles;

  function automatic logic stream_bit(int cycle);
    int position;
    position = cycle % segment_cycles;
    case (cycle / segment_cycles)
      0       : return 1'b0;
      1       : return 1'b1;
      2       : return position[0];
      3       : return position[1];
      default : return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------- design
  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clock = !shift_clock;

`ifdef NETSIM_SCAN_SLICE
  stm_slice dut (
    .clk               (shift_clock),
    .rst_n             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cfg_index         (2'd0),
    .row_start         (1'b0),
    .row_done          (),
    .row_busy          (),
    .row_stall         (),
    .fill_left_valid   (1'b0),
    .fill_left_column  (10'd0),
    .fill_left_data    (64'd0),
    .fill_right_valid  (1'b0),
    .fill_right_column (10'd0),
    .fill_right_data   (64'd0),
    .cm_req_valid      (),
    .cm_req_addr       (),
    .cm_resp_valid     (1'b0),
    .cm_resp_data      (64'd0),
    .res_valid         (),
    .res_data          (),
    .res_ready         (1'b0),
    .bist_start        (1'b0),
    .bist_done         (),
    .bist_fail         ()
  );
`else
  frydek_stm dut (
    .clk                 (shift_clock),
    .rst_n               (1'b1),
    .s_axis_left_tdata   (64'd0),
    .s_axis_left_tvalid  (1'b0),
    .s_axis_left_tready  (),
    .s_axis_left_tlast   (1'b0),
    .s_axis_left_tuser   (1'b0),
    .s_axis_right_tdata  (64'd0),
    .s_axis_right_tvalid (1'b0),
    .s_axis_right_tready (),
    .s_axis_right_tlast  (1'b0),
    .s_axis_right_tuser  (1'b0),
    .m_axis_tdata        (),
    .m_axis_tvalid       (),
    .m_axis_tready       (1'b0),
    .m_axis_tdest        (),
    .m_axis_tlast        (),
    .m_axis_tuser        (),
    .reg_clk             (shift_clock),
    .reg_rst_n           (1'b1),
    .reg_req             (1'b0),
    .reg_we              (1'b0),
    .reg_addr            (16'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (),
    .reg_rdata           (),
    .tck                 (shift_clock),
    .trst_n              (1'b1),
    .tms                 (1'b1),
    .tdi                 (1'b0),
    .tdo                 (),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`endif

  // ---------------------------------------------------------------- shifting
  // Every flop starts unknown and no reset is applied, so each chain puts
  // out X until the first 0 of the stream reaches its end.
  logic captured [CHAINS][];

  initial begin
    if (!$value$plusargs("segment=%d", segment_cycles) || segment_cycles < 4) begin
      $fatal(1, "no +segment=N, the cycles of each segment of the stream");
    end
    total_cycles = SEGMENTS * segment_cycles;
    foreach (captured[chain]) begin
      captured[chain] = new[total_cycles];
    end
    $display("scan: %s, %0d chains, %0d cycles in segments of %0d", LEVEL, CHAINS,
             total_cycles, segment_cycles);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      #(SAMPLE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
      scan_in = {CHAINS{stream_bit(cycle)}};
      #(SHIFT_PERIOD - SAMPLE_AT);
    end
    check_chains();
    $finish;
  end

  // ---------------------------------------------------------------- checks
  // The length is the delay of the first 1 of the flush. From then on the
  // chain must return the stream exactly that many cycles late.
  int passed = 0;
  int failed = 0;

  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int reported;
      int errors;
      int segment_errors [SEGMENTS];

      length = -1;
      for (int cycle = segment_cycles; cycle < 2 * segment_cycles; cycle++) begin
        if (captured[chain][cycle] === 1'b1) begin
          length = cycle - segment_cycles;
          break;
        end
      end
      if (length < 0) begin
        failed++;
        $error("chain %0d: no 1 came out within %0d cycles of the flush", chain, segment_cycles);
        continue;
      end

      errors = 0;
      segment_errors = '{default: 0};
      for (int cycle = length; cycle < total_cycles; cycle++) begin
        logic wanted;
        wanted = stream_bit(cycle - length);
        if (captured[chain][cycle] !== wanted) begin
          int segment;
          segment = (cycle - length) / segment_cycles;
          errors++;
          segment_errors[segment]++;
          if (errors <= REPORT_LIMIT) begin
            $error("chain %0d: cycle %0d of the stream (%s) came out %b, expected %b", chain,
                   cycle - length, SEGMENT_NAMES[segment], captured[chain][cycle], wanted);
          end
        end
      end

      if (errors == 0) begin
        passed++;
        $display("scan: chain %2d length %0d, every pattern intact", chain, length);
      end else begin
        failed++;
        $display("scan: chain %2d length %0d, %0d bits wrong (%0d %0d %0d %0d %0d by segment)",
                 chain, length, errors, segment_errors[0], segment_errors[1],
                 segment_errors[2], segment_errors[3], segment_errors[4]);
      end

      if ($value$plusargs($sformatf("chain%0d=%%d", chain), reported)) begin
        if (reported == length) begin
          passed++;
          $display("scan: chain %2d length matches the %0d shift cycles of the layout flow", chain, reported);
        end else begin
          failed++;
          $error("chain %0d: measured %0d shift cycles, the layout flow reported %0d", chain, length,
                 reported);
        end
      end else begin
        $display("scan: chain %2d length not reported by the layout flow", chain);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
