// Line-buffer SRAM slice, 256 words of 64 bits.
module kdb_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,   // holds the macro disabled during scan
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
