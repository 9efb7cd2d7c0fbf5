--- a/rtl/alc_reset.sv
+++ b/rtl/alc_reset.sv
@@ -35,10 +35,16 @@
   // once. The shift register, the settings register and the update toggle
   // take the clocked form, which is asserted at the second clk_ring edge
   // after the form asserted at once and released with it, so the data that
-  // the compute side captures changes only at clk_ring edges. The compute
-  // side sees the ring reset through a synchronizer that samples rst_ring_n
-  // as data, so the capture of the settings in use starts and stops at clk
-  // edges.
+  // the compute side captures changes only at clk_ring edges. That edge may
+  // come after rst_ring_n rises.
+  //
+  // The compute side sees the ring reset on clk in two ways. A synchronizer
+  // that samples rst_ring_n as data times the defaults load after the rise.
+  // A second one samples the ring's form asserted at once, which is released
+  // only after the clocked form has cleared the ring's registers, so the
+  // compute side captures nothing from the ring until that clear is over.
+  // Both are asserted at clk edges, so the capture of the settings in use
+  // starts and stops at clk edges.
 
   logic compute_sync_n;
   logic compute_clocked_n;
@@ -47,6 +53,9 @@
   logic ring_late_clear_n;
   logic ring_clocked_n;
   logic ring_clk_sync_n;
+  logic ring_settled_sync_n;
+  logic ring_pin_clk_n;
+  logic ring_settled_clk_n;
 
   alc_sync u_compute_sync (
     .clk   (clk),
@@ -90,12 +99,23 @@
     .q     (ring_clk_sync_n)
   );
 
+  alc_sync u_ring_settled_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (ring_sync_n),
+    .q     (ring_settled_sync_n)
+  );
+
   // Test bypass
   assign reset_n              = test_mode ? rst_n      : compute_sync_n;
   assign clocked_reset_n      = test_mode ? rst_n      : compute_clocked_n;
   assign ring_reset_n         = test_mode ? rst_ring_n : ring_sync_n;
   assign ring_clocked_reset_n = test_mode ? rst_ring_n : ring_clocked_n;
-  assign ring_reset_clk_n     = test_mode ? rst_ring_n : ring_clk_sync_n;
+  assign ring_pin_clk_n       = test_mode ? rst_ring_n : ring_clk_sync_n;
+  assign ring_settled_clk_n   = test_mode ? rst_ring_n : ring_settled_sync_n;
+
+  // The compute side follows the ring only with both out of reset
+  assign ring_reset_clk_n     = ring_pin_clk_n && ring_settled_clk_n;
 
   // ==========================================================================
   // Port window after a compute reset
@@ -125,22 +145,23 @@
   // from the ring's settings register, and in the first cycle after a ring
   // reset with the defaults, on the third edge after rst_ring_n rises through
   // the synchronizer and on the first edge with test_mode = 1, where the
-  // synchronizer is bypassed and ring_started_q is set at that edge. While the
-  // ring is in reset a load takes the defaults too, since the ring's settings
-  // register may be clearing.
+  // synchronizer is bypassed and ring_started_q is set at that edge. Until
+  // the compute side sees the ring's registers cleared and released, a load
+  // takes the defaults too, since those registers may still hold the old
+  // settings or be clearing.
 
   logic ring_started_q;
   logic ring_reload;
 
-  always_ff @(posedge clk or negedge ring_reset_clk_n) begin
-    if (!ring_reset_clk_n) begin
+  always_ff @(posedge clk or negedge ring_pin_clk_n) begin
+    if (!ring_pin_clk_n) begin
       ring_started_q <= 1'b0;
     end else begin
       ring_started_q <= 1'b1;
     end
   end
 
-  assign ring_reload       = ring_reset_clk_n && !ring_started_q;
+  assign ring_reload       = ring_pin_clk_n && !ring_started_q;
   assign settings_reload   = (window_q == 3'd0) || ring_reload;
   assign settings_defaults = ring_reload || !ring_reset_clk_n;
 
--- a/rtl/alc_settings.sv
+++ b/rtl/alc_settings.sv
@@ -31,9 +31,9 @@
   // ==========================================================================
   // The toggle is followed in every cycle and by no reset, so neither reset
   // makes a change of it. A change captures only while the ring is out of
-  // reset as seen on clk. The ring's toggle clears at the second clk_ring
-  // edge of a ring reset, by when the compute side ignores it, or a change
-  // that it sees later captures the cleared defaults.
+  // reset as seen on clk, which lasts from before the ring's toggle and
+  // settings register clear until after they are released, so the follower
+  // takes the clear of the toggle without a capture.
 
   logic toggle_sync;
   logic toggle_seen_q;
@@ -56,8 +56,9 @@
   // Settings in use
   // ==========================================================================
   // A load takes the ring's settings register, or the defaults after and
-  // during a ring reset. Every input of the load changes only at a clk edge,
-  // or at a clk_ring edge outside the cycles that end in a capture.
+  // during a ring reset and until the ring's registers are released. Every
+  // input of the load changes only at a clk edge, or at a clk_ring edge
+  // outside the cycles that end in a capture of the ring's settings.
 
   logic                     settings_clk;
   logic [SETTINGS_BITS-1:0] settings_q;
