// Behavioural model of the 256x128 SRAM macro with ordinary writes.

// Both SRAM models carry the package, so that either one can be read first.
`ifndef KDB_BENCH_STATE
`define KDB_BENCH_STATE
package kdb_bench_state;
  bit sram_idle = 1'b0;          // set by the testbench while no pixel is in flight
endpackage
`endif

module fakeram_256x128 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic        stuck;
  string       fault_path;

  // A plusarg +sram_fault=TEXT sticks read bit 0 at 1 in every instance
  // whose hierarchical name contains TEXT, for the memory test.
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      stuck = kdb_model_path_match($sformatf("%m"), fault_path);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {127'd0, stuck};
    end
  end

  // No macro may be enabled while the testbench holds the design idle. The enable is read
  // at the falling edge, clear of the rising edge whose registers set it.
  always @(negedge clk) begin
    if (kdb_bench_state::sram_idle && ce_in !== 1'b0) begin
      $error("%m: enabled while the design is idle");
    end
  end

  function automatic logic kdb_model_path_match(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endmodule
