// ============================================================================
// stm_subpixel.sv             Parabolic refinement and confidence
// ============================================================================
module stm_subpixel #(
  parameter int FRACTION_BITS = 4,
  parameter int TAG_BITS      = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_found,
  input  logic [4:0]          in_index,
  input  logic signed [23:0]  in_g0,
  input  logic signed [23:0]  in_gm,
  input  logic signed [23:0]  in_gp,
  input  logic                in_gm_ok,
  input  logic                in_gp_ok,
  input  logic [19:0]         in_left_norm,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic                out_found,
  output logic [4:0]          out_index,
  output logic signed [4:0]   out_offset,
  output logic [4:0]          out_confidence,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int LATENCY = 3;

  // ---------------------------------------------------------------- division plan
  // o = round(2^(F-1) |A| / B) is formed as (floor(2^F |A| / B) + 1) >> 1,
  // a restoring division with F+1 quotient digits, because |A| <= B.
  localparam int DIGITS       = FRACTION_BITS + 1;
  localparam int EARLY_DIGITS = (DIGITS < 3) ? DIGITS : 3;

  // ---------------------------------------------------------------- pass through
  logic [LATENCY-1:0]               valid_q;
  logic [LATENCY-1:0]               found_q;
  logic [LATENCY-1:0][4:0]          index_q;
  logic [LATENCY-1:0][TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      found_q <= '0;
      index_q <= '0;
      tag_q   <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
      found_q <= {found_q[LATENCY-2:0], in_found};
      index_q <= {index_q[LATENCY-2:0], in_index};
      tag_q   <= {tag_q[LATENCY-2:0], in_tag};
    end
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_found = found_q[LATENCY-1];
  assign out_index = index_q[LATENCY-1];
  assign out_tag   = tag_q[LATENCY-1];

  // ---------------------------------------------------------------- parabola
  logic signed [24:0] slope;
  logic [24:0]        slope_abs;
  logic signed [25:0] curvature;
  logic               inner;
  logic [24:0]        slope_abs_q;
  logic [24:0]        curvature_q;
  logic               slope_positive_q;
  logic               refine_q;

  assign slope     = in_gm - in_gp;
  assign slope_abs = slope[24] ? -slope : slope;
  assign curvature = 26'(in_g0) + 26'(in_g0) - 26'(in_gm) - 26'(in_gp);
  assign inner     = (in_index != 5'd0) && (in_index != 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_abs_q      <= '0;
      curvature_q      <= '0;
      slope_positive_q <= 1'b0;
      refine_q         <= 1'b0;
    end else begin
      slope_abs_q      <= slope_abs;
      curvature_q      <= curvature[24:0];
      slope_positive_q <= !slope[24] && (slope != 25'sd0);
      refine_q         <= in_found && in_gm_ok && in_gp_ok && inner;
    end
  end

  // ---------------------------------------------------------------- early digits
  // The remainder stays below B, so each digit compares 2r with B
  logic [24:0]        remainder;
  logic [DIGITS-1:0]  quotient;
  logic [25:0]        difference;
  logic [24:0]        remainder_q;
  logic [DIGITS-1:0]  quotient_q;
  logic [24:0]        divisor_q;
  logic               slope_down_q;
  logic               refine_late_q;

  always_comb begin
    remainder  = slope_abs_q;
    quotient   = '0;
    difference = '0;
    for (int d = 0; d < EARLY_DIGITS; d++) begin
      if (d > 0) begin
        difference = {remainder, 1'b0} - {1'b0, curvature_q};
      end else begin
        difference = {1'b0, remainder} - {1'b0, curvature_q};
      end
      if (!difference[25]) begin
        remainder = difference[24:0];
      end else if (d > 0) begin
        remainder = {remainder[23:0], 1'b0};
      end
      quotient = {quotient[DIGITS-2:0], !difference[25]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q   <= '0;
      quotient_q    <= '0;
      divisor_q     <= '0;
      slope_down_q  <= 1'b0;
      refine_late_q <= 1'b0;
    end else begin
      remainder_q   <= remainder;
      quotient_q    <= quotient;
      divisor_q     <= curvature_q;
      slope_down_q  <= slope_positive_q;
      refine_late_q <= refine_q && (curvature_q != 25'd0);
    end
  end

  // ---------------------------------------------------------------- late digits
  logic [24:0]          late_remainder;
  logic [DIGITS-1:0]    late_quotient;
  logic [25:0]          late_difference;
  logic [DIGITS-1:0]    rounded;
  logic signed [4:0]    offset;

  always_comb begin
    late_remainder  = remainder_q;
    late_quotient   = quotient_q;
    late_difference = '0;
    for (int d = EARLY_DIGITS; d < DIGITS; d++) begin
      late_difference = {late_remainder, 1'b0} - {1'b0, divisor_q};
      if (!late_difference[25]) begin
        late_remainder = late_difference[24:0];
      end else begin
        late_remainder = {late_remainder[23:0], 1'b0};
      end
      late_quotient = {late_quotient[DIGITS-2:0], !late_difference[25]};
    end
    rounded = (late_quotient + 1'b1) >> 1;
    offset  = slope_down_q ? -5'(rounded) : 5'(rounded);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_offset <= '0;
    end else begin
      out_offset <= refine_late_q ? offset : 5'sd0;
    end
  end

  // ---------------------------------------------------------------- confidence
  // g0 R(a) in two halves of R. A negative g0 gives 0, so its magnitude
  // bits alone enter the product.
  logic [32:0] product_low;
  logic [32:0] product_high;
  logic [22:0] product_low_q;
  logic [32:0] product_high_q;
  logic        confident_q;
  logic [33:0] product_sum;
  logic [4:0]  confidence;
  logic [4:0]  confidence_q;

  assign product_low  = in_g0[22:0] * in_left_norm[9:0];
  assign product_high = in_g0[22:0] * in_left_norm[19:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low_q  <= '0;
      product_high_q <= '0;
      confident_q    <= 1'b0;
    end else begin
      product_low_q  <= product_low[32:10];
      product_high_q <= product_high;
      confident_q    <= in_found && !in_g0[23];
    end
  end

  // product_sum holds bits 43:10 of g0 R(a)
  assign product_sum = 34'(product_low_q) + 34'(product_high_q);
  assign confidence  = (product_sum[33:22] != '0) ? 5'd31 : product_sum[21:17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confidence_q   <= '0;
      out_confidence <= '0;
    end else begin
      confidence_q   <= confident_q ? confidence : 5'd0;
      out_confidence <= confidence_q;
    end
  end

  // ---------------------------------------------------------------- checks
  a_latency : assert property (
    @(posedge clk) LATENCY == stm_pkg::SUBPIXEL_LATENCY
  ) else $error("subpixel stages differ from SUBPIXEL_LATENCY");

  a_fraction : assert property (
    @(posedge clk) FRACTION_BITS >= 1 && FRACTION_BITS <= 4
  ) else $error("FRACTION_BITS outside 1 to 4");

endmodule
