// Line buffer: four banks of three 256x64 macros, read registers, word merge and memory-test port.
module kdb_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // functional ports from line timing
  input  logic [3:0]   bank_ce,
  input  logic [3:0]   bank_we,
  input  logic [31:0]  bank_addr,
  input  logic [3:0]   bank_word,
  input  logic [1:0]   wr_bank,
  input  logic [1:0]   wr_slot,
  input  logic         wr_half,
  input  logic         wr_from_word,
  input  logic [95:0]  stage_pixels,

  // read registers, bank b at bits 192b+191:192b
  output logic [767:0] bank_data,

  // memory test
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic [11:0]  bist_mismatch
);

  // A bank word holds pixel (slot s, column c) at bits 48s+12c+11:48s+12c;
  // slice k of the bank is bits 64k+63:64k.

  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr [4];
  logic [191:0] ram_rdata [4];
  logic [191:0] word_reg;
  logic [191:0] merge_source;
  logic [191:0] func_wdata;
  logic [191:0] ram_wdata;
  logic [3:0]   read_q;
  logic         word_q;
  logic [1:0]   word_bank_q;
  logic         compare_q1;
  logic         compare_q2;
  logic         expect_q1;
  logic         expect_q2;

  // MEMORY-TEST MUX
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ram_ce[b] = bist_select ? bist_ce : bank_ce[b];
      ram_we[b] = bist_select ? bist_we : bank_we[b];
      ram_addr[b] = bist_select ? bist_addr : bank_addr[8*b +: 8];
    end
  end

  // WRITE WORD
  // One bank writes at a time, so all banks share the merged word.
  always_comb begin
    merge_source = wr_from_word ? word_reg : bank_data[192*wr_bank +: 192];
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (wr_slot == s[1:0]) begin
          func_wdata[48*s + 12*c +: 12] = stage_pixels[12*(4*wr_half + c) +: 12];
        end else begin
          func_wdata[48*s + 12*c +: 12] = merge_source[48*s + 12*c +: 12];
        end
      end
    end
    ram_wdata = bist_select ? {192{bist_wbit}} : func_wdata;
  end

  // MACROS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < 3; s++) begin : g_slice
      kdb_sram_256x64 u_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (ram_ce[b]),
        .we        (ram_we[b]),
        .addr      (ram_addr[b]),
        .wdata     (ram_wdata[64*s +: 64]),
        .rdata     (ram_rdata[b][64*s +: 64])
      );
    end
  end

  // READ REGISTERS
  // Each bank's register loads in the cycle after a read that is not bound
  // for the input word register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 4'd0;
      word_q <= 1'b0;
      word_bank_q <= 2'd0;
    end else begin
      read_q <= ram_ce & ~ram_we & ~(bank_word & {4{~bist_select}});
      word_q <= ~bist_select & (|bank_word);
      word_bank_q <= {bank_word[3] | bank_word[2], bank_word[3] | bank_word[1]};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    logic         read_clk;
    logic [191:0] read_reg;

    kdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_q[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_reg <= ram_rdata[b];
    end

    assign bank_data[192*b +: 192] = read_reg;
  end

  logic word_clk;

  kdb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_reg <= ram_rdata[word_bank_q];
  end

  // MEMORY-TEST COMPARE
  // Read in cycle n, data registered at the end of n + 1, compared and
  // registered at the end of n + 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q1 <= 1'b0;
      compare_q2 <= 1'b0;
    end else begin
      compare_q1 <= bist_select & bist_ce & ~bist_we & bist_compare;
      compare_q2 <= compare_q1;
    end
  end

  // The mismatch flags run only in reset and while the select is high. The
  // select falls at the edge after the last flag is read, and that edge
  // clears the flags, so they hold 0 while the gate is closed.
  logic mismatch_clk;

  kdb_clock_gate u_mismatch_gate (
    .clk         (clk),
    .enable      (~rst_n | bist_select),
    .test_enable (scan_en),
    .gated_clk   (mismatch_clk)
  );

  always_ff @(posedge mismatch_clk) begin
    if (!rst_n) begin
      bist_mismatch <= 12'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 3; s++) begin
          if (expect_q2) begin
            bist_mismatch[3*b + s] <= compare_q2 & ~(&bank_data[192*b + 64*s +: 64]);
          end else begin
            bist_mismatch[3*b + s] <= compare_q2 & (|bank_data[192*b + 64*s +: 64]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_q1 <= bist_expect;
    expect_q2 <= expect_q1;
  end

  // FLAG GATE ASSERTION
  a_mismatch_closed: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !bist_select |-> !compare_q2 && bist_mismatch == 12'd0);

endmodule
