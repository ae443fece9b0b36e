// March C- memory test of all fourteen SRAM macros in parallel.
module kdb_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic        frame_idle,
  output logic        sof_hold,
  output logic        bist_requested,
  output logic        bist_done,
  output logic [13:0] bist_fail,

  output logic        bist_select,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_compare,
  output logic        bist_expect,
  input  logic [11:0] bist_mismatch,
  input  logic [1:0]  bist_mismatch_grid
);

  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
  // An element writes the bit element[0] and reads its complement.
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;
  localparam logic [2:0] ELEMENT_DOWN  = 3'd3;

  logic                     requested;
  logic                     bist_running;   // from the start to the last mismatch bit
  logic                     issuing;
  logic [2:0]               element;
  logic [7:0]               address;
  logic                     write_phase;    // second operation of a read-write pair
  logic                     element_reads;
  logic                     element_writes;
  logic                     count_down;
  logic                     operation_write;
  logic                     element_end;
  logic                     march_end;
  logic                     run_start;
  logic [2:0]               compare_pipe;   // reads on the port one to three cycles ago
  logic                     last_mismatch;

  // REQUEST AND START
  // sof_hold stops a start of frame in the cycle that it rises, and
  // frame_idle falls in the cycle after one is taken, so a run never starts
  // beside a frame.
  assign run_start = requested & frame_idle & ~bist_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else if (bist_start) begin
      requested <= 1'b1;
    end else if (run_start) begin
      requested <= 1'b0;
    end
  end

  assign sof_hold = requested | bist_running;

  // A test is requested from the cycle in which the start is taken, since a
  // grid write taken in that same cycle must wait for the test too.
  assign bist_requested = bist_start | requested;

  // MARCH SEQUENCE
  assign element_reads = (element != ELEMENT_FIRST);
  assign element_writes = (element != ELEMENT_LAST);
  assign count_down = (element >= ELEMENT_DOWN);
  assign operation_write = ~element_reads | write_phase;
  assign element_end = (operation_write | ~element_writes) & (count_down ? (address == 8'd0) : (address == 8'd255));
  assign march_end = issuing & element_end & (element == ELEMENT_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (run_start) begin
      issuing <= 1'b1;
    end else if (march_end) begin
      issuing <= 1'b0;
    end
  end

  // RUN CLOCK
  // The sequence, the port registers and the fail bits change only in reset
  // and from a start up to the last mismatch bit, which comes at least three
  // cycles after the last sequence step.
  logic run_clk;

  kdb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~rst_n | run_start | bist_running),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      element <= ELEMENT_FIRST;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (run_start) begin
      element <= ELEMENT_FIRST;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (issuing) begin
      if (element_reads && element_writes && !write_phase) begin
        write_phase <= 1'b1;
      end else if (element_end) begin
        element <= element + 3'd1;
        write_phase <= 1'b0;
        address <= (element + 3'd1 >= ELEMENT_DOWN) ? 8'd255 : 8'd0;
      end else begin
        write_phase <= 1'b0;
        address <= count_down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // MEMORY PORT
  // The compare and expected bit go out with the read. Each storage unit
  // registers the read data a cycle later and the mismatch bit in the cycle
  // after that, so the bit for a read arrives three cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_ce <= issuing;
      bist_compare <= issuing & ~operation_write;
    end
  end

  always_ff @(posedge run_clk) begin
    bist_we <= operation_write;
    bist_addr <= address;
    bist_wbit <= element[0];
    bist_expect <= ~element[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pipe <= 3'd0;
    end else begin
      compare_pipe <= {compare_pipe[1:0], bist_compare};
    end
  end

  // RESULTS
  // Done rises with the fail bits that include the last mismatch bit, and
  // both hold until the next run starts.
  assign last_mismatch = compare_pipe[2] & ~(|compare_pipe[1:0]) & ~bist_compare & ~issuing;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      bist_fail <= 14'd0;
    end else if (run_start) begin
      bist_fail <= 14'd0;
    end else if (bist_running) begin
      bist_fail <= bist_fail | {bist_mismatch_grid, bist_mismatch};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (run_start) begin
      bist_done <= 1'b0;
    end else if (last_mismatch) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
    end else if (run_start) begin
      bist_running <= 1'b1;
    end else if (last_mismatch) begin
      bist_running <= 1'b0;
    end
  end

  // The select holds the storage units' port muxes for the whole run, up to
  // the last mismatch bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
    end else if (run_start) begin
      bist_select <= 1'b1;
    end else if (last_mismatch) begin
      bist_select <= 1'b0;
    end
  end

  // SEQUENCE ASSERTIONS
  a_no_overlap: assert property (@(posedge clk) disable iff (!rst_n)
    bist_ce |-> bist_select);

  a_done_after_running: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_done) |-> $past(bist_running));

endmodule
