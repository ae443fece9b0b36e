// Stream input: AXI4-Stream slave, input register, frame checks and recovery.
module kdb_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axis_tdata,    // bits 15:12 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,
  input  logic        cfg_valid,

  input  logic        input_hold,      // no pixel may enter two edges from now
  input  logic        sof_hold,        // do not start a frame now

  output logic        in_valid,
  output logic [11:0] in_pixel,
  output logic [12:0] in_x,
  output logic [12:0] in_y,
  output logic        in_fill,
  output logic        in_frame_start,
  output logic [12:0] in_frame_width,
  output logic [12:0] in_frame_height,
  output logic        in_accept,       // comb: a pixel enters the input register at the next edge
  output logic        in_accept_first, // comb: and it is the first of a frame
  output logic        in_wake,         // comb: a handshake or a pixel entering
  output logic        sof_pending,     // comb: a TUSER pixel is transferred now or parked

  output logic        err_short_line,
  output logic        err_long_line,
  output logic        err_early_sof,
  output logic        err_missing_sof
);

  // STATE
  logic        tready_q;
  logic        room_q;          // a pixel may enter at the next edge
  logic        active;          // a frame has started and is not complete
  logic [12:0] pos_x;           // position of the next pixel of the frame
  logic [12:0] pos_y;
  logic        fill_line;
  logic        drop_line;
  logic        parked;
  logic [11:0] park_pixel;
  logic        park_last;
  logic        sof_armed;

  logic        handshake;
  logic        take_real;
  logic        take_start;
  logic        take_parked;
  logic        take_fill;
  logic        to_park;
  logic        drop_pixel;
  logic        missing;
  logic        enter;
  logic        enter_first;
  logic [12:0] enter_x;
  logic [12:0] enter_y;
  logic        at_last_col;
  logic        at_last_row;
  logic        enter_last_col;
  logic        enter_last_row;
  logic        enter_tlast;
  logic        short_line;
  logic        long_line;

  logic        active_next;
  logic        fill_line_next;
  logic        drop_line_next;
  logic        parked_next;
  logic        tready_next;

  // DECODE
  always_comb begin
    handshake = s_axis_tvalid & s_axis_tready;

    take_parked = parked & ~active & ~sof_hold & cfg_valid & room_q;
    take_fill = room_q & (fill_line | (parked & active));
    take_start = 1'b0;
    take_real = 1'b0;
    to_park = 1'b0;
    drop_pixel = 1'b0;
    missing = 1'b0;

    // Ready is low while parked or filling, so a handshake never meets either.
    if (handshake) begin
      if (s_axis_tuser) begin
        // Ready is a register, so a start of frame that has to wait (inside
        // a frame, or held) has already been transferred. It is parked and
        // taken once the frame is completed with fill pixels and no hold is
        // left; ready stays low meanwhile.
        if (~active & ~sof_hold & cfg_valid & room_q) begin
          take_start = 1'b1;
        end else begin
          to_park = 1'b1;
        end
      end else if (drop_line | ~active) begin
        drop_pixel = 1'b1;
        missing = ~drop_line;
      end else begin
        take_real = 1'b1;
      end
    end

    enter = take_real | take_start | take_parked | take_fill;
    enter_first = take_start | take_parked;
  end

  // ENTERING PIXEL
  // A first pixel is never the last of its line or frame (W >= 64, H >= 16),
  // so the position checks need only registered values.
  always_comb begin
    at_last_col = (pos_x == in_frame_width - 13'd1);
    at_last_row = (pos_y == in_frame_height - 13'd1);
    enter_x = enter_first ? 13'd0 : pos_x;
    enter_y = enter_first ? 13'd0 : pos_y;
    enter_last_col = ~enter_first & at_last_col;
    enter_last_row = ~enter_first & at_last_row;
    enter_tlast = take_parked ? park_last : s_axis_tlast;
    short_line = (take_real | take_start | take_parked) & enter_tlast & ~enter_last_col;
    long_line = take_real & ~enter_tlast & enter_last_col;
  end

  // NEXT STATE
  always_comb begin
    active_next = active;
    fill_line_next = fill_line;
    drop_line_next = drop_line;
    parked_next = parked;

    if (to_park) begin
      parked_next = 1'b1;
    end
    if (take_parked) begin
      parked_next = 1'b0;
    end
    if (s_axis_tuser & handshake) begin
      drop_line_next = 1'b0;
    end
    if (drop_pixel & drop_line & s_axis_tlast) begin
      drop_line_next = 1'b0;
    end
    if (enter_first) begin
      active_next = 1'b1;
    end
    if (short_line) begin
      fill_line_next = 1'b1;
    end
    if (take_fill & enter_last_col) begin
      fill_line_next = 1'b0;
    end
    if (long_line) begin
      drop_line_next = 1'b1;
    end
    if (enter & enter_last_col & enter_last_row) begin
      active_next = 1'b0;
    end
  end

  // Ready is a register, so it is decided a cycle ahead from the state that
  // follows this edge. Dropping needs no room; a start of frame arriving
  // while dropping is parked when there is none.
  always_comb begin
    tready_next = 1'b0;
    if (~parked_next & ~fill_line_next) begin
      if (drop_line_next) begin
        tready_next = 1'b1;
      end else if (active_next) begin
        tready_next = ~input_hold;
      end else begin
        tready_next = cfg_valid & ~sof_hold;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      room_q <= 1'b0;
      active <= 1'b0;
      fill_line <= 1'b0;
      drop_line <= 1'b0;
      parked <= 1'b0;
      sof_armed <= 1'b0;
      pos_x <= 13'd0;
      pos_y <= 13'd0;
      in_valid <= 1'b0;
      in_fill <= 1'b0;
      in_frame_start <= 1'b0;
      in_frame_width <= 13'd0;
      in_frame_height <= 13'd0;
      err_short_line <= 1'b0;
      err_long_line <= 1'b0;
      err_early_sof <= 1'b0;
      err_missing_sof <= 1'b0;
    end else begin
      tready_q <= tready_next;
      room_q <= ~input_hold;
      active <= active_next;
      fill_line <= fill_line_next;
      drop_line <= drop_line_next;
      parked <= parked_next;

      if (enter & enter_last_col & enter_last_row) begin
        sof_armed <= 1'b1;
      end else if (missing | enter_first) begin
        sof_armed <= 1'b0;
      end

      if (enter) begin
        if (enter_last_col) begin
          pos_x <= 13'd0;
          pos_y <= enter_last_row ? 13'd0 : enter_y + 13'd1;
        end else begin
          pos_x <= enter_x + 13'd1;
          pos_y <= enter_y;
        end
      end

      if (enter_first) begin
        in_frame_width <= cfg_width;
        in_frame_height <= cfg_height;
      end

      in_valid <= enter;
      in_fill <= take_fill;
      in_frame_start <= enter_first;
      err_short_line <= short_line;
      err_long_line <= long_line;
      err_early_sof <= to_park & active;
      err_missing_sof <= missing & sof_armed;
    end
  end

  // INPUT REGISTER
  // Not clock gated: its enable would have to be known a cycle ahead, and a
  // fill pixel repeats the value that it holds.
  always_ff @(posedge clk) begin
    if (take_real | take_start) begin
      in_pixel <= s_axis_tdata[11:0];
    end else if (take_parked) begin
      in_pixel <= park_pixel;
    end
    if (enter) begin
      in_x <= enter_x;
      in_y <= enter_y;
    end
    if (to_park) begin
      park_pixel <= s_axis_tdata[11:0];
      park_last <= s_axis_tlast;
    end
  end

  // The registered domain reset forces ready low from the cycle in which it
  // falls, a cycle before the ready register itself is cleared.
  assign s_axis_tready = tready_q & rst_n;
  assign in_accept = enter;
  assign in_accept_first = enter_first;
  assign in_wake = handshake | take_parked | take_fill;
  assign sof_pending = (handshake & s_axis_tuser) | parked;

endmodule
