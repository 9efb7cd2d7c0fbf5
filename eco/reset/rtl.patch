--- a/rtl/alc_clock_gate.sv
+++ b/rtl/alc_clock_gate.sv
@@ -12,8 +12,9 @@
 
   // Held open in reset so that the registers behind it take their reset
   // values in simulation from any start state, where the reset net may never
-  // fall. Reset assertion reaches GATE asynchronously, and a short pulse that
-  // it makes can only clock registers that the same reset is clearing.
+  // fall. The reset reaches GATE on a path timed from a clk edge, and with
+  // test_mode = 1 at once, where a short pulse that it makes can only clock
+  // registers that the same reset is clearing.
   logic gate_open;
 
   assign gate_open = enable || !reset_n;
--- a/rtl/alc_cluster.sv
+++ b/rtl/alc_cluster.sv
@@ -44,6 +44,7 @@
   // ==========================================================================
 
   logic reset_n;
+  logic clocked_reset_n;
   logic ring_reset_n;
   logic ring_reset_clk_n;
   logic ports_open;
@@ -57,6 +58,7 @@
     .rst_ring_n       (rst_ring_n),
     .test_mode        (test_mode),
     .reset_n          (reset_n),
+    .clocked_reset_n  (clocked_reset_n),
     .ring_reset_n     (ring_reset_n),
     .ring_reset_clk_n (ring_reset_clk_n),
     .ports_open       (ports_open),
