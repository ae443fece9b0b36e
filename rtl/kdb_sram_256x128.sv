// Field-grid SRAM, 256 words of 128 bits.
module kdb_sram_256x128 (
  input  logic        clk,
  input  logic        test_mode,   // holds the macro disabled during scan
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
