// ============================================================================
// stm_distributor.sv          Pass-two fill bus and row tokens
// ============================================================================
module stm_distributor (
  input  logic         clk,
  input  logic         rst_n,

  // pass control
  input  logic         pass2_start,
  input  logic         pass2_active,

  // pixel pair from the input
  input  logic         pix_left_valid,
  input  logic [9:0]   pix_left_column,
  input  logic [63:0]  pix_left_data,
  input  logic         pix_right_valid,
  input  logic [9:0]   pix_right_column,
  input  logic [63:0]  pix_right_data,
  output logic         pix_hold,

  // slice side, slice k in bits of index k
  output logic [3:0]   row_start,
  input  logic [3:0]   row_done,
  output logic [3:0]   fill_left_valid,
  output logic [39:0]  fill_left_column,
  output logic [255:0] fill_left_data,
  output logic [3:0]   fill_right_valid,
  output logic [39:0]  fill_right_column,
  output logic [255:0] fill_right_data,

  output logic         dist_idle
);

  import stm_pkg::*;

  // ---------------------------------------------------------------- column ownership
  // Slice k holds left columns 160k to 160k+159 and right columns
  // 160k-127 to 160k+159, and a row of slice k starts with its first right
  // column, because the right stream runs 160 columns ahead
  function automatic logic [9:0] first_right(input int k);
    return (k == 0) ? 10'd0 : 10'(SLICE_COLUMNS * k - MAX_DISPARITY);
  endfunction

  function automatic logic [9:0] first_left(input int k);
    return 10'(SLICE_COLUMNS * k);
  endfunction

  function automatic logic [9:0] last_column(input int k);
    return 10'(SLICE_COLUMNS * k + SLICE_COLUMNS - 1);
  endfunction

  logic [SLICES-1:0] left_target;
  logic [SLICES-1:0] right_target;
  logic [SLICES-1:0] row_first;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      left_target[k]  = pix_left_valid
                     && pix_left_column >= first_left(k)
                     && pix_left_column <= last_column(k);
      right_target[k] = pix_right_valid
                     && pix_right_column >= first_right(k)
                     && pix_right_column <= last_column(k);
      row_first[k]    = pix_right_valid && pix_right_column == first_right(k);
    end
  end

  // ---------------------------------------------------------------- row tokens
  logic [SLICES-1:0]      row_done_q;
  logic [SLICES-1:0][1:0] outstanding;
  logic [SLICES-1:0]      buffer_free;
  logic                   pair_valid;
  logic                   pair_send;

  assign pair_valid = pix_left_valid || pix_right_valid;
  assign pix_hold   = pass2_active && (row_first & ~buffer_free) != '0;
  assign pair_send  = pass2_active && pair_valid && !pix_hold;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      buffer_free[k] = outstanding[k] != 2'd2 || row_done_q[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done_q  <= '0;
      outstanding <= '0;
    end else begin
      row_done_q <= row_done;
      for (int k = 0; k < SLICES; k++) begin
        if (pass2_start) begin
          outstanding[k] <= 2'd0;
        end else if (pair_send && row_first[k] && !row_done_q[k]) begin
          outstanding[k] <= outstanding[k] + 2'd1;
        end else if (row_done_q[k] && !(pair_send && row_first[k])) begin
          outstanding[k] <= outstanding[k] - 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- fill pipeline
  // Stage s sits beside slice s and keeps only the targets of slices s and
  // beyond, so the bus steps along the slice row one register at a time
  for (genvar s = 0; s < SLICES; s++) begin : g_stage
    logic [SLICES-1:s] left_valid;
    logic [SLICES-1:s] right_valid;
    logic              start;
    logic [9:0]        left_column;
    logic [63:0]       left_data;
    logic [9:0]        right_column;
    logic [63:0]       right_data;
    logic [SLICES-1:s] left_valid_in;
    logic [SLICES-1:s] right_valid_in;
    logic              left_load;
    logic              right_load;
    logic              start_in;
    logic [9:0]        left_column_in;
    logic [63:0]       left_data_in;
    logic [9:0]        right_column_in;
    logic [63:0]       right_data_in;

    // The head loads a presented pair even while it is held, which keeps
    // pix_hold off the data enables, and only the valid bits wait for it
    if (s == 0) begin : g_head
      assign left_load       = pass2_active && pix_left_valid;
      assign right_load      = pass2_active && pix_right_valid;
      assign left_valid_in   = pair_send ? left_target  : '0;
      assign right_valid_in  = pair_send ? right_target : '0;
      assign start_in        = pass2_start;
      assign left_column_in  = pix_left_column;
      assign left_data_in    = pix_left_data;
      assign right_column_in = pix_right_column;
      assign right_data_in   = pix_right_data;
    end else begin : g_next
      assign left_load       = left_valid_in != '0;
      assign right_load      = right_valid_in != '0;
      assign left_valid_in   = g_stage[s-1].left_valid[SLICES-1:s];
      assign right_valid_in  = g_stage[s-1].right_valid[SLICES-1:s];
      assign start_in        = g_stage[s-1].start;
      assign left_column_in  = g_stage[s-1].left_column;
      assign left_data_in    = g_stage[s-1].left_data;
      assign right_column_in = g_stage[s-1].right_column;
      assign right_data_in   = g_stage[s-1].right_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_valid  <= '0;
        right_valid <= '0;
        start       <= 1'b0;
      end else begin
        left_valid  <= left_valid_in;
        right_valid <= right_valid_in;
        start       <= start_in;
      end
    end

    // Data moves only where a slice further on takes it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_column <= 10'b0;
        left_data   <= 64'b0;
      end else if (left_load) begin
        left_column <= left_column_in;
        left_data   <= left_data_in;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        right_column <= 10'b0;
        right_data   <= 64'b0;
      end else if (right_load) begin
        right_column <= right_column_in;
        right_data   <= right_data_in;
      end
    end

    assign row_start[s]                  = start;
    assign fill_left_valid[s]            = left_valid[s];
    assign fill_left_column[10*s +: 10]  = left_column;
    assign fill_left_data[64*s +: 64]    = left_data;
    assign fill_right_valid[s]           = right_valid[s];
    assign fill_right_column[10*s +: 10] = right_column;
    assign fill_right_data[64*s +: 64]   = right_data;
  end

  // ---------------------------------------------------------------- idle
  logic [SLICES-1:0] stage_busy;

  for (genvar s = 0; s < SLICES; s++) begin : g_idle
    assign stage_busy[s] = g_stage[s].left_valid != '0
                        || g_stage[s].right_valid != '0
                        || g_stage[s].start;
  end

  assign dist_idle = stage_busy == '0;

  // ---------------------------------------------------------------- checks
  for (genvar k = 0; k < SLICES; k++) begin : g_check
    a_token_limit : assert property (
      @(posedge clk) disable iff (!rst_n)
      outstanding[k] <= 2'd2
    ) else $error("slice %0d has more than two rows outstanding", k);

    a_release_counted : assert property (
      @(posedge clk) disable iff (!rst_n)
      row_done_q[k] |-> outstanding[k] != 2'd0 || (pair_send && row_first[k])
    ) else $error("slice %0d released a row that was never sent", k);
  end

endmodule
