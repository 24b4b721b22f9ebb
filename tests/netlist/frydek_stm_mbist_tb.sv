// ============================================================================
// frydek_stm_mbist_tb.sv      Memory BIST through the TAP on the netlist
// ============================================================================
`timescale 1ns / 1ps

module frydek_stm_mbist_tb;

  // ---------------------------------------------------------------- clocks
  localparam realtime CLK_PERIOD     = 7.8125;
  localparam realtime REG_CLK_PERIOD = 20.0;
  localparam realtime TCK_PERIOD     = 50.0;

  // ---------------------------------------------------------------- reset lengths
  localparam realtime CORE_RESET_NS     = 112.0;
  localparam realtime REGISTER_RESET_NS = 112.0;
  localparam realtime TAP_RESET_NS      = 50.0;

  // ---------------------------------------------------------------- TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE          = 32'h1F57_D001;

  // ---------------------------------------------------------------- registers
  localparam logic [15:0] ADDRESS_CTRL   = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h0010;
  localparam int          STATUS_BUSY1   = 0;
  localparam int          STATUS_BIST    = 4;
  localparam int          ERRORS_START   = 0;

  // ---------------------------------------------------------------- MBIST_STATUS
  localparam int BIT_BUSY    = 0;
  localparam int BIT_DONE    = 1;
  localparam int BIT_REFUSED = 2;
  localparam int BIT_PASS    = 3;
  localparam int ENGINES     = 7;

  // A March C- run of a 512-word macro takes 5,120 clk cycles (40 us)
  localparam realtime RUN_LIMIT_NS = 200_000.0;
  localparam int      REFUSAL_POLLS = 8;

  string engine_names [ENGINES] = '{
    "slice 0", "slice 1", "slice 2", "slice 3", "pyramid sums", "coarse rows", "coarse map"
  };

  // ---------------------------------------------------------------- ports
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        trst_n;

  logic [63:0] s_axis_left_tdata = '0;
  logic        s_axis_left_tvalid = 1'b0;
  logic        s_axis_left_tready;
  logic        s_axis_left_tlast = 1'b0;
  logic        s_axis_left_tuser = 1'b0;
  logic [63:0] s_axis_right_tdata = '0;
  logic        s_axis_right_tvalid = 1'b0;
  logic        s_axis_right_tready;
  logic        s_axis_right_tlast = 1'b0;
  logic        s_axis_right_tuser = 1'b0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [1:0]  m_axis_tdest;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  frydek_stm dut (.*);

  // ---------------------------------------------------------------- results
  int passed = 0;
  int failed = 0;

  task automatic expect_value(string name, logic [31:0] seen, logic [31:0] wanted);
    if (seen === wanted) begin
      passed++;
      $display("mbist: %s 0x%0h", name, seen);
    end else begin
      failed++;
      $error("%s is 0x%0h, expected 0x%0h", name, seen, wanted);
    end
  endtask

  // ---------------------------------------------------------------- register port
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, '0, rdata);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  // ---------------------------------------------------------------- TAP
  // TMS and TDI are driven on the falling edge of TCK and TDO is taken on
  // the rising edge, as the controller samples them.
  task automatic tap_clock(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_clock(mode, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through the IR or DR column and back
  task automatic tap_scan(input logic instruction, input int length,
                          input logic [31:0] data_in, output logic [31:0] data_out);
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, data_in[index], data_out[index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      failed++;
      $error("IR captured %b, expected %b", captured[3:0], IR_CAPTURE);
    end
  endtask

  task automatic read_mbist_status(output logic [15:0] status);
    logic [31:0] shifted;
    tap_scan(1'b0, 16, '0, shifted);
    status = shifted[15:0];
  endtask

  task automatic write_mbist_start(input logic level);
    logic [31:0] ignored;
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'(level), ignored);
  endtask

  task automatic report_status(string label, logic [15:0] status);
    $display("mbist: %s MBIST_STATUS 0x%04h: BUSY %b DONE %b REFUSED %b PASS %b FAIL %07b",
             label, status, status[BIT_BUSY], status[BIT_DONE], status[BIT_REFUSED],
             status[BIT_PASS], status[10:4]);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (status[4 + engine] !== 1'b0) begin
        $display("mbist: FAIL bit %0d (%s) is %b", 4 + engine, engine_names[engine],
                 status[4 + engine]);
      end
    end
  endtask

  // ---------------------------------------------------------------- sequence
  logic [31:0] shifted;
  logic [31:0] read_data;
  logic [15:0] status;
  realtime     run_start;
  realtime     run_end;

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    trst_n    = 1'b0;
    fork
      #(CORE_RESET_NS) rst_n = 1'b1;
      #(REGISTER_RESET_NS) reg_rst_n = 1'b1;
      #(TAP_RESET_NS) trst_n = 1'b1;
    join
    repeat (8) @(posedge reg_clk);

    // Identification, first straight from reset and then by instruction
    tap_move(1'b0);
    tap_scan(1'b0, 32, '0, shifted);
    expect_value("IDCODE after reset", shifted, IDCODE);
    load_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, '0, shifted);
    expect_value("IDCODE by instruction", shifted, IDCODE);

    load_instruction(IR_MBIST_STATUS);
    read_mbist_status(status);
    report_status("before the run", status);
    expect_value("MBIST_STATUS before the run", 32'(status), 32'h0);

    // Start, then a pass start while the run goes on must be refused
    write_mbist_start(1'b1);
    run_start = $realtime;
    register_read(ADDRESS_STATUS, read_data);
    expect_value("STATUS.BIST during the run", 32'(read_data[STATUS_BIST]), 32'h1);
    register_write(ADDRESS_CTRL, 32'h1);
    register_read(ADDRESS_ERRORS, read_data);
    expect_value("ERRORS.START after a pass start during the run",
                 32'(read_data[ERRORS_START]), 32'h1);
    register_read(ADDRESS_STATUS, read_data);
    expect_value("STATUS.BUSY1 after the refused pass start",
                 32'(read_data[STATUS_BUSY1]), 32'h0);
    register_write(ADDRESS_ERRORS, 32'h1);

    load_instruction(IR_MBIST_STATUS);
    do begin
      read_mbist_status(status);
      if ($realtime - run_start > RUN_LIMIT_NS) begin
        report_status("at the time limit", status);
        $fatal(1, "BIST did not end within %0.0f ns", RUN_LIMIT_NS);
      end
    end while (status[BIT_DONE] !== 1'b1);
    run_end = $realtime;
    $display("mbist: run ended within %0.1f us of the start", (run_end - run_start) / 1000.0);
    report_status("after the run", status);
    expect_value("MBIST_STATUS after the run", 32'(status), 32'h000A);

    // A start while pass one runs is refused and starts no run
    register_write(ADDRESS_CTRL, 32'h1);
    register_read(ADDRESS_STATUS, read_data);
    expect_value("STATUS.BUSY1 after the pass start", 32'(read_data[STATUS_BUSY1]), 32'h1);
    write_mbist_start(1'b0);
    write_mbist_start(1'b1);
    load_instruction(IR_MBIST_STATUS);
    for (int poll = 0; poll < REFUSAL_POLLS; poll++) begin
      read_mbist_status(status);
      if (status[BIT_REFUSED] === 1'b1) break;
    end
    report_status("after a start during the pass", status);
    expect_value("MBIST_STATUS after a start during the pass",
                 32'(status & 16'h0007), 32'h0006);
    register_read(ADDRESS_STATUS, read_data);
    expect_value("STATUS.BIST after the refused start", 32'(read_data[STATUS_BIST]), 32'h0);

    $display("mbist: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #400us;
    $fatal(1, "sequence did not finish");
  end

endmodule
