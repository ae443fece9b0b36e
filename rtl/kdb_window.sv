// 5x5 window registers with edge replication, live column and input staging.
module kdb_window (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [11:0]  in_pixel,
  input  logic         in_valid,
  input  logic [2:0]   stage_index,
  input  logic [767:0] bank_data,

  // applied at the end of a cycle with win_enable
  input  logic         win_enable,
  input  logic         ps_line_start,
  input  logic         ps_keep,
  input  logic [3:0]   ps_column,      // live column: bank in 3:2, column in 1:0
  input  logic [7:0]   ps_slot,        // row slot of rows y - 2 .. y + 1

  // P0 selects
  input  logic         bot_from_input,
  input  logic [2:0]   bot_index,
  input  logic         bot_keep,
  input  logic         bot_line_start,
  input  logic         bot_replicated,
  input  logic         bot_half0,

  output logic [299:0] window_pixels,
  output logic [95:0]  stage_pixels
);

  // Rows 0..4 are y - 2 .. y + 2 and columns 0..3 are x - 2 .. x + 1; the
  // live column x + 2 is live_column for rows 0..3 and bottom_pixel for row 4.
  logic [11:0] window_reg [5][4];
  logic [11:0] live_column [4];
  logic [11:0] stage [8];
  logic [11:0] tap [5][5];
  logic [11:0] bottom_pixel;

  // P0 TAPS
  always_comb begin
    // Columns W and W + 1 repeat W - 1, which the bottom row already holds:
    // staging may have taken the next row's pixels once the last group of
    // the line is written. Replicated bottom rows repeat row y + 1.
    if (bot_replicated) begin
      bottom_pixel = live_column[3];
    end else if (bot_keep) begin
      bottom_pixel = window_reg[4][3];
    end else if (bot_from_input) begin
      bottom_pixel = in_pixel;
    end else begin
      bottom_pixel = stage[bot_index];
    end
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < 4; k++) begin
        tap[r][k] = window_reg[r][k];
      end
    end
    for (int r = 0; r < 4; r++) begin
      tap[r][4] = live_column[r];
    end
    tap[4][4] = bottom_pixel;
    // At a line start the bottom row's columns 0 and 1 are still in staging.
    if (bot_line_start) begin
      tap[4][0] = stage[{bot_half0, 2'd0}];
      tap[4][1] = stage[{bot_half0, 2'd0}];
      tap[4][2] = stage[{bot_half0, 2'd0}];
      tap[4][3] = stage[{bot_half0, 2'd1}];
    end
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < 5; k++) begin
        window_pixels[12*(5*r + k) +: 12] = tap[r][k];
      end
    end
  end

  // LIVE COLUMN SELECT
  logic [191:0] live_word;
  logic [11:0]  column_slot [4];
  logic [11:0]  live_next [4];
  logic [11:0]  start_col0 [4];
  logic [11:0]  start_col1 [4];

  always_comb begin
    live_word = bank_data[192*ps_column[3:2] +: 192];
    for (int s = 0; s < 4; s++) begin
      column_slot[s] = live_word[48*s + 12*ps_column[1:0] +: 12];
    end
    for (int r = 0; r < 4; r++) begin
      live_next[r] = ps_keep ? live_column[r] : column_slot[ps_slot[2*r +: 2]];
      start_col0[r] = bank_data[48*ps_slot[2*r +: 2] +: 12];
      start_col1[r] = bank_data[48*ps_slot[2*r +: 2] + 12 +: 12];
    end
  end

  // WINDOW REGISTERS
  logic window_clk;

  kdb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // A line start loads columns 0, 0, 0, 1 of the new row from group 0, the
  // bottom row as a copy of row y + 1, which is what the trailing rows need;
  // otherwise the window shifts by one column.
  always_ff @(posedge window_clk) begin
    for (int r = 0; r < 5; r++) begin
      if (ps_line_start) begin
        window_reg[r][0] <= start_col0[(r == 4) ? 3 : r];
        window_reg[r][1] <= start_col0[(r == 4) ? 3 : r];
        window_reg[r][2] <= start_col0[(r == 4) ? 3 : r];
        window_reg[r][3] <= start_col1[(r == 4) ? 3 : r];
      end else begin
        for (int k = 0; k < 4; k++) begin
          window_reg[r][k] <= tap[r][k + 1];
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      live_column[r] <= live_next[r];
    end
  end

  // STAGING
  // Two groups of four input pixels, kept until the line buffer has written
  // them and every window that takes them from here has been issued.
  logic stage_clk;

  kdb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage[stage_index] <= in_pixel;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stage_pixels[12*k +: 12] = stage[k];
    end
  end

endmodule
