// ============================================================================
// frydek_stm_xprop_tb.sv      Unknown control outputs from an all-X start
// ============================================================================
`timescale 1ns / 1ps

module frydek_stm_xprop_tb;

  // ---------------------------------------------------------------- clocks
  localparam realtime CLK_PERIOD     = 7.8125;
  localparam realtime REG_CLK_PERIOD = 20.0;
  localparam realtime TCK_PERIOD     = 50.0;

  // ---------------------------------------------------------------- reset lengths
  localparam realtime CORE_RESET_NS     = 112.0;
  localparam realtime REGISTER_RESET_NS = 112.0;
  localparam realtime TAP_RESET_NS      = 50.0;

  // ---------------------------------------------------------------- expected values
  localparam logic [15:0] ADDRESS_ID   = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [31:0] BLOCK_ID     = 32'h5354_4D01;
  localparam logic [31:0] IDCODE       = 32'h1F57_D001;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam int          REPORT_LIMIT = 20;

  // ---------------------------------------------------------------- ports
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        trst_n;

  logic [63:0] s_axis_left_tdata = 'x;
  logic        s_axis_left_tvalid = 1'b0;
  logic        s_axis_left_tready;
  logic        s_axis_left_tlast = 1'bx;
  logic        s_axis_left_tuser = 1'bx;
  logic [63:0] s_axis_right_tdata = 'x;
  logic        s_axis_right_tvalid = 1'b0;
  logic        s_axis_right_tready;
  logic        s_axis_right_tlast = 1'bx;
  logic        s_axis_right_tuser = 1'bx;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [1:0]  m_axis_tdest;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        tms = 1'b1;
  logic        tdi = 1'bx;
  logic        tdo;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  frydek_stm dut (.*);

  // ---------------------------------------------------------------- checks
  int  checks = 0;
  int  unknowns = 0;
  int  mismatches = 0;
  bit  checking = 1'b0;

  task automatic check_known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("%0.3f ns: %s is unknown (%b)", $realtime, name, value);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_known("s_axis_left_tready", 64'(s_axis_left_tready));
      check_known("s_axis_right_tready", 64'(s_axis_right_tready));
      check_known("m_axis_tvalid", 64'(m_axis_tvalid));
      check_known("m_axis_tlast", 64'(m_axis_tlast));
      check_known("m_axis_tuser", 64'(m_axis_tuser));
      check_known("m_axis_tdest", 64'(m_axis_tdest));
      // scan_out is left out: outside shift it shows the last register of
      // each chain, which may be a data register without reset
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      check_known("reg_ack", 64'(reg_ack));
    end
  end

  // ---------------------------------------------------------------- register port
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // ---------------------------------------------------------------- TAP
  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  // Starts and ends in Run-Test/Idle
  task automatic tap_shift(input logic instruction_register, input int length,
                           input logic [31:0] data_in, output logic [31:0] data_out);
    tap_step(1'b1, 1'bx);
    if (instruction_register) begin
      tap_step(1'b1, 1'bx);
    end
    tap_step(1'b0, 1'bx);
    tap_step(1'b0, 1'bx);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index]);
      check_known("tdo", 64'(tdo));
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
  endtask

  // ---------------------------------------------------------------- sequence
  logic [31:0] read_data;
  logic [31:0] shifted;

  // Every reset falls from X at time 0, so the clear edges reach the flops
  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    trst_n    = 1'b0;
    fork
      #1 checking = 1'b1;
      #(CORE_RESET_NS) rst_n = 1'b1;
      #(REGISTER_RESET_NS) reg_rst_n = 1'b1;
      #(TAP_RESET_NS) trst_n = 1'b1;
    join

    // Idle for a while behind every release
    repeat (8) @(posedge reg_clk);

    register_access(1'b0, ADDRESS_ID, 'x, read_data);
    check_known("reg_rdata", 64'(read_data));
    if (read_data !== BLOCK_ID) begin
      mismatches++;
      $error("ID read 0x%08h, expected 0x%08h", read_data, BLOCK_ID);
    end

    // The sink stalls through reset and the first access
    @(negedge clk);
    m_axis_tready = 1'b1;

    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    tap_shift(1'b1, 4, 32'(IR_IDCODE), shifted);
    if (shifted[3:0] !== IR_CAPTURE) begin
      mismatches++;
      $error("IR captured %b, expected %b", shifted[3:0], IR_CAPTURE);
    end
    tap_shift(1'b0, 32, 'x, shifted);
    if (shifted !== IDCODE) begin
      mismatches++;
      $error("IDCODE shifted out 0x%08h, expected 0x%08h", shifted, IDCODE);
    end

    // Pass one raises both TREADYs
    register_access(1'b1, ADDRESS_CTRL, 32'h1, read_data);
    repeat (16) @(posedge clk);
    if (s_axis_left_tready !== 1'b1 || s_axis_right_tready !== 1'b1) begin
      mismatches++;
      $error("TREADY did not rise after the start of pass one");
    end

    repeat (8) @(posedge reg_clk);
    $display("xprop: %0d checks, %0d unknown, %0d mismatches", checks, unknowns, mismatches);
    if (unknowns == 0 && mismatches == 0) begin
      $display("xprop: 1 passed, 0 failed");
    end else begin
      $display("xprop: 0 passed, 1 failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #20us;
    $fatal(1, "sequence did not finish");
  end

endmodule
