// Stream output: 16-entry FIFO with the output register as its head, credits and AXI4-Stream master.
module kdb_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        credit_take,
  output logic        credit_available,
  output logic        outputs_pending,   // an issued position has not left

  input  logic        result_valid,
  input  logic [11:0] result_pixel,
  input  logic        result_user,
  input  logic        result_last,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 15;       // entries behind the head

  logic [13:0] store [DEPTH];
  logic [13:0] head;
  logic        head_valid;
  logic [3:0]  read_ptr;
  logic [3:0]  write_ptr;
  logic [3:0]  stored;
  logic [4:0]  outstanding;        // issued positions that have not left
  logic        available_q;
  logic        store_enable_q;

  logic        pop;
  logic        store_empty;
  logic        bypass;
  logic        push;
  logic        refill;
  logic [4:0]  outstanding_next;
  logic [3:0]  read_ptr_step;
  logic [3:0]  write_ptr_step;
  logic [13:0] store_head;

  always_comb begin
    pop = m_axis_tvalid & m_axis_tready;
    store_empty = (stored == 4'd0);
    bypass = result_valid & store_empty & (~head_valid | pop);
    push = result_valid & ~bypass;
    refill = pop & ~store_empty;
    read_ptr_step = (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
    write_ptr_step = (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
    outstanding_next = outstanding + {4'd0, credit_take} - {4'd0, pop};
    store_head = 14'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == 4'(i)) begin
        store_head = store[i];
      end
    end
  end

  // CREDITS
  // Availability is registered, so it also covers an issue in the cycle in
  // which it is read: two free credits are needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
      available_q <= 1'b0;
      store_enable_q <= 1'b0;
      head_valid <= 1'b0;
      read_ptr <= 4'd0;
      write_ptr <= 4'd0;
      stored <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
      available_q <= (outstanding_next <= 5'd14);
      store_enable_q <= (outstanding_next != 5'd0);
      head_valid <= bypass | refill | (head_valid & ~pop);
      if (refill) begin
        read_ptr <= read_ptr_step;
      end
      if (push) begin
        write_ptr <= write_ptr_step;
      end
      stored <= stored + {3'd0, push} - {3'd0, refill};
    end
  end

  // STORAGE
  logic store_clk;

  kdb_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable_q),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (push) begin
      store[write_ptr] <= {result_user, result_last, result_pixel};
    end
    if (bypass) begin
      head <= {result_user, result_last, result_pixel};
    end else if (refill) begin
      head <= store_head;
    end
  end

  assign credit_available = available_q;
  assign outputs_pending = (outstanding != 5'd0);
  // The registered domain reset forces valid low from the cycle in which it
  // falls, a cycle before the head register itself is cleared.
  assign m_axis_tvalid = head_valid & rst_n;
  assign m_axis_tdata = {4'd0, head[11:0]};
  // The head has no reset, so its sideband bits are qualified to stay known
  // from reset until the first output.
  assign m_axis_tlast = head[12] & head_valid;
  assign m_axis_tuser = head[13] & head_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (~(push & (stored == 4'(DEPTH)) & ~refill));
      assert (outstanding <= 5'd16);
    end
  end

endmodule
