// ============================================================================
// stm_sram_control.sv         BIST enable guard, clocks and read register
// ============================================================================
module stm_sram_control #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // user ports
  input  logic                 men,
  input  logic                 wen,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  output logic [DATA_BITS-1:0] rdata,

  // macro side
  output logic                 macro_clk,
  output logic                 macro_men,
  output logic                 macro_wen,
  output logic                 macro_ren,
  output logic                 macro_bist_en,
  output logic                 macro_bist_men,
  output logic                 macro_bist_wen,
  output logic                 macro_bist_ren,
  input  logic [DATA_BITS-1:0] macro_dout
);

  // ---------------------------------------------------------------- enable guard
  // The macro allows no access one cycle before and one after A_BIST_EN
  // changes, so the pin follows bist_en one cycle late and both enables
  // stay low from the request until one cycle after the pin has moved.
  logic bist_en_pin;
  logic bist_en_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin  <= 1'b0;
      bist_en_late <= 1'b0;
    end else begin
      bist_en_pin  <= bist_en;
      bist_en_late <= bist_en_pin;
    end
  end

  logic user_allowed;
  logic bist_allowed;

  assign user_allowed   = !bist_en && !bist_en_pin && !bist_en_late;
  assign bist_allowed   = bist_en && bist_en_pin && bist_en_late;

  assign macro_bist_en  = bist_en_pin;
  assign macro_men      = men && user_allowed;
  assign macro_wen      = wen;
  assign macro_ren      = !wen;
  assign macro_bist_men = bist_men && bist_allowed;
  assign macro_bist_wen = bist_wen;
  assign macro_bist_ren = !bist_wen;

  // ---------------------------------------------------------------- macro clock
  // A_CLK and A_BIST_CLK share this one gated net
  logic access;

  assign access = macro_men || macro_bist_men;

  stm_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (access),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  // ---------------------------------------------------------------- read data
  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men && !wen) || (macro_bist_men && !bist_wen);
    end
  end

  // The read register sits at the pin row: no logic between A_DOUT and D
  logic read_clk;

  stm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // ---------------------------------------------------------------- checks
  a_bist_enable_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    (macro_bist_en != $past(macro_bist_en))
      |-> (!macro_men && !macro_bist_men && $past(!macro_men && !macro_bist_men))
  ) else $error("macro access next to an A_BIST_EN change");

endmodule
