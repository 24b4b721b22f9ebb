// ============================================================================
// stm_mbist.sv                March C- engine for a group of macros
// ============================================================================
module stm_mbist #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter int COUNT     = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic                         fail,
  output logic                         bist_en,
  output logic                         bist_men,
  output logic                         bist_wen,
  output logic [ADDR_BITS-1:0]         bist_addr,
  output logic [DATA_BITS-1:0]         bist_wdata,
  input  logic [COUNT*DATA_BITS-1:0]   bist_rdata
);

  // ---------------------------------------------------------------- march
  // Element 0 writes 0, elements 1 to 4 read and write (3 and 4 downwards),
  // element 5 reads 0. A 0 is the all-zero word and a 1 the all-one word.
  // Element e reads ~e[0] and writes e[0].
  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL
  } phase_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  phase_t               phase_q;
  logic [1:0]           timer_q;
  logic [2:0]           element_q;
  logic [ADDR_BITS-1:0] address_q;
  logic                 second_q;
  logic                 data_q;

  function automatic logic is_down(logic [2:0] element);
    return (element == 3'd3) || (element == 3'd4);
  endfunction

  function automatic logic is_pair(logic [2:0] element);
    return (element != 3'd0) && (element != 3'd5);
  endfunction

  // ---------------------------------------------------------------- next access
  logic [2:0]           next_element;
  logic [ADDR_BITS-1:0] next_address;
  logic                 next_second;
  logic                 next_write;
  logic                 finished;
  logic                 at_end;

  assign at_end = is_down(element_q) ? (address_q == '0) : (address_q == LAST_ADDRESS);

  always_comb begin
    next_element = element_q;
    next_address = address_q;
    next_second  = 1'b0;
    finished     = 1'b0;
    if (is_pair(element_q) && !second_q) begin
      next_second = 1'b1;
    end else if (!at_end) begin
      next_address = is_down(element_q) ? address_q - 1'b1 : address_q + 1'b1;
    end else if (element_q == 3'd5) begin
      finished = 1'b1;
    end else begin
      next_element = element_q + 3'd1;
      next_address = is_down(next_element) ? LAST_ADDRESS : '0;
    end
    next_write = (next_element == 3'd0) || (is_pair(next_element) && next_second);
  end

  // ---------------------------------------------------------------- control
  // bist_en rises two cycles ahead of the first access and falls two cycles
  // after the last one. done follows once the wrappers are back in user mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= IDLE;
      timer_q   <= '0;
      element_q <= '0;
      address_q <= '0;
      second_q  <= 1'b0;
      data_q    <= 1'b0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= LEAD;
            timer_q <= '0;
            bist_en <= 1'b1;
            busy    <= 1'b1;
            done    <= 1'b0;
          end
        end
        LEAD: begin
          timer_q <= timer_q + 2'd1;
          if (timer_q == 2'd1) begin
            phase_q   <= MARCH;
            element_q <= '0;
            address_q <= '0;
            second_q  <= 1'b0;
            data_q    <= 1'b0;
            bist_men  <= 1'b1;
            bist_wen  <= 1'b1;
          end
        end
        MARCH: begin
          element_q <= next_element;
          address_q <= next_address;
          second_q  <= next_second;
          data_q    <= next_write ? next_element[0] : !next_element[0];
          bist_wen  <= next_write;
          if (finished) begin
            phase_q  <= TAIL;
            timer_q  <= '0;
            bist_men <= 1'b0;
          end
        end
        default: begin
          timer_q <= timer_q + 2'd1;
          if (timer_q == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (timer_q == 2'd3) begin
            phase_q <= IDLE;
            busy    <= 1'b0;
            done    <= 1'b1;
          end
        end
      endcase
    end
  end

  assign bist_addr  = address_q;
  assign bist_wdata = {DATA_BITS{data_q}};

  // ---------------------------------------------------------------- compare
  // Read data is at the wrappers two cycles after the access. Each macro's
  // word is compared in a cycle of its own, so that the compare can sit by
  // its macro and only one bit a macro travels to the engine; a mismatch
  // reaches fail one cycle later, still ahead of done.
  logic [1:0]       check_q;
  logic [1:0]       expect_q;
  logic [COUNT-1:0] mismatch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q    <= '0;
      expect_q   <= '0;
      mismatch_q <= '0;
      fail       <= 1'b0;
    end else begin
      check_q  <= {check_q[0], bist_men && !bist_wen};
      expect_q <= {expect_q[0], data_q};
      for (int i = 0; i < COUNT; i++) begin
        mismatch_q[i] <= check_q[1]
                         && (bist_rdata[i*DATA_BITS +: DATA_BITS] != {DATA_BITS{expect_q[1]}});
      end
      if (phase_q == IDLE && start) begin
        fail <= 1'b0;
      end else if (|mismatch_q) begin
        fail <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  a_enable_ahead : assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_men |-> bist_en && $past(bist_en) && $past(bist_en, 2)
  ) else $error("BIST access less than two cycles after bist_en rose");

  a_fail_before_done : assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(done) |-> mismatch_q == '0 && !check_q[1]
  ) else $error("a compare was still pending when done rose");

  a_enable_behind : assert property (
    @(posedge clk) disable iff (!rst_n)
    (!bist_en && $past(bist_en)) |-> !$past(bist_men) && !$past(bist_men, 2)
  ) else $error("bist_en fell less than two cycles after an access");

  // Cycle of the run that the engine state stands for, from the first cycle
  // after the start: two lead cycles, the accesses in March order and four
  // tail cycles, the last two after bist_en has fallen.
  localparam int WORDS      = 2 ** ADDR_BITS;
  localparam int ACCESSES   = 10 * WORDS;
  localparam int RUN_CYCLES = ACCESSES + 6;

  function automatic int run_position(phase_t phase, logic [1:0] timer, logic [2:0] element,
                                      logic [ADDR_BITS-1:0] address, logic second);
    int sweep;
    int access;
    sweep = is_down(element) ? int'(LAST_ADDRESS - address) : int'(address);
    if (element == 3'd0) begin
      access = sweep;
    end else if (element == 3'd5) begin
      access = 9 * WORDS + sweep;
    end else begin
      access = (2 * int'(element) - 1) * WORDS + 2 * sweep + int'(second);
    end
    case (phase)
      LEAD:    return int'(timer);
      MARCH:   return 2 + access;
      TAIL:    return 2 + ACCESSES + int'(timer);
      default: return -1;
    endcase
  endfunction

  let position = run_position(phase_q, timer_q, element_q, address_q, second_q);

  a_run_start : assert property (
    @(posedge clk) disable iff (!rst_n)
    (start && !busy) |=> busy && position == 0
  ) else $error("BIST start not taken at the first run cycle");

  a_run_step : assert property (
    @(posedge clk) disable iff (!rst_n)
    (busy && $past(busy)) |-> position == $past(position) + 1
  ) else $error("BIST run skipped or repeated a cycle");

  a_run_length : assert property (
    @(posedge clk) disable iff (!rst_n)
    $fell(busy) |-> $rose(done) && $past(position) == RUN_CYCLES - 1
  ) else $error("BIST done not %0d cycles after the start", RUN_CYCLES);

  a_run_outputs : assert property (
    @(posedge clk) disable iff (!rst_n)
    busy |-> !done
             && bist_en == (position < ACCESSES + 4)
             && bist_men == (position >= 2 && position < ACCESSES + 2)
  ) else $error("BIST enables or done out of step with the run");

endmodule
