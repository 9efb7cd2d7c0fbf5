--- a/rtl/alc_cluster.sv
+++ b/rtl/alc_cluster.sv
@@ -46,24 +46,28 @@ module alc_cluster
   logic reset_n;
   logic clocked_reset_n;
   logic ring_reset_n;
+  logic ring_clocked_reset_n;
   logic ring_reset_clk_n;
   logic ports_open;
   logic ports_open_next;
   logic settings_reload;
+  logic settings_defaults;
 
   alc_reset u_reset (
-    .clk              (clk),
-    .clk_ring         (clk_ring),
-    .rst_n            (rst_n),
-    .rst_ring_n       (rst_ring_n),
-    .test_mode        (test_mode),
-    .reset_n          (reset_n),
-    .clocked_reset_n  (clocked_reset_n),
-    .ring_reset_n     (ring_reset_n),
-    .ring_reset_clk_n (ring_reset_clk_n),
-    .ports_open       (ports_open),
-    .ports_open_next  (ports_open_next),
-    .settings_reload  (settings_reload)
+    .clk                  (clk),
+    .clk_ring             (clk_ring),
+    .rst_n                (rst_n),
+    .rst_ring_n           (rst_ring_n),
+    .test_mode            (test_mode),
+    .reset_n              (reset_n),
+    .clocked_reset_n      (clocked_reset_n),
+    .ring_reset_n         (ring_reset_n),
+    .ring_clocked_reset_n (ring_clocked_reset_n),
+    .ring_reset_clk_n     (ring_reset_clk_n),
+    .ports_open           (ports_open),
+    .ports_open_next      (ports_open_next),
+    .settings_reload      (settings_reload),
+    .settings_defaults    (settings_defaults)
   );
 
   // ==========================================================================
