// Register ring node that forwards each byte one cycle later and serves the frames addressed to it.
module kdb_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        reg_write,        // a targeted REG_WRITE passes its RESP byte
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,        // comb from reg_addr
  input  logic        reg_addr_valid,
  input  logic        reg_write_busy,

  output logic        grid_byte_valid,  // shift grid_byte into the staged word
  output logic [7:0]  grid_byte,
  output logic        grid_accept,      // a targeted GRID_WRITE passes its RESP byte and is taken
  output logic [8:0]  grid_waddr,
  input  logic        grid_pending
);

  // FRAME FORMAT
  localparam logic [4:0] POS_HOP        = 5'd0;
  localparam logic [4:0] POS_CMD        = 5'd1;
  localparam logic [4:0] POS_ADDR       = 5'd2;
  localparam logic [4:0] POS_DATA_LO    = 5'd3;
  localparam logic [4:0] POS_DATA_HI    = 5'd4;
  localparam logic [4:0] POS_REG_RESP   = 5'd5;
  localparam logic [4:0] POS_GRID_FIRST = 5'd4;
  localparam logic [4:0] POS_GRID_LAST  = 5'd19;
  localparam logic [4:0] POS_GRID_RESP  = 5'd20;
  localparam logic [4:0] POS_TAIL       = 5'd31;

  localparam logic [7:0] CMD_REG_WRITE  = 8'h01;
  localparam logic [7:0] CMD_REG_READ   = 8'h02;
  localparam logic [7:0] CMD_GRID_WRITE = 8'h03;

  localparam logic [7:0] RESP_OK        = 8'h01;
  localparam logic [7:0] RESP_BUSY      = 8'h02;
  localparam logic [7:0] RESP_BAD       = 8'h03;

  localparam logic [7:0] GRID_LAST_EVEN = 8'd237;
  localparam logic [7:0] GRID_LAST_ODD  = 8'd203;

  logic       previous_valid;
  logic       in_frame;
  logic       frame_byte;
  logic [4:0] position;
  logic       target;
  logic       command_write;
  logic       command_read;
  logic       command_grid;
  logic [7:0] field_address;
  logic [7:0] field_low;
  logic [7:0] field_high;
  logic       grid_capture;     // GRID_PENDING was low at WADDR_HI, so the data bytes are staged
  logic       grid_address_bad;
  logic [7:0] out_next;
  logic       out_valid;

  // FRAME TRACKING
  // The valid history has no reset, so a frame that starts in the first
  // cycle after a ring reset is taken, while the tail of a frame cut by the
  // reset is neither parsed nor forwarded.
  always_ff @(posedge clk) begin
    previous_valid <= ring_in_valid;
  end

  // The registered reset masks every byte, from the first edge at which it
  // is low. in_frame and position clear only at that edge, so without it the
  // byte there would still write a register or the staged grid word.
  assign frame_byte = ring_in_valid & rst_n & (in_frame | ~previous_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= frame_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= POS_HOP;
    end else if (!frame_byte) begin
      position <= POS_HOP;
    end else if (position != POS_TAIL) begin
      position <= position + 5'd1;
    end
  end

  // HEADER AND FIELDS
  always_ff @(posedge clk) begin
    if (frame_byte && position == POS_HOP) begin
      target <= (ring_in_data == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_byte && position == POS_CMD) begin
      command_write <= (ring_in_data == CMD_REG_WRITE);
      command_read <= (ring_in_data == CMD_REG_READ);
      command_grid <= (ring_in_data == CMD_GRID_WRITE);
    end
  end

  // Byte fields, on their own gate
  logic field_load;
  logic field_clk;

  assign field_load = frame_byte & ((position == POS_ADDR) | (position == POS_DATA_LO) | (position == POS_DATA_HI));

  kdb_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (frame_byte && position == POS_ADDR) begin
      field_address <= ring_in_data;
    end
  end

  always_ff @(posedge field_clk) begin
    if (frame_byte && position == POS_DATA_LO) begin
      field_low <= ring_in_data;
    end
  end

  // The high read byte is taken with the low one, so a read is never torn.
  always_ff @(posedge field_clk) begin
    if (frame_byte && position == POS_DATA_LO) begin
      field_high <= reg_rdata[15:8];
    end else if (frame_byte && position == POS_DATA_HI) begin
      field_high <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_byte && position == POS_DATA_LO) begin
      grid_capture <= target & command_grid & ~grid_pending;
    end
  end

  // REGISTER ACCESS
  assign reg_addr = field_address;
  assign reg_wdata = {field_high, field_low};
  assign reg_write = frame_byte & (position == POS_REG_RESP) & target & command_write;

  // GRID WRITE
  assign grid_waddr = {field_low[0], field_address};
  assign grid_byte = ring_in_data;
  assign grid_byte_valid = frame_byte & grid_capture & (position >= POS_GRID_FIRST) & (position <= POS_GRID_LAST);

  always_comb begin
    grid_address_bad = (field_low[7:1] != 7'd0);
    if (field_low[0]) begin
      grid_address_bad = grid_address_bad | (field_address > GRID_LAST_ODD);
    end else begin
      grid_address_bad = grid_address_bad | (field_address > GRID_LAST_EVEN);
    end
  end

  assign grid_accept = frame_byte & (position == POS_GRID_RESP) & target & command_grid & grid_capture & ~grid_address_bad;

  // BYTE PATH
  always_comb begin
    out_next = ring_in_data;
    if (position == POS_HOP) begin
      out_next = ring_in_data - 8'd1;
    end else if (target && command_read && position == POS_DATA_LO) begin
      out_next = reg_rdata[7:0];
    end else if (target && command_read && position == POS_DATA_HI) begin
      out_next = field_high;
    end else if (target && command_read && position == POS_REG_RESP) begin
      out_next = reg_addr_valid ? RESP_OK : RESP_BAD;
    end else if (target && command_write && position == POS_REG_RESP) begin
      if (!reg_addr_valid) begin
        out_next = RESP_BAD;
      end else if (reg_write_busy) begin
        out_next = RESP_BUSY;
      end else begin
        out_next = RESP_OK;
      end
    end else if (target && command_grid && position == POS_GRID_RESP) begin
      if (grid_address_bad) begin
        out_next = RESP_BAD;
      end else if (!grid_capture) begin
        out_next = RESP_BUSY;
      end else begin
        out_next = RESP_OK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= frame_byte;
    end
  end

  // The output byte loads only with a frame byte. Between frames it holds
  // the last byte sent, which is allowed because it counts only while the
  // valid is high.
  logic out_clk;

  kdb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (~rst_n | frame_byte),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      ring_out_data <= 8'd0;
    end else begin
      ring_out_data <= out_next;
    end
  end

  // The registered reset also masks the valid register's output, so no byte
  // leaves from the first edge on which the reset is asserted.
  assign ring_out_valid = out_valid & rst_n;

endmodule
