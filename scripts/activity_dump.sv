module activity_dump;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOWS = 3;

  string names [WINDOWS] = '{"full", "idle", "partial"};
  real   start_ns [WINDOWS];
  real   end_ns [WINDOWS];
  string dump_file;

  // Dumping is switched on for each window only. Each switch-on writes every
  // value in force, so each window's part of the file stands alone. Only the
  // top level's nets are dumped: they reach every cell pin, and the cells'
  // inner nets would multiply the file and the run time.
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $fatal(1, "activity dump: +dump_file=FILE is needed");
    end
    for (int i = 0; i < WINDOWS; i++) begin
      if (!$value$plusargs({names[i], "_start_ns=%f"}, start_ns[i])
          || !$value$plusargs({names[i], "_end_ns=%f"}, end_ns[i])) begin
        $fatal(1, "activity dump: +%s_start_ns and +%s_end_ns are needed", names[i], names[i]);
      end
      if (end_ns[i] <= start_ns[i] || (i > 0 && start_ns[i] <= end_ns[i - 1])) begin
        $fatal(1, "activity dump: window %s out of order", names[i]);
      end
    end
    $dumpfile(dump_file);
    for (int i = 0; i < WINDOWS; i++) begin
      #(start_ns[i] - $realtime);
      if (i == 0) begin
        $dumpvars(1, kazoo_dbl_tb.dut);
      end else begin
        $dumpon;
      end
      #(end_ns[i] - $realtime);
      $dumpoff;
    end
    $dumpflush;
  end

endmodule
