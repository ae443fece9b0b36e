// Noise coring and edge blend of the filtered pixel against its 3x3 neighbourhood.
module kdb_noise_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Issue (P0)
  input  logic         issue_valid,
  input  logic         issue_first,
  input  logic         issue_last_in_line,
  input  logic         issue_last_in_frame,
  input  logic [299:0] window_pixels,

  // Multiply array result (e4)
  input  logic [11:0]  filtered,

  // Pending bank
  input  logic [15:0]  pend_noise_offset,
  input  logic [7:0]   pend_noise_slope,
  input  logic [7:0]   pend_core_gain,
  input  logic [3:0]   pend_edge_shift,
  input  logic [111:0] pend_blend,

  // Result (e6)
  output logic         result_valid,
  output logic [11:0]  result_pixel,
  output logic         result_user,
  output logic         result_last
);

  // Window taps of the inner 3x3, row by row
  localparam int INNER [9] = '{6, 7, 8, 11, 12, 13, 16, 17, 18};
  localparam int CENTER = 12;
  localparam int LEFT   = 11;
  localparam int RIGHT  = 13;
  localparam int ABOVE  = 7;
  localparam int BELOW  = 17;

  // SIDEBAND
  // first_* and last_* are already qualified by valid_*.
  logic [6:1] valid;
  logic [6:1] first;
  logic [6:1] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[5:1], issue_valid};
      first <= {first[5:1], issue_valid & issue_first};
      last  <= {last[5:1],  issue_valid & issue_last_in_line};
    end
  end

  assign result_valid = valid[6];
  assign result_user  = first[6];
  assign result_last  = last[6];

  // STAGE CLOCKS
  logic [6:1] stage_clk;

  kdb_clock_gate u_gate_e1 (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  for (genvar s = 2; s <= 6; s++) begin : g_stage_gate
    kdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // FRAME SETTINGS
  // Each copy loads from the pending bank as the frame's first position enters
  // the stage that reads it, so the previous frame's tail keeps its own values.
  logic       settings_clk_e1;
  logic       settings_clk_e2;
  logic       settings_clk_e3;
  logic [7:0]   slope_e1;
  logic [3:0]   shift_e1;
  logic [15:0]  offset_e2;
  logic [111:0] blend_e2;
  logic [7:0]   gain_e3;

  kdb_clock_gate u_gate_settings_e1 (
    .clk         (clk),
    .enable      (issue_valid & issue_first),
    .test_enable (scan_en),
    .gated_clk   (settings_clk_e1)
  );

  kdb_clock_gate u_gate_settings_e2 (
    .clk         (clk),
    .enable      (first[1]),
    .test_enable (scan_en),
    .gated_clk   (settings_clk_e2)
  );

  kdb_clock_gate u_gate_settings_e3 (
    .clk         (clk),
    .enable      (first[2]),
    .test_enable (scan_en),
    .gated_clk   (settings_clk_e3)
  );

  always_ff @(posedge settings_clk_e1) begin
    slope_e1 <= pend_noise_slope;
    shift_e1 <= pend_edge_shift;
  end

  always_ff @(posedge settings_clk_e2) begin
    offset_e2 <= pend_noise_offset;
    blend_e2  <= pend_blend;
  end

  always_ff @(posedge settings_clk_e3) begin
    gain_e3 <= pend_core_gain;
  end

  // P0: SUMS AND EDGE DIFFERENCES
  // The square sum leaves P0 as a sum word and a carry word; the variance adds them.
  localparam int SQUARE_BITS = 28;            // 9 * 4095^2 < 2^28
  localparam int SQUARE_ROWS = 9 * 12;
  localparam int CARRY_LOW   = 3;             // no column below 2 holds two rows

  function automatic int rows_at(int rows, int level);
    int n;
    n = rows;
    for (int i = 0; i < level; i++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  function automatic int levels_for(int rows);
    int n;
    int levels;
    n = rows;
    levels = 0;
    while (n > 2) begin
      n = n - n / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int base_at(int rows, int level);
    int n;
    int base;
    n = rows;
    base = 0;
    for (int i = 0; i < level; i++) begin
      base = base + n;
      n = n - n / 3;
    end
    return base;
  endfunction

  localparam int SQUARE_LEVELS = levels_for(SQUARE_ROWS);
  localparam int SQUARE_NODES  = base_at(SQUARE_ROWS, SQUARE_LEVELS) + 2;

  logic [15:0]            sum_p0;
  logic [SQUARE_BITS-1:0] square_node [SQUARE_NODES];
  logic [11:0]            center_p0;
  logic [11:0]            horizontal_p0;
  logic [11:0]            vertical_p0;

  always_comb begin
    sum_p0 = '0;
    for (int i = 0; i < 9; i++) begin
      sum_p0 = sum_p0 + 16'(window_pixels[12*INNER[i] +: 12]);
    end
  end

  // p^2 as one row per bit i: p[i] * (2^2i + sum over j > i of p[j] * 2^(i+j+1))
  for (genvar k = 0; k < 9; k++) begin : g_square
    logic [11:0] pixel;

    assign pixel = window_pixels[12*INNER[k] +: 12];

    for (genvar i = 0; i < 12; i++) begin : g_row
      logic [SQUARE_BITS-1:0] row;

      assign row = SQUARE_BITS'({pixel >> (i + 1), 2'b01}) << (2 * i);
      assign square_node[12*k + i] = pixel[i] ? row : '0;
    end
  end

  for (genvar level = 0; level < SQUARE_LEVELS; level++) begin : g_square_level
    localparam int N    = rows_at(SQUARE_ROWS, level);
    localparam int K    = N / 3;
    localparam int FROM = base_at(SQUARE_ROWS, level);
    localparam int TO   = base_at(SQUARE_ROWS, level + 1);

    for (genvar k = 0; k < K; k++) begin : g_csa
      logic [SQUARE_BITS-1:0] a;
      logic [SQUARE_BITS-1:0] b;
      logic [SQUARE_BITS-1:0] c;

      assign a = square_node[FROM + 3*k];
      assign b = square_node[FROM + 3*k + 1];
      assign c = square_node[FROM + 3*k + 2];
      assign square_node[TO + 2*k]     = a ^ b ^ c;
      assign square_node[TO + 2*k + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * K; r < N; r++) begin : g_pass
      assign square_node[TO + 2*K + r - 3*K] = square_node[FROM + r];
    end
  end

  assign center_p0 = window_pixels[12*CENTER +: 12];

  function automatic logic [11:0] distance(logic [11:0] a, logic [11:0] b);
    return (a >= b) ? (a - b) : (b - a);
  endfunction

  assign horizontal_p0 = distance(window_pixels[12*RIGHT +: 12], window_pixels[12*LEFT +: 12]);
  assign vertical_p0   = distance(window_pixels[12*BELOW +: 12], window_pixels[12*ABOVE +: 12]);

  logic [15:0]            sum_e1;
  logic [SQUARE_BITS-1:0] square_sum_e1;
  logic [SQUARE_BITS-1:CARRY_LOW] square_carry_e1;
  logic [11:0]            center_e1;
  logic [11:0]            horizontal_e1;
  logic [11:0]            vertical_e1;

  always_ff @(posedge stage_clk[1]) begin
    sum_e1          <= sum_p0;
    square_sum_e1   <= square_node[SQUARE_NODES-2];
    square_carry_e1 <= square_node[SQUARE_NODES-1][SQUARE_BITS-1:CARRY_LOW];
    center_e1       <= center_p0;
    horizontal_e1   <= horizontal_p0;
    vertical_e1     <= vertical_p0;
  end

  logic [CARRY_LOW-1:0] unused_square_carry_low;
  assign unused_square_carry_low = square_node[SQUARE_NODES-1][CARRY_LOW-1:0];

  square_carry_low : assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid |-> (square_node[SQUARE_NODES-1][CARRY_LOW-1:0] == '0));

  // E1: VARIANCE, SLOPE PRODUCT AND EDGE INDEX
  // variance is 81 times the local variance and never negative.
  logic [30:0] variance_e1;
  logic [23:0] slope_product_e1;
  logic [11:0] edge_e1;
  logic [11:0] edge_shifted_e1;
  logic [3:0]  edge_index_e1;

  assign variance_e1      = (31'(square_sum_e1) + (31'(square_carry_e1) << CARRY_LOW)) * 31'd9
                          - 31'(sum_e1) * 31'(sum_e1);
  assign slope_product_e1 = 24'(slope_e1) * 24'(sum_e1);
  assign edge_e1          = (horizontal_e1 >= vertical_e1) ? horizontal_e1 : vertical_e1;
  assign edge_shifted_e1  = edge_e1 >> shift_e1;
  assign edge_index_e1    = (edge_shifted_e1 > 12'd15) ? 4'd15 : edge_shifted_e1[3:0];

  // The noise estimate takes the product divided by 4
  logic [1:0] unused_slope_fraction;
  assign unused_slope_fraction = slope_product_e1[1:0];

  logic [30:0] variance_e2;
  logic [23:2] slope_product_e2;
  logic [3:0]  edge_index_e2;
  logic [11:0] center_e2;

  always_ff @(posedge stage_clk[2]) begin
    variance_e2      <= variance_e1;
    slope_product_e2 <= slope_product_e1[23:2];
    edge_index_e2    <= edge_index_e1;
    center_e2        <= center_e1;
  end

  // E2: NOISE ESTIMATE AND BLEND WEIGHT
  logic [22:0] noise_e2;
  logic [6:0]  weight_e2;

  assign noise_e2  = 23'(offset_e2) + 23'(slope_product_e2);
  assign weight_e2 = blend_e2[7*edge_index_e2 +: 7];


  logic [30:0] variance_e3;
  logic [22:0] noise_e3;
  logic [6:0]  weight_e3;
  logic [11:0] center_e3;

  always_ff @(posedge stage_clk[3]) begin
    variance_e3 <= variance_e2;
    noise_e3    <= noise_e2;
    weight_e3   <= weight_e2;
    center_e3   <= center_e2;
  end

  // E3: CORING DECISION
  // variance < (gain * noise) >> 4 is tested as gain * noise - 16 * (variance + 1) >= 0.
  logic signed [36:0] margin_e3;
  logic        cored_e3;

  assign margin_e3 = 37'(gain_e3) * 37'(noise_e3) - {2'b00, variance_e3, 4'b0000} - 37'd16;
  assign cored_e3  = (margin_e3 >= 0);

  logic        cored_e4;
  logic [6:0]  weight_e4;
  logic [11:0] center_e4;

  always_ff @(posedge stage_clk[4]) begin
    cored_e4  <= cored_e3;
    weight_e4 <= weight_e3;
    center_e4 <= center_e3;
  end

  // E4: DETAIL
  logic [12:0] detail_e4;

  assign detail_e4 = cored_e4 ? 13'd0 : ({1'b0, filtered} - {1'b0, center_e4});

  logic [12:0] detail_e5;
  logic [6:0]  weight_e5;
  logic [11:0] center_e5;

  always_ff @(posedge stage_clk[5]) begin
    detail_e5 <= detail_e4;
    weight_e5 <= weight_e4;
    center_e5 <= center_e4;
  end

  // E5: BLEND AND CLAMP
  // center + ((detail * weight + 32) >> 6) is formed as one sum and floored once.
  logic signed [20:0] blended_e5;
  logic signed [14:0] shifted_e5;

  assign blended_e5 = 21'(signed'(detail_e5)) * 21'(signed'({1'b0, weight_e5}))
                    + 21'(signed'({1'b0, center_e5, 6'd32}));
  assign shifted_e5 = blended_e5[20:6];

  logic [5:0] unused_blend_fraction;
  assign unused_blend_fraction = blended_e5[5:0];

  always_ff @(posedge stage_clk[6]) begin
    if (shifted_e5 < 0) begin
      result_pixel <= 12'd0;
    end else if (shifted_e5 > 15'sd4095) begin
      result_pixel <= 12'd4095;
    end else begin
      result_pixel <= shifted_e5[11:0];
    end
  end

  // The outer ring of the window feeds only the multiply array
  logic [16*12-1:0] unused_outer_ring;
  logic             unused_last_in_frame;

  assign unused_outer_ring = {window_pixels[12*19 +: 72], window_pixels[12*14 +: 24],
                              window_pixels[12*9 +: 24], window_pixels[0 +: 72]};
  assign unused_last_in_frame = issue_last_in_frame;

endmodule
