// ============================================================================
// stm_zncc_lane.sv            Correlation score of one candidate
// ============================================================================
module stm_zncc_lane #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [63:0]         in_left_stack,
  input  logic [10:0]         in_left_sum,
  input  logic [63:0]         in_right_stack,
  input  logic [10:0]         in_right_sum,
  input  logic [19:0]         in_right_norm,
  input  logic                in_ok,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic signed [23:0]  out_score,
  output logic                out_ok,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int LATENCY = 4;

  // ---------------------------------------------------------------- clock gate
  logic [LATENCY-1:0]               valid_q;
  logic [LATENCY-1:0]               ok_q;
  logic [LATENCY-1:0][TAG_BITS-1:0] tag_q;
  logic                             active;
  logic                             lane_clk;

  assign active = in_valid || (|valid_q);

  stm_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (active),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      ok_q    <= '0;
      tag_q   <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
      ok_q    <= {ok_q[LATENCY-2:0], in_ok};
      tag_q   <= {tag_q[LATENCY-2:0], in_tag};
    end
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_ok    = ok_q[LATENCY-1];
  assign out_tag   = tag_q[LATENCY-1];

  // ---------------------------------------------------------------- products
  logic [3:0][16:0] product_pair;
  logic [3:0][16:0] product_pair_q;
  logic [21:0]      sum_product;
  logic [21:0]      sum_product_q;
  logic [19:0]      norm_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_pair[k] = in_left_stack[16*k +: 8] * in_right_stack[16*k +: 8]
                      + in_left_stack[16*k+8 +: 8] * in_right_stack[16*k+8 +: 8];
    end
  end

  assign sum_product = in_left_sum * in_right_sum;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_pair_q <= '0;
      sum_product_q  <= '0;
      norm_q         <= '0;
    end else begin
      product_pair_q <= product_pair;
      sum_product_q  <= sum_product;
      norm_q         <= in_right_norm;
    end
  end

  // ---------------------------------------------------------------- numerator
  // N fits 22 bits with its sign, so 8 P - S(a) S(b) is formed modulo 2^22
  logic [18:0]        product_sum;
  logic signed [21:0] numerator;
  logic signed [21:0] numerator_q;
  logic [19:0]        norm_late_q;

  assign product_sum = 19'(product_pair_q[0]) + 19'(product_pair_q[1])
                     + 19'(product_pair_q[2]) + 19'(product_pair_q[3]);
  assign numerator   = {product_sum, 3'b000} - sum_product_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_q <= '0;
      norm_late_q <= '0;
    end else begin
      numerator_q <= numerator;
      norm_late_q <= norm_q;
    end
  end

  // ---------------------------------------------------------------- partial scores
  // G fits 24 bits, so only bits 31:8 of N R are formed. The upper half of
  // R enters at bit 10, below which the sum is the lower product alone.
  logic signed [10:0] norm_low;
  logic signed [10:0] norm_high;
  logic signed [31:0] product_low;
  logic signed [21:0] product_high;
  logic        [23:0] product_low_q;
  logic        [21:0] product_high_q;

  assign norm_low     = {1'b0, norm_late_q[9:0]};
  assign norm_high    = {1'b0, norm_late_q[19:10]};
  assign product_low  = numerator_q * norm_low;
  assign product_high = numerator_q * norm_high;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low_q  <= '0;
      product_high_q <= '0;
    end else begin
      product_low_q  <= product_low[31:8];
      product_high_q <= product_high;
    end
  end

  // ---------------------------------------------------------------- score
  logic [21:0] score_high;

  assign score_high = product_low_q[23:2] + product_high_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_score <= '0;
    end else begin
      out_score <= {score_high, product_low_q[1:0]};
    end
  end

  // ---------------------------------------------------------------- checks
  a_latency : assert property (
    @(posedge clk) LATENCY == stm_pkg::LANE_LATENCY
  ) else $error("lane stages differ from LANE_LATENCY");

endmodule
