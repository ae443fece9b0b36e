// Top level of the Kazoo-DBL lens-blur deconvolution engine.
module kazoo_dbl (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,          // chains are stitched by the flow
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;                // core domain reset
  logic ring_rst_sync_n;                // ring domain reset
  logic core_rst_in_ring_n;             // core reset port seen on ring_clk
  logic ring_rst_in_core_n;             // ring reset port seen on core_clk

  kdb_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  kdb_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_sync_n)
  );

  kdb_reset_sync u_core_rst_in_ring (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_in_ring_n)
  );

  kdb_reset_sync u_ring_rst_in_core (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_in_core_n)
  );

  // CONFIGURATION
  logic [12:0]  cfg_width;
  logic [12:0]  cfg_height;
  logic         cfg_valid;
  logic [12:0]  pend_width;
  logic [12:0]  pend_height;
  logic [3:0]   pend_sx;
  logic [3:0]   pend_sy;
  logic [15:0]  pend_noise_offset;
  logic [7:0]   pend_noise_slope;
  logic [7:0]   pend_core_gain;
  logic [3:0]   pend_edge_shift;
  logic [111:0] pend_blend;

  // STREAM INPUT
  logic         in_valid;
  logic [11:0]  in_pixel;
  logic [12:0]  in_x;
  logic [12:0]  in_y;
  logic         in_fill;
  logic         in_frame_start;
  logic         in_accept;
  logic         in_accept_first;
  logic         sof_pending;
  logic [12:0]  in_frame_width;
  logic [12:0]  in_frame_height;
  logic         err_short_line;
  logic         err_long_line;
  logic         err_early_sof;
  logic         err_missing_sof;
  logic         input_hold;
  logic         sof_hold;
  logic         timing_sof_hold;
  logic         bist_sof_hold;

  // LINE BUFFER AND WINDOW
  logic [2:0]   stage_index;
  logic [95:0]  stage_pixels;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [3:0]   bank_word;
  logic [1:0]   wr_bank;
  logic [1:0]   wr_slot;
  logic         wr_half;
  logic         wr_from_word;
  logic [767:0] bank_data;
  logic         win_enable;
  logic         ps_line_start;
  logic         ps_keep;
  logic [3:0]   ps_column;
  logic [7:0]   ps_slot;
  logic         bot_from_input;
  logic [2:0]   bot_index;
  logic         bot_keep;
  logic         bot_line_start;
  logic         bot_replicated;
  logic         bot_half0;

  // ISSUE AND DATAPATH
  logic         issue_valid;
  logic [12:0]  issue_x;
  logic [12:0]  issue_y;
  logic         issue_first;
  logic         issue_last_in_line;
  logic         issue_last_in_frame;
  logic         frame_idle;
  logic         coef_ready;
  logic         credit_available;
  logic [299:0] window_pixels;
  logic [299:0] coef;
  logic         grid_rd_en;
  logic         grid_rd_macro;
  logic [7:0]   grid_rd_addr;
  logic [127:0] grid_rd_data;
  logic         grid_wr_req;
  logic [8:0]   grid_wr_addr;
  logic [127:0] grid_wr_data;
  logic         grid_wr_done;
  logic [11:0]  filtered;
  logic         result_valid;
  logic [11:0]  result_pixel;
  logic         result_user;
  logic         result_last;

  // MEMORY TEST
  logic         bist_requested;
  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic         bist_compare;
  logic         bist_expect;
  logic [11:0]  bist_mismatch;
  logic [1:0]   bist_mismatch_grid;
  logic         bist_start;
  logic         bist_done;
  logic [13:0]  bist_fail;

  // RING SIDE
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         reg_addr_valid;
  logic         reg_write_busy;
  logic         grid_byte_valid;
  logic [7:0]   grid_byte;
  logic         grid_accept;
  logic [8:0]   grid_waddr;
  logic [127:0] staged_grid_data;
  logic [8:0]   staged_grid_addr;
  logic         commit_request;
  logic         bist_start_request;
  logic         commit_pending;
  logic         grid_pending;
  logic         bist_pending;
  logic         lost_event;
  logic         committed_valid;
  logic [12:0]  committed_width;
  logic [12:0]  committed_height;
  logic [3:0]   committed_sx;
  logic [3:0]   committed_sy;
  logic [15:0]  committed_noise_offset;
  logic [7:0]   committed_noise_slope;
  logic [7:0]   committed_core_gain;
  logic [3:0]   committed_edge_shift;
  logic [111:0] committed_blend;
  logic         status_take;
  logic [3:0]   status_errors;
  logic         status_lost;
  logic         status_bist_done;
  logic [13:0]  status_bist_fail;

  // CLOCK TRUNK
  // The gate stops everything on core_clk but the synchronizers, the stream
  // input and the input side of the line timing once the core is at rest.
  // Its enable is one flop, set a cycle ahead of the edge that it opens.
  logic       trunk_clk;
  logic       trunk_open;
  logic       trunk_enable;
  logic [3:0] trunk_drain;          // edges still opened after the last busy cycle
  logic       trunk_busy;
  logic       trunk_wake;
  logic       in_wake;
  logic       timing_busy;
  logic       outputs_pending;
  logic       interp_busy;
  logic       cdc_busy;

  assign trunk_busy = timing_busy | outputs_pending | interp_busy | bist_sof_hold | cdc_busy;
  assign trunk_wake = in_wake | trunk_busy | ~core_rst_sync_n;

  always_ff @(posedge core_clk) begin
    if (trunk_wake) begin
      trunk_drain <= 4'd15;
    end else if (trunk_drain != 4'd0) begin
      trunk_drain <= trunk_drain - 4'd1;
    end
    trunk_open <= trunk_wake | (trunk_drain != 4'd0);
  end

  // The registered reset opens the gate directly as well. In test_mode the
  // reset port bypasses its synchronizer and may cover a single edge, which
  // trunk_open, loaded from scan data, would otherwise stop.
  assign trunk_enable = trunk_open | ~core_rst_sync_n;

  kdb_clock_gate u_trunk_gate (
    .clk         (core_clk),
    .enable      (trunk_enable),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  // PIXEL PATH
  assign sof_hold = timing_sof_hold | bist_sof_hold;

  kdb_stream_in u_stream_in (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_valid       (cfg_valid),
    .input_hold      (input_hold),
    .sof_hold        (sof_hold),
    .in_valid        (in_valid),
    .in_pixel        (in_pixel),
    .in_x            (in_x),
    .in_y            (in_y),
    .in_fill         (in_fill),
    .in_frame_start  (in_frame_start),
    .in_frame_width  (in_frame_width),
    .in_frame_height (in_frame_height),
    .in_accept       (in_accept),
    .in_accept_first (in_accept_first),
    .in_wake         (in_wake),
    .sof_pending     (sof_pending),
    .err_short_line  (err_short_line),
    .err_long_line   (err_long_line),
    .err_early_sof   (err_early_sof),
    .err_missing_sof (err_missing_sof)
  );

  kdb_line_timing u_line_timing (
    .clk                 (trunk_clk),
    .input_clk           (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_accept           (in_accept),
    .in_accept_first     (in_accept_first),
    .in_frame_width      (in_frame_width),
    .in_frame_height     (in_frame_height),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .pend_width          (pend_width),
    .pend_height         (pend_height),
    .bist_select         (bist_select),
    .input_hold          (input_hold),
    .sof_hold            (timing_sof_hold),
    .stage_index         (stage_index),
    .credit_available    (credit_available),
    .coef_ready          (coef_ready),
    .issue_valid         (issue_valid),
    .issue_x             (issue_x),
    .issue_y             (issue_y),
    .issue_first         (issue_first),
    .issue_last_in_line  (issue_last_in_line),
    .issue_last_in_frame (issue_last_in_frame),
    .frame_idle          (frame_idle),
    .timing_busy         (timing_busy),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_word           (bank_word),
    .wr_bank             (wr_bank),
    .wr_slot             (wr_slot),
    .wr_half             (wr_half),
    .wr_from_word        (wr_from_word),
    .win_enable          (win_enable),
    .ps_line_start       (ps_line_start),
    .ps_keep             (ps_keep),
    .ps_column           (ps_column),
    .ps_slot             (ps_slot),
    .bot_from_input      (bot_from_input),
    .bot_index           (bot_index),
    .bot_keep            (bot_keep),
    .bot_line_start      (bot_line_start),
    .bot_replicated      (bot_replicated),
    .bot_half0           (bot_half0)
  );

  kdb_line_buffer u_line_buffer (
    .clk           (trunk_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_word     (bank_word),
    .wr_bank       (wr_bank),
    .wr_slot       (wr_slot),
    .wr_half       (wr_half),
    .wr_from_word  (wr_from_word),
    .stage_pixels  (stage_pixels),
    .bank_data     (bank_data),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  kdb_window u_window (
    .clk            (trunk_clk),
    .scan_en        (scan_en),
    .in_pixel       (in_pixel),
    .in_valid       (in_valid),
    .stage_index    (stage_index),
    .bank_data      (bank_data),
    .win_enable     (win_enable),
    .ps_line_start  (ps_line_start),
    .ps_keep        (ps_keep),
    .ps_column      (ps_column),
    .ps_slot        (ps_slot),
    .bot_from_input (bot_from_input),
    .bot_index      (bot_index),
    .bot_keep       (bot_keep),
    .bot_line_start (bot_line_start),
    .bot_replicated (bot_replicated),
    .bot_half0      (bot_half0),
    .window_pixels  (window_pixels),
    .stage_pixels   (stage_pixels)
  );

  kdb_stream_out u_stream_out (
    .clk              (trunk_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_pixel     (result_pixel),
    .result_user      (result_user),
    .result_last      (result_last),
    .credit_take      (issue_valid),
    .credit_available (credit_available),
    .outputs_pending  (outputs_pending),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

  // DATAPATH
  kdb_grid_store u_grid_store (
    .clk                (trunk_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .grid_rd_en         (grid_rd_en),
    .grid_rd_macro      (grid_rd_macro),
    .grid_rd_addr       (grid_rd_addr),
    .grid_rd_data       (grid_rd_data),
    .grid_wr_req        (grid_wr_req),
    .grid_wr_addr       (grid_wr_addr),
    .grid_wr_data       (grid_wr_data),
    .grid_wr_done       (grid_wr_done),
    .bist_requested     (bist_requested),
    .bist_select        (bist_select),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wbit          (bist_wbit),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch_grid (bist_mismatch_grid)
  );

  kdb_coef_interp u_coef_interp (
    .clk                (trunk_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .in_frame_start     (in_frame_start),
    .pend_width         (pend_width),
    .pend_height        (pend_height),
    .pend_sx            (pend_sx),
    .pend_sy            (pend_sy),
    .issue_valid        (issue_valid),
    .issue_x            (issue_x),
    .issue_last_in_line (issue_last_in_line),
    .coef_ready         (coef_ready),
    .interp_busy        (interp_busy),
    .coef               (coef),
    .grid_rd_en         (grid_rd_en),
    .grid_rd_macro      (grid_rd_macro),
    .grid_rd_addr       (grid_rd_addr),
    .grid_rd_data       (grid_rd_data)
  );

  kdb_mult_array #(
    .TAPS (25)
  ) u_mult_array (
    .clk           (trunk_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .window_pixels (window_pixels),
    .coef          (coef),
    .filtered      (filtered)
  );

  kdb_noise_ctrl u_noise_ctrl (
    .clk                 (trunk_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .window_pixels       (window_pixels),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_last_in_line  (issue_last_in_line),
    .issue_last_in_frame (issue_last_in_frame),
    .filtered            (filtered),
    .pend_noise_offset   (pend_noise_offset),
    .pend_noise_slope    (pend_noise_slope),
    .pend_core_gain      (pend_core_gain),
    .pend_edge_shift     (pend_edge_shift),
    .pend_blend          (pend_blend),
    .result_valid        (result_valid),
    .result_pixel        (result_pixel),
    .result_user         (result_user),
    .result_last         (result_last)
  );

  // CONTROL
  kdb_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_addr_valid  (reg_addr_valid),
    .reg_write_busy  (reg_write_busy),
    .grid_byte_valid (grid_byte_valid),
    .grid_byte       (grid_byte),
    .grid_accept     (grid_accept),
    .grid_waddr      (grid_waddr),
    .grid_pending    (grid_pending)
  );

  kdb_regs u_regs (
    .clk                    (ring_clk),
    .rst_n                  (ring_rst_sync_n),
    .scan_en                (scan_en),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .reg_addr_valid         (reg_addr_valid),
    .reg_write_busy         (reg_write_busy),
    .grid_byte_valid        (grid_byte_valid),
    .grid_byte              (grid_byte),
    .grid_accept            (grid_accept),
    .grid_waddr             (grid_waddr),
    .staged_grid_data       (staged_grid_data),
    .staged_grid_addr       (staged_grid_addr),
    .commit_pending         (commit_pending),
    .grid_pending           (grid_pending),
    .bist_pending           (bist_pending),
    .commit_request         (commit_request),
    .bist_start_request     (bist_start_request),
    .committed_valid        (committed_valid),
    .committed_width        (committed_width),
    .committed_height       (committed_height),
    .committed_sx           (committed_sx),
    .committed_sy           (committed_sy),
    .committed_noise_offset (committed_noise_offset),
    .committed_noise_slope  (committed_noise_slope),
    .committed_core_gain    (committed_core_gain),
    .committed_edge_shift   (committed_edge_shift),
    .committed_blend        (committed_blend),
    .status_take            (status_take),
    .status_errors          (status_errors),
    .status_lost            (status_lost),
    .status_bist_done       (status_bist_done),
    .status_bist_fail       (status_bist_fail),
    .lost_event             (lost_event)
  );

  kdb_cdc u_cdc (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_sync_n),
    .core_rst_in_ring_n     (core_rst_in_ring_n),
    .commit_request         (commit_request),
    .grid_accept            (grid_accept),
    .bist_start_request     (bist_start_request),
    .commit_pending         (commit_pending),
    .grid_pending           (grid_pending),
    .bist_pending           (bist_pending),
    .lost_event             (lost_event),
    .committed_valid        (committed_valid),
    .committed_width        (committed_width),
    .committed_height       (committed_height),
    .committed_sx           (committed_sx),
    .committed_sy           (committed_sy),
    .committed_noise_offset (committed_noise_offset),
    .committed_noise_slope  (committed_noise_slope),
    .committed_core_gain    (committed_core_gain),
    .committed_edge_shift   (committed_edge_shift),
    .committed_blend        (committed_blend),
    .staged_grid_data       (staged_grid_data),
    .staged_grid_addr       (staged_grid_addr),
    .status_take            (status_take),
    .status_errors          (status_errors),
    .status_lost            (status_lost),
    .status_bist_done       (status_bist_done),
    .status_bist_fail       (status_bist_fail),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .ring_rst_in_core_n     (ring_rst_in_core_n),
    .scan_en                (scan_en),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_valid              (cfg_valid),
    .in_frame_start         (in_frame_start),
    .commit_hold            (sof_pending),
    .pend_width             (pend_width),
    .pend_height            (pend_height),
    .pend_sx                (pend_sx),
    .pend_sy                (pend_sy),
    .pend_noise_offset      (pend_noise_offset),
    .pend_noise_slope       (pend_noise_slope),
    .pend_core_gain         (pend_core_gain),
    .pend_edge_shift        (pend_edge_shift),
    .pend_blend             (pend_blend),
    .grid_wr_req            (grid_wr_req),
    .grid_wr_addr           (grid_wr_addr),
    .grid_wr_data           (grid_wr_data),
    .grid_wr_done           (grid_wr_done),
    .bist_start             (bist_start),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .err_short_line         (err_short_line),
    .err_long_line          (err_long_line),
    .err_early_sof          (err_early_sof),
    .err_missing_sof        (err_missing_sof),
    .core_busy              (cdc_busy)
  );

  kdb_mbist u_mbist (
    .clk                (trunk_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .bist_start         (bist_start),
    .frame_idle         (frame_idle),
    .sof_hold           (bist_sof_hold),
    .bist_requested     (bist_requested),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_select        (bist_select),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wbit          (bist_wbit),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch),
    .bist_mismatch_grid (bist_mismatch_grid)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