@@ -95,7 +97,7 @@
 
   alc_settings u_settings (
     .clk           (clk),
-    .rst_n         (reset_n),
+    .rst_n         (clocked_reset_n),
     .ring_reset_n  (ring_reset_clk_n),
     .scan_en       (scan_en),
     .ring_settings (ring_settings),
@@ -127,7 +129,8 @@
 
   alc_issue u_issue (
     .clk             (clk),
-    .rst_n           (reset_n),
+    .rst_n           (clocked_reset_n),
+    .port_reset_n    (reset_n),
     .scan_en         (scan_en),
     .ports_open      (ports_open),
     .ports_open_next (ports_open_next),
@@ -169,7 +172,7 @@
 
   alc_datapath u_datapath (
     .clk                  (clk),
-    .rst_n                (reset_n),
+    .rst_n                (clocked_reset_n),
     .scan_en              (scan_en),
     .issue_word           (issue_word),
     .advance              (advance),
@@ -193,7 +196,7 @@
 
   alc_flags u_flags (
     .clk                  (clk),
-    .rst_n                (reset_n),
+    .rst_n                (clocked_reset_n),
     .overflow_event       (overflow_event),
     .divide_by_zero_event (divide_by_zero_event),
     .conflict_event       (conflict_event || spad_conflict),
@@ -213,7 +216,8 @@
 
   alc_inbound u_inbound (
     .clk             (clk),
-    .rst_n           (reset_n),
+    .rst_n           (clocked_reset_n),
+    .port_reset_n    (reset_n),
     .scan_en         (scan_en),
     .ports_open_next (ports_open_next),
     .sin_valid       (sin_valid),
@@ -264,7 +268,8 @@
 
   alc_outbound u_outbound (
     .clk             (clk),
-    .rst_n           (reset_n),
+    .rst_n           (clocked_reset_n),
+    .port_reset_n    (reset_n),
     .scan_en         (scan_en),
     .threshold       (out_threshold),
     .frame           (out_frame),
@@ -314,7 +319,7 @@
 
   alc_scratchpad u_scratchpad (
     .clk             (clk),
-    .rst_n           (reset_n),
+    .rst_n           (clocked_reset_n),
     .scan_en         (scan_en),
     .lower           (spad_lower),
     .upper           (spad_upper),
--- a/rtl/alc_inbound.sv
+++ b/rtl/alc_inbound.sv
@@ -5,6 +5,7 @@
 module alc_inbound (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             port_reset_n,
   input  logic             scan_en,
   input  logic             ports_open_next,
 
@@ -287,14 +288,30 @@
   assign fill_bank_next = fill_bank_q ^ (accept && fill_last);
   assign passed_next    = (passed_q | pass) & ~give_back;
 
+  logic sin_ready_next;
+  logic sin_ready_port_q;
+
+  assign sin_ready_next = ports_open_next && !passed_next[fill_bank_next];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sin_ready_q <= 1'b0;
     end else begin
-      sin_ready_q <= ports_open_next && !passed_next[fill_bank_next];
+      sin_ready_q <= sin_ready_next;
+    end
+  end
+
+  // Port copy, closed at once by the reset asserted when rst_n falls. The
+  // fill takes its beats by sin_ready_q, so a beat sent after rst_n falls may
+  // be taken inside and is lost with the reset.
+  always_ff @(posedge clk or negedge port_reset_n) begin
+    if (!port_reset_n) begin
+      sin_ready_port_q <= 1'b0;
+    end else begin
+      sin_ready_port_q <= sin_ready_next;
     end
   end
 
-  assign sin_ready = sin_ready_q;
+  assign sin_ready = sin_ready_port_q;
 
 endmodule
--- a/rtl/alc_issue.sv
+++ b/rtl/alc_issue.sv
@@ -7,6 +7,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 port_reset_n,
   input  logic                 scan_en,
   input  logic                 ports_open,
   input  logic                 ports_open_next,
@@ -31,7 +32,10 @@
   logic                 port_valid_q;
   logic [WORD_BITS-1:0] port_word_q;
 
-  assign port_valid = vliw_valid && ports_open;
+  // A word presented after rst_n falls is not taken, although the rest of the
+  // cluster takes the reset at a later edge. The asynchronous term reaches
+  // the one valid flop, so a word is taken whole or not at all.
+  assign port_valid = vliw_valid && ports_open && port_reset_n;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -165,8 +169,9 @@
 
   assign waiting_next = queue_count_next + {2'd0, port_valid};
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Closed at once by the reset asserted when rst_n falls
+  always_ff @(posedge clk or negedge port_reset_n) begin
+    if (!port_reset_n) begin
       vliw_stall_q <= 1'b1;
     end else begin
       vliw_stall_q <= !ports_open_next || (waiting_next >= 3'(STALL_LEVEL));
--- a/rtl/alc_outbound.sv
+++ b/rtl/alc_outbound.sv
@@ -5,6 +5,7 @@
 module alc_outbound (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             port_reset_n,
   input  logic             scan_en,
 
   input  logic [7:0]       threshold,
@@ -249,6 +250,8 @@
     end
   end
 
+  logic sout_valid_port_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sout_valid_q <= 1'b0;
@@ -257,7 +260,17 @@
     end
   end
 
-  assign sout_valid = sout_valid_q;
+  // Port copy, closed at once by the reset asserted when rst_n falls. A beat
+  // that the sink takes in its place is lost with the reset.
+  always_ff @(posedge clk or negedge port_reset_n) begin
+    if (!port_reset_n) begin
+      sout_valid_port_q <= 1'b0;
+    end else if (!sout_valid_q || sout_ready) begin
+      sout_valid_port_q <= (prefetch_count_q != 2'd0);
+    end
+  end
+
+  assign sout_valid = sout_valid_port_q;
   assign sout_data  = sout_data_q;
 
   // ==========================================================================
--- a/rtl/alc_reset.sv
+++ b/rtl/alc_reset.sv
@@ -10,6 +10,7 @@
   input  logic test_mode,
 
   output logic reset_n,
+  output logic clocked_reset_n,
   output logic ring_reset_n,
   output logic ring_reset_clk_n,
 
@@ -21,8 +22,14 @@
   // ==========================================================================
   // Synchronizers
   // ==========================================================================
+  // The compute reset comes in two forms. The port flops take the form
+  // asserted at once, so the ports close when rst_n falls. Every other
+  // register takes the clocked form, which a synchronizer of rst_n asserts
+  // and releases at a clk edge: its clear then reaches the registers on a
+  // timed path, and no SRAM input changes between edges when rst_n falls.
 
   logic compute_sync_n;
+  logic compute_clocked_n;
   logic ring_sync_n;
   logic ring_clk_sync_n;
 
@@ -33,6 +40,13 @@
     .q     (compute_sync_n)
   );
 
+  alc_sync u_compute_clocked_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (compute_clocked_n)
+  );
+
   alc_sync u_ring_sync (
     .clk   (clk_ring),
     .rst_n (rst_ring_n),
@@ -49,6 +63,7 @@
 
   // Test bypass
   assign reset_n          = test_mode ? rst_n      : compute_sync_n;
+  assign clocked_reset_n  = test_mode ? rst_n      : compute_clocked_n;
   assign ring_reset_n     = test_mode ? rst_ring_n : ring_sync_n;
   assign ring_reset_clk_n = test_mode ? rst_ring_n : ring_clk_sync_n;
 
@@ -62,8 +77,8 @@
 
   logic [2:0] window_q;
 
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
+  always_ff @(posedge clk or negedge clocked_reset_n) begin
+    if (!clocked_reset_n) begin
       window_q <= 3'd0;
     end else if (window_q != WINDOW_OPEN) begin
       window_q <= window_q + 3'd1;
