--- a/tb/kazoo_dbl_tb.sv
+++ b/tb/kazoo_dbl_tb.sv
@@ -32,6 +32,9 @@
   localparam logic [7:0] OP_END = 8'h0F;
   localparam logic [7:0] OP_CHECK_CAPTURE = 8'h10;
   localparam logic [7:0] OP_TEST_MODE = 8'h11;
+  localparam logic [7:0] OP_CLOCK_ARM = 8'h12;
+  localparam logic [7:0] OP_CHECK_EITHER = 8'h13;
+  localparam logic [7:0] OP_SKIP_UNLESS = 8'h14;
 
   // SRAM IDLE
   localparam logic [7:0] RING_REG_WRITE = 8'h01;
@@ -452,6 +455,7 @@
   logic [23:0] capture;
   int          capture_count;
   bit          trigger_seen;
+  bit          clock_trigger_seen;
 
   always @(negedge ring_rst_n) begin
     ring_catch1 = 1'b0;
@@ -504,6 +508,10 @@
       ring_prev_index = drive_index;
       if (ring_in_valid && drive_trigger) begin
         trigger_seen = 1'b1;
+        clock_trigger_seen = 1'b1;
+      end
+      if (kdb_bench_state::grid_fault != "") begin
+        fail(kdb_bench_state::grid_fault);
       end
     end
   end
@@ -516,6 +524,8 @@
   logic [7:0]  ring_hop;
   logic [7:0]  ring_command;
   logic [7:0]  ring_address;
