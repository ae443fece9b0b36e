module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 1 << 14;

  logic        shift_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [7:0]  pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;

  // Functional outputs are left open
  kazoo_dbl dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .s_axis_tdata   (16'h0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clock ports carry the tester's shift clock
  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;
  end

  // scan_out is read and scan_in moves on at each falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +pattern=FILE and +cycles=N are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    pattern[cycles - 1] = 8'hx;
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    if ($isunknown(pattern[cycles - 1])) begin
      $fatal(1, "scan shift: %s holds fewer than %0d words", pattern_file, cycles);
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[(cycle + 1) % cycles];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
