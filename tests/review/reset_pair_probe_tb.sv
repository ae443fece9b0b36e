`timescale 1ns/1ps
// Short ring and core reset pulses in any order must fire no assertion and leave a working block.
module reset_pair_probe_tb;
  typedef logic [7:0] byte_queue_t [$];

  // REGISTER MAP
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_WIDTH         = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT        = 8'h05;
  localparam logic [7:0] ADDR_GRID_GEOMETRY = 8'h06;
  localparam logic [7:0] ADDR_NOISE_OFFSET  = 8'h07;
  localparam logic [7:0] ADDR_NOISE_SLOPE   = 8'h08;
  localparam logic [7:0] ADDR_CORE_GAIN     = 8'h09;
  localparam logic [7:0] ADDR_EDGE_SHIFT    = 8'h0A;
  localparam logic [7:0] ADDR_BLEND_0       = 8'h10;
  localparam logic [7:0] RESP_OK            = 8'h01;

  localparam int WIDTH = 64;
  localparam int HEIGHT = 16;
  localparam int GRID_COLUMNS = 5;
  localparam real RING_PERIOD_NS = 5.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [15:0] s_axis_tdata = 16'd0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser, m_axis_tlast, m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  initial begin
    #0.455;
    forever begin
      core_clk = 1'b1;
      #0.454;
      core_clk = 1'b0;
      #0.455;
    end
  end

  // Ring edges fall between core edges
  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  kazoo_dbl dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .s_axis_tdata (s_axis_tdata), .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata), .m_axis_tuser (m_axis_tuser), .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in_data (ring_in_data), .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data), .ring_out_valid (ring_out_valid),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // RING MASTER
  // The bench is the only other node, so every byte comes back one cycle later.
  byte_queue_t returned;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) returned.push_back(ring_out_data);
  end

  task automatic ring_frame(input byte_queue_t bytes, output byte_queue_t reply);
    returned.delete();
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    reply = returned;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value, output logic [7:0] resp);
    byte_queue_t reply;
    ring_frame('{8'h00, 8'h01, address, value[7:0], value[15:8], 8'h00}, reply);
    resp = (reply.size() == 6) ? reply[5] : 8'hEE;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value, output logic [7:0] resp);
    byte_queue_t reply;
    ring_frame('{8'h00, 8'h02, address, 8'h00, 8'h00, 8'h00}, reply);
    value = (reply.size() == 6) ? {reply[4], reply[3]} : 16'hEEEE;
    resp = (reply.size() == 6) ? reply[5] : 8'hEE;
  endtask

  function automatic byte_queue_t grid_frame(input logic [8:0] address, input logic [127:0] word);
    byte_queue_t bytes;
    bytes = '{8'h00, 8'h03, address[7:0], {7'd0, address[8]}};
    for (int i = 0; i < 16; i++) bytes.push_back(word[8 * i +: 8]);
    bytes.push_back(8'h00);
    return bytes;
  endfunction

  // FAILURE
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("REVIEW FAIL %s", reason);
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] resp;
    reg_write(address, value, resp);
    if (resp !== RESP_OK) fail($sformatf("write of %h to register %h answered %h", value, address, resp));
  endtask

  task automatic wait_status_clear(input logic [15:0] mask, input int limit, input string what);
    logic [15:0] value;
    logic [7:0]  resp;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_STATUS, value, resp);
      if (resp === RESP_OK && (value & mask) === 16'd0) return;
    end
    fail($sformatf("%s: STATUS still %h after %0d reads", what, value, limit));
  endtask

  // RECOVERY
  // STATUS reads 0x0003 until the probes are answered and 0 after, COMMIT is
  // answered OK at once, and a frame passes whole.
  task automatic recover(input string what);
    logic [15:0] value;
    logic [7:0]  resp;
    int          reads;

    wait (ring_rst_n === 1'b1 && core_rst_n === 1'b1);
    repeat (3) @(posedge ring_clk);
    for (reads = 0; reads < 50; reads++) begin
      reg_read(ADDR_STATUS, value, resp);
      if (resp !== RESP_OK || (value !== 16'h0003 && value !== 16'h0000)) begin
        fail($sformatf("%s: STATUS read %h, answer %h, after the resets", what, value, resp));
        return;
      end
      if (value === 16'h0000) break;
    end
    if (reads == 50) begin
      fail($sformatf("%s: STATUS still 0003 after 50 reads", what));
      return;
    end
    reg_write(ADDR_CONTROL, 16'h0001, resp);
    if (resp !== RESP_OK) begin
      fail($sformatf("%s: COMMIT answered %h with STATUS at 0", what, resp));
      return;
    end
    wait_status_clear(16'h0001, 50, what);
    run_frame(what);
  endtask

  // CONFIGURATION
  task automatic write_set(input int width);
    write_ok(ADDR_WIDTH, 16'(width));
    write_ok(ADDR_HEIGHT, 16'(HEIGHT));
    write_ok(ADDR_GRID_GEOMETRY, 16'h0044);
    write_ok(ADDR_NOISE_OFFSET, 16'h0000);
    write_ok(ADDR_NOISE_SLOPE, 16'h0000);
    write_ok(ADDR_CORE_GAIN, 16'h0000);
    write_ok(ADDR_EDGE_SHIFT, 16'h0000);
    for (int i = 0; i < 8; i++) write_ok(ADDR_BLEND_0 + 8'(i), 16'h4040);
  endtask

  task automatic commit_set();
    logic [7:0] resp;
    wait_status_clear(16'h0001, 100, "before COMMIT");
    reg_write(ADDR_CONTROL, 16'h0001, resp);
    if (resp !== RESP_OK) fail($sformatf("COMMIT answered %h", resp));
    wait_status_clear(16'h0001, 100, "after COMMIT");
  endtask

  // GRID
  // 128 on the centre tap alone, so every output is (p + 1) >> 1
  function automatic logic [255:0] centre_node(input logic [9:0] centre);
    logic [255:0] vector;
    vector = 256'd0;
    vector[12 * 10 +: 10] = centre;
    return vector;
  endfunction

  function automatic logic [8:0] node_word(input int row, input int column, input int half);
    return {1'(row % 2), 8'(2 * ((row >> 1) * 17 + column) + half)};
  endfunction

  task automatic load_grid();
    logic [255:0] vector;
    byte_queue_t  reply;
    vector = centre_node(10'd128);
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < GRID_COLUMNS; column++) begin
        for (int half = 0; half < 2; half++) begin
          ring_frame(grid_frame(node_word(row, column, half), half ? vector[255:128] : vector[127:0]), reply);
          if (reply.size() != 21 || reply[20] !== RESP_OK)
            fail($sformatf("GRID_WRITE of word %h not answered OK", node_word(row, column, half)));
          wait_status_clear(16'h0002, 50, "grid write");
        end
      end
    end
  endtask

  // FRAME THROUGH THE BLOCK
  function automatic logic [11:0] pixel(input int y, input int x);
    return 12'(300 + (y * 97 + x * 13) % 3500);
  endfunction

  logic [13:0] expected [$];               // 11:0 pixel, 12 tuser, 13 tlast
  int          out_index;
  bit          checking;
  bit          mismatch;
  string       frame_name;

  always @(posedge core_clk) begin
    if (checking && !mismatch && m_axis_tvalid !== 1'b0 && m_axis_tready) begin
      if (out_index >= expected.size()
          || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== {expected[out_index][13:12], 4'h0,
                                                             expected[out_index][11:0]}) begin
        mismatch = 1'b1;
        fail($sformatf("%s: output %0d (y %0d, x %0d) tdata %h tuser %b tlast %b, expected %h %b %b", frame_name,
                       out_index, out_index / WIDTH, out_index % WIDTH, m_axis_tdata, m_axis_tuser,
                       m_axis_tlast, expected[out_index][11:0], expected[out_index][12], expected[out_index][13]));
      end
      out_index++;
    end
  end

  task automatic offer(input logic [11:0] value, input bit user, input bit last);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {4'h0, value};
    s_axis_tuser = user;
    s_axis_tlast = last;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    #0.1;
  endtask

  task automatic run_frame(input string name);
    frame_name = name;
    expected.delete();
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++)
        expected.push_back({x == WIDTH - 1, x == 0 && y == 0, 12'((int'(pixel(y, x)) + 1) >> 1)});
    out_index = 0;
    mismatch = 1'b0;
    checking = 1'b1;
    fork
      begin
        for (int y = 0; y < HEIGHT; y++)
          for (int x = 0; x < WIDTH; x++) offer(pixel(y, x), x == 0 && y == 0, x == WIDTH - 1);
        s_axis_tvalid = 1'b0;
        wait (mismatch || out_index == expected.size());
      end
      #20000.0;
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    checking = 1'b0;
    if (!mismatch && out_index != expected.size())
      fail($sformatf("%s: %0d of %0d outputs", name, out_index, expected.size()));
  endtask

  // RESET PAIR
  // The first pulse starts 0.1 ns after a ring_clk edge, the second falls
  // delay_ns after the first fell.
  string current_pair = "power-on";
  bit    finished = 1'b0;
  int    pairs = 0;

  task automatic reset_pair(input bit ring_first, input real first_ns, input real delay_ns, input real second_ns);
    int failures_before;

    current_pair = $sformatf("%s pulse %0.2f ns, %s pulse %0.2f ns falling %0.2f ns later",
                             ring_first ? "ring" : "core", first_ns, ring_first ? "core" : "ring", second_ns,
                             delay_ns);
    failures_before = failures;
    @(posedge ring_clk);
    #0.1;
    fork
      begin
        if (ring_first) ring_rst_n = 1'b0;
        else core_rst_n = 1'b0;
        #(first_ns);
        if (ring_first) ring_rst_n = 1'b1;
        else core_rst_n = 1'b1;
      end
      begin
        #(delay_ns);
        if (ring_first) core_rst_n = 1'b0;
        else ring_rst_n = 1'b0;
        #(second_ns);
        if (ring_first) core_rst_n = 1'b1;
        else ring_rst_n = 1'b1;
      end
    join
    recover(current_pair);
    pairs++;
    if (failures != failures_before) begin
      // Start again from long resets of both domains
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #20.0;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      recover("long resets after a failed pair");
    end
  endtask

  // DESIGN ASSERTIONS
  // The simulator reports a failed design assertion and runs on, ending with
  // a nonzero exit, which fails the review rule. The bench cannot see the
  // report, so its summary covers its own checks only.
  // A run that stops early never reaches the summary
  final begin
    if (!finished) $display("REVIEW FAIL run stopped before the sweep ended, during the %s", current_pair);
  end

  initial begin
    // POWER-ON RESET
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    wait_status_clear(16'h0003, 50, "power-on probes");
    write_set(WIDTH);
    commit_set();
    load_grid();
    run_frame("first frame");

    // RING PULSE, THEN A CORE PULSE 15.4 TO 17.5 NS LATER
    for (int ring_step = 0; ring_step <= 4; ring_step++)
      for (int delay_step = 0; delay_step <= 21; delay_step++)
        for (int core_step = 0; core_step <= 2; core_step++)
          reset_pair(1'b1, 0.9 + 0.5 * ring_step, 15.4 + 0.1 * delay_step, 0.7 + 0.65 * core_step);

    // CORE PULSE, THEN A RING PULSE ONE TO FOUR RING CYCLES LATER
    for (int core_step = 0; core_step <= 1; core_step++)
      for (int delay_step = 0; delay_step <= 50; delay_step++)
        for (int ring_step = 0; ring_step <= 1; ring_step++)
          reset_pair(1'b0, 0.7 + 1.3 * core_step, 5.4 + 0.3 * delay_step, 0.9 + 2.0 * ring_step);

    // OVERLAPPING RESETS, EITHER FIRST
    for (int order = 0; order <= 1; order++)
      for (int cycles = 1; cycles <= 3; cycles++)
        for (int offset_step = 0; offset_step <= 2; offset_step++)
          reset_pair(order == 0, 5.0 * cycles + 3.0, 5.0 * cycles + 0.3 * offset_step, 8.0);

    finished = 1'b1;
    if (failures == 0)
      $display("REVIEW PASS %0d reset pairs in both orders and overlapping, ", pairs,
               "each followed by STATUS, COMMIT and a frame (design assertions judged by the simulator's exit)");
    else
      $display("REVIEW FAIL %0d recovery checks failed over %0d reset pairs", failures, pairs);
    $finish;
  end
endmodule
