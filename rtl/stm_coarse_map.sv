// ============================================================================
// stm_coarse_map.sv           Coarse-map banks, arbiter and register window
// ============================================================================
module stm_coarse_map (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   cm_req_valid,
  input  logic [35:0]  cm_req_addr,
  output logic [3:0]   cm_resp_valid,
  output logic [255:0] cm_resp_data,

  input  logic         cmap_write_valid,
  input  logic [1:0]   cmap_write_bank,
  input  logic [8:0]   cmap_write_word,
  input  logic [63:0]  cmap_write_data,
  output logic         cmap_write_ack,

  input  logic         win_req,
  input  logic         win_we,
  input  logic [1:0]   win_bank,
  input  logic [8:0]   win_word,
  input  logic         win_half,
  input  logic [31:0]  win_wdata,
  output logic         win_ack,
  output logic [31:0]  win_rdata,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // ---------------------------------------------------------------- slice requests
  logic [3:0]      request_valid;
  logic [3:0][8:0] request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_word  <= '0;
    end else begin
      request_valid <= cm_req_valid;
      request_word  <= cm_req_addr;
    end
  end

  // ---------------------------------------------------------------- window request
  logic        window_pending;
  logic        window_write;
  logic [1:0]  window_bank;
  logic [8:0]  window_word;
  logic        window_half;
  logic [31:0] window_data;
  logic        window_in_map;
  logic        window_skip;
  logic        window_issue;

  assign window_in_map = window_word < 9'(stm_pkg::BANK_WORDS);
  assign window_skip   = window_pending && !window_in_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_write   <= 1'b0;
      window_bank    <= '0;
      window_word    <= '0;
      window_half    <= 1'b0;
      window_data    <= '0;
    end else begin
      if (win_req) begin
        window_pending <= 1'b1;
        window_write   <= win_we;
        window_bank    <= win_bank;
        window_word    <= win_word;
        window_half    <= win_half;
        window_data    <= win_wdata;
      end else if (window_issue || window_skip) begin
        window_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- arbiter
  // Slice fetches first, then coarse-matcher writes, then the window
  logic [3:0]       slice_grant;
  logic [3:0]       write_grant;
  logic [3:0]       window_grant;
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_wmask;
  logic [3:0][63:0] bank_rdata;
  logic [63:0]      window_mask;

  assign window_mask = window_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_grant[k]  = request_valid[k];
      write_grant[k]  = cmap_write_valid && (cmap_write_bank == 2'(k)) && !slice_grant[k];
      window_grant[k] = window_pending && window_in_map && (window_bank == 2'(k))
                        && !slice_grant[k] && !(cmap_write_valid && cmap_write_bank == 2'(k));
      bank_men[k]     = slice_grant[k] || write_grant[k] || window_grant[k];
      bank_wen[k]     = write_grant[k] || (window_grant[k] && window_write);
      if (slice_grant[k]) begin
        bank_address[k] = request_word[k];
      end else if (write_grant[k]) begin
        bank_address[k] = cmap_write_word;
      end else begin
        bank_address[k] = window_word;
      end
      bank_wdata[k] = write_grant[k] ? cmap_write_data : {window_data, window_data};
      bank_wmask[k] = write_grant[k] ? {64{1'b1}} : window_mask;
    end
  end

  assign cmap_write_ack = write_grant != 4'd0;
  assign window_issue   = window_grant != 4'd0;

  // ---------------------------------------------------------------- slice responses
  logic [3:0] slice_delay1;
  logic [3:0] slice_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_delay1  <= '0;
      slice_delay2  <= '0;
      cm_resp_valid <= '0;
      cm_resp_data  <= '0;
    end else begin
      slice_delay1  <= slice_grant;
      slice_delay2  <= slice_delay1;
      cm_resp_valid <= slice_delay2;
      for (int k = 0; k < 4; k++) begin
        if (slice_delay2[k]) begin
          cm_resp_data[64*k +: 64] <= bank_rdata[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------- window response
  logic        window_read_delay1;
  logic        window_read_delay2;
  logic [63:0] window_word_read;

  assign window_word_read = bank_rdata[window_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_delay1 <= 1'b0;
      window_read_delay2 <= 1'b0;
      win_ack            <= 1'b0;
      win_rdata          <= '0;
    end else begin
      window_read_delay1 <= window_issue && !window_write;
      window_read_delay2 <= window_read_delay1;
      win_ack            <= (window_issue && window_write) || window_skip || window_read_delay2;
      if (window_read_delay2) begin
        win_rdata <= window_half ? window_word_read[63:32] : window_word_read[31:0];
      end else if (window_skip) begin
        win_rdata <= '0;
      end
    end
  end

  // ---------------------------------------------------------------- BIST
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [8:0]  bist_address;
  logic [63:0] bist_wdata;

  stm_mbist #(
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .COUNT     (4)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .busy       (),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata),
    .bist_rdata (bank_rdata)
  );

  // ---------------------------------------------------------------- banks
  stm_sram_512x64 u_cmap_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (bank_men[0]),
    .wen        (bank_wen[0]),
    .addr       (bank_address[0]),
    .wdata      (bank_wdata[0]),
    .wmask      (bank_wmask[0]),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  stm_sram_512x64 u_cmap_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (bank_men[1]),
    .wen        (bank_wen[1]),
    .addr       (bank_address[1]),
    .wdata      (bank_wdata[1]),
    .wmask      (bank_wmask[1]),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  stm_sram_512x64 u_cmap_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (bank_men[2]),
    .wen        (bank_wen[2]),
    .addr       (bank_address[2]),
    .wdata      (bank_wdata[2]),
    .wmask      (bank_wmask[2]),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  stm_sram_512x64 u_cmap_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (bank_men[3]),
    .wen        (bank_wen[3]),
    .addr       (bank_address[3]),
    .wdata      (bank_wdata[3]),
    .wmask      (bank_wmask[3]),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  // ---------------------------------------------------------------- checks
  a_one_window_access : assert property (
    @(posedge clk) disable iff (!rst_n)
    win_req |-> !window_pending && !window_read_delay1 && !window_read_delay2
  ) else $error("window request while one is outstanding");

endmodule
