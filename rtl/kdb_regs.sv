// Ring-side register file, committed configuration copy and staged grid word.
module kdb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic         reg_addr_valid,
  output logic         reg_write_busy,

  input  logic         grid_byte_valid,
  input  logic [7:0]   grid_byte,
  input  logic         grid_accept,
  input  logic [8:0]   grid_waddr,
  output logic [127:0] staged_grid_data,
  output logic [8:0]   staged_grid_addr,

  input  logic         commit_pending,
  input  logic         grid_pending,
  input  logic         bist_pending,
  output logic         commit_request,
  output logic         bist_start_request,

  output logic         committed_valid,
  output logic [12:0]  committed_width,
  output logic [12:0]  committed_height,
  output logic [3:0]   committed_sx,
  output logic [3:0]   committed_sy,
  output logic [15:0]  committed_noise_offset,
  output logic [7:0]   committed_noise_slope,
  output logic [7:0]   committed_core_gain,
  output logic [3:0]   committed_edge_shift,
  output logic [111:0] committed_blend,

  input  logic         status_take,       // a status word from the core is taken this cycle
  input  logic [3:0]   status_errors,     // short line, long line, early SOF, missing SOF
  input  logic         status_lost,
  input  logic         status_bist_done,
  input  logic [13:0]  status_bist_fail,
  input  logic         lost_event         // a ring request was abandoned on a core reset
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_BIST_RESULT   = 8'h03;
  localparam logic [7:0] ADDR_WIDTH         = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT        = 8'h05;
  localparam logic [7:0] ADDR_GRID_GEOMETRY = 8'h06;
  localparam logic [7:0] ADDR_NOISE_OFFSET  = 8'h07;
  localparam logic [7:0] ADDR_NOISE_SLOPE   = 8'h08;
  localparam logic [7:0] ADDR_CORE_GAIN     = 8'h09;
  localparam logic [7:0] ADDR_EDGE_SHIFT    = 8'h0A;
  localparam logic [4:0] ADDR_BLEND_BASE    = 5'b00010;   // 0x10 to 0x17

  localparam logic [15:0] ID_VALUE          = 16'h4B44;

  logic [12:0]  width;
  logic [12:0]  height;
  logic [3:0]   grid_sx;
  logic [3:0]   grid_sy;
  logic [15:0]  noise_offset;
  logic [7:0]   noise_slope;
  logic [7:0]   core_gain;
  logic [3:0]   edge_shift;
  logic [111:0] blend;

  logic [3:0]   error_sticky;
  logic         lost_sticky;
  logic         bist_done;
  logic [13:0]  bist_result;
  logic [15:0]  status_value;
  logic         blend_address;
  logic [2:0]   blend_index;
  logic         write_status;
  logic         write_control;

  assign blend_address = (reg_addr[7:3] == ADDR_BLEND_BASE);
  assign blend_index = reg_addr[2:0];
  assign write_status = reg_write & (reg_addr == ADDR_STATUS);
  assign write_control = reg_write & (reg_addr == ADDR_CONTROL);

  // DECODE
  always_comb begin
    reg_addr_valid = blend_address;
    if (reg_addr <= ADDR_EDGE_SHIFT) begin
      reg_addr_valid = 1'b1;
    end
  end

  assign reg_write_busy = (reg_addr == ADDR_CONTROL) & ((reg_wdata[0] & commit_pending) | (reg_wdata[1] & bist_pending));

  // WORKING REGISTERS
  // No reset: software writes every register before the first commit.
  logic settings_write;
  logic settings_clk;
  logic blend_write;
  logic blend_clk;

  assign settings_write = reg_write & (reg_addr >= ADDR_WIDTH) & (reg_addr <= ADDR_EDGE_SHIFT);
  assign blend_write = reg_write & blend_address;

  kdb_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  kdb_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_write),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reg_write && reg_addr == ADDR_WIDTH) begin
      width <= reg_wdata[12:0];
    end
    if (reg_write && reg_addr == ADDR_HEIGHT) begin
      height <= reg_wdata[12:0];
    end
    if (reg_write && reg_addr == ADDR_GRID_GEOMETRY) begin
      grid_sx <= reg_wdata[3:0];
      grid_sy <= reg_wdata[7:4];
    end
    if (reg_write && reg_addr == ADDR_NOISE_OFFSET) begin
      noise_offset <= reg_wdata;
    end
    if (reg_write && reg_addr == ADDR_NOISE_SLOPE) begin
      noise_slope <= reg_wdata[7:0];
    end
    if (reg_write && reg_addr == ADDR_CORE_GAIN) begin
      core_gain <= reg_wdata[7:0];
    end
    if (reg_write && reg_addr == ADDR_EDGE_SHIFT) begin
      edge_shift <= reg_wdata[3:0];
    end
  end

  // Table register k holds entries 2k and 2k+1.
  always_ff @(posedge blend_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (reg_write && blend_address && blend_index == k[2:0]) begin
        blend[14*k +: 7] <= reg_wdata[6:0];
        blend[14*k+7 +: 7] <= reg_wdata[14:8];
      end
    end
  end

  // CONTROL
  assign commit_request = write_control & reg_wdata[0] & ~commit_pending;
  assign bist_start_request = write_control & reg_wdata[1] & ~bist_pending;

  // COMMITTED COPY
  // No reset, so a ring reset never changes a set that the core may be copying.
  logic committed_clk;

  kdb_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_request),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed_width <= width;
    committed_height <= height;
    committed_sx <= grid_sx;
    committed_sy <= grid_sy;
    committed_noise_offset <= noise_offset;
    committed_noise_slope <= noise_slope;
    committed_core_gain <= core_gain;
    committed_edge_shift <= edge_shift;
    committed_blend <= blend;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_valid <= 1'b0;
    end else if (commit_request) begin
      committed_valid <= 1'b1;
    end
  end

  // STAGED GRID WORD
  // The first data byte ends up in bits 7:0 after sixteen shifts.
  logic grid_data_clk;
  logic grid_addr_clk;

  kdb_clock_gate u_grid_data_gate (
    .clk         (clk),
    .enable      (grid_byte_valid),
    .test_enable (scan_en),
    .gated_clk   (grid_data_clk)
  );

  kdb_clock_gate u_grid_addr_gate (
    .clk         (clk),
    .enable      (grid_accept),
    .test_enable (scan_en),
    .gated_clk   (grid_addr_clk)
  );

  always_ff @(posedge grid_data_clk) begin
    staged_grid_data <= {grid_byte, staged_grid_data[127:8]};
  end

  always_ff @(posedge grid_addr_clk) begin
    staged_grid_addr <= grid_waddr;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 4'd0;
    end else begin
      error_sticky <= (error_sticky & ~({4{write_status}} & reg_wdata[11:8])) | ({4{status_take}} & status_errors);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_sticky <= 1'b0;
    end else begin
      lost_sticky <= (lost_sticky & ~(write_status & reg_wdata[12])) | lost_event | (status_take & status_lost);
    end
  end

  logic bist_result_load;
  logic bist_result_clk;

  assign bist_result_load = bist_start_request | (status_take & status_bist_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (bist_start_request) begin
      bist_done <= 1'b0;
    end else if (status_take && status_bist_done) begin
      bist_done <= 1'b1;
    end
  end

  kdb_clock_gate u_bist_result_gate (
    .clk         (clk),
    .enable      (~rst_n | bist_result_load),
    .test_enable (scan_en),
    .gated_clk   (bist_result_clk)
  );

  always_ff @(posedge bist_result_clk) begin
    if (!rst_n) begin
      bist_result <= 14'd0;
    end else if (bist_start_request) begin
      bist_result <= 14'd0;
    end else if (status_take && status_bist_done) begin
      bist_result <= status_bist_fail;
    end
  end

  always_comb begin
    status_value = 16'd0;
    status_value[0] = commit_pending;
    status_value[1] = grid_pending;
    status_value[2] = bist_pending;
    status_value[3] = bist_done;
    status_value[4] = |bist_result;
    status_value[5] = committed_valid;
    status_value[11:8] = error_sticky;
    status_value[12] = lost_sticky;
  end

  // READ MUX
  always_comb begin
    reg_rdata = 16'd0;
    case (reg_addr)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_STATUS: reg_rdata = status_value;
      ADDR_BIST_RESULT: reg_rdata[13:0] = bist_result;
      ADDR_WIDTH: reg_rdata[12:0] = width;
      ADDR_HEIGHT: reg_rdata[12:0] = height;
      ADDR_GRID_GEOMETRY: reg_rdata[7:0] = {grid_sy, grid_sx};
      ADDR_NOISE_OFFSET: reg_rdata = noise_offset;
      ADDR_NOISE_SLOPE: reg_rdata[7:0] = noise_slope;
      ADDR_CORE_GAIN: reg_rdata[7:0] = core_gain;
      ADDR_EDGE_SHIFT: reg_rdata[3:0] = edge_shift;
      default: begin
        if (blend_address) begin
          reg_rdata[6:0] = blend[14*blend_index +: 7];
          reg_rdata[14:8] = blend[14*blend_index+7 +: 7];
        end
      end
    endcase
  end

endmodule
