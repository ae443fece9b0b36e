// Four-phase request and acknowledge crossings between the ring and core clock domains.
module kdb_cdc (
  // Ring domain
  input  logic         ring_clk,
  input  logic         ring_rst_n,            // ring domain reset, registered
  input  logic         core_rst_in_ring_n,    // core reset port, caught in the ring domain

  input  logic         commit_request,
  input  logic         grid_accept,
  input  logic         bist_start_request,
  output logic         commit_pending,
  output logic         grid_pending,
  output logic         bist_pending,
  output logic         lost_event,

  input  logic         committed_valid,
  input  logic [12:0]  committed_width,
  input  logic [12:0]  committed_height,
  input  logic [3:0]   committed_sx,
  input  logic [3:0]   committed_sy,
  input  logic [15:0]  committed_noise_offset,
  input  logic [7:0]   committed_noise_slope,
  input  logic [7:0]   committed_core_gain,
  input  logic [3:0]   committed_edge_shift,
  input  logic [111:0] committed_blend,
  input  logic [127:0] staged_grid_data,
  input  logic [8:0]   staged_grid_addr,

  output logic         status_take,
  output logic [3:0]   status_errors,
  output logic         status_lost,
  output logic         status_bist_done,
  output logic [13:0]  status_bist_fail,

  // Core domain
  input  logic         core_clk,
  input  logic         core_rst_n,            // core domain reset, registered
  input  logic         scan_en,
  input  logic         ring_rst_in_core_n,    // ring reset port, caught in the core domain

  output logic [12:0]  cfg_width,
  output logic [12:0]  cfg_height,
  output logic         cfg_valid,

  input  logic         in_frame_start,
  input  logic         commit_hold,           // a TUSER pixel is transferred or parked
  output logic [12:0]  pend_width,
  output logic [12:0]  pend_height,
  output logic [3:0]   pend_sx,
  output logic [3:0]   pend_sy,
  output logic [15:0]  pend_noise_offset,
  output logic [7:0]   pend_noise_slope,
  output logic [7:0]   pend_core_gain,
  output logic [3:0]   pend_edge_shift,
  output logic [111:0] pend_blend,

  output logic         grid_wr_req,
  output logic [8:0]   grid_wr_addr,
  output logic [127:0] grid_wr_data,
  input  logic         grid_wr_done,

  output logic         bist_start,
  input  logic         bist_done,
  input  logic [13:0]  bist_fail,

  input  logic         err_short_line,
  input  logic         err_long_line,
  input  logic         err_early_sof,
  input  logic         err_missing_sof,

  output logic         core_busy              // a grid write or a test start for the trunk
);

  // Ring side
  logic        core_up;             // core reset port high, seen on ring_clk
  logic        core_ready;          // core has left the reset that the port view showed
  logic        core_probe;
  logic        core_probe_ack_ring;
  logic        core_probe_fresh;    // probe raised since the port view last showed a reset
  logic [1:0]  core_probes_due;
  logic        core_probe_launch;
  logic        core_probe_counts;
  logic        ring_probe_ring;
  logic        ring_probe_ack;
  logic        commit_want;
  logic        commit_req;
  logic        commit_ack_ring;
  logic        commit_raise;
  logic        grid_want;
  logic        grid_req;
  logic        grid_ack_ring;
  logic        grid_raise;
  logic        bist_want;
  logic        bist_req;
  logic        bist_ack_ring;
  logic        bist_raise;
  logic        bist_busy;
  logic        status_req_ring;
  logic        status_armed;
  logic        status_ack;

  // Core side
  logic        ring_up;             // ring reset port high, seen on core_clk
  logic        ring_ready;          // ring has left the reset that the port view showed
  logic        ring_probe;
  logic        ring_probe_ack_core;
  logic        ring_probe_fresh;
  logic [1:0]  ring_probes_due;
  logic        ring_probe_launch;
  logic        ring_probe_counts;
  logic        core_probe_core;
  logic        core_probe_ack;
  logic        commit_req_core;
  logic        commit_armed;
  logic        commit_take;
  logic        commit_ack;
  logic        grid_req_core;
  logic        grid_armed;
  logic        grid_take;
  logic        grid_ack;
  logic        bist_req_core;
  logic        bist_armed;
  logic        bist_take;
  logic        bist_ack;
  logic        status_ack_core;
  logic        status_req;
  logic        status_raise;
  logic        status_abandon;
  logic [3:0]  error_pulses;
  logic [3:0]  error_accum;
  logic        lost_accum;
  logic        bist_event;
  logic        bist_done_previous;

  logic [3:0]   staged_sx;
  logic [3:0]   staged_sy;
  logic [15:0]  staged_noise_offset;
  logic [7:0]   staged_noise_slope;
  logic [7:0]   staged_core_gain;
  logic [3:0]   staged_edge_shift;
  logic [111:0] staged_blend;

  // SYNCHRONIZERS
  kdb_sync #(
    .WIDTH (6)
  ) u_core_to_ring_sync (
    .clk      (ring_clk),
    .async_in ({core_probe_ack, ring_probe, commit_ack, grid_ack, bist_ack, status_req}),
    .sync_out ({core_probe_ack_ring, ring_probe_ring, commit_ack_ring, grid_ack_ring, bist_ack_ring,
                status_req_ring})
  );

  kdb_sync #(
    .WIDTH (6)
  ) u_ring_to_core_sync (
    .clk      (core_clk),
    .async_in ({core_probe, ring_probe_ack, commit_req, grid_req, bist_req, status_ack}),
    .sync_out ({core_probe_core, ring_probe_ack_core, commit_req_core, grid_req_core, bist_req_core,
                status_ack_core})
  );

  // RESET VIEWS
  // A port pulse that resets one domain is taken to be caught by the other
  // domain's view of the port as well.
  assign core_up = core_rst_in_ring_n;
  assign ring_up = ring_rst_in_core_n;

  // RING: CORE PROBE
  // After a core reset pulse no request is raised until the core has answered
  // a probe. A stopped core_clk enters its reset only when it starts again,
  // after the port view has ended, and a request raised before that would
  // still be high when the reset ends and would never be taken. The core
  // answers only out of reset, and a probe raised after the port view has
  // ended reaches it after the pulse. A core reset never drops a probe, so
  // every answer belongs to one probe. A ring reset does drop it, and the
  // core may still answer the dropped one, so two answers are awaited then.
  assign core_probe_launch = (core_probes_due != 2'd0) & core_up & ~core_probe & ~core_probe_ack_ring;
  assign core_probe_counts = core_probe & core_probe_ack_ring & core_probe_fresh & core_up;
  assign core_ready = core_up & ((core_probes_due == 2'd0) | ((core_probes_due == 2'd1) & core_probe_counts));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_probe <= 1'b0;
    end else if (core_probe_launch) begin
      core_probe <= 1'b1;
    end else if (core_probe_ack_ring) begin
      core_probe <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_probe_fresh <= 1'b0;
    end else if (!core_up) begin
      core_probe_fresh <= 1'b0;
    end else if (core_probe_launch) begin
      core_probe_fresh <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_probes_due <= 2'd2;
    end else if (!core_up) begin
      if (core_probes_due == 2'd0) begin
        core_probes_due <= 2'd1;
      end
    end else if (core_probe_counts) begin
      core_probes_due <= core_probes_due - 2'd1;
    end
  end

  // RING: PROBE ANSWER
  // Kept through resets so that every answer belongs to one probe
  always_ff @(posedge ring_clk) begin
    if (!ring_probe_ring) begin
      ring_probe_ack <= 1'b0;
    end else if (ring_rst_n) begin
      ring_probe_ack <= 1'b1;
    end
  end

  // RING: RESET FENCE
  // A reset of either domain withdraws the ring side of a request that the
  // core's synchronizer may still hold, and a stopped core_clk keeps it
  // there. Until the core has answered the probes after the reset it may
  // still take it, so the data behind COMMIT and GRID_WRITE must not change
  // meanwhile: both are answered BUSY, with their pending bits at 1.
  logic core_fence;

  assign core_fence = (core_probes_due != 2'd0);

  // RING: COMMIT SENDER
  // After a core reset the committed set is sent again, if there is one.
  assign commit_raise = commit_want & ~commit_req & ~commit_ack_ring & core_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_want <= 1'b0;
    end else if (commit_request) begin
      commit_want <= 1'b1;
    end else if (!core_up && committed_valid) begin
      commit_want <= 1'b1;
    end else if (commit_raise) begin
      commit_want <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_req <= 1'b0;
    end else if (!core_up) begin
      commit_req <= 1'b0;
    end else if (commit_raise) begin
      commit_req <= 1'b1;
    end else if (commit_ack_ring) begin
      commit_req <= 1'b0;
    end
  end

  assign commit_pending = commit_want | commit_req | commit_ack_ring | core_fence;

  // RING: GRID SENDER
  assign grid_raise = grid_want & ~grid_req & ~grid_ack_ring & core_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      grid_want <= 1'b0;
    end else if (grid_accept) begin
      grid_want <= 1'b1;
    end else if (grid_raise) begin
      grid_want <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      grid_req <= 1'b0;
    end else if (!core_up) begin
      grid_req <= 1'b0;
    end else if (grid_raise) begin
      grid_req <= 1'b1;
    end else if (grid_ack_ring) begin
      grid_req <= 1'b0;
    end
  end

  assign grid_pending = grid_want | grid_req | grid_ack_ring | core_fence;

  // RING: BIST START SENDER
  assign bist_raise = bist_want & ~bist_req & ~bist_ack_ring & core_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bist_want <= 1'b0;
    end else if (bist_start_request) begin
      bist_want <= 1'b1;
    end else if (bist_raise) begin
      bist_want <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bist_req <= 1'b0;
    end else if (!core_up) begin
      bist_req <= 1'b0;
    end else if (bist_raise) begin
      bist_req <= 1'b1;
    end else if (bist_ack_ring) begin
      bist_req <= 1'b0;
    end
  end

  // Requested or running, until the done status arrives. A core reset ends
  // a test that the core has already been asked for.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bist_busy <= 1'b0;
    end else if (bist_start_request) begin
      bist_busy <= 1'b1;
    end else if (status_take && status_bist_done) begin
      bist_busy <= 1'b0;
    end else if (!core_up && !bist_want) begin
      bist_busy <= 1'b0;
    end
  end

  assign bist_pending = bist_busy;

  // RING: LOST REQUESTS
  assign lost_event = ~core_up & ((commit_req & ~commit_ack_ring) | (grid_req & ~grid_ack_ring) | (bist_busy & ~bist_want));

  // RING: STATUS RECEIVER
  // Armed only by a low request seen since the ring reset, so a request left
  // high across that reset is never taken.
  assign status_take = status_req_ring & status_armed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_armed <= 1'b0;
    end else if (!status_req_ring) begin
      status_armed <= 1'b1;
    end else if (status_take) begin
      status_armed <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (!status_req_ring) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end
  end

  // CORE: RING PROBE
  // The same scheme for the status request, since the port view here ends
  // long before the ring domain's own reset does.
  assign ring_probe_launch = (ring_probes_due != 2'd0) & ring_up & ~ring_probe & ~ring_probe_ack_core;
  assign ring_probe_counts = ring_probe & ring_probe_ack_core & ring_probe_fresh & ring_up;
  assign ring_ready = ring_up & ((ring_probes_due == 2'd0) | ((ring_probes_due == 2'd1) & ring_probe_counts));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_probe <= 1'b0;
    end else if (ring_probe_launch) begin
      ring_probe <= 1'b1;
    end else if (ring_probe_ack_core) begin
      ring_probe <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_probe_fresh <= 1'b0;
    end else if (!ring_up) begin
      ring_probe_fresh <= 1'b0;
    end else if (ring_probe_launch) begin
      ring_probe_fresh <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_probes_due <= 2'd2;
    end else if (!ring_up) begin
      if (ring_probes_due == 2'd0) begin
        ring_probes_due <= 2'd1;
      end
    end else if (ring_probe_counts) begin
      ring_probes_due <= ring_probes_due - 2'd1;
    end
  end

  // CORE: PROBE ANSWER
  // Kept through resets so that every answer belongs to one probe
  always_ff @(posedge core_clk) begin
    if (!core_probe_core) begin
      core_probe_ack <= 1'b0;
    end else if (core_rst_n) begin
      core_probe_ack <= 1'b1;
    end
  end

  // CORE: CONFIGURATION RECEIVER
  // A frame copies the staged set into the pending bank at in_frame_start,
  // a cycle after its TUSER pixel enters, and a parked pixel enters long
  // after its transfer. The take is held from the transfer until the pixel
  // has entered, so that the frame copies the set in force at its transfer.
  // No take is made at an edge in reset.
  assign commit_take = commit_req_core & commit_armed & ~commit_hold & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_armed <= 1'b0;
    end else if (!commit_req_core) begin
      commit_armed <= 1'b1;
    end else if (commit_take) begin
      commit_armed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_ack <= 1'b0;
    end else if (!commit_req_core) begin
      commit_ack <= 1'b0;
    end else if (commit_take) begin
      commit_ack <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (commit_take) begin
      cfg_valid <= 1'b1;
    end
  end

  // Staged set, no reset
  logic staged_clk;

  kdb_clock_gate u_staged_gate (
    .clk         (core_clk),
    .enable      (commit_take),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    cfg_width <= committed_width;
    cfg_height <= committed_height;
    staged_sx <= committed_sx;
    staged_sy <= committed_sy;
    staged_noise_offset <= committed_noise_offset;
    staged_noise_slope <= committed_noise_slope;
    staged_core_gain <= committed_core_gain;
    staged_edge_shift <= committed_edge_shift;
    staged_blend <= committed_blend;
  end

  // CORE: PENDING BANK
  logic pending_clk;

  kdb_clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (in_frame_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pend_width <= cfg_width;
    pend_height <= cfg_height;
    pend_sx <= staged_sx;
    pend_sy <= staged_sy;
    pend_noise_offset <= staged_noise_offset;
    pend_noise_slope <= staged_noise_slope;
    pend_core_gain <= staged_core_gain;
    pend_edge_shift <= staged_edge_shift;
    pend_blend <= staged_blend;
  end

  // CORE: GRID RECEIVER
  // The word is copied at the take, so a ring reset after it cannot tear the
  // write. The acknowledge answers only the request that was taken: once the
  // request has been seen low, the write finishes without one.
  assign grid_take = grid_req_core & grid_armed & ~grid_wr_req & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grid_armed <= 1'b0;
    end else if (!grid_req_core) begin
      grid_armed <= 1'b1;
    end else if (grid_take) begin
      grid_armed <= 1'b0;
    end
  end

  logic grid_word_clk;

  kdb_clock_gate u_grid_word_gate (
    .clk         (core_clk),
    .enable      (grid_take),
    .test_enable (scan_en),
    .gated_clk   (grid_word_clk)
  );

  always_ff @(posedge grid_word_clk) begin
    grid_wr_addr <= staged_grid_addr;
    grid_wr_data <= staged_grid_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grid_wr_req <= 1'b0;
    end else if (grid_take) begin
      grid_wr_req <= 1'b1;
    end else if (grid_wr_done) begin
      grid_wr_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grid_ack <= 1'b0;
    end else if (!grid_req_core) begin
      grid_ack <= 1'b0;
    end else if (grid_wr_req && grid_wr_done && !grid_armed) begin
      grid_ack <= 1'b1;
    end
  end

  // CORE: BIST START RECEIVER
  assign bist_take = bist_req_core & bist_armed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_armed <= 1'b0;
    end else if (!bist_req_core) begin
      bist_armed <= 1'b1;
    end else if (bist_take) begin
      bist_armed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_ack <= 1'b0;
    end else if (!bist_req_core) begin
      bist_ack <= 1'b0;
    end else if (bist_take) begin
      bist_ack <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_take;
    end
  end

  // CORE: STATUS SENDER
  assign error_pulses = {err_missing_sof, err_early_sof, err_long_line, err_short_line};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_done_previous <= 1'b0;
    end else begin
      bist_done_previous <= bist_done;
    end
  end

  assign status_raise = ((|error_accum) | lost_accum | bist_event) & ~status_req & ~status_ack_core & ring_ready;
  assign status_abandon = status_req & ~status_ack_core & ~ring_up;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_accum <= 4'd0;
    end else if (status_raise) begin
      error_accum <= error_pulses;
    end else begin
      error_accum <= error_accum | error_pulses;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost_accum <= 1'b0;
    end else if (status_abandon) begin
      lost_accum <= 1'b1;
    end else if (status_raise) begin
      lost_accum <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_event <= 1'b0;
    end else if (bist_done && !bist_done_previous) begin
      bist_event <= 1'b1;
    end else if (status_raise) begin
      bist_event <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (!ring_up) begin
      status_req <= 1'b0;
    end else if (status_raise) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  // Status word, no reset; the fail bits are taken with the done event.
  logic status_clk;

  kdb_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_raise),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_errors <= error_accum;
    status_lost <= lost_accum;
    status_bist_done <= bist_event;
    status_bist_fail <= bist_fail;
  end

  // TRUNK WAKE
  // The core side stays on the ungated clock, so that it answers the ring in
  // the same edge with the trunk stopped or not. Only the grid write and the
  // test start reach units behind the trunk gate.
  assign core_busy = grid_take | grid_wr_req | bist_take | bist_start;

`ifndef SYNTHESIS
  // CHECK START
  // A random power-up state holds any value, on the reset flops too. The
  // checks start three edges after both domains have been seen in reset,
  // when the synchronizers hold values from the other side's reset.
  bit       ring_reset_seen;
  bit       core_reset_seen;
  bit [1:0] ring_settle;
  bit [1:0] core_settle;
  logic     ring_checks;
  logic     core_checks;

  initial begin
    ring_reset_seen = 1'b0;
    core_reset_seen = 1'b0;
    ring_settle = 2'd0;
    core_settle = 2'd0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end
    if (ring_reset_seen && core_reset_seen && ring_settle != 2'd3) begin
      ring_settle <= ring_settle + 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (ring_reset_seen && core_reset_seen && core_settle != 2'd3) begin
      core_settle <= core_settle + 2'd1;
    end
  end

  assign ring_checks = ring_rst_n && ring_settle == 2'd3;
  assign core_checks = core_rst_n && core_settle == 2'd3;

  // HANDSHAKE ASSERTIONS
  // Data behind a request holds while the request or its acknowledge is up.
  a_commit_data_stable: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    (commit_req || commit_ack_ring) |=> $stable({committed_width, committed_height, committed_sx, committed_sy,
      committed_noise_offset, committed_noise_slope, committed_core_gain, committed_edge_shift, committed_blend}));

  a_grid_data_stable: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    (grid_req || grid_ack_ring) |=> $stable({staged_grid_addr, staged_grid_data}));

  // A request that the core can still take, from the first stage of its
  // synchronizer on while the receiver is armed, holds the ring registers
  // that the take copies, whatever a reset has done to the ring side.
  logic commit_takeable;
  logic grid_takeable;

  assign commit_takeable = commit_armed & (u_ring_to_core_sync.stage1[3] | commit_req_core);
  assign grid_takeable = grid_armed & (u_ring_to_core_sync.stage1[2] | grid_req_core);

  a_commit_data_held_for_core: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    commit_takeable |=> $stable({committed_width, committed_height, committed_sx, committed_sy,
      committed_noise_offset, committed_noise_slope, committed_core_gain, committed_edge_shift, committed_blend}));

  a_grid_data_held_for_core: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    grid_takeable |=> $stable({staged_grid_addr, staged_grid_data}));

  a_status_data_stable: assert property (@(posedge core_clk) disable iff (!core_checks)
    status_req |=> $stable({status_errors, status_lost, status_bist_done, status_bist_fail}));

  // The same for the status word, which the ring side can still take
  logic status_takeable;

  assign status_takeable = status_armed & (u_core_to_ring_sync.stage1[0] | status_req_ring);

  a_status_data_held_for_ring: assert property (@(posedge core_clk) disable iff (!core_checks)
    status_takeable |=> $stable({status_errors, status_lost, status_bist_done, status_bist_fail}));

  a_grid_write_held: assert property (@(posedge core_clk) disable iff (!core_checks)
    (grid_wr_req && !grid_wr_done) |=> (grid_wr_req && $stable({grid_wr_addr, grid_wr_data})));

  // A request rises only after the previous acknowledge has fallen.
  a_commit_four_phase: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    $rose(commit_req) |-> !commit_ack_ring);

  a_grid_four_phase: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    $rose(grid_req) |-> !grid_ack_ring);

  a_status_four_phase: assert property (@(posedge core_clk) disable iff (!core_checks)
    $rose(status_req) |-> !status_ack_core);

  // A probe is raised only once its acknowledge has been seen low. A side's
  // own reset can drop a raised probe that the other side still answers.
  // That answer may rise in the edge that raises the next probe, and is
  // counted as that probe's answer, so the real answer to it comes a phase
  // late and may rise with the probe after it. An acknowledge may therefore
  // rise with a probe only while an earlier probe is still owed an answer.
  // Nothing is owed once the probe, its answer and both synchronizers are low.
  int   core_probe_owed;
  int   ring_probe_owed;
  bit   core_probe_seen;
  bit   ring_probe_seen;
  bit   core_probe_ack_seen;
  bit   ring_probe_ack_seen;
  logic core_probe_quiet;
  logic ring_probe_quiet;

  initial begin
    core_probe_owed = 0;
    ring_probe_owed = 0;
    core_probe_seen = 1'b0;
    ring_probe_seen = 1'b0;
    core_probe_ack_seen = 1'b0;
    ring_probe_ack_seen = 1'b0;
  end

  assign core_probe_quiet = !core_probe && !u_ring_to_core_sync.stage1[5] && !core_probe_core && !core_probe_ack
    && !u_core_to_ring_sync.stage1[5] && !core_probe_ack_ring;
  assign ring_probe_quiet = !ring_probe && !u_core_to_ring_sync.stage1[4] && !ring_probe_ring && !ring_probe_ack
    && !u_ring_to_core_sync.stage1[4] && !ring_probe_ack_core;

  always @(posedge ring_clk) begin
    int owed;
    owed = core_probe_owed + (core_probe && !core_probe_seen) - (core_probe_ack_ring && !core_probe_ack_seen);
    core_probe_owed <= (core_probe_quiet || owed < 0) ? 0 : owed;
    core_probe_seen <= core_probe;
    core_probe_ack_seen <= core_probe_ack_ring;
  end

  always @(posedge core_clk) begin
    int owed;
    owed = ring_probe_owed + (ring_probe && !ring_probe_seen) - (ring_probe_ack_core && !ring_probe_ack_seen);
    ring_probe_owed <= (ring_probe_quiet || owed < 0) ? 0 : owed;
    ring_probe_seen <= ring_probe;
    ring_probe_ack_seen <= ring_probe_ack_core;
  end

  a_core_probe_four_phase: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    $rose(core_probe) |-> !$past(core_probe_ack_ring) && (!core_probe_ack_ring || core_probe_owed > 0));

  a_ring_probe_four_phase: assert property (@(posedge core_clk) disable iff (!core_checks)
    $rose(ring_probe) |-> !$past(ring_probe_ack_core) && (!ring_probe_ack_core || ring_probe_owed > 0));

  // STRANDED REQUESTS
  // A request that a receiver sees high out of reset, neither taken nor seen
  // low since its reset, waits for the sender to drop it. After a reset the
  // sender does so within a few cycles of each clock, so a request stranded
  // for 8 ring cycles and 32 core cycles has hung. Both clocks are counted
  // so that a stopped clock does not trip the check.
  logic       requests_stranded;
  logic       status_stranded;
  logic [7:0] requests_stranded_ring;
  logic [7:0] requests_stranded_core;
  logic [7:0] status_stranded_ring;
  logic [7:0] status_stranded_core;

  initial begin
    requests_stranded_ring = 8'd0;
    requests_stranded_core = 8'd0;
    status_stranded_ring = 8'd0;
    status_stranded_core = 8'd0;
  end

  assign requests_stranded = core_rst_n && ((commit_req_core && !commit_armed && !commit_ack)
    || (grid_req_core && !grid_armed && !grid_ack && !grid_wr_req)
    || (bist_req_core && !bist_armed && !bist_ack));
  assign status_stranded = ring_rst_n && status_req_ring && !status_armed && !status_ack;

  always @(posedge ring_clk) begin
    if (!requests_stranded) begin
      requests_stranded_ring <= 8'd0;
    end else if (requests_stranded_ring != 8'hFF) begin
      requests_stranded_ring <= requests_stranded_ring + 8'd1;
    end
    if (!status_stranded) begin
      status_stranded_ring <= 8'd0;
    end else if (status_stranded_ring != 8'hFF) begin
      status_stranded_ring <= status_stranded_ring + 8'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!requests_stranded) begin
      requests_stranded_core <= 8'd0;
    end else if (requests_stranded_core != 8'hFF) begin
      requests_stranded_core <= requests_stranded_core + 8'd1;
    end
    if (!status_stranded) begin
      status_stranded_core <= 8'd0;
    end else if (status_stranded_core != 8'hFF) begin
      status_stranded_core <= status_stranded_core + 8'd1;
    end
  end

  a_requests_not_stranded: assert property (@(posedge core_clk) disable iff (!core_checks)
    !(requests_stranded_ring >= 8'd8 && requests_stranded_core >= 8'd32));

  a_status_not_stranded: assert property (@(posedge ring_clk) disable iff (!ring_checks)
    !(status_stranded_ring >= 8'd8 && status_stranded_core >= 8'd32));
`endif

endmodule
