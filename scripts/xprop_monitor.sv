module xprop_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_EDGES = 3;   // reset flop, then the output register, then one spare
  localparam int OUTPUTS = 6;

  string      names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast",
                                  "ring_out_valid", "scan_out"};
  bit         start_unknown [OUTPUTS];
  int         checked [OUTPUTS];
  int         unknown [OUTPUTS];
  real        first_ns [OUTPUTS];
  logic [7:0] unknown_bits [OUTPUTS];
  int         held [OUTPUTS];
  int         held_unknown [OUTPUTS];
  int         core_edges;
  int         ring_edges;
  bit         core_armed;
  bit         ring_armed;
  real        core_from_ns;
  real        ring_from_ns;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    core_armed = 1'b0;
    ring_armed = 1'b0;
    core_from_ns = -1.0;
    ring_from_ns = -1.0;
    for (int i = 0; i < OUTPUTS; i++) begin
      start_unknown[i] = 1'b0;
      checked[i] = 0;
      unknown[i] = 0;
      first_ns[i] = -1.0;
      unknown_bits[i] = '0;
      held[i] = 0;
      held_unknown[i] = 0;
    end
  end

  function automatic logic [7:0] port_value(int index);
    case (index)
      0: return {7'd0, kazoo_dbl_tb.s_axis_tready};
      1: return {7'd0, kazoo_dbl_tb.m_axis_tvalid};
      2: return {7'd0, kazoo_dbl_tb.m_axis_tuser};
      3: return {7'd0, kazoo_dbl_tb.m_axis_tlast};
      4: return {7'd0, kazoo_dbl_tb.ring_out_valid};
      default: return kazoo_dbl_tb.scan_out;
    endcase
  endfunction

  function automatic logic [7:0] unknown_mask(logic [7:0] value);
    logic [7:0] mask;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      mask[bit_index] = $isunknown(value[bit_index]);
    end
    return mask;
  endfunction

  // Samples from the bench's scan shift to the resets after it are counted
  // apart and not judged. The shift loads every chain, registers without
  // reset among them, so the ports carry unknown chain data there, and the
  // bench gives those ports to the tester until both domains are reset.
  function automatic void sample(int index);
    logic [7:0] value;
    value = port_value(index);
    if (kazoo_dbl_tb.scan_owned) begin
      held[index]++;
      held_unknown[index] += $isunknown(value);
      return;
    end
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      unknown_bits[index] |= unknown_mask(value);
      if (first_ns[index] < 0.0) begin
        first_ns[index] = $realtime;
      end
    end
  endfunction

  // START STATE
  // Nothing has been clocked when the power-on reset falls, so a register
  // output that is known there was set by the simulator or a cell model.
  initial begin
    @(negedge kazoo_dbl_tb.core_rst_n);
    core_armed = 1'b1;
    for (int i = 0; i < OUTPUTS; i++) begin
      start_unknown[i] = $isunknown(port_value(i));
    end
  end

  initial begin
    @(negedge kazoo_dbl_tb.ring_rst_n);
    ring_armed = 1'b1;
  end

  // EDGES SINCE THE POWER-ON RESET
  // Each domain is judged from the falling edge after the third rising edge
  // of its clock since its reset port first fell, to the end of the run.
  always @(posedge kazoo_dbl_tb.core_clk) begin
    if (core_armed && core_edges < SETTLE_EDGES) begin
      core_edges++;
    end
  end

  always @(posedge kazoo_dbl_tb.ring_clk) begin
    if (ring_armed && ring_edges < SETTLE_EDGES) begin
      ring_edges++;
    end
  end

  // SAMPLES
  // Outputs are read at falling edges, half a cycle clear of the registers.
  always @(negedge kazoo_dbl_tb.core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      if (core_from_ns < 0.0) begin
        core_from_ns = $realtime;
      end
      sample(0);
      sample(1);
      sample(2);
      sample(3);
      sample(5);
    end
  end

  always @(negedge kazoo_dbl_tb.ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      if (ring_from_ns < 0.0) begin
        ring_from_ns = $realtime;
      end
      sample(4);
    end
  end

  // SUMMARY
  final begin
    $display("XPROP judged from core_ns %0.3f ring_ns %0.3f", core_from_ns, ring_from_ns);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XPROP %s start %s checked %0d unknown %0d first_ns %0.3f bits %02h held %0d held_unknown %0d",
               names[i], start_unknown[i] ? "unknown" : "known", checked[i], unknown[i], first_ns[i],
               unknown_bits[i], held[i], held_unknown[i]);
    end
  end

endmodule
