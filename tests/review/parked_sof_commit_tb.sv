`timescale 1ns/1ps
// A COMMIT taken while an early TUSER pixel is parked must not reach the parked frame.
module parked_sof_commit_tb;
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
  localparam logic [7:0] RESP_BUSY          = 8'h02;

  // SET A AND TIMING
  localparam int WIDTH_A = 128;
  localparam int HEIGHT_A = 16;
  localparam int WIDTH_NEW = 192;
  localparam int LINES_BEFORE_B = 3;
  localparam real CORE_PERIOD_NS = 0.909;
  localparam real RING_PERIOD_NS = 5.0;
  // COMMIT_PENDING must read 0 within this time after B resumes, at the
  // DATA_LO sample of a STATUS read. Reads are 7 ring cycles apart.
  localparam real PENDING_BOUND_NS = 32 * RING_PERIOD_NS + 32 * CORE_PERIOD_NS + 7 * RING_PERIOD_NS;
  localparam real VARIANT_TIMEOUT_NS = 40000.0;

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
  real         data_lo_ns;               // edge that samples byte 3 of the last frame

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) returned.push_back(ring_out_data);
  end

  task automatic ring_frame(input byte_queue_t bytes, output byte_queue_t reply);
    returned.delete();
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      if (i == 3) data_lo_ns = $realtime + RING_PERIOD_NS / 2.0;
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

  // Polls STATUS until the bits under the mask read 0
  task automatic wait_status_clear(input logic [15:0] mask, input int limit, input string what);
    logic [15:0] value;
    logic [7:0]  resp;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_STATUS, value, resp);
      if (resp === RESP_OK && (value & mask) === 16'd0) return;
    end
    fail($sformatf("%s: STATUS still %h after %0d reads", what, value, limit));
  endtask

  // CONFIGURATION
  task automatic write_set(input int width, input int sx, input logic [6:0] blend);
    write_ok(ADDR_WIDTH, 16'(width));
    write_ok(ADDR_HEIGHT, 16'(HEIGHT_A));
    write_ok(ADDR_GRID_GEOMETRY, {8'h00, 4'd4, 4'(sx)});
    write_ok(ADDR_NOISE_OFFSET, 16'h0000);
    write_ok(ADDR_NOISE_SLOPE, 16'h0000);
    write_ok(ADDR_CORE_GAIN, 16'h0000);
    write_ok(ADDR_EDGE_SHIFT, 16'h0000);
    for (int i = 0; i < 8; i++) write_ok(ADDR_BLEND_0 + 8'(i), {1'b0, blend, 1'b0, blend});
  endtask

  task automatic commit_set();
    logic [7:0] resp;
    wait_status_clear(16'h0001, 100, "before COMMIT");
    reg_write(ADDR_CONTROL, 16'h0001, resp);
    if (resp !== RESP_OK) fail($sformatf("COMMIT answered %h", resp));
    wait_status_clear(16'h0001, 100, "after COMMIT");
  endtask

  // GRID
  // Every node of rows 0 and 1 holds 128 on the centre tap alone, so F is
  // (p + 1) >> 1 for every SX and SY and every pixel.
  task automatic load_grid();
    logic [255:0] vector;
    logic [127:0] word;
    logic [8:0]   address;
    logic [7:0]   resp;
    byte_queue_t  bytes;
    byte_queue_t  reply;

    vector = 256'd0;
    vector[12 * 10 +: 10] = 10'd128;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 17; column++) begin
        for (int half = 0; half < 2; half++) begin
          address = {1'(row % 2), 8'(2 * ((row >> 1) * 17 + column) + half)};
          word = half ? vector[255:128] : vector[127:0];
          bytes = '{8'h00, 8'h03, address[7:0], {7'd0, address[8]}};
          for (int i = 0; i < 16; i++) bytes.push_back(word[8 * i +: 8]);
          bytes.push_back(8'h00);
          ring_frame(bytes, reply);
          resp = (reply.size() == 21) ? reply[20] : 8'hEE;
          if (resp !== RESP_OK) fail($sformatf("GRID_WRITE of word %h answered %h", address, resp));
          wait_status_clear(16'h0002, 50, "grid write");
        end
      end
    end
  endtask

  // PIXELS
  function automatic logic [11:0] pixel(input int frame, input int y, input int x);
    return 12'(300 + (frame * 523 + y * 97 + x * 13) % 3500);
  endfunction

  function automatic logic [11:0] halved(input logic [11:0] value);
    return 12'((int'(value) + 1) >> 1);
  endfunction

  // SINK
  logic [13:0] expected [$];                 // 11:0 pixel, 12 tuser, 13 tlast
  string       expected_where [$];
  int          out_index;
  bit          checking;
  bit          mismatch;

  // Output rules
  localparam int HALVED = 0;                 // centre tap 128, blend 64
  localparam int UNCHANGED = 1;              // blend 0
  localparam int CLEARED = 2;                // blend 64 on a grid that the memory test cleared

  task automatic expect_frame(input string name, input int frame, input int width, input int height,
                              input int real_lines, input int rule);
    logic [11:0] value;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        // Fill lines repeat the last real pixel
        value = (y < real_lines) ? pixel(frame, y, x) : pixel(frame, real_lines - 1, width - 1);
        if (rule == CLEARED) value = 12'd0;
        else if (rule == HALVED) value = halved(value);
        expected.push_back({x == width - 1, x == 0 && y == 0, value});
        expected_where.push_back($sformatf("frame %s (%0d, %0d)", name, y, x));
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking && !mismatch && m_axis_tvalid !== 1'b0 && m_axis_tready) begin
      if (out_index >= expected.size()) begin
        mismatch = 1'b1;
        fail($sformatf("output beyond the %0d expected: tdata %h tuser %b tlast %b", expected.size(),
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== {expected[out_index][13:12], 4'h0,
                                                                    expected[out_index][11:0]}) begin
        mismatch = 1'b1;
        fail($sformatf("%s: tdata %h tuser %b tlast %b, expected %h %b %b", expected_where[out_index],
                       m_axis_tdata, m_axis_tuser, m_axis_tlast, expected[out_index][11:0],
                       expected[out_index][12], expected[out_index][13]));
      end
      out_index++;
    end
  end

  // SOURCE
  real b_parked_ns;
  real b_resumed_ns;
  bit  b_parked;

  task automatic offer(input logic [11:0] value, input bit user, input bit last);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {4'h0, value};
    s_axis_tuser = user;
    s_axis_tlast = last;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    #0.1;
  endtask

  task automatic send_frame(input int frame, input int width, input int lines, input int first_line);
    for (int y = first_line; y < lines; y++) begin
      for (int x = 0; x < width; x++) begin
        if (y == 0 && x == 0 && frame == 1) continue;
        offer(pixel(frame, y, x), y == 0 && x == 0, x == width - 1);
        if (frame == 1 && y == 0 && x == 1) b_resumed_ns = $realtime - 0.1;
      end
    end
  endtask

  task automatic drive_frames(input int width_c);
    // Frame A, cut after three lines
    send_frame(0, WIDTH_A, LINES_BEFORE_B, 0);
    // Frame B's TUSER pixel in the very next cycle
    offer(pixel(1, 0, 0), 1'b1, 1'b0);
    b_parked_ns = $realtime - 0.1;
    b_parked = 1'b1;
    send_frame(1, WIDTH_A, HEIGHT_A, 0);
    send_frame(2, width_c, HEIGHT_A, 0);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // RING WHILE B IS PARKED
  // Cases: a new width during the fill, the same size with another SX and a
  // zero blend table during the fill, and a new width while B waits behind a
  // memory test that was requested during the fill. The test starts once A's
  // last output has left and runs for about 2,570 core cycles.
  localparam int NEW_WIDTH = 0;
  localparam int NEW_BLEND = 1;
  localparam int BEHIND_TEST = 2;

  real commit_ok_ns;
  real pending_low_ns;

  task automatic ring_while_parked(input int kind);
    logic [7:0]  resp;
    logic [15:0] value;
    wait (b_parked);
    if (kind == NEW_BLEND) begin
      write_ok(ADDR_GRID_GEOMETRY, {8'h00, 4'd4, 4'd5});
      for (int i = 0; i < 8; i++) write_ok(ADDR_BLEND_0 + 8'(i), 16'h0000);
    end else if (kind == BEHIND_TEST) begin
      reg_write(ADDR_CONTROL, 16'h0002, resp);
      if (resp !== RESP_OK) fail($sformatf("BIST_START during the fill answered %h", resp));
      wait (out_index >= WIDTH_A * HEIGHT_A);
      write_ok(ADDR_WIDTH, 16'(WIDTH_NEW));
    end else begin
      write_ok(ADDR_WIDTH, 16'(WIDTH_NEW));
    end
    reg_write(ADDR_CONTROL, 16'h0001, resp);
    if (resp !== RESP_OK) fail($sformatf("COMMIT while B is parked answered %h", resp));
    commit_ok_ns = $realtime;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, value, resp);
      if (resp === RESP_OK && value[0] === 1'b0) begin
        pending_low_ns = data_lo_ns;
        return;
      end
    end
  endtask

  // VARIANT
  task automatic run_variant(input int kind);
    string       name;
    int          failures_before;
    logic [15:0] status;
    logic [7:0]  resp;

    if (kind == NEW_BLEND) name = "same size, SX 5 and a zero blend table";
    else if (kind == BEHIND_TEST) name = "width 192 behind a memory test";
    else name = "width 192";
    failures_before = failures;

    // Fresh core, then set a
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #10.0;
    core_rst_n = 1'b1;
    write_set(WIDTH_A, 4, 7'd64);
    commit_set();

    expected.delete();
    expected_where.delete();
    out_index = 0;
    mismatch = 1'b0;
    b_parked = 1'b0;
    b_resumed_ns = 0.0;
    commit_ok_ns = 0.0;
    pending_low_ns = 0.0;
    expect_frame("A", 0, WIDTH_A, HEIGHT_A, LINES_BEFORE_B, HALVED);
    if (kind == NEW_BLEND) begin
      expect_frame("B", 1, WIDTH_A, HEIGHT_A, HEIGHT_A, HALVED);
      expect_frame("C", 2, WIDTH_A, HEIGHT_A, HEIGHT_A, UNCHANGED);
    end else if (kind == BEHIND_TEST) begin
      expect_frame("B", 1, WIDTH_A, HEIGHT_A, HEIGHT_A, CLEARED);
      expect_frame("C", 2, WIDTH_NEW, HEIGHT_A, HEIGHT_A, CLEARED);
    end else begin
      expect_frame("B", 1, WIDTH_A, HEIGHT_A, HEIGHT_A, HALVED);
      expect_frame("C", 2, WIDTH_NEW, HEIGHT_A, HEIGHT_A, HALVED);
    end
    checking = 1'b1;

    fork
      drive_frames(kind == NEW_BLEND ? WIDTH_A : WIDTH_NEW);
      ring_while_parked(kind);
    join_none
    fork
      wait (mismatch || out_index == expected.size());
      #(VARIANT_TIMEOUT_NS);
    join_any
    #100.0;
    disable fork;
    checking = 1'b0;
    s_axis_tvalid = 1'b0;
    ring_in_valid = 1'b0;

    if (!mismatch && out_index != expected.size())
      fail($sformatf("%s: %0d of %0d outputs after %0.0f ns", name, out_index, expected.size(),
                     VARIANT_TIMEOUT_NS));
    if (commit_ok_ns == 0.0 || b_resumed_ns == 0.0 || commit_ok_ns > b_resumed_ns)
      fail($sformatf("%s: COMMIT not answered while B was parked (answered at %0.1f ns, B resumed at %0.1f ns)",
                     name, commit_ok_ns, b_resumed_ns));
    if (pending_low_ns == 0.0)
      fail($sformatf("%s: COMMIT_PENDING never read 0 after the COMMIT", name));
    else if (pending_low_ns > b_resumed_ns + PENDING_BOUND_NS)
      fail($sformatf("%s: COMMIT_PENDING read 0 %0.1f ns after B resumed, bound %0.1f ns", name,
                     pending_low_ns - b_resumed_ns, PENDING_BOUND_NS));
    $display("variant %s: B parked at %0.1f ns, COMMIT answered at %0.1f ns, ", name, b_parked_ns, commit_ok_ns,
             "COMMIT_PENDING read 0 at %0.1f ns, B resumed at %0.1f ns, %0d outputs checked", pending_low_ns,
             b_resumed_ns, out_index);

    // The early TUSER pixel is visible to software only as ERR_EARLY_SOF
    reg_read(ADDR_STATUS, status, resp);
    if (resp !== RESP_OK || status[10] !== 1'b1)
      fail($sformatf("%s: STATUS %h after the frames, ERR_EARLY_SOF not set", name, status));
    if (kind == BEHIND_TEST && (status[4:2] !== 3'b010))
      fail($sformatf("%s: STATUS %h after the frames, expected BIST_DONE with no fail and none pending", name,
                     status));
    write_ok(ADDR_STATUS, 16'h1F00);
    if (failures == failures_before) $display("variant %s passed", name);
  endtask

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

    write_set(WIDTH_A, 4, 7'd64);
    commit_set();
    load_grid();

    run_variant(NEW_WIDTH);
    run_variant(NEW_BLEND);
    run_variant(BEHIND_TEST);

    if (failures == 0)
      $display("REVIEW PASS early TUSER pixel parked across a COMMIT keeps its set: new width, new blend table, ",
               "new width behind a memory test, frames A, B and C checked");
    $finish;
  end
endmodule
