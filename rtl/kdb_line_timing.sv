// Line timing: output position, issue, line-buffer schedule and input hold.
module kdb_line_timing (
  input  logic         clk,
  input  logic         input_clk,      // ungated: loads with the input register
  input  logic         rst_n,
  input  logic         scan_en,

  // input side
  input  logic         in_valid,
  input  logic         in_accept,
  input  logic         in_accept_first,
  input  logic [12:0]  in_frame_width,
  input  logic [12:0]  in_frame_height,
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic [12:0]  pend_width,
  input  logic [12:0]  pend_height,
  input  logic         bist_select,    // memory test owns the read registers
  output logic         input_hold,
  output logic         sof_hold,       // comb: a size change waits for the previous frame
  output logic [2:0]   stage_index,    // staging slot of the pixel in the input register

  // issue (P0)
  input  logic         credit_available,
  input  logic         coef_ready,
  output logic         issue_valid,
  output logic [12:0]  issue_x,
  output logic [12:0]  issue_y,
  output logic         issue_first,
  output logic         issue_last_in_line,
  output logic         issue_last_in_frame,
  output logic         frame_idle,
  output logic         timing_busy,

  // line buffer ports (comb)
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [3:0]   bank_word,      // this read lands in the input word register
  output logic [1:0]   wr_bank,
  output logic [1:0]   wr_slot,
  output logic         wr_half,
  output logic         wr_from_word,

  // window: loads at the end of a cycle with win_enable (comb)
  output logic         win_enable,
  output logic         ps_line_start,
  output logic         ps_keep,
  output logic [3:0]   ps_column,
  output logic [7:0]   ps_slot,

  // window: P0 selects (registered)
  output logic         bot_from_input,
  output logic [2:0]   bot_index,
  output logic         bot_keep,
  output logic         bot_line_start,
  output logic         bot_replicated,
  output logic         bot_half0
);

  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [2:0]  r;          // running row, counted across frames
    logic [12:0] need;       // live column min(x + 2, W - 1)
    logic        col0;
    logic        col1;
    logic        keep;       // x >= W - 2: live column repeats W - 1
    logic        line_end;
    logic        first;
    logic        second;
    logic        last;
    logic        trail;      // y >= H - 2: bottom rows replicated
    logic        prefetch;   // x = 4G - 2: read group G + 1
    logic [9:0]  read_group; // that group, G + 1
    logic        start_read; // x = W - 3: read group 0 of the next row
  } position_t;

  localparam position_t ORIGIN = '{x: 13'd0, y: 13'd0, r: 3'd0, need: 13'd2, col0: 1'b1,
                                   col1: 1'b0, keep: 1'b0, line_end: 1'b0, first: 1'b1,
                                   second: 1'b0, last: 1'b0, trail: 1'b0, prefetch: 1'b0,
                                   read_group: 10'd1, start_read: 1'b0};
  localparam position_t SECOND = '{x: 13'd1, y: 13'd0, r: 3'd0, need: 13'd3, col0: 1'b0,
                                   col1: 1'b1, keep: 1'b0, line_end: 1'b0, first: 1'b1,
                                   second: 1'b0, last: 1'b0, trail: 1'b0, prefetch: 1'b0,
                                   read_group: 10'd1, start_read: 1'b0};

  // REGISTERS
  position_t   pos;            // first position not yet issued
  position_t   pos_step;       // the one after it
  logic        issue_q;
  logic [12:0] width_less1;     // output frame constants
  logic [12:0] width_less2;
  logic [12:0] width_less3;
  logic [12:0] width_less4;
  logic [12:0] width_less11;
  logic [12:0] height_less2;
  logic [12:0] height_less3;

  logic [2:0]  next_row;       // next input pixel to enter, running row and column
  logic [12:0] next_col;
  logic [3:0]  staged;         // staged pixels of groups not yet written
  logic [2:0]  write_row;      // oldest group not yet written
  logic [9:0]  write_group;
  logic [12:0] write_y;
  logic        write_own;      // rows 0 and 1 of a frame read their own word
  logic        word_requested;
  logic        word_full;
  logic        word_read_q;
  logic [7:0]  tag_address [4];   // address of the word in each read register
  logic [3:0]  tag_current;       // and no write to it since it was read
  logic [3:0]  out_read_q;
  logic [7:0]  out_read_address_q [4];

  logic        start_pend0;
  logic        start_pend1;
  logic        start_wait;
  logic [2:0]  start_row;
  logic        start_read0_q;
  logic        start_read1_q;
  logic        start_land0;
  logic        start_land1;

  logic [1:0]  open_frames;
  logic        idle_q;
  logic        win_enable_q;

  // NEXT POSITION
  // cand is the position that an issue in the next cycle would take.
  logic [2:0]  cand_r;
  logic [12:0] cand_need;
  logic        cand_col0;
  logic        cand_col1;
  logic        cand_keep;
  logic        cand_first;
  logic        cand_second;
  logic        cand_last;
  logic        cand_trail;
  position_t   cand_step;

  // Every flag of the next position compares the current one with a
  // constant of the frame, beside the increment rather than behind it.
  function automatic position_t step(input position_t p, input logic [12:0] w1,
                                     input logic [12:0] w2, input logic [12:0] w3,
                                     input logic [12:0] w4, input logic [12:0] w11,
                                     input logic [12:0] h2, input logic [12:0] h3);
    position_t n;
    if (p.line_end) begin
      n = ORIGIN;
      n.y = p.last ? 13'd0 : p.y + 13'd1;
      n.r = p.r + 3'd1;
      n.first = p.last;
      n.second = p.first & ~p.last;
      n.last = (p.y == h2);
      n.trail = ~p.last & (p.y >= h3);
    end else begin
      n = p;
      n.x = p.x + 13'd1;
      n.keep = (p.x >= w3);
      n.need = n.keep ? w1 : p.x + 13'd3;
      n.col0 = 1'b0;
      n.col1 = p.col0;
      n.line_end = (p.x == w2);
      n.start_read = (p.x == w4);
      n.prefetch = (p.x[1:0] == 2'd1) & (p.x <= w11);
      n.read_group = p.x[11:2] + 10'd2;
    end
    return n;
  endfunction

  always_comb begin
    cand_r = issue_q ? pos_step.r : pos.r;
    cand_need = issue_q ? pos_step.need : pos.need;
    cand_col0 = issue_q ? pos_step.col0 : pos.col0;
    cand_col1 = issue_q ? pos_step.col1 : pos.col1;
    cand_keep = issue_q ? pos_step.keep : pos.keep;
    cand_first = issue_q ? pos_step.first : pos.first;
    cand_second = issue_q ? pos_step.second : pos.second;
    cand_last = issue_q ? pos_step.last : pos.last;
    cand_trail = issue_q ? pos_step.trail : pos.trail;
    cand_step = step(pos_step, width_less1, width_less2, width_less3, width_less4, width_less11,
                     height_less2, height_less3);
  end

  // ISSUE
  // Output (y, x) needs input (y + 2, x + 2), column clamped to W - 1. The
  // two trailing rows need nothing more: the last line is in once row H - 3
  // has been issued. Running rows are taken modulo 8; the input leads the
  // output by 0 to 3 rows, so the difference is never ambiguous.
  logic [2:0]  need_row_diff;
  logic        arrived_now;
  logic        arrived_next;
  logic        data_ready;
  logic        issue_next;

  always_comb begin
    need_row_diff = next_row - cand_r - 3'd2;
    arrived_now = (need_row_diff == 3'd1) | ((need_row_diff == 3'd0) & (next_col > cand_need));
    arrived_next = arrived_now | ((need_row_diff == 3'd0) & in_accept & (next_col == cand_need));

    // Columns 0 and 1 of a line are served by the two line-start reads; the
    // window loads column 0 at the end of the cycle before the issue, and the
    // issue of column 1 selects from group 1 at its end.
    data_ready = 1'b1;
    if (cand_col0) begin
      data_ready = start_land0;
    end
    if (cand_col1) begin
      data_ready = start_land1 | start_read1_q;
    end

    issue_next = rst_n & (cand_trail | arrived_next) & data_ready & credit_available & coef_ready;
  end

  // OUTPUT READS
  // Group G + 1 is read at the issue of x = 4G - 2 and lands two cycles
  // later, at least a cycle before the live column enters it. Group 0 of the
  // next row is read at x = W - 3, when the last group's word has served its
  // last window column; the input's write of that group, a cycle later, still
  // finds the word in the register because the new one lands a cycle after.
  // Group 1 is read at x = W - 1 for the same reason. Row 0 of a frame holds
  // both reads until the input has written row 1 of those groups.
  logic        prefetch_fire;
  logic [9:0]  prefetch_group;
  logic        start_new0;
  logic        start_new1;
  logic        start_wait0;
  logic [2:0]  start_row0;
  logic [2:0]  written_row_diff0;
  logic [2:0]  written_row_diff1;
  logic        start_ok0;
  logic        start_ok1;
  logic        start_fire0;
  logic        start_fire1;
  logic [3:0]  out_read;
  logic [7:0]  out_address;

  always_comb begin
    prefetch_fire = issue_q & pos.prefetch;
    prefetch_group = pos.read_group;
    start_new0 = issue_q & pos.start_read;
    start_new1 = issue_q & pos.line_end;
    start_wait0 = start_new0 ? pos.last : start_wait;
    start_row0 = start_new0 ? pos.r + 3'd1 : start_row;
    written_row_diff0 = write_row - start_row0 - 3'd1;
    written_row_diff1 = write_row - start_row - 3'd1;
    // Waiting one group past the write keeps the read clear of that group's
    // own read and write in the bank.
    start_ok0 = ~start_wait0 | (written_row_diff0 == 3'd1) | ((written_row_diff0 == 3'd0) & (write_group > 10'd1));
    start_ok1 = ~start_wait | (written_row_diff1 == 3'd1) | ((written_row_diff1 == 3'd0) & (write_group > 10'd2));
    start_fire0 = (start_pend0 | start_new0) & start_ok0;
    start_fire1 = (start_pend1 | start_new1) & start_ok1;

    out_read = 4'd0;
    if (prefetch_fire) begin
      out_read[prefetch_group[1:0]] = 1'b1;
    end
    out_read[0] = out_read[0] | start_fire0;
    out_read[1] = out_read[1] | start_fire1;
    out_address = prefetch_group[9:2];
  end

  // INPUT WRITES
  // The input writes a group once its four pixels are staged and output row
  // R - 2 has issued column 4G + 1, the last one whose window takes row R - 4
  // of this group from staging. The other three rows come from a read of the
  // group made after the write of row R - 1. Rows 2 and up always find it in
  // the read register, from the output's read for row R - 2. Rows 0 and 1
  // use that register when it still holds a current copy (zero blank), and
  // otherwise read their own word, because the trailing rows of the previous
  // frame may have passed the group long before.
  logic [2:0]  write_row_diff;
  logic        output_past;        // output row R - 2 has issued column 4G + 1
  logic        write_eligible;
  logic        write_blocked;
  logic        write_fire;
  logic        own_read;
  logic        write_last_group;
  logic [3:0]  staged_next;
  logic [12:0] write_y_next;
  logic        word_match;
  logic        word_lasting;
  logic [3:0]  tag_current_next;
  logic [2:0]  pos_next_r;
  logic [12:0] pos_next_x;
  logic [2:0]  write_row_next;
  logic [9:0]  write_group_next;
  logic [7:0]  tag_address_next [4];
  logic        output_past_next;
  logic        word_match_next;

  always_comb begin
    // output_past and word_match are registered from next-state values. A
    // read register that matches stays current into the next cycle unless
    // another read lands at this edge.
    write_blocked = out_read[write_group[1:0]];
    word_lasting = word_match & ~out_read_q[write_group[1:0]] & ~write_blocked;

    write_eligible = (staged >= 4'd4) & output_past & (~write_own | word_full | word_match);
    write_fire = write_eligible & ~write_blocked;
    own_read = write_own & ~word_requested & ((staged != 4'd0) | in_valid) & ~word_lasting & ~write_blocked & ~write_fire;

    write_last_group = (write_group == in_frame_width[11:2] - 10'd1);
    write_y_next = (write_y == in_frame_height - 13'd1) ? 13'd0 : write_y + 13'd1;

    staged_next = staged + {3'd0, in_valid} - (write_fire ? 4'd4 : 4'd0);
  end

  // Staging holds two groups. A pixel entering two edges from now would be
  // the ninth unwritten one once seven are staged, so ready drops a cycle
  // ahead of that. In streaming a group is written a cycle after its last
  // pixel, so the count stays below seven unless the output has stalled.
  assign input_hold = (staged_next >= 4'd7);

  // LINE BUFFER PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = out_read[b] | ((write_fire | own_read) & (write_group[1:0] == b[1:0]));
      bank_we[b] = write_fire & (write_group[1:0] == b[1:0]);
      bank_word[b] = own_read & (write_group[1:0] == b[1:0]);
      // Select the prefetch bank by comparison, not by a variable part-select
      // on the left. Yosys writes that as a part-select with a negative base,
      // which Verilator reads as base zero, so the two readings differ.
      if (prefetch_fire & (prefetch_group[1:0] == b[1:0])) begin
        bank_addr[8*b +: 8] = out_address;
      end else begin
        bank_addr[8*b +: 8] = write_group[9:2];
      end
    end
    if (start_fire0) begin
      bank_addr[7:0] = 8'd0;
    end
    if (start_fire1) begin
      bank_addr[15:8] = 8'd0;
    end
    // Row slots follow the running row, which goes on across frames, not y:
    // the trailing rows of a frame are then rows R0 - 2 and R0 - 1 and pair
    // with input rows R0 and R0 + 1 of the next frame just as in streaming.
    // With y, row 0 would land on a slot that trailing row H - 1 still needs
    // whenever H is not a multiple of four.
    wr_bank = write_group[1:0];
    wr_slot = write_row[1:0];
    wr_half = write_group[0] ^ (write_row[0] & in_frame_width[2]);
    wr_from_word = write_own & word_full;
  end

  // WRITE-SIDE STATE FOR THE NEXT CYCLE
  always_comb begin
    // A read register goes stale when its word is written after the read.
    for (int b = 0; b < 4; b++) begin
      if (out_read_q[b]) begin
        tag_current_next[b] = ~(bank_we[b] & (write_group[9:2] == out_read_address_q[b]));
      end else begin
        tag_current_next[b] = tag_current[b] & ~(bank_we[b] & (write_group[9:2] == tag_address[b]));
      end
    end
    if (bist_select) begin
      tag_current_next = 4'd0;
    end

    pos_next_r = issue_q ? pos_step.r : pos.r;
    pos_next_x = issue_q ? pos_step.x : pos.x;
    write_row_next = write_row;
    write_group_next = write_group;
    if (write_fire) begin
      write_row_next = write_last_group ? write_row + 3'd1 : write_row;
      write_group_next = write_last_group ? 10'd0 : write_group + 10'd1;
    end
    for (int b = 0; b < 4; b++) begin
      tag_address_next[b] = out_read_q[b] ? out_read_address_q[b] : tag_address[b];
    end

    write_row_diff = write_row_next - pos_next_r;
    output_past_next = (write_row_diff == 3'd0) | (write_row_diff == 3'd1) | write_row_diff[2];
    if ((write_row_diff == 3'd2) & (pos_next_x > {1'b0, write_group_next, 2'b01})) begin
      output_past_next = 1'b1;
    end
    word_match_next = tag_current_next[write_group_next[1:0]] &
                      (tag_address_next[write_group_next[1:0]] == write_group_next[9:2]);
  end

  // WINDOW PRE-SELECT
  // At the end of each issue the window takes the live column of the next
  // position from its group's read register, so that P0 sees registers only.
  // Rows above 0 and below H - 1 take the slot of the clamped row.
  logic        start_land0_next;
  logic        start_land1_next;

  always_comb begin
    start_land0_next = (start_land0 & ~(issue_q & pos.col0)) | start_read0_q;
    start_land1_next = (start_land1 & ~(issue_q & pos.col1)) | start_read1_q;

    win_enable = win_enable_q;
    ps_line_start = cand_col0;
    ps_keep = cand_keep;
    ps_column = cand_need[3:0];
    ps_slot[1:0] = cand_first ? cand_r[1:0] : (cand_second ? cand_r[1:0] - 2'd1 : cand_r[1:0] - 2'd2);
    ps_slot[3:2] = cand_first ? cand_r[1:0] : cand_r[1:0] - 2'd1;
    ps_slot[5:4] = cand_r[1:0];
    ps_slot[7:6] = cand_last ? cand_r[1:0] : cand_r[1:0] + 2'd1;
  end

  // FRAMES
  logic [1:0]  open_frames_next;

  always_comb begin
    open_frames_next = open_frames + {1'b0, in_accept_first} - {1'b0, issue_q & pos.last & pos.line_end};
    sof_hold = ~idle_q & ((cfg_width != in_frame_width) | (cfg_height != in_frame_height));
  end

  // INPUT-SIDE REGISTERS
  // These load in the same edge as the input register, before the clock
  // trunk can open for the pixel, so they stay on the ungated clock. The
  // issue side holds still meanwhile: in_accept cannot make an issue while
  // no frame is open, because the input is then two rows short.
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      next_row <= 3'd0;
      next_col <= 13'd0;
      stage_index <= 3'd0;
      open_frames <= 2'd0;
      idle_q <= 1'b1;
    end else begin
      if (in_accept) begin
        stage_index[1:0] <= next_col[1:0];
        stage_index[2] <= next_col[2] ^ (next_row[0] & (in_accept_first ? cfg_width[2] : in_frame_width[2]));
        if (~in_accept_first & (next_col == in_frame_width - 13'd1)) begin
          next_col <= 13'd0;
          next_row <= next_row + 3'd1;
        end else begin
          next_col <= next_col + 13'd1;
        end
      end

      open_frames <= open_frames_next;
      idle_q <= (open_frames_next == 2'd0);
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      staged <= 4'd0;
      output_past <= 1'b1;
      word_match <= 1'b0;
      word_requested <= 1'b0;
      word_full <= 1'b0;
      word_read_q <= 1'b0;
      tag_current <= 4'd0;
      out_read_q <= 4'd0;
      start_pend0 <= 1'b1;
      start_pend1 <= 1'b1;
      start_wait <= 1'b1;
      start_row <= 3'd0;
      start_read0_q <= 1'b0;
      start_read1_q <= 1'b0;
      start_land0 <= 1'b0;
      start_land1 <= 1'b0;
      win_enable_q <= 1'b0;
    end else begin
      issue_q <= issue_next;
      staged <= staged_next;
      output_past <= output_past_next;
      word_match <= word_match_next;
      word_requested <= (word_requested | own_read) & ~(write_fire & write_own);
      word_full <= (word_full | word_read_q) & ~(write_fire & write_own);
      word_read_q <= own_read;
      tag_current <= tag_current_next;
      out_read_q <= out_read;

      start_pend0 <= (start_pend0 | start_new0) & ~start_ok0;
      start_pend1 <= (start_pend1 | start_new1) & ~start_ok1;
      if (start_new0) begin
        start_wait <= pos.last;
        start_row <= pos.r + 3'd1;
      end
      start_read0_q <= start_fire0;
      start_read1_q <= start_fire1;
      start_land0 <= start_land0_next;
      start_land1 <= start_land1_next;

      win_enable_q <= issue_next | (cand_col0 & start_land0_next);
    end
  end

  // POSITION REGISTERS
  // Clocked only in reset, at an issue and at a frame's first issue.
  logic position_clk;
  logic frame_size_clk;

  kdb_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (issue_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  kdb_clock_gate u_frame_size_gate (
    .clk         (clk),
    .enable      ((issue_q & pos.col0 & pos.first) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_size_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      pos <= ORIGIN;
      pos_step <= SECOND;
    end else if (issue_q) begin
      pos <= pos_step;
      pos_step <= cand_step;
    end
  end

  always_ff @(posedge frame_size_clk) begin
    if (!rst_n) begin
      width_less1 <= 13'd63;
      width_less2 <= 13'd62;
      width_less3 <= 13'd61;
      width_less4 <= 13'd60;
      width_less11 <= 13'd53;
      height_less2 <= 13'd14;
      height_less3 <= 13'd13;
    end else if (issue_q & pos.col0 & pos.first) begin
      width_less1 <= pend_width - 13'd1;
      width_less2 <= pend_width - 13'd2;
      width_less3 <= pend_width - 13'd3;
      width_less4 <= pend_width - 13'd4;
      width_less11 <= pend_width - 13'd11;
      height_less2 <= pend_height - 13'd2;
      height_less3 <= pend_height - 13'd3;
    end
  end

  // WRITE POSITION
  // A group is written only with four pixels staged, so the staged count
  // gives a registered enable that covers every write.
  logic write_clk;

  kdb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((staged >= 4'd4) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_row <= 3'd0;
      write_group <= 10'd0;
      write_y <= 13'd0;
      write_own <= 1'b1;
    end else begin
      write_row <= write_row_next;
      write_group <= write_group_next;
      if (write_fire & write_last_group) begin
        write_y <= write_y_next;
        write_own <= (write_y_next < 13'd2);
      end
    end
  end

  // READ TAGS
  // A tag changes only in the cycle after its read, so its gate takes the
  // registered read flags.
  logic read_address_clk;
  logic tag_clk;

  kdb_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (|out_read),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  kdb_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (|out_read_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge read_address_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (out_read[b]) begin
        out_read_address_q[b] <= bank_addr[8*b +: 8];
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    for (int b = 0; b < 4; b++) begin
      tag_address[b] <= tag_address_next[b];
    end
  end

  // P0 SELECTS
  // The bottom pixel of the live column is in the input register when it
  // arrived at the edge that starts P0, and in staging otherwise.
  always_ff @(posedge clk) begin
    bot_from_input <= ~arrived_now;
    bot_index[1:0] <= cand_need[1:0];
    bot_index[2] <= cand_need[2] ^ (cand_r[0] & in_frame_width[2]);
    bot_keep <= cand_keep;
    bot_line_start <= cand_col0 & ~cand_trail;
    bot_replicated <= cand_trail;
    bot_half0 <= cand_r[0] & in_frame_width[2];
  end

  // OUTPUTS
  assign issue_valid = issue_q;
  assign issue_x = pos.x;
  assign issue_y = pos.y;
  assign issue_first = pos.col0 & pos.first;
  assign issue_last_in_line = pos.line_end;
  assign issue_last_in_frame = pos.line_end & pos.last;
  assign frame_idle = idle_q;
  assign timing_busy = issue_q | ~idle_q | (staged != 4'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (staged <= 4'd8);
      assert (~(prefetch_fire & start_fire0 & (prefetch_group[1:0] == 2'd0)));
      assert (~(prefetch_fire & start_fire1 & (prefetch_group[1:0] == 2'd1)));
      assert (~(in_accept_first & (next_col != 13'd0)));
      assert (~(write_fire & ~write_own & ~word_match));
    end
  end

endmodule