+  logic [7:0]  ring_address_high;
+  logic [127:0] ring_word;
 
   always @(posedge ring_clk) begin : ring_requests
     if (ring_in_valid !== 1'b1) begin
@@ -536,8 +546,18 @@
           bist_claim = ring_hop == 8'h00 && ring_command == RING_REG_WRITE
                        && ring_address == RING_CONTROL && ring_in_data[1];
           bist_claims = bist_claims + int'(bist_claim);
+          ring_address_high = ring_in_data;
+        end
+        default: begin
+          if (ring_byte >= 4 && ring_byte <= 19) begin
+            ring_word[8 * (ring_byte - 4) +: 8] = ring_in_data;
+          end
+          // Whether or not the node then takes it
+          if (ring_byte == 19 && grid_claim) begin
+            kdb_bench_state::grid_sent[kdb_bench_state::grid_key({ring_address_high, ring_address},
+                                                                  ring_word)] = 1'b1;
+          end
         end
-        default: ;
       endcase
     end
   end
@@ -650,6 +670,30 @@
     end
   end
 
+  // ARMED CLOCK
+  // Stops core_clk a number of core edges after a ring byte, or starts it at one, so that a
+  // request can be caught between the ring side and the core.
+  bit clock_arm_pending;
+  bit clock_arm_start;
+  int clock_arm_delay;
+  int clock_arm_edges;
+
+  initial begin : armed_clock
+    #1;
+    forever begin
+      wait (clock_arm_pending && clock_trigger_seen);
+      clock_trigger_seen = 1'b0;
+      repeat (clock_arm_delay) @(posedge ring_clk);
+      if (clock_arm_start) begin
+        core_clock_run = 1'b1;
+      end else begin
+        repeat (clock_arm_edges) @(posedge core_clk);
+        core_clock_run = 1'b0;
+      end
+      clock_arm_pending = 1'b0;
+    end
+  end
+
   // READY AFTER A CORE RESET
   // Timed from the rise of core_rst_n to the rise of s_axis_tready, for the resets that the
   // script marks as meeting the interface's conditions (configured, both clocks running).
@@ -744,6 +788,7 @@
     logic [23:0] value;
     string       case_dir;
     int          last;
+    bit          choice;
 
     // Ports at rest, resets not yet asserted
     core_rst_n = 1'b1;
@@ -838,6 +883,12 @@
     grid_claims_taken = 0;
     bist_claims_taken = 0;
     watchdog_ns = 1000;
+    clock_trigger_seen = 1'b0;
+    clock_arm_pending = 1'b0;
+    clock_arm_start = 1'b0;
+    clock_arm_delay = 0;
+    clock_arm_edges = 0;
+    choice = 1'b0;
 
     // Case files
     trace = $test$plusargs("trace");
@@ -951,6 +1002,7 @@
     @(posedge ring_clk);
     #(RING_PERIOD_NS * 0.41);
     ring_rst_n = 1'b1;
+    kdb_bench_state::grid_watch = 1'b1;
 
     // Script
     for (int pc = HEADER_WORDS; pc < HEADER_WORDS + script_count && !failed && !passed; pc++) begin
@@ -1014,7 +1066,7 @@
           end
         end
         OP_RESET_WAIT: begin
-          wait ((!arm_pending && !reset_busy) || failed);
+          wait ((!arm_pending && !reset_busy && !clock_arm_pending) || failed);
         end
         OP_CLOCK_STOP: begin
           @(negedge core_clk);
@@ -1041,6 +1093,45 @@
         OP_TEST_MODE: begin
           test_mode = argument[0];
         end
+        OP_CLOCK_ARM: begin
+          clock_arm_start = argument[0];
+          clock_arm_delay = int'(argument[15:8]);
+          clock_arm_edges = int'(argument[31:16]);
+          clock_trigger_seen = 1'b0;
+          clock_arm_pending = 1'b1;
+        end
+        OP_CHECK_EITHER: begin
+          if ((capture[7:0] & argument[23:16]) === argument[15:8]) begin
+            choice = 1'b0;
+          end else if ((capture[7:0] & argument[23:16]) === argument[7:0]) begin
+            choice = 1'b1;
+          end else begin
+            fail($sformatf("returned %h under mask %h, expected %h or %h", capture[7:0],
+                           argument[23:16], argument[15:8], argument[7:0]));
+          end
+        end
+        OP_SKIP_UNLESS: begin
+          // A frame that belongs to the other answer is dropped whole, its beats and its
+          // outputs, before its gate opens
+          frame = int'(argument[15:0]);
+          if (choice != argument[16]) begin
+            if (in_ptr >= beat_count || int'(beat_words[in_ptr][39:24]) != frame
+                || !beat_words[in_ptr][16] || source_state == SOURCE_OFFER
+                || out_ptr >= expect_count || !expect_words[out_ptr][12]) begin
+              fail($sformatf("frame %0d cannot be skipped at input beat %0d and %s", frame, in_ptr,
+                             position(out_ptr)));
+            end
+            while (in_ptr < beat_count && int'(beat_words[in_ptr][39:24]) == frame) begin
+              in_ptr = in_ptr + 1;
+            end
+            source_state = SOURCE_LOAD;
+            out_ptr = out_ptr + 1;
+            while (out_ptr < expect_count && !expect_words[out_ptr][12]) begin
+              out_ptr = out_ptr + 1;
+            end
+            sink_stall = (out_ptr < expect_count) ? expect_words[out_ptr][95:64] : 0;
+          end
+        end
         OP_CHECK_CAPTURE: begin
           if ((capture & argument[47:24]) !== argument[23:0]) begin
             fail($sformatf("returned %h under mask %h, expected %h", capture, argument[47:24],
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -5,6 +5,24 @@
 `define KDB_BENCH_STATE
 package kdb_bench_state;
   bit sram_idle = 1'b0;          // set by the testbench while no pixel is in flight
+  bit grid_watch = 1'b0;         // set by the testbench once the power-on reset is over
+  bit grid_sent [string];        // words that GRID_WRITE frames carried, by WADDR
+  string grid_fault = "";
+
+  function automatic string grid_key(logic [15:0] waddr, logic [127:0] word);
+    return $sformatf("%04h %032h", waddr, word);
+  endfunction
+
+  // A grid macro may write a word that a GRID_WRITE frame carried to that word of either
+  // macro, or a memory test pattern. Anything else is a torn or misplaced word.
+  function automatic void grid_written(logic [7:0] address, logic [127:0] word);
+    if (grid_watch && grid_fault == "" && word != '0 && word != '1
+        && !grid_sent.exists(grid_key({8'h00, address}, word))
+        && !grid_sent.exists(grid_key({8'h01, address}, word))) begin
+      grid_fault = $sformatf("grid word %0d written with %h, which no GRID_WRITE carried there",
+                             address, word);
+    end
+  endfunction
 endpackage
 `endif
 
@@ -39,6 +57,13 @@
     end
   end
 
+  // Only the grid store uses this macro
+  always @(posedge clk) begin
+    if (ce_in === 1'b1 && we_in === 1'b1) begin
+      kdb_bench_state::grid_written(addr_in, wd_in);
+    end
+  end
+
   // No macro may be enabled while the testbench holds the design idle. The enable is read
   // at the falling edge, clear of the rising edge whose registers set it.
   always @(negedge clk) begin
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -5,6 +5,24 @@
 `define KDB_BENCH_STATE
 package kdb_bench_state;
   bit sram_idle = 1'b0;          // set by the testbench while no pixel is in flight
+  bit grid_watch = 1'b0;         // set by the testbench once the power-on reset is over
+  bit grid_sent [string];        // words that GRID_WRITE frames carried, by WADDR
+  string grid_fault = "";
+
+  function automatic string grid_key(logic [15:0] waddr, logic [127:0] word);
+    return $sformatf("%04h %032h", waddr, word);
+  endfunction
+
+  // A grid macro may write a word that a GRID_WRITE frame carried to that word of either
+  // macro, or a memory test pattern. Anything else is a torn or misplaced word.
+  function automatic void grid_written(logic [7:0] address, logic [127:0] word);
+    if (grid_watch && grid_fault == "" && word != '0 && word != '1
+        && !grid_sent.exists(grid_key({8'h00, address}, word))
+        && !grid_sent.exists(grid_key({8'h01, address}, word))) begin
+      grid_fault = $sformatf("grid word %0d written with %h, which no GRID_WRITE carried there",
+                             address, word);
+    end
+  endfunction
 endpackage
 `endif
 
