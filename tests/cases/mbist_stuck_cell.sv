// ============================================================================
// mbist_stuck_cell.sv         One stuck SRAM cell for the BIST bench
// ============================================================================
module mbist_stuck_cell #(
  parameter int   ENGINE = 0,
  parameter int   WORD   = 37,
  parameter int   BIT    = 5,
  parameter logic VALUE  = 1'b0
);

  // The cell is put back to VALUE after every write of its word, as a
  // stuck-at fault of the array would hold it. ENGINE counts in the order of
  // the MBIST_STATUS FAIL bits.
  case (ENGINE)
    0 : begin : g_slice0
      always @(frydek_stm_mbist_tb.dut.u_slice0.\u_buffer.u_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.u_slice0.\u_buffer.u_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    1 : begin : g_slice1
      always @(frydek_stm_mbist_tb.dut.u_slice1.\u_buffer.u_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.u_slice1.\u_buffer.u_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    2 : begin : g_slice2
      always @(frydek_stm_mbist_tb.dut.u_slice2.\u_buffer.u_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.u_slice2.\u_buffer.u_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    3 : begin : g_slice3
      always @(frydek_stm_mbist_tb.dut.u_slice3.\u_buffer.u_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.u_slice3.\u_buffer.u_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    4 : begin : g_sums
      always @(frydek_stm_mbist_tb.dut.\u_pyramid.u_pyr_sum_right.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.\u_pyramid.u_pyr_sum_right.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    5 : begin : g_rows
      always @(frydek_stm_mbist_tb.dut.\u_pyramid.u_coarse_row_left_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.\u_pyramid.u_coarse_row_left_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    6 : begin : g_map
      always @(frydek_stm_mbist_tb.dut.\u_coarse_map.u_cmap_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD])
        frydek_stm_mbist_tb.dut.\u_coarse_map.u_cmap_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = VALUE;
    end
    default : begin : g_none
      initial $fatal(1, "no BIST engine %0d", ENGINE);
    end
  endcase

  initial begin
    $display("mbist: stuck-at-%b cell at word %0d bit %0d in a macro of engine %0d",
             VALUE, WORD, BIT, ENGINE);
  end

endmodule

bind frydek_stm_mbist_tb mbist_stuck_cell #(
  .ENGINE (`NETSIM_STUCK_ENGINE)
) u_stuck_cell ();
