`timescale 1ns/1ps
// Shift with scan_en high must clock the ring node's gated banks on every ring_clk edge.
module ring_scan_enable_tb;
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
  int field_edges = 0;
  int out_edges = 0;
  int ring_edges = 0;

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

  // A passed edge leaves the gated clock high shortly after ring_clk rises.
  // An X there, from an open test enable, does not count.
  always @(posedge ring_clk) begin
    ring_edges++;
    #0.5;
    if (dut.u_ring_node.field_clk === 1'b1) field_edges++;
    if (dut.u_ring_node.out_clk === 1'b1) out_edges++;
  end

  initial begin
    // RESET
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // SHIFT WITH NO RING TRAFFIC
    @(negedge ring_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1.0;
    field_edges = 0;
    out_edges = 0;
    ring_edges = 0;
    repeat (16) @(negedge ring_clk);
    if (field_edges != ring_edges || out_edges != ring_edges)
      $display("REVIEW FAIL ring node gates in shift: %0d field and %0d output edges for %0d ring_clk edges",
               field_edges, out_edges, ring_edges);
    else
      $display("REVIEW PASS ring node gates pass all %0d ring_clk edges in shift", ring_edges);
    $finish;
  end
endmodule
