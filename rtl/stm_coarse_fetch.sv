// ============================================================================
// stm_coarse_fetch.sv         Coarse-map reads and band starts of a slice
// ============================================================================
module stm_coarse_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        fetch_next,

  // coarse-map port, bank of the slice
  output logic        cm_req_valid,
  output logic [8:0]  cm_req_addr,
  input  logic        cm_resp_valid,
  input  logic [63:0] cm_resp_data,

  // coarse rows held
  output logic [1:0]  store_ready,

  // band cursor of the producer
  input  logic        cursor_start,
  input  logic        cursor_select,
  input  logic        cursor_step,
  output logic [6:0]  cursor_band,
  output logic [6:0]  cursor_band_next,

  // band of the first pixel of a row
  input  logic        first_select,
  output logic [6:0]  first_band
);

  import stm_pkg::*;

  localparam int WORDS       = BANK_COLUMNS / MAP_PER_WORD;
  localparam int COARSE_ROWS = MAX_ROWS / 4;
  localparam int WORD_BITS   = MAP_PER_WORD * MAP_BITS;

  // b = min(max(2 m - 16, 0), 96)
  function automatic logic [6:0] band_start(input logic [5:0] map);
    if (map <= 6'd8) begin
      return 7'd0;
    end else if (map >= 6'd56) begin
      return 7'd96;
    end else begin
      return {map, 1'b0} - 7'd16;
    end
  endfunction

  // ---------------------------------------------------------------- requests
  logic [6:0] fetch_row;
  logic [2:0] request_count;
  logic [2:0] response_count;
  logic       fetch_store;
  logic       requesting;
  logic       last_row;

  assign fetch_store = fetch_row[0];
  assign requesting  = request_count < 3'(WORDS);
  assign last_row    = fetch_row == 7'(COARSE_ROWS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row     <= '0;
      request_count <= 3'(WORDS);
      cm_req_valid  <= 1'b0;
      cm_req_addr   <= '0;
    end else begin
      cm_req_valid <= 1'b0;
      if (clear) begin
        fetch_row     <= '0;
        request_count <= '0;
      end else if (fetch_next && !last_row) begin
        fetch_row     <= fetch_row + 7'd1;
        request_count <= '0;
      end else if (requesting) begin
        cm_req_valid  <= 1'b1;
        cm_req_addr   <= {fetch_row, request_count[1:0]};
        request_count <= request_count + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------- responses
  logic [1:0][WORDS-1:0][WORD_BITS-1:0] store;
  logic [1:0][WORDS-1:0]                word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count <= '0;
      word_valid     <= '0;
    end else if (clear) begin
      response_count <= '0;
      word_valid     <= '0;
    end else if (fetch_next && !last_row) begin
      response_count                <= '0;
      word_valid[!fetch_store]      <= '0;
    end else if (cm_resp_valid) begin
      response_count                                 <= response_count + 3'd1;
      word_valid[fetch_store][response_count[1:0]]   <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else if (cm_resp_valid) begin
      store[fetch_store][response_count[1:0]] <= cm_resp_data[WORD_BITS-1:0];
    end
  end

  assign store_ready[0] = &word_valid[0];
  assign store_ready[1] = &word_valid[1];

  // ---------------------------------------------------------------- band cursor
  // The cursor holds the bands of the producer's cell and of the next one,
  // and points at the cell after those.
  logic       cursor_store;
  logic [1:0] pointer_word;
  logic [3:0] pointer_place;
  logic [5:0] pointer_map;
  logic [5:0] second_map;

  always_comb begin
    pointer_map = '0;
    for (int place = 0; place < MAP_PER_WORD; place++) begin
      if (pointer_place == 4'(place)) begin
        pointer_map = store[cursor_store][pointer_word][MAP_BITS*place +: MAP_BITS];
      end
    end
  end

  assign second_map  = store[cursor_select][0][MAP_BITS +: MAP_BITS];
  assign first_band  = band_start(store[first_select][0][MAP_BITS-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_store     <= 1'b0;
      pointer_word     <= '0;
      pointer_place    <= '0;
      cursor_band      <= '0;
      cursor_band_next <= '0;
    end else if (cursor_start) begin
      cursor_store     <= cursor_select;
      pointer_word     <= '0;
      pointer_place    <= 4'd2;
      cursor_band      <= band_start(store[cursor_select][0][MAP_BITS-1:0]);
      cursor_band_next <= band_start(second_map);
    end else if (cursor_step) begin
      cursor_band      <= cursor_band_next;
      cursor_band_next <= band_start(pointer_map);
      if (pointer_place == 4'(MAP_PER_WORD - 1)) begin
        pointer_place <= '0;
        pointer_word  <= pointer_word + 2'd1;
      end else begin
        pointer_place <= pointer_place + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // Every response must come within six cycles of its request
  // Bit k of request_age marks a request made k + 1 cycles ago that is
  // still open, and a response retires the oldest one.
  logic [5:0] request_age;
  logic [5:0] request_age_next;

  always_comb begin
    request_age_next = request_age;
    if (cm_resp_valid) begin
      for (int age = 0; age < 6; age++) begin
        if (request_age[age]) begin
          request_age_next = request_age & ~(6'd1 << age);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_age <= '0;
    end else begin
      request_age <= {request_age_next[4:0], cm_req_valid};
    end
  end

  a_response_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !request_age_next[5]
  ) else $error("coarse-map response later than six cycles");

  a_response_expected : assert property (
    @(posedge clk) disable iff (!rst_n)
    cm_resp_valid |-> (request_age != '0)
  ) else $error("coarse-map response without a request");

  a_fetch_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    fetch_next |-> (!requesting && response_count == 3'(WORDS))
  ) else $error("coarse row fetch while the last one is in flight");

endmodule
