module kdb_clock_checks (
  input logic       core_clk,
  input logic       core_rst_sync_n,
  input logic       scan_en,
  input logic       test_mode,
  input logic       trunk_clk,
  input logic       trunk_open,
  input logic       trunk_wake,
  input logic       in_wake,
  input logic       timing_busy,
  input logic       outputs_pending,
  input logic       interp_busy,
  input logic       bist_sof_hold,
  input logic       cdc_busy,
  input logic       in_valid,
  input logic [3:0] line_ce,          // line-buffer banks, three macros each
  input logic       grid_even_ce,
  input logic       grid_odd_ce
);

  // EDGE SAMPLES
  // Values are taken at the rising core_clk edge, before the edge acts, so a
  // sample belongs to the cycle that the edge ends. The gate output is judged
  // at the falling edge that follows, once its own rising edge has passed.
  bit        armed = 1'b0;            // a registered core reset has been seen
  bit [15:0] wake_history = '0;       // trunk_wake of the 16 cycles before the sampled one
  bit        open_sample;
  bit        scan_sample;
  bit        reset_sample = 1'b1;
  bit [3:0]  work_sample;             // timing, outputs, interpolator, memory test
  bit        ram_sample;
  bit        valid_sample;
  bit        late_wake_sample;        // in_wake or cdc_busy one cycle further back
  bit        late_wake_next;
  bit        judge_gate = 1'b0;
  bit [4:0]  reset_edges = '0;        // edges after a release that must pass the gate

  int unsigned trunk_edges = 0;
  int unsigned edges_judged = 0;

  always @(posedge trunk_clk) begin
    trunk_edges++;
  end

  // ENABLE
  always @(posedge core_clk) begin
    if (armed) begin
      assert (!(|wake_history) || trunk_open)
        else $error("trunk: trunk_open is 0 although trunk_wake was 1 in one of the 16 cycles before");
      assert (|wake_history || !trunk_open)
        else $error("trunk: trunk_open is 1 after 16 cycles with trunk_wake 0");
    end

    if (armed && !reset_sample && core_rst_sync_n) begin
      reset_edges = 5'd16;
    end

    open_sample = trunk_open;
    scan_sample = scan_en;
    work_sample = {timing_busy, outputs_pending, interp_busy, bist_sof_hold};
    valid_sample = in_valid;
    ram_sample = (|line_ce | grid_even_ce | grid_odd_ce) & ~test_mode;
    late_wake_sample = late_wake_next;
    late_wake_next = in_wake | cdc_busy;
    reset_sample = core_rst_sync_n;
    judge_gate = armed;

    wake_history = {wake_history[14:0], trunk_wake};
    if (!core_rst_sync_n) begin
      armed = 1'b1;
    end
  end

  // GATE OUTPUT
  always @(negedge core_clk) begin
    bit passed;
    passed = (trunk_edges != edges_judged);
    edges_judged = trunk_edges;

    if (judge_gate) begin
      assert (passed || !scan_sample)
        else $error("trunk: scan_en 1 and the gate held the edge");
      assert (passed == (open_sample | scan_sample | !reset_sample))
        else $error("trunk: gate %s an edge with trunk_open %0d, scan_en %0d and core_rst_sync_n %0d in the cycle before",
                    passed ? "passed" : "held", open_sample, scan_sample, reset_sample);

      if (!passed && !scan_sample) begin
        assert (!ram_sample)
          else $error("trunk: gate held an edge with an SRAM enabled");
        assert (!valid_sample)
          else $error("trunk: gate held an edge with a pixel in the input register");
        assert (work_sample == 4'b0000)
          else $error("trunk: gate held an edge with busy terms %b (timing, outputs, interp, bist)",
                      work_sample);
        assert (!late_wake_sample)
          else $error("trunk: gate held an edge two cycles after in_wake or cdc_busy");
      end

      if (reset_edges != 5'd0) begin
        assert (passed)
          else $error("trunk: gate held edge %0d after the core reset release", 17 - reset_edges);
        reset_edges--;
      end
    end
  end

endmodule

bind kazoo_dbl kdb_clock_checks u_clock_checks (
  .core_clk        (core_clk),
  .core_rst_sync_n (core_rst_sync_n),
  .scan_en         (scan_en),
  .test_mode       (test_mode),
  .trunk_clk       (trunk_clk),
  .trunk_open      (trunk_open),
  .trunk_wake      (trunk_wake),
  .in_wake         (in_wake),
  .timing_busy     (timing_busy),
  .outputs_pending (outputs_pending),
  .interp_busy     (interp_busy),
  .bist_sof_hold   (bist_sof_hold),
  .cdc_busy        (cdc_busy),
  .in_valid        (in_valid),
  .line_ce         (u_line_buffer.ram_ce),
  .grid_even_ce    (u_grid_store.even_ce),
  .grid_odd_ce     (u_grid_store.odd_ce)
);
