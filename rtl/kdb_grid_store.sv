// Field-grid store with the interpolator read port, ring writes and the memory-test port.
module kdb_grid_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // Interpolator reads, data two cycles after the request
  input  logic         grid_rd_en,
  input  logic         grid_rd_macro,         // 0 even node rows, 1 odd
  input  logic [7:0]   grid_rd_addr,
  output logic [127:0] grid_rd_data,

  // Grid writes, held until done
  input  logic         grid_wr_req,
  input  logic [8:0]   grid_wr_addr,
  input  logic [127:0] grid_wr_data,
  output logic         grid_wr_done,

  // Memory test
  input  logic         bist_requested,       // a test is taken and has not started
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic [1:0]   bist_mismatch_grid    // 0 even, 1 odd
);

  // WRITE ARBITRATION
  logic write_taken;                          // this request is already written
  logic write_macro;
  logic write_fire;

  assign write_macro = grid_wr_addr[8];

  // Reads win. A write waits for a cycle in which its own macro is not read,
  // and for the end of a memory test that is requested or running. The
  // request falls at the edge at which the select rises, so a write held
  // behind a taken test lands after the test, which would clear it.
  assign write_fire = rst_n
                    & grid_wr_req
                    & ~write_taken
                    & ~bist_requested
                    & ~bist_select
                    & ~(grid_rd_en & (grid_rd_macro == write_macro));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_taken  <= 1'b0;
      grid_wr_done <= 1'b0;
    end else begin
      grid_wr_done <= write_fire;
      if (write_fire) begin
        write_taken <= 1'b1;
      end else if (!grid_wr_req) begin
        write_taken <= 1'b0;
      end
    end
  end

  // MACRO PORTS
  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [127:0] macro_wdata;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;
  logic         even_write;
  logic         odd_write;

  assign even_write = write_fire & ~write_macro;
  assign odd_write  = write_fire &  write_macro;

  always_comb begin
    if (bist_select) begin
      even_ce     = bist_ce;
      even_we     = bist_we;
      even_addr   = bist_addr;
      odd_ce      = bist_ce;
      odd_we      = bist_we;
      odd_addr    = bist_addr;
      macro_wdata = {128{bist_wbit}};
    end else begin
      even_ce     = (grid_rd_en & ~grid_rd_macro) | even_write;
      even_we     = even_write;
      even_addr   = even_write ? grid_wr_addr[7:0] : grid_rd_addr;
      odd_ce      = (grid_rd_en & grid_rd_macro) | odd_write;
      odd_we      = odd_write;
      odd_addr    = odd_write ? grid_wr_addr[7:0] : grid_rd_addr;
      macro_wdata = grid_wr_data;
    end
  end

  kdb_sram_256x128 u_ram_even (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (even_ce),
    .we        (even_we),
    .addr      (even_addr),
    .wdata     (macro_wdata),
    .rdata     (even_rdata)
  );

  kdb_sram_256x128 u_ram_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (odd_ce),
    .we        (odd_we),
    .addr      (odd_addr),
    .wdata     (macro_wdata),
    .rdata     (odd_rdata)
  );

  // READ TRACKING
  logic read_any_d;                           // any read last cycle
  logic read_macro_d;
  logic bist_read_d;                          // memory-test read last cycle
  logic compare_d1;
  logic compare_d2;
  logic expect_d1;
  logic expect_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_any_d  <= 1'b0;
      bist_read_d <= 1'b0;
      compare_d1  <= 1'b0;
      compare_d2  <= 1'b0;
    end else begin
      read_any_d  <= bist_select ? (bist_ce & ~bist_we) : grid_rd_en;
      bist_read_d <= bist_select & bist_ce & ~bist_we;
      compare_d1  <= bist_select & bist_ce & ~bist_we & bist_compare;
      compare_d2  <= compare_d1;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_d <= grid_rd_macro;
    expect_d1    <= bist_expect;
    expect_d2    <= expect_d1;
  end

  // READ REGISTERS
  // The first register carries interpolator data and, during the memory test,
  // the even macro. The second is clocked only by memory-test reads of the odd macro.
  logic first_clk;
  logic second_clk;
  logic [127:0] second_data;

  kdb_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (read_any_d),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  kdb_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (bist_read_d),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (read_macro_d & ~bist_read_d) begin
      grid_rd_data <= odd_rdata;
    end else begin
      grid_rd_data <= even_rdata;
    end
  end

  always_ff @(posedge second_clk) begin
    second_data <= odd_rdata;
  end

  // MEMORY-TEST COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch_grid <= 2'b00;
    end else begin
      bist_mismatch_grid[0] <= compare_d2 & (grid_rd_data != {128{expect_d2}});
      bist_mismatch_grid[1] <= compare_d2 & (second_data != {128{expect_d2}});
    end
  end

endmodule
