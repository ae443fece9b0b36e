// Coefficient interpolator: node-column fetch and blend, and the per-pixel coefficient accumulators.
module kdb_coef_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Frame setup
  input  logic         in_frame_start,
  input  logic [12:0]  pend_width,
  input  logic [12:0]  pend_height,
  input  logic [3:0]   pend_sx,
  input  logic [3:0]   pend_sy,

  // Issue (P0)
  input  logic         issue_valid,
  input  logic [12:0]  issue_x,
  input  logic         issue_last_in_line,
  output logic         coef_ready,
  output logic         interp_busy,        // a frame, a fetch or a slot take is under way
  output logic [299:0] coef,

  // Grid reads, data two cycles after the request
  output logic         grid_rd_en,
  output logic         grid_rd_macro,
  output logic [7:0]   grid_rd_addr,
  input  logic [127:0] grid_rd_data
);

  localparam int TAPS   = 25;
  localparam int LANES  = 4;
  localparam int GROUPS = 7;                  // taps 4g to 4g+3 are blended together
  localparam int SLOTS  = 2;

  // A node column is four grid words: row ry word 0, row ry+1 word 0, then both
  // words 1. Reads leave at phases 0, 1, 4 and 5; groups 0-2 enter the blend
  // lanes at phases 3-5 from word 0 and groups 3-6 at phases 7-10 from word 1,
  // and are written two phases later. A new column may start every 9 cycles.
  localparam int LAST_PHASE = 12;

  // FRAME AND LINE SEQUENCE
  logic        frame_pending;                 // start of frame not yet taken by the fetch
  logic        frame_loaded;                  // fetch holds a frame with lines left
  logic [3:0]  fetch_sx;
  logic [3:0]  fetch_sy;
  logic [4:0]  last_column;
  logic [12:0] last_line;
  logic [12:0] fetch_line;
  logic [4:0]  fetch_column;
  logic [9:0]  line_fraction;                 // fy << (10 - sy)
  logic [3:0]  line_row;                      // ry

  logic [LAST_PHASE:0] phase;
  logic        job_start;
  logic        segment_job;                   // the column closes a segment
  logic        line_start_job;                // the column closes a line's first segment
  logic [SLOTS-1:0] slot_busy;                // reserved by a fetch, until consumed
  logic [SLOTS-1:0] slot_valid;               // fully written, not yet consumed
  logic        start_busy;                    // line-start values reserved, until loaded
  logic        start_valid;
  logic        write_slot;
  logic        read_slot;
  logic        consume;                       // the accumulators take the read slot
  logic        start_load;                    // the accumulators load the line-start values

  logic [9:0]  fraction_step;
  logic [10:0] fraction_sum;
  logic [4:0]  frame_last_column;
  logic [6:0]  row0_node;                     // node index 17 * (r >> 1) + c
  logic [6:0]  row1_node;
  logic [3:0]  next_row;

  assign segment_job    = (fetch_column != 5'd0);
  assign line_start_job = (fetch_column == 5'd1);
  assign job_start      = frame_loaded
                        & (phase[7:0] == '0)
                        & ~(segment_job & slot_busy[write_slot])
                        & ~(line_start_job & start_busy);

  assign fraction_step     = 10'd1 << (4'd10 - fetch_sy);
  assign fraction_sum      = {1'b0, line_fraction} + {1'b0, fraction_step};
  assign frame_last_column = 5'((13'(pend_width - 13'd1) >> pend_sx) + 13'd1);

  // Node (r, c) word w sits at 2 * (17 * (r >> 1) + c) + w of macro r[0]
  assign next_row  = line_row + 4'd1;
  assign row0_node = 7'd17 * {4'b0000, line_row[3:1]} + {2'b00, fetch_column};
  assign row1_node = 7'd17 * {4'b0000, next_row[3:1]} + {2'b00, fetch_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_loaded  <= 1'b0;
    end else begin
      if (!frame_loaded && frame_pending) begin
        frame_pending <= in_frame_start;
        frame_loaded  <= 1'b1;
      end else begin
        if (in_frame_start) begin
          frame_pending <= 1'b1;
        end
        if (job_start && fetch_column == last_column && fetch_line == last_line) begin
          frame_loaded <= 1'b0;
        end
      end
    end
  end

  // Geometry is taken from the pending bank as the first line of a frame is fetched
  logic frame_load;
  logic fetch_clk;

  assign frame_load = ~frame_loaded & frame_pending;

  kdb_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (frame_load | job_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (frame_load) begin
      fetch_sx      <= pend_sx;
      fetch_sy      <= pend_sy;
      last_column   <= frame_last_column;
      last_line     <= pend_height - 13'd1;
      fetch_line    <= '0;
      fetch_column  <= '0;
      line_fraction <= '0;
      line_row      <= '0;
    end else if (job_start) begin
      if (fetch_column == last_column) begin
        fetch_column  <= '0;
        fetch_line    <= fetch_line + 13'd1;
        line_fraction <= fraction_sum[9:0];
        if (fraction_sum[10]) begin
          line_row <= next_row;
        end
      end else begin
        fetch_column <= fetch_column + 5'd1;
      end
    end
  end

  // COLUMN FETCH
  logic [6:0]  job_row0_node;
  logic [6:0]  job_row1_node;
  logic        job_row0_macro;
  logic [9:0]  job_fraction;
  logic [3:0]  job_sx;
  logic        job_segment;
  logic        job_line_start;
  logic        job_slot;

  // Every flag registered from the phase chain is low whenever the chain is
  // empty, so the chain and the flags are clocked only while a job runs.
  logic sequence_clk;

  kdb_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (~rst_n | job_start | (|phase)),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      phase      <= '0;
      write_slot <= 1'b0;
      grid_rd_en <= 1'b0;
    end else begin
      phase      <= {phase[LAST_PHASE-1:0], job_start};
      grid_rd_en <= job_start | phase[0] | phase[3] | phase[4];
      if (job_start && segment_job) begin
        write_slot <= ~write_slot;
      end
    end
  end

  logic job_clk;
  logic address_clk;

  kdb_clock_gate u_gate_job (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  kdb_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (job_start | phase[0] | phase[3] | phase[4]),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge job_clk) begin
    job_row0_node    <= row0_node;
    job_row1_node    <= row1_node;
    job_row0_macro   <= line_row[0];
    job_fraction     <= line_fraction;
    job_sx           <= fetch_sx;
    job_segment      <= segment_job;
    job_line_start   <= line_start_job;
    job_slot         <= write_slot;
  end

  always_ff @(posedge address_clk) begin
    if (job_start) begin
      grid_rd_macro <= line_row[0];
      grid_rd_addr  <= {row0_node, 1'b0};
    end else if (phase[0]) begin
      grid_rd_macro <= ~job_row0_macro;
      grid_rd_addr  <= {job_row1_node, 1'b0};
    end else if (phase[3]) begin
      grid_rd_macro <= job_row0_macro;
      grid_rd_addr  <= {job_row0_node, 1'b1};
    end else if (phase[4]) begin
      grid_rd_macro <= ~job_row0_macro;
      grid_rd_addr  <= {job_row1_node, 1'b1};
    end
  end

  // Row ry's word is copied aside; row ry+1's word is used where the grid
  // store's read register holds it. Tap 12 straddles the two words.
  logic         row0_load;
  logic         row0_clk;
  logic         tail_clk;
  logic [127:0] row0_word;
  logic [7:0]   row0_tail;
  logic [7:0]   row1_tail;

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      row0_load <= 1'b0;
    end else begin
      row0_load <= phase[1] | phase[5];
    end
  end

  kdb_clock_gate u_gate_row0 (
    .clk         (clk),
    .enable      (row0_load),
    .test_enable (scan_en),
    .gated_clk   (row0_clk)
  );

  kdb_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0_word <= grid_rd_data;
  end

  always_ff @(posedge tail_clk) begin
    row0_tail <= row0_word[127:120];
    row1_tail <= grid_rd_data[127:120];
  end

  // Blend attributes of the column being blended
  logic [9:0] blend_fraction;
  logic [3:0] blend_sx;
  logic       blend_segment;
  logic       blend_line_start;
  logic       blend_slot;

  always_ff @(posedge tail_clk) begin
    blend_fraction   <= job_fraction;
    blend_sx         <= job_sx;
    blend_segment    <= job_segment;
    blend_line_start <= job_line_start;
    blend_slot       <= job_slot;
  end

  // BLEND LANES
  logic [GROUPS-1:0] group_l0;
  logic [GROUPS-1:0] group_l1;
  logic [GROUPS-1:0] group_l2;
  logic              active_l1;
  logic              lanes_l1_clk;
  logic              lanes_l2_clk;
  logic [SLOTS-1:0][GROUPS-1:0] slot_write;
  logic [GROUPS-1:0] start_write;

  assign group_l0 = {phase[10:7], phase[5:3]};
  assign group_l1 = {phase[11:8], phase[6:4]};
  assign group_l2 = {phase[12:9], phase[7:5]};

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      active_l1   <= 1'b0;
      slot_write  <= '0;
      start_write <= '0;
    end else begin
      active_l1   <= |group_l0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_write[s] <= (blend_segment && blend_slot == 1'(s)) ? group_l1 : '0;
      end
      start_write <= blend_line_start ? group_l1 : '0;
    end
  end

  kdb_clock_gate u_gate_lanes_l1 (
    .clk         (clk),
    .enable      (|group_l0),
    .test_enable (scan_en),
    .gated_clk   (lanes_l1_clk)
  );

  kdb_clock_gate u_gate_lanes_l2 (
    .clk         (clk),
    .enable      (active_l1),
    .test_enable (scan_en),
    .gated_clk   (lanes_l2_clk)
  );

  // Column values of the previous node column, plus 8 (see the accumulator load)
  logic [19:0] previous [TAPS];

  logic [LANES-1:0][19:0] lane_previous;
  logic [LANES-1:0][13:0] lane_increment;
  logic [LANES-1:0][11:0] lane_error;
  logic [LANES-1:0][19:0] lane_value_l2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [9:0]  row0_coef;
    logic [9:0]  row1_coef;
    logic [10:0] difference_l1;
    logic [9:0]  row0_coef_l1;
    logic [19:0] value_l1;
    logic [19:0] value_l2;
    logic [20:0] delta;

    // L0: pick the lane's tap of the current group from both rows
    always_comb begin
      row0_coef = '0;
      row1_coef = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_l0[g] && 4 * g + l < TAPS) begin
          if (4 * g + l < 12) begin
            row0_coef = row0_coef | row0_word[10 * (4 * g + l) +: 10];
            row1_coef = row1_coef | grid_rd_data[10 * (4 * g + l) +: 10];
          end else if (4 * g + l == 12) begin
            row0_coef = row0_coef | {row0_word[1:0], row0_tail};
            row1_coef = row1_coef | {grid_rd_data[1:0], row1_tail};
          end else begin
            row0_coef = row0_coef | row0_word[10 * (4 * g + l) - 128 +: 10];
            row1_coef = row1_coef | grid_rd_data[10 * (4 * g + l) - 128 +: 10];
          end
        end
      end
    end

    always_ff @(posedge lanes_l1_clk) begin
      difference_l1 <= 11'(signed'(row1_coef)) - 11'(signed'(row0_coef));
      row0_coef_l1  <= row0_coef;
    end

    // L1: vertical blend, 10 fraction bits, with 8 added for the later rounding
    assign value_l1 = {row0_coef_l1, 10'd8}
                    + 20'(signed'(difference_l1) * signed'({1'b0, blend_fraction}));

    always_ff @(posedge lanes_l2_clk) begin
      value_l2 <= value_l1;
    end

    // L2: segment difference, rounded increment and its error against the exact step
    always_comb begin
      lane_previous[l] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_l2[g] && 4 * g + l < TAPS) begin
          lane_previous[l] = lane_previous[l] | previous[4 * g + l];
        end
      end
    end

    assign delta = 21'(signed'(value_l2)) - 21'(signed'(lane_previous[l]));

    // increment = (delta + 2^(sx+3)) >> (sx+4); error = delta's low sx+4 bits,
    // signed, times 2^(8-sx) so that 4096 * increment + error = delta << (8-sx).
    always_comb begin
      case (blend_sx)
        4'd5:    lane_increment[l] = 14'(signed'(delta[20:9]))  + 14'(delta[8]);
        4'd6:    lane_increment[l] = 14'(signed'(delta[20:10])) + 14'(delta[9]);
        4'd7:    lane_increment[l] = 14'(signed'(delta[20:11])) + 14'(delta[10]);
        4'd8:    lane_increment[l] = 14'(signed'(delta[20:12])) + 14'(delta[11]);
        default: lane_increment[l] = 14'(signed'(delta[20:8]))  + 14'(delta[7]);
      endcase
      case (blend_sx)
        4'd5:    lane_error[l] = {delta[8:0], 3'b000};
        4'd6:    lane_error[l] = {delta[9:0], 2'b00};
        4'd7:    lane_error[l] = {delta[10:0], 1'b0};
        4'd8:    lane_error[l] = delta[11:0];
        default: lane_error[l] = {delta[7:0], 4'b0000};
      endcase
    end

    assign lane_value_l2[l] = value_l2;
  end

  // COLUMN STORE
  // previous[t] is written by every column. A segment's slot takes the
  // increment and error of the new column against it; a line's first segment
  // also keeps the old value, from which the accumulators start the line.
  logic [13:0] slot_increment [SLOTS][TAPS];
  logic [11:0] slot_error     [SLOTS][TAPS];
  logic [3:0]  slot_sx        [SLOTS];
  logic [19:0] start_value    [TAPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_store
    localparam int WIDTH = (4 * g + LANES <= TAPS) ? LANES : TAPS - 4 * g;
    logic previous_clk;
    logic start_clk;

    kdb_clock_gate u_gate_previous (
      .clk         (clk),
      .enable      (group_l2[g]),
      .test_enable (scan_en),
      .gated_clk   (previous_clk)
    );

    kdb_clock_gate u_gate_start (
      .clk         (clk),
      .enable      (start_write[g]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    for (genvar l = 0; l < WIDTH; l++) begin : g_tap
      logic [19:0] value;
      logic [19:0] line_value;

      always_ff @(posedge previous_clk) begin
        value <= lane_value_l2[l];
      end

      always_ff @(posedge start_clk) begin
        line_value <= value;
      end

      assign previous[4 * g + l]    = value;
      assign start_value[4 * g + l] = line_value;
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic slot_clk;

      kdb_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_write[s][g]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      for (genvar l = 0; l < WIDTH; l++) begin : g_tap
        logic [13:0] increment;
        logic [11:0] error;

        always_ff @(posedge slot_clk) begin
          increment <= lane_increment[l];
          error     <= lane_error[l];
        end

        assign slot_increment[s][4 * g + l] = increment;
        assign slot_error[s][4 * g + l]     = error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy   <= '0;
      slot_valid  <= '0;
      start_busy  <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (job_start && segment_job && write_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (consume && read_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (slot_write[s][GROUPS-1]) begin
          slot_valid[s] <= 1'b1;
        end else if (consume && read_slot == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (job_start && line_start_job) begin
        start_busy <= 1'b1;
      end else if (start_load) begin
        start_busy <= 1'b0;
      end
      if (start_write[GROUPS-1]) begin
        start_valid <= 1'b1;
      end else if (start_load) begin
        start_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_write[s][GROUPS-1]) begin
        slot_sx[s] <= blend_sx;
      end
    end
  end

  // POSITION AND READY
  // The accumulators hold the coefficients of the next position to issue. A
  // segment starts where x has its low sx bits zero, and a line at x = 0.
  logic       ready;                          // accumulators hold the next position
  logic       line_start;                     // the next position starts a line
  logic       waiting_line_start;
  logic [3:0] consume_sx;
  logic [3:0] upper_mask;
  logic       next_reload;
  logic       next_boundary;
  logic       boundary;
  logic       slot_ready;
  logic       coarse_step;

  assign upper_mask    = {consume_sx > 4'd7, consume_sx > 4'd6, consume_sx > 4'd5, consume_sx > 4'd4};
  assign next_reload   = (issue_x[3:0] == 4'hF);
  assign next_boundary = issue_last_in_line | (next_reload & ((issue_x[7:4] | ~upper_mask) == 4'hF));
  assign line_start    = issue_valid ? issue_last_in_line : waiting_line_start;
  assign boundary      = issue_valid ? next_boundary : ~ready;
  assign slot_ready    = slot_valid[read_slot] & (~line_start | start_valid);
  assign consume       = boundary & slot_ready;
  assign start_load    = consume & line_start;
  assign coarse_step   = issue_valid & next_reload & ~issue_last_in_line;
  assign coef_ready    = issue_valid ? (~next_boundary | slot_ready) : (ready | slot_ready);
  assign interp_busy   = frame_pending | frame_loaded | (|phase) | consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready              <= 1'b0;
      waiting_line_start <= 1'b1;
      read_slot          <= 1'b0;
      consume_sx         <= 4'd4;
    end else begin
      if (consume) begin
        ready      <= 1'b1;
        read_slot  <= ~read_slot;
        consume_sx <= slot_sx[read_slot];
      end else if (issue_valid && next_boundary) begin
        ready              <= 1'b0;
        waiting_line_start <= issue_last_in_line;
      end
    end
  end

  // ACCUMULATORS
  // A line start sets acc = (value + 8) >> 4 and the coarse remainder to the
  // next 8 bits, which is (Vt << 4) + 2^7 split at bit 8. Every 16 pixels the
  // coarse step 4096 * increment + error is split the same way: the fine
  // accumulator, which has already added 15 increments, adds the increment
  // plus the carry of remainder + error. At the end of a full segment the
  // coarse value has reached the next column exactly, so a segment start inside
  // a line is the same step followed by the new increment and error.
  logic step_clk;
  logic remainder_clk;
  logic segment_clk;
  logic [15:0] acc       [TAPS];
  logic [7:0]  remainder [TAPS];
  logic [13:0] increment [TAPS];
  logic [11:0] error     [TAPS];

  kdb_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (issue_valid | start_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  kdb_clock_gate u_gate_remainder (
    .clk         (clk),
    .enable      (coarse_step | start_load),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  kdb_clock_gate u_gate_segment (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  for (genvar t = 0; t < TAPS; t++) begin : g_acc
    logic [12:0] coarse;
    logic [15:0] addend;

    assign coarse = {5'b00000, remainder[t]} + 13'(signed'(error[t]));
    assign addend = 16'(signed'(increment[t]))
                  + (coarse_step ? 16'(signed'(coarse[12:8])) : 16'd0);

    always_ff @(posedge step_clk) begin
      if (start_load) begin
        acc[t] <= start_value[t][19:4];
      end else begin
        acc[t] <= acc[t] + addend;
      end
    end

    always_ff @(posedge remainder_clk) begin
      if (start_load) begin
        remainder[t] <= {start_value[t][3:0], 4'b0000};
      end else begin
        remainder[t] <= coarse[7:0];
      end
    end

    always_ff @(posedge segment_clk) begin
      increment[t] <= slot_increment[read_slot][t];
      error[t]     <= slot_error[read_slot][t];
    end

    assign coef[12*t +: 12] = acc[t][15:4];
  end

  // Only the low eight bits of x set segment boundaries (2^sx is at most 256)
  logic [4:0] unused_issue_x;
  assign unused_issue_x = issue_x[12:8];

  // Line timing issues only when the coefficients are ready
  issue_needs_ready : assert property (@(posedge clk) disable iff (!rst_n) issue_valid |-> ready);

endmodule
