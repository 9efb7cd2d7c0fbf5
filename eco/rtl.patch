--- a/rtl/alc_reset.sv
+++ b/rtl/alc_reset.sv
@@ -76,8 +76,10 @@
   // ==========================================================================
   // Settings reload
   // ==========================================================================
-  // The synchronized ring reset is read as data here so that the reload
-  // falls on the third edge after rst_ring_n rises and never during the reset.
+  // The ring reset of the compute domain is read as data here so that the
+  // reload never falls during the reset: on the third edge after rst_ring_n
+  // rises through the synchronizer, and on the first edge with test_mode = 1,
+  // where the synchronizer is bypassed and ring_started_q is set at that edge.
 
   logic ring_started_q;
 
@@ -89,6 +91,6 @@
     end
   end
 
-  assign settings_reload = (window_q == 3'd0) || (ring_clk_sync_n && !ring_started_q);
+  assign settings_reload = (window_q == 3'd0) || (ring_reset_clk_n && !ring_started_q);
 
 endmodule
