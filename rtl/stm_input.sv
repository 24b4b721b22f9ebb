// ============================================================================
// stm_input.sv                Input stream ports and pixel pairing
// ============================================================================
module stm_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] s_axis_left_tdata,
  input  logic        s_axis_left_tvalid,
  output logic        s_axis_left_tready,
  input  logic        s_axis_left_tlast,
  input  logic        s_axis_left_tuser,

  input  logic [63:0] s_axis_right_tdata,
  input  logic        s_axis_right_tvalid,
  output logic        s_axis_right_tready,
  input  logic        s_axis_right_tlast,
  input  logic        s_axis_right_tuser,

  input  logic        pass_start,
  input  logic        pass_active,
  input  logic [8:0]  cfg_rows,

  output logic        pix_left_valid,
  output logic [9:0]  pix_left_column,
  output logic [8:0]  pix_left_row,
  output logic [63:0] pix_left_data,
  output logic        pix_right_valid,
  output logic [9:0]  pix_right_column,
  output logic [8:0]  pix_right_row,
  output logic [63:0] pix_right_data,
  input  logic        pix_hold,

  output logic        input_done,
  output logic        input_idle,
  output logic        err_frame,
  output logic        err_row
);

  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  // ---------------------------------------------------------------- stream ports
  logic [1:0][63:0] axis_data;
  logic [1:0]       axis_valid;
  logic [1:0]       axis_last;
  logic [1:0]       axis_user;
  logic [1:0]       axis_ready;

  assign axis_data           = {s_axis_right_tdata, s_axis_left_tdata};
  assign axis_valid          = {s_axis_right_tvalid, s_axis_left_tvalid};
  assign axis_last           = {s_axis_right_tlast, s_axis_left_tlast};
  assign axis_user           = {s_axis_right_tuser, s_axis_left_tuser};
  assign s_axis_left_tready  = axis_ready[LEFT];
  assign s_axis_right_tready = axis_ready[RIGHT];

  // ---------------------------------------------------------------- frame size
  logic [18:0] frame_pixels;
  logic [8:0]  last_row;

  assign frame_pixels = {1'b0, cfg_rows, 9'd0} + {3'd0, cfg_rows, 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= '0;
    end else if (pass_start) begin
      last_row <= cfg_rows - 9'd1;
    end
  end

  // ---------------------------------------------------------------- per stream
  logic [1:0]       beat;
  logic [1:0]       head_valid;
  logic [1:0][63:0] head_data;
  logic [1:0]       head_last;
  logic [1:0]       head_user;
  logic [1:0]       skid_empty;
  logic [1:0]       pop;

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // port flops
    logic        port_clk;
    logic [63:0] port_data;
    logic        port_valid;
    logic        port_last;
    logic        port_user;
    logic        ready_seen;

    stm_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (axis_ready[s]),
      .test_mode (test_mode),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_data  <= '0;
        port_valid <= 1'b0;
        port_last  <= 1'b0;
        port_user  <= 1'b0;
      end else begin
        port_data  <= axis_data[s];
        port_valid <= axis_valid[s];
        port_last  <= axis_last[s];
        port_user  <= axis_user[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_seen <= 1'b0;
      end else begin
        ready_seen <= axis_ready[s];
      end
    end

    assign beat[s] = port_valid && ready_seen;

    // skid buffer
    logic [1:0][63:0] skid_data;
    logic [1:0]       skid_last;
    logic [1:0]       skid_user;
    logic             write_pointer;
    logic             read_pointer;
    logic [1:0]       skid_count;
    logic [1:0]       count_next;
    logic             skid_write;
    logic             skid_read;

    assign skid_empty[s] = skid_count == 2'd0;
    assign skid_read     = pop[s] && !skid_empty[s];
    assign skid_write    = beat[s] && !(pop[s] && skid_empty[s]);
    assign count_next    = skid_count + {1'b0, skid_write} - {1'b0, skid_read};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_data     <= '0;
        skid_last     <= '0;
        skid_user     <= '0;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        skid_count    <= '0;
      end else begin
        // A bypassed beat is written as well, into the free entry, because
        // the enable then needs no pairing logic
        if (beat[s]) begin
          skid_data[write_pointer] <= port_data;
          skid_last[write_pointer] <= port_last;
          skid_user[write_pointer] <= port_user;
        end
        if (skid_write) begin
          write_pointer <= !write_pointer;
        end
        if (skid_read) begin
          read_pointer <= !read_pointer;
        end
        skid_count <= count_next;
      end
    end

    assign head_valid[s] = !skid_empty[s] || beat[s];
    assign head_data[s]  = skid_empty[s] ? port_data : skid_data[read_pointer];
    assign head_last[s]  = skid_empty[s] ? port_last : skid_last[read_pointer];
    assign head_user[s]  = skid_empty[s] ? port_user : skid_user[read_pointer];

    // ready and beat budget
    // TREADY leaves a flop and the port flops add a cycle, so up to two beats
    // can still arrive after it falls: it is raised only while the skid
    // buffer keeps room for both.
    logic [18:0] remaining;
    logic [1:0]  unseen;
    logic        beats_left;
    logic        room;

    assign unseen     = {1'b0, beat[s]} + {1'b0, axis_ready[s]};
    assign beats_left = pass_start || (remaining > {17'd0, unseen});
    assign room       = (count_next == 2'd0) || (count_next == 2'd1 && !axis_ready[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining     <= '0;
        axis_ready[s] <= 1'b0;
      end else begin
        remaining     <= pass_start ? frame_pixels : remaining - {18'd0, beat[s]};
        axis_ready[s] <= pass_active && beats_left && room;
      end
    end

    a_skid_room : assert property (
      @(posedge clk) disable iff (!rst_n)
      skid_write |-> (skid_count != 2'd2) || skid_read
    ) else $error("skid buffer overrun");

    a_beat_budget : assert property (
      @(posedge clk) disable iff (!rst_n)
      beat[s] |-> remaining != '0
    ) else $error("beat beyond the frame");

  end

  // ---------------------------------------------------------------- pairing
  // Right pixel n is issued with left pixel n - 160 of the same frame
  logic [1:0][9:0] column;
  logic [1:0][8:0] row;
  logic [1:0]      finished;
  logic            left_started;
  logic [1:0]      need;
  logic            output_blocked;
  logic            issue;
  logic [1:0]      row_end;
  logic [1:0]      frame_end;
  logic [1:0]      frame_first;

  assign need[RIGHT]    = !finished[RIGHT];
  assign need[LEFT]     = left_started && !finished[LEFT];
  assign output_blocked = (pix_left_valid || pix_right_valid) && pix_hold;
  assign issue          = !output_blocked
                          && (need != 2'b00)
                          && (head_valid[LEFT] || !need[LEFT])
                          && (head_valid[RIGHT] || !need[RIGHT]);
  assign pop            = need & {2{issue}};

  for (genvar s = 0; s < 2; s++) begin : g_position
    assign row_end[s]     = column[s] == 10'd639;
    assign frame_end[s]   = row_end[s] && row[s] == last_row;
    assign frame_first[s] = column[s] == 10'd0 && row[s] == 9'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column       <= '0;
      row          <= '0;
      finished     <= '0;
      left_started <= 1'b0;
    end else if (pass_start) begin
      column       <= '0;
      row          <= '0;
      finished     <= '0;
      left_started <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pop[s]) begin
          column[s]   <= row_end[s] ? 10'd0 : column[s] + 10'd1;
          row[s]      <= row_end[s] ? row[s] + 9'd1 : row[s];
          finished[s] <= frame_end[s];
        end
      end
      if (pop[RIGHT] && column[RIGHT] == 10'd159 && row[RIGHT] == 9'd0) begin
        left_started <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- marker checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_frame <= 1'b0;
      err_row   <= 1'b0;
    end else begin
      err_frame <= |(pop & (head_user ^ frame_first));
      err_row   <= |(pop & (head_last ^ row_end));
    end
  end

  // ---------------------------------------------------------------- output pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_left_valid   <= 1'b0;
      pix_left_column  <= '0;
      pix_left_row     <= '0;
      pix_left_data    <= '0;
      pix_right_valid  <= 1'b0;
      pix_right_column <= '0;
      pix_right_row    <= '0;
      pix_right_data   <= '0;
    end else begin
      if (issue) begin
        pix_left_valid  <= need[LEFT];
        pix_right_valid <= need[RIGHT];
      end else if (!pix_hold) begin
        pix_left_valid  <= 1'b0;
        pix_right_valid <= 1'b0;
      end
      if (!output_blocked) begin
        pix_left_column  <= column[LEFT];
        pix_left_row     <= row[LEFT];
        pix_left_data    <= head_data[LEFT];
        pix_right_column <= column[RIGHT];
        pix_right_row    <= row[RIGHT];
        pix_right_data   <= head_data[RIGHT];
      end
    end
  end

  // ---------------------------------------------------------------- status
  logic done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (pass_start) begin
      done <= 1'b0;
    end else if (finished == 2'b11 && !output_blocked) begin
      done <= 1'b1;
    end
  end

  assign input_done = done;
  assign input_idle = (beat == 2'b00)
                      && (skid_empty == 2'b11)
                      && !pix_left_valid
                      && !pix_right_valid;

endmodule
