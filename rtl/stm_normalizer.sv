// ============================================================================
// stm_normalizer.sv           Stack sum, variance root and normalizer
// ============================================================================
module stm_normalizer #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [63:0]         in_stack,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [63:0]         out_stack,
  output logic [10:0]         out_sum,
  output logic [19:0]         out_norm,
  output logic                out_nonzero,
  output logic [TAG_BITS-1:0] out_tag
);

  // ---------------------------------------------------------------- stages
  // Digits done at the end of each stage. The early digits of both
  // pipelines are narrow, so the first stage of each takes more of them.
  localparam int ROOT_DIGITS   = 10;
  localparam int ROOT_STAGES   = 3;
  localparam int ROOT_DONE     [ROOT_STAGES]   = '{5, 8, 10};
  localparam int DIVIDE_DIGITS = 20;
  localparam int DIVIDE_STAGES = 5;
  localparam int DIVIDE_DONE   [DIVIDE_STAGES] = '{8, 11, 14, 17, 20};
  localparam int LATENCY       = 2 + ROOT_STAGES + DIVIDE_STAGES;
  localparam int CARRY_BITS    = 1 + TAG_BITS + 64;

  function automatic int root_first(int stage);
    return (stage == 0) ? 0 : ROOT_DONE[stage-1];
  endfunction

  function automatic int divide_first(int stage);
    return (stage == 0) ? 0 : DIVIDE_DONE[stage-1];
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // ---------------------------------------------------------------- stack delay
  // S is formed again from the delayed stack, which costs fewer cells than
  // carrying it through every stage
  logic [LATENCY-1:0][CARRY_BITS-1:0] carry_q;
  logic [10:0]                        sum;
  logic [10:0]                        sum_q;
  logic [10:0]                        late_sum;
  logic [10:0]                        late_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_q <= '0;
    end else begin
      carry_q <= {carry_q[LATENCY-2:0], {in_valid, in_tag, in_stack}};
    end
  end

  always_comb begin
    late_sum = '0;
    for (int k = 0; k < 8; k++) begin
      late_sum = late_sum + 11'(carry_q[LATENCY-2][8*k +: 8]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sum_q <= '0;
    end else begin
      late_sum_q <= late_sum;
    end
  end

  assign out_valid = carry_q[LATENCY-1][CARRY_BITS-1];
  assign out_tag   = carry_q[LATENCY-1][64 +: TAG_BITS];
  assign out_stack = carry_q[LATENCY-1][63:0];
  assign out_sum   = late_sum_q;

  // ---------------------------------------------------------------- sums and squares
  logic [3:0][16:0] square_pair;
  logic [3:0][16:0] square_pair_q;

  always_comb begin
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + 11'(in_stack[8*k +: 8]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      square_pair[k] = in_stack[16*k +: 8] * in_stack[16*k +: 8]
                     + in_stack[16*k+8 +: 8] * in_stack[16*k+8 +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_pair_q <= '0;
      sum_q         <= '0;
    end else begin
      square_pair_q <= square_pair;
      sum_q         <= sum;
    end
  end

  // ---------------------------------------------------------------- variance
  // V fits 20 bits, so 8 Q - S^2 is formed modulo 2^20
  logic [16:0] square_sum;
  logic [19:0] variance;
  logic [19:0] variance_q;

  assign square_sum = square_pair_q[0] + square_pair_q[1]
                    + square_pair_q[2] + square_pair_q[3];
  assign variance   = {square_sum, 3'b000} - sum_q * sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_q <= '0;
    end else begin
      variance_q <= variance;
    end
  end

  // ---------------------------------------------------------------- square root
  // Restoring root, two radicand bits a digit. After d digits the root has
  // d bits, the remainder d+1 bits and 20-2d radicand bits are left.
  logic [9:0] root;

  for (genvar s = 0; s < ROOT_STAGES; s++) begin : root_stage
    localparam int FIRST = root_first(s);
    localparam int LAST  = ROOT_DONE[s];

    logic [11:0] remainder_in;
    logic [9:0]  root_in;
    logic [19:0] radicand_in;

    if (s == 0) begin : head
      assign remainder_in = '0;
      assign root_in      = '0;
      assign radicand_in  = variance_q;
    end else begin : tail
      assign remainder_in = 12'(root_stage[s-1].more.remainder_q);
      assign root_in      = 10'(root_stage[s-1].root_q);
      assign radicand_in  = {root_stage[s-1].more.radicand_q, {(2*FIRST){1'b0}}};
    end

    logic [11:0] remainder;
    logic [9:0]  partial_root;
    logic [19:0] radicand;
    logic [11:0] trial;
    logic [12:0] difference;

    always_comb begin
      remainder    = remainder_in;
      partial_root = root_in;
      radicand     = radicand_in;
      for (int d = FIRST; d < LAST; d++) begin
        trial      = {partial_root, 2'b01};
        difference = {1'b0, remainder[9:0], radicand[19:18]} - {1'b0, trial};
        if (!difference[12]) begin
          remainder = difference[11:0];
        end else begin
          remainder = {remainder[9:0], radicand[19:18]};
        end
        // hold the proven width, so the next digit is built narrow
        remainder    = remainder & 12'((1 << (d + 2)) - 1);
        partial_root = {partial_root[8:0], !difference[12]};
        radicand     = {radicand[17:0], 2'b00};
      end
    end

    logic [LAST-1:0] root_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        root_q <= '0;
      end else begin
        root_q <= partial_root[LAST-1:0];
      end
    end

    if (LAST < ROOT_DIGITS) begin : more
      logic [LAST:0]          remainder_q;
      logic [19-2*LAST:0]     radicand_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder_q <= '0;
          radicand_q  <= '0;
        end else begin
          remainder_q <= remainder[LAST:0];
          radicand_q  <= radicand[19 -: 20-2*LAST];
        end
      end
    end
  end

  assign root = root_stage[ROOT_STAGES-1].root_q;

  // ---------------------------------------------------------------- reciprocal
  // Restoring division of 2^20 by q. The remainder starts at 1 with the
  // quotient's bit 20 left out, so q = 1 gives 2^20 - 1, which is the clamp
  // of the definition. After c digits the remainder is at most 2^c.
  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : divide_stage
    localparam int FIRST = divide_first(s);
    localparam int LAST  = DIVIDE_DONE[s];

    logic [9:0]  divisor;
    logic [9:0]  remainder_in;
    logic [19:0] quotient_in;

    if (s == 0) begin : head
      assign divisor      = root;
      assign remainder_in = 10'd1;
      assign quotient_in  = '0;
    end else begin : tail
      assign divisor      = divide_stage[s-1].more.divisor_q;
      assign remainder_in = 10'(divide_stage[s-1].more.remainder_q);
      assign quotient_in  = 20'(divide_stage[s-1].more.quotient_q);
    end

    logic [9:0]  remainder;
    logic [19:0] quotient;
    logic [11:0] difference;

    always_comb begin
      remainder = remainder_in;
      quotient  = quotient_in;
      for (int d = FIRST; d < LAST; d++) begin
        difference = {1'b0, remainder, 1'b0} - {2'b00, divisor};
        if (!difference[11]) begin
          remainder = difference[9:0];
        end else begin
          remainder = {remainder[8:0], 1'b0};
        end
        // hold the proven width, so the next digit is built narrow
        remainder = remainder & 10'((1 << min_int(d + 2, 10)) - 1);
        quotient  = {quotient[18:0], !difference[11]};
      end
    end

    if (LAST < DIVIDE_DIGITS) begin : more
      logic [9:0]                    divisor_q;
      logic [min_int(LAST, 9):0]     remainder_q;
      logic [LAST-1:0]               quotient_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          divisor_q   <= '0;
          remainder_q <= '0;
          quotient_q  <= '0;
        end else begin
          divisor_q   <= divisor;
          remainder_q <= remainder[min_int(LAST, 9):0];
          quotient_q  <= quotient[LAST-1:0];
        end
      end
    end else begin : last
      // V = 0 leaves q = 0, which has no normalizer
      logic [19:0] norm_q;
      logic        nonzero_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          norm_q    <= '0;
          nonzero_q <= 1'b0;
        end else begin
          norm_q    <= (divisor != 10'd0) ? quotient : 20'd0;
          nonzero_q <= (divisor != 10'd0);
        end
      end
    end
  end

  assign out_norm    = divide_stage[DIVIDE_STAGES-1].last.norm_q;
  assign out_nonzero = divide_stage[DIVIDE_STAGES-1].last.nonzero_q;

  // ---------------------------------------------------------------- checks
  a_latency : assert property (
    @(posedge clk) LATENCY == stm_pkg::NORMALIZER_LATENCY
  ) else $error("normalizer stages differ from NORMALIZER_LATENCY");

endmodule
