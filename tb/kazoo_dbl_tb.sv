module kazoo_dbl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE LIMITS
  localparam int SCRIPT_DEPTH = 8192;
  localparam int BEAT_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int RING_DEPTH = 1 << 15;
  localparam int HEADER_WORDS = 8;
  localparam logic [31:0] MAGIC = 32'h4B44_4231;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;     // ring edges fall between core edges
  localparam real POWER_ON_FALL_NS = 0.1;   // before the first edge of either clock

  // SCRIPT OPCODES
  localparam logic [7:0] OP_RING = 8'h01;
  localparam logic [7:0] OP_RING_UNTIL = 8'h02;
  localparam logic [7:0] OP_RING_IDLE = 8'h03;
  localparam logic [7:0] OP_CORE_WAIT = 8'h04;
  localparam logic [7:0] OP_WAIT_IN = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT = 8'h06;
  localparam logic [7:0] OP_RELEASE = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_RESET_WAIT = 8'h09;
  localparam logic [7:0] OP_CLOCK_STOP = 8'h0A;
  localparam logic [7:0] OP_CLOCK_START = 8'h0B;
  localparam logic [7:0] OP_ASSERT_IN_BELOW = 8'h0C;
  localparam logic [7:0] OP_ASSERT_OUT_BELOW = 8'h0D;
  localparam logic [7:0] OP_STEP = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_CHECK_CAPTURE = 8'h10;
  localparam logic [7:0] OP_TEST_MODE = 8'h11;
  localparam logic [7:0] OP_CLOCK_ARM = 8'h12;
  localparam logic [7:0] OP_CHECK_EITHER = 8'h13;
  localparam logic [7:0] OP_SKIP_UNLESS = 8'h14;
  localparam logic [7:0] OP_CORE_RESET_PORT = 8'h15;

  // SRAM IDLE
  localparam logic [7:0] RING_REG_WRITE = 8'h01;
  localparam logic [7:0] RING_GRID_WRITE = 8'h03;
  localparam logic [7:0] RING_CONTROL = 8'h01;
  localparam int GRID_HOLD_CYCLES = 128;    // request crossing, probes after a reset, write
  localparam int BIST_HOLD_CYCLES = 2816;   // 2,560 March C- operations and the request crossing

  // SOURCE STATES
  localparam int SOURCE_LOAD = 0;
  localparam int SOURCE_WAIT = 1;
  localparam int SOURCE_OFFER = 2;
  localparam int SOURCE_DONE = 3;

  // DUT PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic        test_mode;
  bit          scan_owned;                  // the ports are not judged from a shift to its resets
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kazoo_dbl dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE DATA
  logic [63:0] script_words [SCRIPT_DEPTH];
  logic [63:0] beat_words [BEAT_DEPTH];     // 15:0 tdata, 16 tuser, 17 tlast, 18 gate, 19 kept, 23:20 marker, 39:24 frame, 63:40 idle
  logic [95:0] expect_words [EXPECT_DEPTH]; // 11:0 pixel, 12 tuser, 13 tlast, 14 latency, 15 edge rule, 19:16 marker, 39:24 bound, 63:40 input, 95:64 stall
  logic [31:0] ring_words [RING_DEPTH];     // 7:0 sent, 15:8 returned, 23:16 care, 24 capture, 25 trigger, 26 idle, 27 through reset
  int unsigned beat_cycle [BEAT_DEPTH];
  int          expect_frame [EXPECT_DEPTH];
  int          expect_y [EXPECT_DEPTH];
  int          expect_x [EXPECT_DEPTH];

  string       test_name;
  int          beat_count;
  int          expect_count;
  int          ring_count;
  int          script_count;
  int          watchdog_ns;
  logic [31:0] case_flags;
  bit          running;
  bit          failed;
  bit          passed;
  bit          trace;
  int          step;

  // CLOCKS
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  bit  core_clock_run;

  initial begin : core_clock_generator
    int period_ps;
    core_clk = 1'b0;
    core_clock_run = 1'b1;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns);
      if (core_clock_run) begin
        core_clk = 1'b1;
        #(core_high_ns);
        core_clk = 1'b0;
      end
    end
  end

  initial begin : ring_clock_generator
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // FAILURE
  int unsigned cycle;

  task automatic fail(input string reason);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("BENCH FAIL run %s step %0d cycle %0d: %s", test_name, step, cycle, reason);
      $finish;
    end
  endtask

  function automatic string position(input int index);
    if (index < 0) begin
      return "no output";
    end
    if (index >= expect_count) begin
      return $sformatf("output %0d (beyond the %0d expected)", index, expect_count);
    end
    return $sformatf("output %0d (frame %0d, y %0d, x %0d)", index, expect_frame[index],
                     expect_y[index], expect_x[index]);
  endfunction

  // CORE SIDE STATE
  int          in_ptr;
  int          out_ptr;
  int          source_state;
  int          source_idle;
  bit          source_gate;
  int          release_count;
  int          gates_passed;
  int          last_sof_frame;
  bit          core_skip_pending;
  bit          core_catch1;                 // mirror of the documented reset timing
  bit          core_catch2;
  bit          core_held;
  bit          core_acted;                  // the power-on reset has reached the ports
  int unsigned sink_stall;
  logic [15:0] noise;
  bit          prev_out_valid;
  bit          prev_out_ready;
  logic [17:0] prev_out_beat;
  longint      offer_cycles;
  longint      offer_accepted;
  int          latency_worst;
  int          latency_checked;
  int          edge_margin;
  int          edge_checked;
  real         mark_ns [16];
  bit          mark_seen [16];
  bit          ready_watch;                 // a bounded core reset has ended, ready not yet high
  real         ready_rise_ns;
  real         ready_bound_ns;
  real         ready_worst_ns;
  real         ready_best_ns;
  int          ready_count;
  int          sram_idle_cycles;
  int          grid_hold;
  int          bist_hold;
  int          grid_claims;                 // GRID_WRITE frames for this node seen on ring_in
  int          bist_claims;                 // CONTROL writes with BIST_START seen on ring_in
  int          grid_claims_taken;
  int          bist_claims_taken;
  bit          grid_claim;                  // such a frame is on ring_in now
  bit          bist_claim;

  always @(negedge core_rst_n) begin
    core_catch1 = 1'b0;
    core_catch2 = 1'b0;
    core_skip_pending = 1'b1;
  end

  // Source, sink and port checks share one process so that a reset's skip sees both sides
  always @(posedge core_clk) begin : core_side
    bit          in_fire;
    bit          out_fire;
    bit          judged;
    bit          quiet;
    bit          settled;
    logic [63:0] beat;
    logic [95:0] expected;
    int          latency;
    int          reference;
    int          marker;
    bit          frame_open;

    if (running && !failed && !passed) begin
      cycle = cycle + 1;

      // The domain is in reset at this edge if the mirror's last flop is low. A transfer at
      // the first edge after the port falls may complete, none after it until the reset ends.
      // At power-up the ports hold no defined value before that, so the first edge is not
      // judged at all.
      judged = core_acted;
      quiet = !core_held;
      settled = core_held && core_rst_n;
      core_held = core_catch2;
      core_catch2 = core_catch1;
      core_catch1 = core_rst_n;
      if (!core_held) begin
        core_acted = 1'b1;
      end

      if (core_held && $isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("s_axis_tready or m_axis_tvalid unknown");
      end
      in_fire = judged && s_axis_tvalid && (s_axis_tready === 1'b1);
      // A scan shift's outputs belong to the tester
      out_fire = judged && !scan_owned && (m_axis_tvalid === 1'b1) && m_axis_tready;
      if (quiet && in_fire) begin
        fail("s_axis handshake while the core domain is in reset");
      end
      if (quiet && out_fire) begin
        fail("m_axis handshake while the core domain is in reset");
      end

      // Throughput while the source offers and the sink is ready
      if (settled && s_axis_tvalid && m_axis_tready) begin
        offer_cycles = offer_cycles + 1;
        if (in_fire) begin
          offer_accepted = offer_accepted + 1;
        end
      end

      // Output held while stalled
      if (prev_out_valid && !prev_out_ready && settled && core_held && !core_skip_pending) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== prev_out_beat) begin
          fail($sformatf("m_axis changed while tready was low, at %s", position(out_ptr)));
        end
      end
      prev_out_valid = judged && (m_axis_tvalid === 1'b1);
      prev_out_ready = m_axis_tready;
      prev_out_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      // Input handshake
      if (in_fire) begin
        beat = beat_words[in_ptr];
        beat_cycle[in_ptr] = cycle;
        if (beat[16]) begin
          last_sof_frame = int'(beat[39:24]);
        end
        marker = int'(beat[23:20]);
        if (marker != 0) begin
          mark_ns[marker] = $realtime;
          mark_seen[marker] = 1'b1;
        end
        in_ptr = in_ptr + 1;
        source_state = SOURCE_LOAD;
      end

      // Output handshake
      if (out_fire) begin
        if (out_ptr >= expect_count) begin
          fail($sformatf("unexpected output tdata %h tuser %b tlast %b after the last expected",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end else begin
          expected = expect_words[out_ptr];
          if (m_axis_tdata !== {4'h0, expected[11:0]} || m_axis_tuser !== expected[12]
              || m_axis_tlast !== expected[13]) begin
            fail($sformatf("%s: tdata %h tuser %b tlast %b, expected %h %b %b", position(out_ptr),
                           m_axis_tdata, m_axis_tuser, m_axis_tlast, {4'h0, expected[11:0]},
                           expected[12], expected[13]));
          end
          if (expected[14]) begin
            reference = int'(expected[63:40]);
            if (reference >= in_ptr) begin
              fail($sformatf("%s left before input beat %0d arrived", position(out_ptr), reference));
            end else begin
              latency = int'(cycle - beat_cycle[reference]);
              if (latency > int'(expected[39:24])) begin
                fail($sformatf("%s: latency %0d cycles from input beat %0d, bound %0d",
                               position(out_ptr), latency, reference, expected[39:24]));
              end
              if (expected[15]) begin
                if (int'(expected[39:24]) - latency < edge_margin) begin
                  edge_margin = int'(expected[39:24]) - latency;
                end
                edge_checked = edge_checked + 1;
              end else begin
                if (latency > latency_worst) begin
                  latency_worst = latency;
                end
                latency_checked = latency_checked + 1;
              end
            end
          end
          marker = int'(expected[19:16]);
          if (marker != 0) begin
            mark_ns[marker] = $realtime;
            mark_seen[marker] = 1'b1;
          end
        end
        out_ptr = out_ptr + 1;
        sink_stall = (out_ptr < expect_count) ? expect_words[out_ptr][95:64] : 0;
      end

      // A core reset drops every frame whose start was taken; both sides move past them.
      // Beats marked as kept are still offered, and the core must drop them itself.
      if (core_skip_pending) begin
        core_skip_pending = 1'b0;
        while (in_ptr < beat_count && int'(beat_words[in_ptr][39:24]) <= last_sof_frame
               && !beat_words[in_ptr][19]) begin
          in_ptr = in_ptr + 1;
          source_state = SOURCE_LOAD;
        end
        while (out_ptr < expect_count && expect_frame[out_ptr] <= last_sof_frame) begin
          out_ptr = out_ptr + 1;
          sink_stall = (out_ptr < expect_count) ? expect_words[out_ptr][95:64] : 0;
        end
      end

      // SRAM idle
      // No SRAM may be enabled while no pixel is in flight, that is, once the last output of
      // the previous frame has been issued and while no TUSER pixel has been taken since.
      // Only a grid write, until GRID_PENDING falls, and BIST, until its result is sent, use
      // the macros outside frames. The ports show none of these edges, so a frame is open
      // here until its last output has been handed over (a parked TUSER pixel included), and
      // each GRID_WRITE or BIST_START frame on ring_in holds the design busy for a bounded
      // time. A frame sent while core_clk is stopped is seen through its count.
      if (grid_claim || grid_claims != grid_claims_taken) begin
        grid_claims_taken = grid_claims;
        grid_hold = GRID_HOLD_CYCLES;
      end else if (settled && grid_hold > 0) begin
        grid_hold = grid_hold - 1;
      end
      frame_open = out_ptr < expect_count && expect_frame[out_ptr] <= last_sof_frame;
      if (bist_claim || bist_claims != bist_claims_taken) begin
        bist_claims_taken = bist_claims;
        bist_hold = BIST_HOLD_CYCLES;
      end else if (settled && !frame_open && bist_hold > 0) begin
        bist_hold = bist_hold - 1;
      end
      kdb_bench_state::sram_idle = settled && !frame_open && grid_hold == 0 && bist_hold == 0;
      if (kdb_bench_state::sram_idle) begin
        sram_idle_cycles = sram_idle_cycles + 1;
      end

      // Source
      if (source_state == SOURCE_LOAD) begin
        if (in_ptr >= beat_count) begin
          source_state = SOURCE_DONE;
        end else begin
          source_idle = int'(beat_words[in_ptr][63:40]);
          source_gate = beat_words[in_ptr][18];
          source_state = SOURCE_WAIT;
        end
      end
      if (source_state == SOURCE_WAIT) begin
        if (source_idle > 0) begin
          source_idle = source_idle - 1;
        end else if (!source_gate || gates_passed < release_count) begin
          if (source_gate) begin
            gates_passed = gates_passed + 1;
          end
          source_state = SOURCE_OFFER;
        end
      end
      noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
      if (source_state == SOURCE_OFFER) begin
        beat = beat_words[in_ptr];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat[15:0];
        s_axis_tuser <= beat[16];
        s_axis_tlast <= beat[17];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= noise;
        s_axis_tuser <= noise[3];
        s_axis_tlast <= noise[7];
      end

      // Sink
      if (sink_stall > 0) begin
        sink_stall = sink_stall - 1;
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= 1'b1;
      end
    end
  end

  // RING SIDE STATE
  bit          ring_catch1;                 // mirror of the documented reset timing
  bit          ring_catch2;
  bit          ring_held;
  bit          ring_forward;                // the byte taken at the last edge goes out next
  bit          ring_dropping;               // rest of a frame that outlived a reset
  bit          ring_prev_normal;
  bit          ring_prev_in_valid;
  bit          ring_acted;                  // the power-on reset has reached the ports
  logic [7:0]  drive_expect;
  logic [7:0]  drive_care;
  bit          drive_capture;
  bit          drive_trigger;
  int          drive_index;
  logic [7:0]  ring_prev_expect;
  logic [7:0]  ring_prev_care;
  bit          ring_prev_capture;
  int          ring_prev_index;
  logic [23:0] capture;
  int          capture_count;
  bit          trigger_seen;
  bit          clock_trigger_seen;

  always @(negedge ring_rst_n) begin
    ring_catch1 = 1'b0;
    ring_catch2 = 1'b0;
  end

  // Every byte taken outside reset comes back exactly one ring cycle later
  always @(posedge ring_clk) begin : ring_monitor
    bit judged;
    bit normal;
    bit expect_valid;

    if (running && !failed && !passed) begin
      judged = ring_acted && !scan_owned;
      normal = ring_held;
      ring_held = ring_catch2;
      ring_catch2 = ring_catch1;
      ring_catch1 = ring_rst_n;
      if (!ring_held) begin
        ring_acted = 1'b1;
      end

      expect_valid = ring_forward && normal;
      if (judged && ring_out_valid !== expect_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b (ring word %0d)", ring_out_valid,
                       expect_valid, ring_prev_index));
      end else if (judged && expect_valid) begin
        if (((ring_out_data ^ ring_prev_expect) & ring_prev_care) !== 8'h00) begin
          fail($sformatf("ring byte %h, expected %h under mask %h (ring word %0d)",
                         ring_out_data, ring_prev_expect, ring_prev_care, ring_prev_index));
        end
        if (ring_prev_capture && capture_count < 3) begin
          capture[8 * capture_count +: 8] = ring_out_data;
          capture_count = capture_count + 1;
        end
      end

      // A frame still running when the reset ends is neither acted on nor forwarded
      if (!ring_in_valid) begin
        ring_dropping = 1'b0;
      end else if (normal && !ring_prev_normal && ring_prev_in_valid) begin
        ring_dropping = 1'b1;
      end
      ring_forward = normal && ring_in_valid && !ring_dropping;
      ring_prev_normal = normal;
      ring_prev_in_valid = ring_in_valid;
      ring_prev_expect = drive_expect;
      ring_prev_care = drive_care;
      ring_prev_capture = drive_capture;
      ring_prev_index = drive_index;
      if (ring_in_valid && drive_trigger) begin
        trigger_seen = 1'b1;
        clock_trigger_seen = 1'b1;
      end
      if (kdb_bench_state::grid_fault != "") begin
        fail(kdb_bench_state::grid_fault);
      end
    end
  end

  // RING REQUESTS
  // Frames on ring_in are split as the node splits them, at every cycle with ring_in_valid
  // low. A claim lasts from the byte that names the request to the end of the frame, and is
  // raised whether or not the node then accepts the request.
  int          ring_byte;
  logic [7:0]  ring_hop;
  logic [7:0]  ring_command;
  logic [7:0]  ring_address;
  logic [7:0]  ring_address_high;
  logic [127:0] ring_word;

  always @(posedge ring_clk) begin : ring_requests
    if (ring_in_valid !== 1'b1) begin
      ring_byte = -1;
      grid_claim = 1'b0;
      bist_claim = 1'b0;
    end else begin
      ring_byte = ring_byte + 1;
      case (ring_byte)
        0: ring_hop = ring_in_data;
        1: begin
          ring_command = ring_in_data;
          grid_claim = ring_hop == 8'h00 && ring_command == RING_GRID_WRITE;
          grid_claims = grid_claims + int'(grid_claim);
        end
        2: ring_address = ring_in_data;
        3: begin
          bist_claim = ring_hop == 8'h00 && ring_command == RING_REG_WRITE
                       && ring_address == RING_CONTROL && ring_in_data[1];
          bist_claims = bist_claims + int'(bist_claim);
          ring_address_high = ring_in_data;
        end
        default: begin
          if (ring_byte >= 4 && ring_byte <= 19) begin
            ring_word[8 * (ring_byte - 4) +: 8] = ring_in_data;
          end
          // Whether or not the node then takes it
          if (ring_byte == 19 && grid_claim) begin
            kdb_bench_state::grid_sent[kdb_bench_state::grid_key({ring_address_high, ring_address},
                                                                  ring_word)] = 1'b1;
          end
        end
      endcase
    end
  end

  // RING DRIVER
  // Bytes change on the falling edge, half a cycle before the node takes them.
  task automatic ring_send(input int first, input int length);
    logic [31:0] word;
    capture = 24'h0;
    capture_count = 0;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      word = ring_words[first + i];
      if (!ring_rst_n && !word[27]) begin
        ring_in_valid = 1'b0;
        drive_trigger = 1'b0;
        break;
      end
      ring_in_valid = !word[26];
      ring_in_data = word[26] ? 8'hC3 : word[7:0];
      drive_expect = word[15:8];
      drive_care = word[23:16];
      drive_capture = word[24];
      drive_trigger = word[25];
      drive_index = first + i;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h5A;
    drive_capture = 1'b0;
    drive_trigger = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      ring_in_data = ring_in_data + 8'h3B;
    end
  endtask

  // RESETS
  bit arm_pending;
  bit arm_ring;
  bit arm_release;
  bit arm_bound;
  int arm_delay;
  int arm_length;
  int arm_phase;
  bit reset_busy;

  // Both edges of the port fall between the domain's clock edges. A ring reset returns when
  // the next byte driven is taken in the first cycle after the reset ends.
  task automatic apply_reset(input bit ring_domain, input int length, input int phase,
                             input bit release_gate, input bit timed, input bit bound_ready);
    real core_period;
    core_period = core_high_ns + core_low_ns;
    reset_busy = 1'b1;
    if (ready_watch) begin
      fail("a core reset began before s_axis_tready rose after the last one");
    end
    if (timed) begin
      // For a stopped clock: the pulse is timed, not counted in edges
      #(core_period * phase / 256.0);
      if (ring_domain) begin
        ring_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      #(core_period * length);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else if (ring_domain) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * phase / 256.0);
      ring_rst_n = 1'b0;
      repeat (length) @(posedge ring_clk);
      #(RING_PERIOD_NS * phase / 256.0);
      ring_rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
    end else begin
      @(posedge core_clk);
      #(core_period * phase / 256.0);
      core_rst_n = 1'b0;
      for (int edge_count = 1; edge_count <= length; edge_count++) begin
        @(posedge core_clk);
        if (edge_count == 2 && release_gate) begin
          release_count = release_count + 1;
        end
      end
      #(core_period * phase / 256.0);
      core_rst_n = 1'b1;
      if (bound_ready) begin
        ready_rise_ns = $realtime;
        ready_watch = 1'b1;
      end
    end
    reset_busy = 1'b0;
  endtask

  // Holds core_rst_n at a level across script words. With core_clk running the port changes
  // between edges, as in apply_reset; with the clock stopped it changes at once.
  task automatic set_core_reset_port(input bit level, input int phase, input bit bound_ready);
    if (core_clock_run) begin
      @(posedge core_clk);
      #((core_high_ns + core_low_ns) * phase / 256.0);
    end
    core_rst_n = level;
    if (level && bound_ready) begin
      ready_rise_ns = $realtime;
      ready_watch = 1'b1;
    end
  endtask

  // Waits a nanosecond so that the sequencer has cleared the arming flags
  initial begin : armed_reset
    #1;
    forever begin
      wait (arm_pending && trigger_seen);
      trigger_seen = 1'b0;
      repeat (arm_delay) @(posedge ring_clk);
      apply_reset(arm_ring, arm_length, arm_phase, arm_release, 1'b0, arm_bound);
      arm_pending = 1'b0;
    end
  end

  // ARMED CLOCK
  // Stops core_clk a number of core edges after a ring byte, or starts it at one, so that a
  // request can be caught between the ring side and the core.
  bit clock_arm_pending;
  bit clock_arm_start;
  int clock_arm_delay;
  int clock_arm_edges;

  initial begin : armed_clock
    #1;
    forever begin
      wait (clock_arm_pending && clock_trigger_seen);
      clock_trigger_seen = 1'b0;
      repeat (clock_arm_delay) @(posedge ring_clk);
      if (clock_arm_start) begin
        core_clock_run = 1'b1;
      end else begin
        repeat (clock_arm_edges) @(posedge core_clk);
        core_clock_run = 1'b0;
      end
      clock_arm_pending = 1'b0;
    end
  end

  // READY AFTER A CORE RESET
  // Timed from the rise of core_rst_n to the rise of s_axis_tready, for the resets and held
  // resets that the script marks as meeting the interface's conditions (configured, both
  // clocks running).
  always @(posedge s_axis_tready) begin
    real delay_ns;
    if (running && ready_watch && !failed && !passed) begin
      ready_watch = 1'b0;
      delay_ns = $realtime - ready_rise_ns;
      ready_count = ready_count + 1;
      if (delay_ns > ready_worst_ns) begin
        ready_worst_ns = delay_ns;
      end
      if (delay_ns < ready_best_ns) begin
        ready_best_ns = delay_ns;
      end
      $display("reset: s_axis_tready rose %0.3f ns after core_rst_n, bound %0.3f ns (step %0d)",
               delay_ns, ready_bound_ns, step);
      if (delay_ns > ready_bound_ns) begin
        fail($sformatf("s_axis_tready rose %0.3f ns after core_rst_n, bound %0.3f ns", delay_ns,
                       ready_bound_ns));
      end
    end
  end

  // WATCHDOG
  initial begin : watchdog
    #1;
    wait (running);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns: input beat %0d of %0d, next %s", watchdog_ns,
                   in_ptr, beat_count, position(out_ptr)));
  end

  // FIGURES
  function automatic longint window_edge(input int marker, input bit round_up);
    real value;
    value = mark_ns[marker];
    if (round_up && value > $floor(value)) begin
      return longint'($floor(value)) + 1;
    end
    return longint'($floor(value));
  endfunction

  task automatic report_figures();
    string names [7];
    names[1] = "full_start_ns";
    names[2] = "full_end_ns";
    names[3] = "idle_start_ns";
    names[4] = "idle_end_ns";
    names[5] = "partial_start_ns";
    names[6] = "partial_end_ns";
    $display("latency: worst %0d cycles from input (y+2, x+2) against 8, on %0d outputs",
             latency_worst, latency_checked);
    if (edge_checked > 0) begin
      $display("latency: last two rows and columns at least %0d cycles inside 2L + 16, on %0d outputs",
               edge_margin, edge_checked);
    end
    if (ready_count > 0) begin
      $display("reset: s_axis_tready rose %0.3f to %0.3f ns after core_rst_n, on %0d resets, bound %0.3f ns",
               ready_best_ns, ready_worst_ns, ready_count, ready_bound_ns);
    end
    if (sram_idle_cycles == 0) begin
      fail("no idle cycle in which to check the SRAM enables");
    end
    $display("sram: every enable low in %0d idle cycles", sram_idle_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (case_flags[0]) begin
      if (offer_cycles == 0) begin
        fail("no cycle in which the source offered and the sink was ready");
      end
      $display("FIGURE pixels_per_kcycle %0d", (offer_accepted * 1000) / offer_cycles);
      for (int marker = 1; marker <= 6; marker++) begin
        if (!mark_seen[marker]) begin
          fail($sformatf("window %s never marked", names[marker]));
        end
        $display("FIGURE %s %0d", names[marker], window_edge(marker, marker % 2 == 1));
      end
    end
  endtask

  // SEQUENCER
  initial begin : sequencer
    logic [63:0] word;
    logic [63:0] argument;
    logic [7:0]  opcode;
    int          frame;
    int          y;
    int          x;
    int          tries;
    int          limit;
    logic [23:0] mask;
    logic [23:0] value;
    string       case_dir;
    int          last;
    bit          choice;

    // Ports at rest, resets not yet asserted
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    s_axis_tdata = 16'h0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = 8'h0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    // Bench state
    running = 1'b0;
    failed = 1'b0;
    passed = 1'b0;
    step = 0;
    cycle = 0;
    in_ptr = 0;
    out_ptr = 0;
    source_state = SOURCE_LOAD;
    source_idle = 0;
    source_gate = 1'b0;
    release_count = 0;
    gates_passed = 0;
    last_sof_frame = -1;
    core_skip_pending = 1'b0;
    core_catch1 = 1'b0;
    core_catch2 = 1'b0;
    core_held = 1'b0;
    core_acted = 1'b0;
    sink_stall = 0;
    noise = 16'hACE1;
    prev_out_valid = 1'b0;
    prev_out_ready = 1'b1;
    prev_out_beat = 18'h0;
    offer_cycles = 0;
    offer_accepted = 0;
    latency_worst = 0;
    latency_checked = 0;
    edge_margin = 1 << 30;
    edge_checked = 0;
    for (int i = 0; i < 16; i++) begin
      mark_ns[i] = 0.0;
      mark_seen[i] = 1'b0;
    end
    ready_watch = 1'b0;
    ready_rise_ns = 0.0;
    ready_worst_ns = 0.0;
    ready_best_ns = 1.0e9;
    ready_count = 0;
    ring_catch1 = 1'b0;
    ring_catch2 = 1'b0;
    ring_held = 1'b0;
    ring_forward = 1'b0;
    ring_dropping = 1'b0;
    ring_prev_normal = 1'b0;
    ring_prev_in_valid = 1'b0;
    ring_acted = 1'b0;
    drive_expect = 8'h0;
    drive_care = 8'h0;
    drive_capture = 1'b0;
    drive_trigger = 1'b0;
    drive_index = 0;
    ring_prev_expect = 8'h0;
    ring_prev_care = 8'h0;
    ring_prev_capture = 1'b0;
    ring_prev_index = 0;
    capture = 24'h0;
    capture_count = 0;
    trigger_seen = 1'b0;
    arm_pending = 1'b0;
    arm_ring = 1'b0;
    arm_release = 1'b0;
    arm_bound = 1'b0;
    arm_delay = 0;
    arm_length = 0;
    arm_phase = 0;
    reset_busy = 1'b0;
    kdb_bench_state::sram_idle = 1'b0;
    sram_idle_cycles = 0;
    grid_hold = 0;
    bist_hold = 0;
    ring_byte = -1;
    grid_claim = 1'b0;
    bist_claim = 1'b0;
    grid_claims = 0;
    bist_claims = 0;
    grid_claims_taken = 0;
    bist_claims_taken = 0;
    watchdog_ns = 1000;
    clock_trigger_seen = 1'b0;
    clock_arm_pending = 1'b0;
    clock_arm_start = 1'b0;
    clock_arm_delay = 0;
    clock_arm_edges = 0;
    choice = 1'b0;

    // Case files
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    // The simulator has no X, so a short file is found by loading it over two different fills
    case_dir = {"tests/cases/", test_name};
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script_words[i] = '0;
    end
    $readmemh({case_dir, "/script.hex"}, script_words);
    if (script_words[0][63:32] !== MAGIC) begin
      fail({"cannot read ", case_dir, "/script.hex"});
    end
    case_flags = script_words[0][31:0];
    beat_count = int'(script_words[1]);
    expect_count = int'(script_words[2]);
    ring_count = int'(script_words[3]);
    watchdog_ns = int'(script_words[4]);
    script_count = int'(script_words[5]);
    last = HEADER_WORDS + script_count - 1;
    if (beat_count > BEAT_DEPTH || expect_count > EXPECT_DEPTH || ring_count > RING_DEPTH
        || last >= SCRIPT_DEPTH) begin
      fail("case larger than the bench's arrays");
    end else if (script_words[last] == '0) begin
      script_words[last] = '1;
      $readmemh({case_dir, "/script.hex"}, script_words);
      if (script_words[last] == '1) begin
        fail("script.hex shorter than its count");
      end
    end

    if (beat_count > 0) begin
      last = beat_count - 1;
      beat_words[last] = '0;
      $readmemh({case_dir, "/in.hex"}, beat_words, 0, last);
      if (beat_words[last] == '0) begin
        beat_words[last] = '1;
        $readmemh({case_dir, "/in.hex"}, beat_words, 0, last);
        if (beat_words[last] == '1) begin
          fail("in.hex shorter than its count");
        end
      end
    end
    if (expect_count > 0) begin
      last = expect_count - 1;
      expect_words[last] = '0;
      $readmemh({case_dir, "/out.hex"}, expect_words, 0, last);
      if (expect_words[last] == '0) begin
        expect_words[last] = '1;
        $readmemh({case_dir, "/out.hex"}, expect_words, 0, last);
        if (expect_words[last] == '1) begin
          fail("out.hex shorter than its count");
        end
      end
    end
    if (ring_count > 0) begin
      last = ring_count - 1;
      ring_words[last] = '0;
      $readmemh({case_dir, "/ring.hex"}, ring_words, 0, last);
      if (ring_words[last] == '0) begin
        ring_words[last] = '1;
        $readmemh({case_dir, "/ring.hex"}, ring_words, 0, last);
        if (ring_words[last] == '1) begin
          fail("ring.hex shorter than its count");
        end
      end
    end

    // Positions of the expected outputs, for messages and reset skips
    frame = -1;
    y = 0;
    x = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_words[i][12]) begin
        frame = frame + 1;
        y = 0;
        x = 0;
      end
      expect_frame[i] = frame;
      expect_y[i] = y;
      expect_x[i] = x;
      if (expect_words[i][13]) begin
        y = y + 1;
        x = 0;
      end else begin
        x = x + 1;
      end
    end
    for (int i = 0; i < beat_count; i++) begin
      beat_cycle[i] = 0;
    end
    sink_stall = (expect_count > 0) ? expect_words[0][95:64] : 0;

    // Power-on reset
    // Both ports fall between edges, as in any later reset. A port held low from time 0 gives
    // the synchronizers no falling edge in simulation, so they would clear one edge late.
    running = 1'b1;
    #(POWER_ON_FALL_NS);
    if (cycle != 0) begin
      fail("core_clk period too short for the power-on reset to fall before its first edge");
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    ready_bound_ns = 7.0 * RING_PERIOD_NS + 4.0 * (core_high_ns + core_low_ns);  // core reset to ready
    #((core_high_ns + core_low_ns) * 0.37);
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b1;
    kdb_bench_state::grid_watch = 1'b1;

    // Script
    for (int pc = HEADER_WORDS; pc < HEADER_WORDS + script_count && !failed && !passed; pc++) begin
      word = script_words[pc];
      opcode = word[63:56];
      argument = {8'h0, word[55:0]};
      if (trace) begin
        $display("trace %0.3f ns cycle %0d: script word %0d op %h %h, input %0d, output %0d",
                 $realtime, cycle, pc, opcode, argument, in_ptr, out_ptr);
      end
      case (opcode)
        OP_RING: begin
          ring_send(int'(argument[55:32]), int'(argument[31:0]));
        end
        OP_RING_UNTIL: begin
          pc = pc + 1;
          mask = script_words[pc][63:40];
          value = script_words[pc][39:16];
          limit = int'(script_words[pc][15:0]);
          tries = 0;
          do begin
            ring_send(int'(argument[55:32]), int'(argument[31:0]));
            tries = tries + 1;
            if (trace && (tries < 4 || tries % 100 == 0)) begin
              $display("trace: try %0d returned %h", tries, capture);
            end
          end while ((capture & mask) !== value && tries < limit && !failed);
          if ((capture & mask) !== value) begin
            fail($sformatf("ring word %0d: returned %h under mask %h after %0d tries, waited for %h",
                           argument[55:32], capture, mask, tries, value));
          end
        end
        OP_RING_IDLE: begin
          ring_idle(int'(argument[31:0]));
        end
        OP_CORE_WAIT: begin
          repeat (int'(argument[31:0])) @(posedge core_clk);
        end
        OP_WAIT_IN: begin
          wait (in_ptr > int'(argument[31:0]) || failed);
        end
        OP_WAIT_OUT: begin
          wait (out_ptr > int'(argument[31:0]) || failed);
        end
        OP_RELEASE: begin
          release_count = release_count + 1;
        end
        OP_RESET: begin
          if (argument[40]) begin
            arm_ring = argument[48];
            arm_release = argument[41];
            arm_bound = argument[43];
            arm_delay = int'(argument[39:32]);
            arm_length = int'(argument[31:16]);
            arm_phase = int'(argument[7:0]);
            trigger_seen = 1'b0;
            arm_pending = 1'b1;
          end else begin
            apply_reset(argument[48], int'(argument[31:16]), int'(argument[7:0]), argument[41],
                        argument[42], argument[43]);
          end
        end
        OP_CORE_RESET_PORT: begin
          set_core_reset_port(argument[8], int'(argument[7:0]), argument[43]);
        end
        OP_RESET_WAIT: begin
          wait ((!arm_pending && !reset_busy && !clock_arm_pending) || failed);
        end
        OP_CLOCK_STOP: begin
          @(negedge core_clk);
          core_clock_run = 1'b0;
        end
        OP_CLOCK_START: begin
          core_clock_run = 1'b1;
        end
        OP_ASSERT_IN_BELOW: begin
          if (in_ptr >= int'(argument[31:0])) begin
            fail($sformatf("stimulus timing: input beat %0d already reached, expected below %0d",
                           in_ptr, argument[31:0]));
          end
        end
        OP_ASSERT_OUT_BELOW: begin
          if (out_ptr >= int'(argument[31:0])) begin
            fail($sformatf("stimulus timing: %s already out, expected below output %0d",
                           position(out_ptr - 1), argument[31:0]));
          end
        end
        OP_STEP: begin
          step = int'(argument[31:0]);
        end
        OP_TEST_MODE: begin
          test_mode = argument[0];
          scan_en = argument[1];
          scan_owned = argument[2];
        end
        OP_CLOCK_ARM: begin
          clock_arm_start = argument[0];
          clock_arm_delay = int'(argument[15:8]);
          clock_arm_edges = int'(argument[31:16]);
          clock_trigger_seen = 1'b0;
          clock_arm_pending = 1'b1;
        end
        OP_CHECK_EITHER: begin
          if ((capture[7:0] & argument[23:16]) === argument[15:8]) begin
            choice = 1'b0;
          end else if ((capture[7:0] & argument[23:16]) === argument[7:0]) begin
            choice = 1'b1;
          end else begin
            fail($sformatf("returned %h under mask %h, expected %h or %h", capture[7:0],
                           argument[23:16], argument[15:8], argument[7:0]));
          end
        end
        OP_SKIP_UNLESS: begin
          // A frame that belongs to the other answer is dropped whole, its beats and its
          // outputs, before its gate opens
          frame = int'(argument[15:0]);
          if (choice != argument[16]) begin
            if (in_ptr >= beat_count || int'(beat_words[in_ptr][39:24]) != frame
                || !beat_words[in_ptr][16] || source_state == SOURCE_OFFER
                || out_ptr >= expect_count || !expect_words[out_ptr][12]) begin
              fail($sformatf("frame %0d cannot be skipped at input beat %0d and %s", frame, in_ptr,
                             position(out_ptr)));
            end
            while (in_ptr < beat_count && int'(beat_words[in_ptr][39:24]) == frame) begin
              in_ptr = in_ptr + 1;
            end
            source_state = SOURCE_LOAD;
            out_ptr = out_ptr + 1;
            while (out_ptr < expect_count && !expect_words[out_ptr][12]) begin
              out_ptr = out_ptr + 1;
            end
            sink_stall = (out_ptr < expect_count) ? expect_words[out_ptr][95:64] : 0;
          end
        end
        OP_CHECK_CAPTURE: begin
          if ((capture & argument[47:24]) !== argument[23:0]) begin
            fail($sformatf("returned %h under mask %h, expected %h", capture, argument[47:24],
                           argument[23:0]));
          end
        end
        OP_END: begin
          wait ((in_ptr >= beat_count && out_ptr >= expect_count) || failed);
          repeat (300) @(posedge core_clk);
          repeat (4) @(posedge ring_clk);
          if (ready_watch) begin
            fail("s_axis_tready never rose after the last core reset");
          end
          if (!failed) begin
            report_figures();
          end
          if (!failed) begin
            passed = 1'b1;
            $display("BENCH PASS");
            $finish;
          end
        end
        default: begin
          fail($sformatf("unknown script opcode %h at word %0d", opcode, pc));
        end
      endcase
    end
    if (!failed && !passed) begin
      fail("script ended without END");
    end
  end

endmodule