@@ -82,17 +86,18 @@ module alc_cluster
   logic [15:0]           out_frame;
 
   alc_ring u_ring (
-    .clk_ring     (clk_ring),
-    .ring_reset_n (ring_reset_n),
-    .scan_en      (scan_en),
-    .ring_in      (ring_in),
-    .ring_shift   (ring_shift),
-    .ring_capture (ring_capture),
-    .ring_update  (ring_update),
-    .ring_out     (ring_out),
-    .flags        (flags),
-    .settings     (ring_settings),
-    .toggle       (ring_toggle)
+    .clk_ring             (clk_ring),
+    .ring_reset_n         (ring_reset_n),
+    .ring_clocked_reset_n (ring_clocked_reset_n),
+    .scan_en              (scan_en),
+    .ring_in              (ring_in),
+    .ring_shift           (ring_shift),
+    .ring_capture         (ring_capture),
+    .ring_update          (ring_update),
+    .ring_out             (ring_out),
+    .flags                (flags),
+    .settings             (ring_settings),
+    .toggle               (ring_toggle)
   );
 
   alc_settings u_settings (
@@ -103,6 +108,7 @@ module alc_cluster
     .ring_settings (ring_settings),
     .ring_toggle   (ring_toggle),
     .reload        (settings_reload),
+    .defaults      (settings_defaults),
     .sp0_lower     (spad_lower[0]),
     .sp0_upper     (spad_upper[0]),
     .sp1_lower     (spad_lower[1]),
@@ -238,6 +244,7 @@ module alc_cluster
 
   alc_sram_256x32 u_ibuf0 (
     .clk        (clk),
+    .enable     (clocked_reset_n),
     .write      (ibuf_write[0]),
     .read       (ibuf_read[0]),
     .address    (ibuf_address[0]),
@@ -248,6 +255,7 @@ module alc_cluster
 
   alc_sram_256x32 u_ibuf1 (
     .clk        (clk),
+    .enable     (clocked_reset_n),
     .write      (ibuf_write[1]),
     .read       (ibuf_read[1]),
     .address    (ibuf_address[1]),
@@ -288,6 +296,7 @@ module alc_cluster
 
   alc_sram_256x32 u_obuf0 (
     .clk        (clk),
+    .enable     (clocked_reset_n),
     .write      (obuf_write[0]),
     .read       (obuf_read[0]),
     .address    (obuf_address[0]),
@@ -298,6 +307,7 @@ module alc_cluster
 
   alc_sram_256x32 u_obuf1 (
     .clk        (clk),
+    .enable     (clocked_reset_n),
     .write      (obuf_write[1]),
     .read       (obuf_read[1]),
     .address    (obuf_address[1]),
@@ -341,6 +351,7 @@ module alc_cluster
 
   alc_sram_256x32 u_spad0 (
     .clk        (clk),
+    .enable     (clocked_reset_n),
     .write      (spad_write[0]),
     .read       (spad_bank_read[0]),
     .address    (spad_address[0]),
@@ -351,6 +362,7 @@ module alc_cluster
 
   alc_sram_256x32 u_spad1 (
     .clk        (clk),
+    .enable     (clocked_reset_n),
     .write      (spad_write[1]),
     .read       (spad_bank_read[1]),
     .address    (spad_address[1]),
--- a/rtl/alc_reset.sv
+++ b/rtl/alc_reset.sv
@@ -12,11 +12,13 @@ module alc_reset (
   output logic reset_n,
   output logic clocked_reset_n,
   output logic ring_reset_n,
+  output logic ring_clocked_reset_n,
   output logic ring_reset_clk_n,
 
   output logic ports_open,
   output logic ports_open_next,
-  output logic settings_reload
+  output logic settings_reload,
+  output logic settings_defaults
 );
 
   // ==========================================================================
@@ -27,10 +29,23 @@ module alc_reset (
   // register takes the clocked form, which a synchronizer of rst_n asserts
   // and releases at a clk edge: its clear then reaches the registers on a
   // timed path, and no SRAM input changes between edges when rst_n falls.
+  //
+  // The ring reset also comes in two forms on clk_ring. The flag
+  // synchronizers and the flop behind ring_out take the form asserted at
+  // once. The shift register, the settings register and the update toggle
+  // take the clocked form, which is asserted at the second clk_ring edge
+  // after the form asserted at once and released with it, so the data that
+  // the compute side captures changes only at clk_ring edges. The compute
+  // side sees the ring reset through a synchronizer that samples rst_ring_n
+  // as data, so the capture of the settings in use starts and stops at clk
+  // edges.
 
   logic compute_sync_n;
   logic compute_clocked_n;
   logic ring_sync_n;
+  logic ring_late;
+  logic ring_late_clear_n;
+  logic ring_clocked_n;
   logic ring_clk_sync_n;
 
   alc_sync u_compute_sync (
@@ -54,18 +69,33 @@ module alc_reset (
     .q     (ring_sync_n)
   );
 
+  // Counts two clk_ring edges of the form asserted at once, and is held clear
+  // outside it, so the clocked form is released with that form and a new ring
+  // reset always waits two edges. The pin holds it in test mode.
+  assign ring_late_clear_n = test_mode ? rst_ring_n : !ring_sync_n;
+
+  alc_sync u_ring_late_sync (
+    .clk   (clk_ring),
+    .rst_n (ring_late_clear_n),
+    .d     (1'b1),
+    .q     (ring_late)
+  );
+
+  assign ring_clocked_n = ring_sync_n || !ring_late;
+
   alc_sync u_ring_clk_sync (
     .clk   (clk),
-    .rst_n (rst_ring_n),
-    .d     (1'b1),
+    .rst_n (1'b1),
+    .d     (rst_ring_n),
     .q     (ring_clk_sync_n)
   );
 
   // Test bypass
-  assign reset_n          = test_mode ? rst_n      : compute_sync_n;
-  assign clocked_reset_n  = test_mode ? rst_n      : compute_clocked_n;
-  assign ring_reset_n     = test_mode ? rst_ring_n : ring_sync_n;
-  assign ring_reset_clk_n = test_mode ? rst_ring_n : ring_clk_sync_n;
+  assign reset_n              = test_mode ? rst_n      : compute_sync_n;
+  assign clocked_reset_n      = test_mode ? rst_n      : compute_clocked_n;
+  assign ring_reset_n         = test_mode ? rst_ring_n : ring_sync_n;
+  assign ring_clocked_reset_n = test_mode ? rst_ring_n : ring_clocked_n;
+  assign ring_reset_clk_n     = test_mode ? rst_ring_n : ring_clk_sync_n;
 
   // ==========================================================================
   // Port window after a compute reset
@@ -91,12 +121,16 @@ module alc_reset (
   // ==========================================================================
   // Settings reload
   // ==========================================================================
-  // The ring reset of the compute domain is read as data here so that the
-  // reload never falls during the reset: on the third edge after rst_ring_n
-  // rises through the synchronizer, and on the first edge with test_mode = 1,
-  // where the synchronizer is bypassed and ring_started_q is set at that edge.
+  // The settings in use are loaded in the first cycle after a compute reset
+  // from the ring's settings register, and in the first cycle after a ring
+  // reset with the defaults, on the third edge after rst_ring_n rises through
+  // the synchronizer and on the first edge with test_mode = 1, where the
+  // synchronizer is bypassed and ring_started_q is set at that edge. While the
+  // ring is in reset a load takes the defaults too, since the ring's settings
+  // register may be clearing.
 
   logic ring_started_q;
+  logic ring_reload;
 
   always_ff @(posedge clk or negedge ring_reset_clk_n) begin
     if (!ring_reset_clk_n) begin
@@ -106,6 +140,8 @@ module alc_reset (
     end
   end
 
-  assign settings_reload = (window_q == 3'd0) || (ring_reset_clk_n && !ring_started_q);
+  assign ring_reload       = ring_reset_clk_n && !ring_started_q;
+  assign settings_reload   = (window_q == 3'd0) || ring_reload;
+  assign settings_defaults = ring_reload || !ring_reset_clk_n;
 
 endmodule
--- a/rtl/alc_ring.sv
+++ b/rtl/alc_ring.sv
@@ -7,6 +7,7 @@ module alc_ring
 (
   input  logic                  clk_ring,
   input  logic                  ring_reset_n,
+  input  logic                  ring_clocked_reset_n,
   input  logic                  scan_en,
 
   input  logic                  ring_in,
@@ -40,48 +41,69 @@ module alc_ring
   // ==========================================================================
   // The ring inputs have no flop of their own and act at the edge that
   // samples them, so four clusters in a chain stay aligned bit for bit.
+  //
+  // The shift register takes the clocked form of the ring reset, so an update
+  // at the first edge after rst_ring_n falls loads whole settings. Its bit 0
+  // has a copy behind ring_out that takes the form asserted at once, so
+  // ring_out is 0 as soon as rst_ring_n falls. Both forms are released at the
+  // same edge, so the copy and bit 0 move together.
 
   logic                 shift_clk;
   logic [RING_BITS-1:0] shift_q;
+  logic                 out_q;
   logic [RING_BITS-1:0] settings_q;
+  logic [RING_BITS-1:0] shift_next;
 
   alc_clock_gate u_shift_gate (
     .clk         (clk_ring),
-    .reset_n     (ring_reset_n),
+    .reset_n     (ring_clocked_reset_n),
     .enable      (ring_capture || ring_shift),
     .test_enable (scan_en),
     .gated_clk   (shift_clk)
   );
 
+  assign shift_next = ring_capture ? {flags_sync, settings_q[SETTINGS_BITS-1:0]}
+                                   : {ring_in, shift_q[RING_BITS-1:1]};
+
+  always_ff @(posedge shift_clk or negedge ring_clocked_reset_n) begin
+    if (!ring_clocked_reset_n) begin
+      shift_q <= RING_RESET;
+    end else begin
+      shift_q <= shift_next;
+    end
+  end
+
   always_ff @(posedge shift_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
-      shift_q <= RING_RESET;
-    end else if (ring_capture) begin
-      shift_q <= {flags_sync, settings_q[SETTINGS_BITS-1:0]};
+      out_q <= RING_RESET[0];
     end else begin
-      shift_q <= {ring_in, shift_q[RING_BITS-1:1]};
+      out_q <= shift_next[0];
     end
   end
 
-  assign ring_out = shift_q[0];
+  assign ring_out = out_q;
 
   // ==========================================================================
   // Settings register and update toggle
   // ==========================================================================
+  // Both take the clocked form, so they change only at clk_ring edges: an
+  // update at least one clk_ring period after the last change, which the
+  // compute side has captured by then, and the clear at the second edge of a
+  // ring reset, which the compute side ignores by then.
 
   logic                 settings_clk;
   logic                 toggle_q;
 
   alc_clock_gate u_settings_gate (
     .clk         (clk_ring),
-    .reset_n     (ring_reset_n),
+    .reset_n     (ring_clocked_reset_n),
     .enable      (ring_update),
     .test_enable (scan_en),
     .gated_clk   (settings_clk)
   );
 
-  always_ff @(posedge settings_clk or negedge ring_reset_n) begin
-    if (!ring_reset_n) begin
+  always_ff @(posedge settings_clk or negedge ring_clocked_reset_n) begin
+    if (!ring_clocked_reset_n) begin
       settings_q <= RING_RESET;
       toggle_q   <= 1'b0;
     end else begin
--- a/rtl/alc_settings.sv
+++ b/rtl/alc_settings.sv
@@ -13,6 +13,7 @@ module alc_settings
   input  logic [RING_BITS-1:0]  ring_settings,
   input  logic                  ring_toggle,
   input  logic                  reload,
+  input  logic                  defaults,
 
   output logic [8:0]            sp0_lower,
   output logic [8:0]            sp0_upper,
@@ -28,8 +29,11 @@ module alc_settings
   // ==========================================================================
   // Update toggle
   // ==========================================================================
-  // Both toggle flops are held in the ring reset, which drops the ring's own
-  // toggle to 0 at the same time, so a ring reset never shows as an update.
+  // The toggle is followed in every cycle and by no reset, so neither reset
+  // makes a change of it. A change captures only while the ring is out of
+  // reset as seen on clk. The ring's toggle clears at the second clk_ring
+  // edge of a ring reset, by when the compute side ignores it, or a change
+  // that it sees later captures the cleared defaults.
 
   logic toggle_sync;
   logic toggle_seen_q;
@@ -37,24 +41,23 @@ module alc_settings
 
   alc_sync u_toggle_sync (
     .clk   (clk),
-    .rst_n (ring_reset_n),
+    .rst_n (1'b1),
     .d     (ring_toggle),
     .q     (toggle_sync)
   );
 
-  always_ff @(posedge clk or negedge ring_reset_n) begin
-    if (!ring_reset_n) begin
-      toggle_seen_q <= 1'b0;
-    end else begin
-      toggle_seen_q <= toggle_sync;
-    end
+  always_ff @(posedge clk) begin
+    toggle_seen_q <= toggle_sync;
   end
 
-  assign capture = (toggle_sync != toggle_seen_q) || reload;
+  assign capture = ((toggle_sync != toggle_seen_q) && ring_reset_n) || reload;
 
   // ==========================================================================
   // Settings in use
   // ==========================================================================
+  // A load takes the ring's settings register, or the defaults after and
+  // during a ring reset. Every input of the load changes only at a clk edge,
+  // or at a clk_ring edge outside the cycles that end in a capture.
 
   logic                     settings_clk;
   logic [SETTINGS_BITS-1:0] settings_q;
@@ -70,6 +73,8 @@ module alc_settings
   always_ff @(posedge settings_clk or negedge rst_n) begin
     if (!rst_n) begin
       settings_q <= RING_RESET[SETTINGS_BITS-1:0];
+    end else if (defaults) begin
+      settings_q <= RING_RESET[SETTINGS_BITS-1:0];
     end else begin
       settings_q <= ring_settings[SETTINGS_BITS-1:0];
     end
@@ -84,7 +89,8 @@ module alc_settings
   assign in_frame      = settings_q[RING_IN_FRAME      +: 16];
   assign out_frame     = settings_q[RING_OUT_FRAME     +: 16];
 
-  // Clear requests act once, in the capturing cycle
-  assign flag_clear = capture ? ring_settings[RING_FLAGS +: FLAG_COUNT] : '0;
+  // Clear requests act once, in the capturing cycle, and never with the
+  // defaults
+  assign flag_clear = (capture && !defaults) ? ring_settings[RING_FLAGS +: FLAG_COUNT] : '0;
 
 endmodule
--- a/rtl/alc_sram_256x32.sv
+++ b/rtl/alc_sram_256x32.sv
@@ -4,6 +4,7 @@
 
 module alc_sram_256x32 (
   input  logic        clk,
+  input  logic        enable,
   input  logic        write,
   input  logic        read,
   input  logic [7:0]  address,
@@ -14,9 +15,13 @@ module alc_sram_256x32 (
 
   // A write with read also high returns the written word (write-through).
   // A_DLY must be tied high, and the BIST port is held inactive.
+  //
+  // The compute reset drives enable, so the macro is off from the edge after
+  // the reset reaches the registers. Their clears reach the address and data
+  // inputs through the datapath, which can take longer than a cycle.
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (write | read),
+    .A_MEN       (enable & (write | read)),
     .A_WEN       (write),
     .A_REN       (read),
     .A_ADDR      (address),
