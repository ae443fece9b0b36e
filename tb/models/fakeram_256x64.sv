// Behavioural model of the 256x64 SRAM macro with ordinary writes.

// Both SRAM models carry the package, so that either one can be read first.
`ifndef KDB_BENCH_STATE
`define KDB_BENCH_STATE
package kdb_bench_state;
  bit sram_idle = 1'b0;          // set by the testbench while no pixel is in flight
  bit grid_watch = 1'b0;         // set by the testbench once the power-on reset is over
  bit grid_sent [string];        // words that GRID_WRITE frames carried, by WADDR
  string grid_fault = "";

  function automatic string grid_key(logic [15:0] waddr, logic [127:0] word);
    return $sformatf("%04h %032h", waddr, word);
  endfunction

  // A grid macro may write a word that a GRID_WRITE frame carried to that word of either
  // macro, or a memory test pattern. Anything else is a torn or misplaced word.
  function automatic void grid_written(logic [7:0] address, logic [127:0] word);
    if (grid_watch && grid_fault == "" && word != '0 && word != '1
        && !grid_sent.exists(grid_key({8'h00, address}, word))
        && !grid_sent.exists(grid_key({8'h01, address}, word))) begin
      grid_fault = $sformatf("grid word %0d written with %h, which no GRID_WRITE carried there",
                             address, word);
    end
  endfunction
endpackage
`endif

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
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
      rd_out <= mem[addr_in] | {63'd0, stuck};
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
