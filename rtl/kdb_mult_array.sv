// Window-by-coefficient multiply array with one carry-save tree, rounding and clamp.
module kdb_mult_array #(
  parameter int TAPS = 25                     // 25, or 21 without the four corners
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [299:0] window_pixels,
  input  logic [299:0] coef,
  output logic [11:0]  filtered
);

  localparam int SUM_BITS = 29;               // |sum + 512| < 2^28
  localparam int ROW_BITS = 12;               // partial-product rows per tap
  localparam int GROUPS   = 5;                // one group per window row
  localparam int KEPT     = 4;                // words per window row at e1
  localparam int MAX_ROWS = 64;

  // Taps of window row g that are present
  function automatic int group_taps(int g);
    if (TAPS == 21 && (g == 0 || g == GROUPS - 1)) begin
      return 3;
    end
    return 5;
  endfunction

  function automatic int group_first(int g);
    if (TAPS == 21 && (g == 0 || g == GROUPS - 1)) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int present_taps();
    int count;
    count = 0;
    for (int g = 0; g < GROUPS; g++) begin
      count = count + group_taps(g);
    end
    return count;
  endfunction

  // Width of a window row's sum: every row of the tree is non-negative and
  // the row's sum stays below taps * 4095^2, so no word is wider.
  function automatic int group_bits(int taps);
    int bits;
    bits = 0;
    while ((longint'(1) << bits) <= longint'(taps) * 4095 * 4095) begin
      bits++;
    end
    return bits;
  endfunction

  // Carry-save levels: each level turns every three rows into two
  function automatic int rows_at(int rows, int level);
    int n;
    n = rows;
    for (int i = 0; i < level; i++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  function automatic int levels_for(int rows, int keep);
    int n;
    int levels;
    n = rows;
    levels = 0;
    while (n > keep) begin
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

  function automatic int smallest(int a, int b, int c);
    return (a <= b && a <= c) ? a : (b <= c) ? b : c;
  endfunction

  function automatic int largest(int a, int b, int c);
    return (a >= b && a >= c) ? a : (b >= c) ? b : c;
  endfunction

  function automatic int middle(int a, int b, int c);
    return a + b + c - smallest(a, b, c) - largest(a, b, c);
  endfunction

  // Bit span of each word, followed through the tree so that no register
  // holds a bit that stays zero. A sum spans its inputs; a carry starts one
  // above the second lowest start and ends one above the second highest end.
  // With final_tree clear the spans are those of a window row's kept words;
  // with it set, every window row is reduced first and then the final tree.
  function automatic int word_span(bit final_tree, int taps, int index, bit want_high);
    int low        [MAX_ROWS];
    int high       [MAX_ROWS];
    int next_low   [MAX_ROWS];
    int next_high  [MAX_ROWS];
    int final_low  [MAX_ROWS];
    int final_high [MAX_ROWS];
    int passes;
    int row_taps;
    int n;
    int k;
    int keep;
    int width;
    passes = final_tree ? GROUPS + 1 : 1;
    n = 0;
    for (int pass = 0; pass < passes; pass++) begin
      if (final_tree && pass == GROUPS) begin
        n     = KEPT * GROUPS;
        keep  = 2;
        width = SUM_BITS;
        for (int i = 0; i < n; i++) begin
          low[i]  = final_low[i];
          high[i] = final_high[i];
        end
      end else begin
        row_taps = final_tree ? group_taps(pass) : taps;
        n        = row_taps * ROW_BITS;
        keep     = KEPT;
        width    = group_bits(row_taps);
        for (int i = 0; i < n; i++) begin
          low[i]  = (i % ROW_BITS == ROW_BITS - 1) ? 11 : i % ROW_BITS;
          high[i] = low[i] + 11;
        end
      end
      while (n > keep) begin
        k = n / 3;
        for (int i = 0; i < k; i++) begin
          next_low[2*i]      = smallest(low[3*i], low[3*i + 1], low[3*i + 2]);
          next_low[2*i + 1]  = middle(low[3*i], low[3*i + 1], low[3*i + 2]) + 1;
          next_high[2*i]     = largest(high[3*i], high[3*i + 1], high[3*i + 2]);
          next_high[2*i + 1] = middle(high[3*i], high[3*i + 1], high[3*i + 2]) + 1;
          if (next_high[2*i + 1] > width - 1) begin
            next_high[2*i + 1] = width - 1;
          end
        end
        for (int i = 3 * k; i < n; i++) begin
          next_low[2*k + i - 3*k]  = low[i];
          next_high[2*k + i - 3*k] = high[i];
        end
        n = n - k;
        for (int i = 0; i < n; i++) begin
          low[i]  = next_low[i];
          high[i] = next_high[i];
        end
      end
      if (final_tree && pass < GROUPS) begin
        for (int i = 0; i < KEPT; i++) begin
          final_low[KEPT*pass + i]  = low[i];
          final_high[KEPT*pass + i] = high[i];
        end
      end
    end
    if (index >= n) begin
      return -1;
    end
    return want_high ? high[index] : low[index];
  endfunction

  // The coefficient sign row enters inverted, so each tap owes 2^11 - 2^23.
  // Those constants and the rounding half are added in the carry-propagate adder.
  localparam logic [SUM_BITS-1:0] SIGN_FIX =
    SUM_BITS'(present_taps() * ((1 << 11) - (1 << 23)) + 512);

  // STAGE CLOCKS
  logic valid_e1;
  logic valid_e2;
  logic valid_e3;
  logic clk_e1;
  logic clk_e2;
  logic clk_e3;
  logic clk_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
    end else begin
      valid_e1 <= issue_valid;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
    end
  end

  kdb_clock_gate u_gate_e1 (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e1)
  );

  kdb_clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (valid_e1),
    .test_enable (scan_en),
    .gated_clk   (clk_e2)
  );

  kdb_clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (valid_e2),
    .test_enable (scan_en),
    .gated_clk   (clk_e3)
  );

  kdb_clock_gate u_gate_e4 (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (scan_en),
    .gated_clk   (clk_e4)
  );

  // Corner taps are left unconnected at 21 taps
  if (TAPS == 21) begin : g_corners
    logic [47:0] unused_corner_pixels;
    logic [47:0] unused_corner_coefs;
    assign unused_corner_pixels = {window_pixels[12*24 +: 12], window_pixels[12*20 +: 12],
                                   window_pixels[12*4 +: 12], window_pixels[0 +: 12]};
    assign unused_corner_coefs  = {coef[12*24 +: 12], coef[12*20 +: 12],
                                   coef[12*4 +: 12], coef[0 +: 12]};
  end

  // P0: PARTIAL PRODUCTS AND ROW TREES
  // Each window row is reduced to four words by e1. Stopping at four rather
  // than two words leaves P0 two carry-save levels for the window's muxes.
  logic [SUM_BITS-1:0] final_node_in [KEPT*GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int NT     = group_taps(g);
    localparam int ROWS   = NT * ROW_BITS;
    localparam int GW     = group_bits(NT);
    localparam int LEVELS = levels_for(ROWS, KEPT);
    localparam int NODES  = base_at(ROWS, LEVELS) + KEPT;

    logic [GW-1:0] node [NODES];

    // Unsigned pixel times signed coefficient, one row per coefficient bit
    for (genvar j = 0; j < NT; j++) begin : g_tap
      localparam int TAP = 5 * g + group_first(g) + j;
      logic [11:0] pixel;
      logic [11:0] weight;
      logic [11:0] sign_row;

      assign pixel    = window_pixels[12*TAP +: 12];
      assign weight   = coef[12*TAP +: 12];
      assign sign_row = ~(pixel & {12{weight[11]}});

      for (genvar b = 0; b < ROW_BITS - 1; b++) begin : g_row
        logic [11:0] row;
        assign row = pixel & {12{weight[b]}};
        assign node[j*ROW_BITS + b] = GW'(row) << b;
      end
      assign node[j*ROW_BITS + ROW_BITS - 1] = GW'(sign_row) << 11;
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int N    = rows_at(ROWS, level);
      localparam int K    = N / 3;
      localparam int FROM = base_at(ROWS, level);
      localparam int TO   = base_at(ROWS, level + 1);

      for (genvar k = 0; k < K; k++) begin : g_csa
        logic [GW-1:0] a;
        logic [GW-1:0] b;
        logic [GW-1:0] c;

        assign a = node[FROM + 3*k];
        assign b = node[FROM + 3*k + 1];
        assign c = node[FROM + 3*k + 2];
        assign node[TO + 2*k]     = a ^ b ^ c;
        assign node[TO + 2*k + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * K; r < N; r++) begin : g_pass
        assign node[TO + 2*K + r - 3*K] = node[FROM + r];
      end
    end

    for (genvar i = 0; i < KEPT; i++) begin : g_kept
      localparam int LOW  = word_span(1'b0, NT, i, 1'b0);
      localparam int HIGH = word_span(1'b0, NT, i, 1'b1);
      logic [HIGH:LOW] word_e1;

      always_ff @(posedge clk_e1) begin
        word_e1 <= node[NODES-KEPT+i][HIGH:LOW];
      end

      assign final_node_in[KEPT*g + i] = SUM_BITS'(word_e1) << LOW;

      // The bits left out of the register never leave zero
      kept_bits_only : assert property (@(posedge clk) disable iff (!rst_n)
        issue_valid |-> ((node[NODES-KEPT+i] >> LOW) << LOW) == (node[NODES-KEPT+i] & GW'((1 << (HIGH + 1)) - 1)));

      if (LOW > 0) begin : g_unused_low
        logic [LOW-1:0] unused_low;
        assign unused_low = node[NODES-KEPT+i][LOW-1:0];
      end
      if (HIGH < GW - 1) begin : g_unused_high
        logic [GW-1:HIGH+1] unused_high;
        assign unused_high = node[NODES-KEPT+i][GW-1:HIGH+1];
      end
    end
  end

  // E1: FINAL TREE
  localparam int FINAL_ROWS   = KEPT * GROUPS;
  localparam int FINAL_LEVELS = levels_for(FINAL_ROWS, 2);
  localparam int FINAL_NODES  = base_at(FINAL_ROWS, FINAL_LEVELS) + 2;
  localparam int CARRY_LOW    = word_span(1'b1, 0, 1, 1'b0);

  logic [SUM_BITS-1:0] final_node [FINAL_NODES];
  logic [SUM_BITS-1:CARRY_LOW] total_sum;     // lower bits meet only zeros and cannot carry
  logic [SUM_BITS-1:CARRY_LOW] total_carry;

  for (genvar i = 0; i < FINAL_ROWS; i++) begin : g_final_in
    assign final_node[i] = final_node_in[i];
  end

  for (genvar level = 0; level < FINAL_LEVELS; level++) begin : g_final_level
    localparam int N    = rows_at(FINAL_ROWS, level);
    localparam int K    = N / 3;
    localparam int FROM = base_at(FINAL_ROWS, level);
    localparam int TO   = base_at(FINAL_ROWS, level + 1);

    for (genvar k = 0; k < K; k++) begin : g_csa
      logic [SUM_BITS-1:0] a;
      logic [SUM_BITS-1:0] b;
      logic [SUM_BITS-1:0] c;

      assign a = final_node[FROM + 3*k];
      assign b = final_node[FROM + 3*k + 1];
      assign c = final_node[FROM + 3*k + 2];
      assign final_node[TO + 2*k]     = a ^ b ^ c;
      assign final_node[TO + 2*k + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * K; r < N; r++) begin : g_pass
      assign final_node[TO + 2*K + r - 3*K] = final_node[FROM + r];
    end
  end

  always_ff @(posedge clk_e2) begin
    total_sum   <= final_node[FINAL_NODES-2][SUM_BITS-1:CARRY_LOW];
    total_carry <= final_node[FINAL_NODES-1][SUM_BITS-1:CARRY_LOW];
  end

  logic [2*CARRY_LOW-1:0] unused_final_low;
  assign unused_final_low = {final_node[FINAL_NODES-1][CARRY_LOW-1:0],
                             final_node[FINAL_NODES-2][CARRY_LOW-1:0]};

  final_carry_span : assert property (@(posedge clk) disable iff (!rst_n)
    valid_e1 |-> (final_node[FINAL_NODES-1][CARRY_LOW-1:0] == '0));

  // E2: CARRY-PROPAGATE ADD
  // The rounding half is in the constant, so the sum is floored by dropping 10 bits.
  logic [SUM_BITS-1:CARRY_LOW] total;
  logic [SUM_BITS-1:10]        rounded;

  assign total = total_sum + total_carry + SIGN_FIX[SUM_BITS-1:CARRY_LOW];

  always_ff @(posedge clk_e3) begin
    rounded <= total[SUM_BITS-1:10];
  end

  logic [9:CARRY_LOW] unused_fraction;
  assign unused_fraction = total[9:CARRY_LOW];

  // E3: CLAMP
  always_ff @(posedge clk_e4) begin
    if (rounded[SUM_BITS-1]) begin
      filtered <= 12'd0;
    end else if (|rounded[SUM_BITS-2:22]) begin
      filtered <= 12'd4095;
    end else begin
      filtered <= rounded[21:10];
    end
  end

endmodule
