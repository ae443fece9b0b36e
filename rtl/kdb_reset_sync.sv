// Reset synchronizer: any low pulse is caught, and both edges leave on a clock edge.
module kdb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,     // scan takes the reset straight from the port
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Catch and stretch
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The last stage has no asynchronous reset, so the domain and its port
  // handshakes enter reset on the same clock edge.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Test bypass from kit cells, so that test_mode is a controlling input
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (stage3),
    .Y  (sync_rst_n)
  );

endmodule
