module xprop_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_EDGES = 3;   // reset flop, then the output register, then one spare
  localparam int OUTPUTS = 6;

  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast",
                             "ring_out_valid", "scan_out"};
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_ns [OUTPUTS];
  int    core_edges;
  int    ring_edges;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      checked[i] = 0;
      unknown[i] = 0;
      first_ns[i] = -1.0;
    end
  end

  function automatic void sample(int index, logic [7:0] value);
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_ns[index] < 0.0) begin
        first_ns[index] = $realtime;
      end
    end
  endfunction

  // EDGES SINCE THE POWER-ON RESET
  // The bench holds both resets low from time zero, so each domain is in
  // reset from its first edge and its outputs are driven low from the next.
  always @(posedge kazoo_dbl_tb.core_clk) begin
    if (core_edges < SETTLE_EDGES) begin
      core_edges++;
    end
  end

  always @(posedge kazoo_dbl_tb.ring_clk) begin
    if (ring_edges < SETTLE_EDGES) begin
      ring_edges++;
    end
  end

  // SAMPLES
  // Outputs are read at falling edges, half a cycle clear of the registers.
  always @(negedge kazoo_dbl_tb.core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(0, kazoo_dbl_tb.s_axis_tready);
      sample(1, kazoo_dbl_tb.m_axis_tvalid);
      sample(2, kazoo_dbl_tb.m_axis_tuser);
      sample(3, kazoo_dbl_tb.m_axis_tlast);
      sample(5, kazoo_dbl_tb.scan_out);
    end
  end

  always @(negedge kazoo_dbl_tb.ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      sample(4, kazoo_dbl_tb.ring_out_valid);
    end
  end

  // SUMMARY
  final begin
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XPROP %s checked %0d unknown %0d first_ns %0.3f", names[i], checked[i], unknown[i],
               first_ns[i]);
    end
  end

endmodule
