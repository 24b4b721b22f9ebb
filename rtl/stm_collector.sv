// ============================================================================
// stm_collector.sv            Result FIFOs, beat packing and output port
// ============================================================================
module stm_collector (
  input  logic         clk,
  input  logic         rst_n,

  // pass control
  input  logic         pass2_start,
  input  logic [8:0]   cfg_rows,
  output logic         pass2_done,

  // slice side, slice k in bits of index k
  input  logic [3:0]   res_valid,
  input  logic [63:0]  res_data,
  output logic [3:0]   res_ready,

  // output stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  output logic         collector_idle
);

  import stm_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int DEPTH          = 16;
  localparam int BEAT_RESULTS   = 4;
  localparam int ROW_BEATS      = SLICE_COLUMNS / BEAT_RESULTS;
  localparam int READY_FREE     = 8;

  // ---------------------------------------------------------------- input registers
  logic [SLICES-1:0]                  result_valid;
  logic [SLICES-1:0][RESULT_BITS-1:0] result_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_data  <= '0;
    end else begin
      result_valid <= res_valid;
      result_data  <= res_data;
    end
  end

  // ---------------------------------------------------------------- FIFOs
  // Results are read four at a time, so the read pointer counts beats
  logic [RESULT_BITS-1:0] fifo_entry [SLICES][DEPTH];
  logic [SLICES-1:0][3:0] write_pointer;
  logic [SLICES-1:0][1:0] read_pointer;
  logic [SLICES-1:0][4:0] fill_level;
  logic [SLICES-1:0]      beat_ready;
  logic [SLICES-1:0]      fifo_pop;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      beat_ready[k] = fill_level[k] >= 5'(BEAT_RESULTS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < DEPTH; i++) begin
          fifo_entry[k][i] <= '0;
        end
      end
      write_pointer <= '0;
      read_pointer  <= '0;
      fill_level    <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (result_valid[k]) begin
          fifo_entry[k][write_pointer[k]] <= result_data[k];
          write_pointer[k]                <= write_pointer[k] + 4'd1;
        end
        if (fifo_pop[k]) begin
          read_pointer[k] <= read_pointer[k] + 2'd1;
        end
        fill_level[k] <= fill_level[k] + 5'(result_valid[k]) - (fifo_pop[k] ? 5'(BEAT_RESULTS) : 5'd0);
      end
    end
  end

  // ---------------------------------------------------------------- credits
  // Up to five results can still arrive after a level is sampled, which
  // eight free entries cover
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        res_ready[k] <= fill_level[k] <= 5'(DEPTH - READY_FREE);
      end
    end
  end

  // ---------------------------------------------------------------- output handshake
  // m_axis_tready reaches only tready_q and the output enables, so the rest
  // learns one cycle late whether the output register took the staged beat
  logic beat_valid;
  logic beat_offered;
  logic offered_q;
  logic tvalid_q;
  logic tready_q;
  logic beat_taken;
  logic output_load;
  logic beat_load;

  assign beat_taken   = offered_q && (!tvalid_q || tready_q);
  assign beat_offered = beat_valid && !beat_taken;
  assign beat_load    = !beat_valid || beat_taken;
  assign output_load  = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
      tvalid_q  <= 1'b0;
      tready_q  <= 1'b0;
    end else begin
      offered_q <= beat_offered;
      tvalid_q  <= m_axis_tvalid;
      tready_q  <= m_axis_tready;
    end
  end

  // ---------------------------------------------------------------- round robin
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       grant_valid;

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int i = SLICES; i >= 1; i--) begin
      if (beat_ready[2'(last_grant + 2'(i))]) begin
        grant       = 2'(last_grant + 2'(i));
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      fifo_pop[k] = beat_load && grant_valid && grant == 2'(k);
    end
  end

  // ---------------------------------------------------------------- beat framing
  logic [SLICES-1:0][5:0] row_beat;
  logic [SLICES-1:0][8:0] rows_left;
  logic [SLICES-1:0]      frame_first;
  logic [SLICES-1:0]      frame_finished;
  logic [SLICES-1:0]      beat_last;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      beat_last[k] = row_beat[k] == 6'(ROW_BEATS - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_beat       <= '0;
      rows_left      <= '0;
      frame_first    <= '0;
      frame_finished <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (pass2_start) begin
          row_beat[k]       <= 6'd0;
          rows_left[k]      <= cfg_rows;
          frame_first[k]    <= 1'b1;
          frame_finished[k] <= 1'b0;
        end else if (fifo_pop[k]) begin
          frame_first[k] <= 1'b0;
          if (beat_last[k]) begin
            row_beat[k]  <= 6'd0;
            rows_left[k] <= rows_left[k] - 9'd1;
            if (rows_left[k] == 9'd1) begin
              frame_finished[k] <= 1'b1;
            end
          end else begin
            row_beat[k] <= row_beat[k] + 6'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- staged beat
  logic [63:0] beat_data;
  logic [1:0]  beat_dest;
  logic        beat_tlast;
  logic        beat_tuser;
  logic [63:0] group_data;

  always_comb begin
    for (int i = 0; i < BEAT_RESULTS; i++) begin
      group_data[RESULT_BITS*i +: RESULT_BITS] = fifo_entry[grant][{read_pointer[grant], 2'(i)}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= 64'b0;
      beat_dest  <= 2'b0;
      beat_tlast <= 1'b0;
      beat_tuser <= 1'b0;
      last_grant <= 2'(SLICES - 1);
    end else if (beat_load) begin
      beat_valid <= grant_valid;
      if (grant_valid) begin
        beat_data  <= group_data;
        beat_dest  <= grant;
        beat_tlast <= beat_last[grant];
        beat_tuser <= frame_first[grant];
        last_grant <= grant;
      end
    end
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 64'b0;
      m_axis_tdest  <= 2'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= beat_offered;
      m_axis_tdata  <= beat_data;
      m_axis_tdest  <= beat_dest;
      m_axis_tlast  <= beat_tlast;
      m_axis_tuser  <= beat_tuser;
    end
  end

  // ---------------------------------------------------------------- pass end
  // Every quarter has handed over its last beat, and the staged and output
  // registers have emptied
  logic done_pending;
  logic frame_drained;

  assign frame_drained = frame_finished == '1 && !beat_valid && !m_axis_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      pass2_done   <= 1'b0;
    end else begin
      pass2_done <= done_pending && frame_drained && !pass2_start;
      if (pass2_start) begin
        done_pending <= 1'b1;
      end else if (frame_drained) begin
        done_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- idle
  logic [SLICES-1:0] fifo_empty;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      fifo_empty[k] = fill_level[k] == 5'd0;
    end
  end

  assign collector_idle = fifo_empty == '1 && result_valid == '0 && !beat_valid && !m_axis_tvalid;

  // ---------------------------------------------------------------- checks
  for (genvar k = 0; k < SLICES; k++) begin : g_check
    a_no_overflow : assert property (
      @(posedge clk) disable iff (!rst_n)
      result_valid[k] |-> fill_level[k] < 5'(DEPTH) || fifo_pop[k]
    ) else $error("result FIFO %0d overflows", k);
  end

  a_output_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tdest)
  ) else $error("output beat changed before it was taken");

endmodule
