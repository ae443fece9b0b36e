`timescale 1ns/1ps
// A core reset in test_mode that spans one core_clk edge while the trunk is stopped.
module trunk_reset_tb;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;
  logic [15:0] m_axis_tdata;
  logic m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  always #0.4545 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  kazoo_dbl dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .s_axis_tdata (16'd0), .s_axis_tuser (1'b0), .s_axis_tlast (1'b0), .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata), .m_axis_tuser (m_axis_tuser), .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (1'b1),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in_data (8'd0), .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data), .ring_out_valid (ring_out_valid),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (8'd0), .scan_out (scan_out)
  );

  initial begin
    // POWER-ON RESET
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // IDLE UNTIL THE TRUNK STOPS
    repeat (60) @(posedge core_clk);
    if (dut.trunk_open !== 1'b0) $display("REVIEW FAIL trunk still open at idle");

    // STATE LEFT BY A SCAN LOAD
    // After a shift every flop holds scan data. Here the trunk enable is 0 and
    // a memory test is requested behind the gate, as the last shift left them.
    @(negedge core_clk);
    test_mode = 1'b1;
    force dut.u_mbist.requested = 1'b1;
    force dut.trunk_open = 1'b0;
    #0.1;
    release dut.u_mbist.requested;
    release dut.trunk_open;

    // RESET ACROSS ONE EDGE
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    // FIRST EDGE AFTER THE RESET
    // Both branches must come out of reset here, so no test may be requested or running.
    @(posedge core_clk);
    #0.1;
    if (dut.u_cdc.bist_start !== 1'b0) $display("REVIEW FAIL branch that runs was not reset");
    if (dut.u_mbist.requested !== 1'b0 || dut.u_mbist.bist_running !== 1'b0)
      $display("REVIEW FAIL trunk missed the reset: requested %b, bist_running %b", dut.u_mbist.requested,
               dut.u_mbist.bist_running);
    else $display("REVIEW PASS trunk took the reset");
    repeat (2) @(posedge core_clk);
    test_mode = 1'b0;
    $finish;
  end
endmodule
