--- a/rtl/kdb_cdc.sv
+++ b/rtl/kdb_cdc.sv
@@ -670,9 +670,33 @@
   a_grid_data_stable: assert property (@(posedge ring_clk) disable iff (!ring_checks)
     (grid_req || grid_ack_ring) |=> $stable({staged_grid_addr, staged_grid_data}));
 
+  // A request that the core can still take, from the first stage of its
+  // synchronizer on while the receiver is armed, holds the ring registers
+  // that the take copies, whatever a reset has done to the ring side.
+  logic commit_takeable;
+  logic grid_takeable;
+
+  assign commit_takeable = commit_armed & (u_ring_to_core_sync.stage1[3] | commit_req_core);
+  assign grid_takeable = grid_armed & (u_ring_to_core_sync.stage1[2] | grid_req_core);
+
+  a_commit_data_held_for_core: assert property (@(posedge ring_clk) disable iff (!ring_checks)
+    commit_takeable |=> $stable({committed_width, committed_height, committed_sx, committed_sy,
+      committed_noise_offset, committed_noise_slope, committed_core_gain, committed_edge_shift, committed_blend}));
+
+  a_grid_data_held_for_core: assert property (@(posedge ring_clk) disable iff (!ring_checks)
+    grid_takeable |=> $stable({staged_grid_addr, staged_grid_data}));
+
   a_status_data_stable: assert property (@(posedge core_clk) disable iff (!core_checks)
     status_req |=> $stable({status_errors, status_lost, status_bist_done, status_bist_fail}));
 
+  // The same for the status word, which the ring side can still take
+  logic status_takeable;
+
+  assign status_takeable = status_armed & (u_core_to_ring_sync.stage1[0] | status_req_ring);
+
+  a_status_data_held_for_ring: assert property (@(posedge core_clk) disable iff (!core_checks)
+    status_takeable |=> $stable({status_errors, status_lost, status_bist_done, status_bist_fail}));
+
   a_grid_write_held: assert property (@(posedge core_clk) disable iff (!core_checks)
     (grid_wr_req && !grid_wr_done) |=> (grid_wr_req && $stable({grid_wr_addr, grid_wr_data})));
 
