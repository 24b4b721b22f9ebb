// ============================================================================
// stm_slice_buffer.sv         Ping-pong row buffers of a slice
// ============================================================================
module stm_slice_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear,
  input  logic [1:0]         slice_index,

  // fill bus, boundary copies
  input  logic               fill_left_valid,
  input  logic [9:0]         fill_left_column,
  input  logic [63:0]        fill_left_data,
  input  logic               fill_right_valid,
  input  logic [9:0]         fill_right_column,
  input  logic [63:0]        fill_right_data,

  // write stage, column relative to the slice's first left column
  output logic               write_valid,
  output logic               write_left,
  output logic signed [9:0]  write_column,
  output logic [63:0]        write_data,
  output logic               write_last,

  // rows
  output logic               next_begun,
  output logic               next_full,
  output logic               rows_held,
  input  logic               switch_row,
  input  logic               release_row,

  // reads of the active buffer, data three cycles after read_valid
  input  logic               read_valid,
  input  logic [8:0]         read_address,
  output logic [63:0]        read_data,

  // BIST
  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic [8:0]         bist_addr,
  input  logic [63:0]        bist_wdata,
  output logic [127:0]       bist_rdata
);

  import stm_pkg::*;

  // Left column c is word c and right column c is word 287 + c
  localparam int RIGHT_BASE  = SLICE_COLUMNS + MAX_DISPARITY;
  localparam int LAST_COLUMN = SLICE_COLUMNS - 1;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    ACTIVE
  } buffer_state_t;

  // ---------------------------------------------------------------- write stage
  logic [9:0]        slice_base;
  logic signed [9:0] left_column;
  logic signed [9:0] right_column;
  logic [8:0]        write_address;

  assign slice_base   = 10'(slice_index) * 10'(SLICE_COLUMNS);
  assign left_column  = signed'(fill_left_column - slice_base);
  assign right_column = signed'(fill_right_column - slice_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_left    <= 1'b0;
      write_column  <= '0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid <= fill_left_valid || fill_right_valid;
      write_left  <= fill_left_valid;
      if (fill_left_valid) begin
        write_column  <= left_column;
        write_address <= 9'(left_column);
        write_data    <= fill_left_data;
      end else if (fill_right_valid) begin
        write_column  <= right_column;
        write_address <= 9'(right_column + signed'(10'(RIGHT_BASE)));
        write_data    <= fill_right_data;
      end
    end
  end

  assign write_last = write_valid && write_left && write_column == signed'(10'(LAST_COLUMN));

  // ---------------------------------------------------------------- row states
  buffer_state_t [1:0] state;
  logic                fill_select;
  logic                active_select;
  logic [8:0]          write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= {FREE, FREE};
      fill_select   <= 1'b0;
      active_select <= 1'b1;
      write_count   <= '0;
    end else if (clear) begin
      state         <= {FREE, FREE};
      fill_select   <= 1'b0;
      active_select <= 1'b1;
      write_count   <= '0;
    end else begin
      if (write_valid) begin
        if (write_last) begin
          state[fill_select] <= FULL;
          fill_select        <= !fill_select;
          write_count        <= '0;
        end else begin
          state[fill_select] <= FILLING;
          write_count        <= write_count + 9'd1;
        end
      end
      if (release_row) begin
        state[active_select] <= FREE;
      end
      if (switch_row) begin
        state[!active_select] <= ACTIVE;
        active_select         <= !active_select;
      end
    end
  end

  assign next_begun = state[!active_select] != FREE || write_valid;
  assign next_full  = state[!active_select] == FULL;
  assign rows_held  = state != {FREE, FREE};

  // ---------------------------------------------------------------- macro ports
  logic [1:0]       macro_men;
  logic [1:0]       macro_wen;
  logic [1:0][8:0]  macro_addr;
  logic [63:0]      macro_wdata;
  logic [1:0][63:0] macro_rdata;
  logic             access_select;
  logic [1:0]       data_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men     <= '0;
      macro_wen     <= '0;
      macro_addr    <= '0;
      macro_wdata   <= '0;
      access_select <= 1'b0;
      data_select   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        macro_men[b] <= (write_valid && fill_select == 1'(b))
                     || (read_valid && active_select == 1'(b));
        macro_wen[b] <= write_valid && fill_select == 1'(b);
        if (write_valid && fill_select == 1'(b)) begin
          macro_addr[b] <= write_address;
        end else if (read_valid && active_select == 1'(b)) begin
          macro_addr[b] <= read_address;
        end
      end
      if (write_valid) begin
        macro_wdata <= write_data;
      end
      access_select <= active_select;
      data_select   <= {data_select[0], access_select};
    end
  end

  assign read_data  = macro_rdata[data_select[1]];
  assign bist_rdata = {macro_rdata[1], macro_rdata[0]};

  stm_sram_512x64 u_buf0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (macro_men[0]),
    .wen        (macro_wen[0]),
    .addr       (macro_addr[0]),
    .wdata      (macro_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (macro_rdata[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  stm_sram_512x64 u_buf1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (macro_men[1]),
    .wen        (macro_wen[1]),
    .addr       (macro_addr[1]),
    .wdata      (macro_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (macro_rdata[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // ---------------------------------------------------------------- checks
  a_one_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(fill_left_valid && fill_right_valid)
  ) else $error("left and right pixel for one slice in one cycle");

  a_fill_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_valid |-> (fill_select != active_select
                     && (state[fill_select] == FREE || state[fill_select] == FILLING))
  ) else $error("fill into a buffer that holds a row");

  a_row_length : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_last |-> (write_count == ((slice_index == 2'd0)
                                    ? 9'(2 * SLICE_COLUMNS - 1)
                                    : 9'(2 * SLICE_COLUMNS + MAX_DISPARITY - 1)))
  ) else $error("row fill with a wrong number of pixels");

  a_switch_full : assert property (
    @(posedge clk) disable iff (!rst_n)
    switch_row |-> (next_full || write_last)
  ) else $error("row switched in before its fill is complete");

  a_release_active : assert property (
    @(posedge clk) disable iff (!rst_n)
    release_row |-> state[active_select] == ACTIVE
  ) else $error("release of a buffer that is not active");

  a_read_active : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_valid |-> (state[active_select] == ACTIVE && !(write_valid && fill_select == active_select))
  ) else $error("read of a buffer that is not active");

endmodule
