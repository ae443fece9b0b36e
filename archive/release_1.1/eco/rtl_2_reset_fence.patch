--- a/rtl/kdb_cdc.sv
+++ b/rtl/kdb_cdc.sv
@@ -217,6 +217,16 @@
     end
   end
 
+  // RING: RESET FENCE
+  // A reset of either domain withdraws the ring side of a request that the
+  // core's synchronizer may still hold, and a stopped core_clk keeps it
+  // there. Until the core has answered the probes after the reset it may
+  // still take it, so the data behind COMMIT and GRID_WRITE must not change
+  // meanwhile: both are answered BUSY, with their pending bits at 1.
+  logic core_fence;
+
+  assign core_fence = (core_probes_due != 2'd0);
+
   // RING: COMMIT SENDER
   // After a core reset the committed set is sent again, if there is one.
   assign commit_raise = commit_want & ~commit_req & ~commit_ack_ring & core_ready;
@@ -245,7 +255,7 @@
     end
   end
 
-  assign commit_pending = commit_want | commit_req | commit_ack_ring;
+  assign commit_pending = commit_want | commit_req | commit_ack_ring | core_fence;
 
   // RING: GRID SENDER
   assign grid_raise = grid_want & ~grid_req & ~grid_ack_ring & core_ready;
@@ -272,7 +282,7 @@
     end
   end
 
-  assign grid_pending = grid_want | grid_req | grid_ack_ring;
+  assign grid_pending = grid_want | grid_req | grid_ack_ring | core_fence;
 
   // RING: BIST START SENDER
   assign bist_raise = bist_want & ~bist_req & ~bist_ack_ring & core_ready;
