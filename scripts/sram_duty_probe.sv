module sram_duty_probe (
  input logic clk,
  input logic ce
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOWS = 3;

  string names [WINDOWS] = '{"full", "idle", "partial"};
  real   start_ns [WINDOWS];
  real   end_ns [WINDOWS];
  int    cycles [WINDOWS];
  int    enabled [WINDOWS];
  int    unknown [WINDOWS];
  bit    windows_given;
  logic  ce_ahead;

  initial begin
    windows_given = 1'b1;
    for (int i = 0; i < WINDOWS; i++) begin
      cycles[i] = 0;
      enabled[i] = 0;
      unknown[i] = 0;
      if (!$value$plusargs({names[i], "_start_ns=%f"}, start_ns[i])
          || !$value$plusargs({names[i], "_end_ns=%f"}, end_ns[i])) begin
        windows_given = 1'b0;
      end
    end
  end

  // The enable is read at the falling edge, half a cycle clear of the edge
  // whose registers change it, and counted at the next rising edge.
  always @(negedge clk) begin
    ce_ahead = ce;
  end

  always @(posedge clk) begin
    for (int i = 0; i < WINDOWS; i++) begin
      if ($realtime >= start_ns[i] && $realtime <= end_ns[i]) begin
        cycles[i]++;
        enabled[i] += (ce_ahead === 1'b1);
        unknown[i] += $isunknown(ce_ahead);
      end
    end
  end

  final begin
    for (int i = 0; i < WINDOWS; i++) begin
      if (windows_given) begin
        $display("DUTY %m %s enabled %0d unknown %0d cycles %0d", names[i], enabled[i], unknown[i], cycles[i]);
      end else begin
        $display("DUTY %m no windows given");
      end
    end
  end

endmodule

bind fakeram_256x64 sram_duty_probe duty_probe (.clk(clk), .ce(ce_in));
bind fakeram_256x128 sram_duty_probe duty_probe (.clk(clk), .ce(ce_in));
