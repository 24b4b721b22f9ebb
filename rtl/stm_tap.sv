// ============================================================================
// stm_tap.sv                  IEEE 1149.1 TAP with BIST registers
// ============================================================================
module stm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST control; bist_status from clk under the status_want /
  // status_given handshake
  output logic        bist_start_level,
  output logic        status_want,
  input  logic        status_given,
  input  logic [10:0] bist_status
);

  import stm_pkg::*;

  // ---------------------------------------------------------------- instructions
  localparam logic [3:0] INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE         = 4'b0001;

  // ---------------------------------------------------------------- controller
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts here without a release synchronizer, so the first TCK edge
  // after release already moves the controller
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------- instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ---------------------------------------------------------------- status crossing
  // A toggle handshake hands the whole word across: status_want asks, the
  // core loads bist_status and answers on status_given, and status_seen
  // copies the word once the answer is seen. The word was loaded before the
  // answer left the core and stays until the next request, so every copy is
  // a word that the core held. After trst_n the first request waits until the
  // answer's synchronizer holds the core's level.
  logic [10:0] status_seen;
  logic        status_given_seen;
  logic [1:0]  status_prime;
  logic        status_asked;

  stm_sync u_status_given_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_given),
    .q     (status_given_seen)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_prime <= 2'd0;
      status_want  <= 1'b0;
      status_asked <= 1'b0;
      status_seen  <= 11'b0;
    end else if (status_prime != 2'd3) begin
      status_prime <= status_prime + 2'd1;
    end else if (!status_asked) begin
      status_want  <= !status_given_seen;
      status_asked <= 1'b1;
    end else if (status_given_seen == status_want) begin
      status_seen  <= bist_status;
      status_asked <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- data registers
  // One shift register serves every data register, tdi enters at its length
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    unique case (instruction)
      INSTR_IDCODE       : dr_capture = IDCODE;
      INSTR_MBIST_CTRL   : dr_capture = {31'b0, bist_start_level};
      INSTR_MBIST_STATUS : dr_capture = {21'b0, status_seen};
      default            : dr_capture = 32'b0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    unique case (instruction)
      INSTR_IDCODE       : dr_shifted[31] = tdi;
      INSTR_MBIST_STATUS : dr_shifted[15] = tdi;
      default            : dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'b0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // ---------------------------------------------------------------- BIST start level
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start_level <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTR_MBIST_CTRL) begin
      bist_start_level <= dr_shift[0];
    end
  end

  // ---------------------------------------------------------------- test data out
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
