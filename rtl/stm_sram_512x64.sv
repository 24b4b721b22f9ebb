// ============================================================================
// stm_sram_512x64.sv          512x64 single-port SRAM macro wrapper
// ============================================================================
module stm_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // functional port: read data arrives two cycles after the access cycle,
  // and a write changes the bits whose wmask bit is 1
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_clk;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [63:0] macro_dout;

  stm_sram_control #(
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .men            (men),
    .wen            (wen),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .rdata          (rdata),
    .macro_clk      (macro_clk),
    .macro_men      (macro_men),
    .macro_wen      (macro_wen),
    .macro_ren      (macro_ren),
    .macro_bist_en  (macro_bist_en),
    .macro_bist_men (macro_bist_men),
    .macro_bist_wen (macro_bist_wen),
    .macro_bist_ren (macro_bist_ren),
    .macro_dout     (macro_dout)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
