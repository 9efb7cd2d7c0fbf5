--- a/tb/alc_cluster_tb.sv
+++ b/tb/alc_cluster_tb.sv
@@ -2378,6 +2378,238 @@
              capture_resets, offsets, capture_took_new);
   endtask
 
+  // --------------------------------------------------------------------------
+  // ring_settle
+  // --------------------------------------------------------------------------
+
+  // The old settings have 3-word inbound banks, much longer frames and bank 0
+  // bounds of 1 to 3. Bit 0 is 1, so ring_out shows the fall of rst_ring_n.
+  localparam int SETTLE_OLD_WORDS = 3;
+  localparam int SETTLE_BEATS     = 2 * (RING_DEFAULTS[IN_THRESHOLD_LSB +: 8] + 1);
+
+  // Reset timings
+  localparam int SETTLE_BEFORE_CLEAR  = 0;
+  localparam int SETTLE_AT_CLEAR      = 1;
+  localparam int SETTLE_COMPUTE_AFTER = 2;
+
+  typedef struct {
+    bit      valid;
+    realtime compute_fall;
+    realtime ring_fall;
+    realtime ring_edge;
+    realtime ring_rise;
+    realtime compute_rise;
+    realtime defaults_edge;
+    realtime capture_edge;
+    realtime clear_edge;
+  } settle_plan_t;
+
+  function automatic logic [86:0] settle_old_settings();
+    logic [86:0] value;
+    value = with_frames(with_thresholds(RING_DEFAULTS, SETTLE_OLD_WORDS, 5), 4000, 3000);
+    value[SP0_LOWER_LSB +: 9] = 9'd1;
+    value[SP0_UPPER_LSB +: 9] = 9'd3;
+    return value;
+  endfunction
+
+  function automatic string settle_timing_name(int timing);
+    case (timing)
+      SETTLE_BEFORE_CLEAR: return "capture before the ring clear";
+      SETTLE_AT_CLEAR:     return "capture in the cycle of the ring clear";
+      default:             return "compute reset after the ring reset";
+    endcase
+  endfunction
+
+  function automatic realtime ring_edge_after(realtime when);
+    realtime first_rise;
+    first_rise = RING_START + RING_PERIOD / 2.0;
+    return first_rise + RING_PERIOD * ($floor((when - first_rise) / RING_PERIOD) + 1.0);
+  endfunction
+
+  function automatic realtime clk_edge_after(realtime when);
+    return next_clk_edge(when + 0.01);
+  endfunction
+
+  function automatic bit clear_of_clocks(realtime when);
+    return clear_of_edges(when) == when;
+  endfunction
+
+  // The ring reset falls 1.7 ns after clk edge N (start_edge) and rises 1.9 ns
+  // after edge N+2 or 2.1 ns after the first clk_ring edge, whichever is
+  // later, and that edge must come 2.5 ns or more after the fall. This is the
+  // shortest legal ring reset with a margin, and its clear is due at the next
+  // clk_ring edge. rst_n falls
+  // 0.1 ns before it, or 1.0 ns after its rise in the last timing, and stays
+  // low for two clk periods or more.
+  //
+  // For a capture in the cycle of the clear, rst_n is held low until three
+  // edges before the first clk edge after it. A compute reset as short as the
+  // ring reset captures at least a cycle before the clear at 6.25 ns.
+  function automatic settle_plan_t plan_settle(int timing, realtime start_edge);
+    settle_plan_t plan;
+    realtime      second_edge;
+    real          lead;
+    real          clear_phase;
+
+    plan.compute_fall  = start_edge + 1.6;
+    plan.ring_fall     = start_edge + 1.7;
+    plan.ring_edge     = ring_edge_after(plan.ring_fall);
+    plan.clear_edge    = plan.ring_edge + RING_PERIOD;
+    second_edge        = start_edge + 2.0 * clk_period;
+    plan.ring_rise     = (plan.ring_edge + 2.1 > second_edge + 1.9) ? plan.ring_edge + 2.1 : second_edge + 1.9;
+    plan.defaults_edge = clk_edge_after(plan.ring_rise) + 2.0 * clk_period;
+    lead = plan.ring_edge - plan.ring_fall;
+
+    case (timing)
+      SETTLE_BEFORE_CLEAR: begin
+        plan.compute_rise = start_edge + 3.0 * clk_period + 3.65;
+      end
+      SETTLE_AT_CLEAR: begin
+        plan.compute_rise = clk_edge_after(plan.clear_edge) - 3.0 * clk_period + 3.65;
+      end
+      default: begin
+        plan.compute_fall = plan.ring_rise + 1.0;
+        plan.compute_rise = plan.compute_fall + 2.0 * clk_period + 0.2;
+      end
+    endcase
+    plan.capture_edge = clk_edge_after(plan.compute_rise) + 2.0 * clk_period;
+    clear_phase = plan.clear_edge - (plan.capture_edge - clk_period);
+
+    plan.valid = lead >= 2.5 && plan.ring_rise - plan.ring_fall >= 2.0 * clk_period
+                 && plan.compute_rise - plan.compute_fall >= 2.0 * clk_period
+                 && clear_of_clocks(plan.compute_fall) && clear_of_clocks(plan.ring_fall)
+                 && clear_of_clocks(plan.ring_rise) && clear_of_clocks(plan.compute_rise);
+    case (timing)
+      SETTLE_BEFORE_CLEAR:
+        plan.valid &= lead >= 8.0 && plan.ring_edge < second_edge - 1.0
+                      && plan.capture_edge < plan.clear_edge - 1.0;
+      SETTLE_AT_CLEAR:
+        plan.valid &= plan.ring_edge < second_edge - 1.0 && clear_phase >= 1.5
+                      && clear_phase <= clk_period - 1.5;
+      default:
+        plan.valid &= plan.ring_edge < second_edge + 1.7 && plan.capture_edge > plan.defaults_edge
+                      && plan.capture_edge < plan.clear_edge - 1.5;
+    endcase
+    return plan;
+  endfunction
+
+  int settle_cases = 0;
+
+  task automatic settle_case(int timing, int parity);
+    settle_plan_t plan;
+    logic [86:0]  old_settings;
+    realtime      start_edge;
+    realtime      measured_ring_edge;
+    realtime      measured_capture;
+    int           taken;
+    string        name;
+
+    name = $sformatf("ring_settle: %s, toggle %0d", settle_timing_name(timing), parity);
+    old_settings = settle_old_settings();
+
+    // Old settings in use, both banks empty
+    assert_compute_reset();
+    clk_cycles(3);
+    set_ring_parity(old_settings, parity);
+    release_compute_reset();
+    clk_cycles(12);
+
+    // Two banks of the old threshold fill, nothing is popped
+    u_source.start(64, quiet_traffic());
+    clk_cycles(24);
+    if (u_source.next_index != 2 * SETTLE_OLD_WORDS || sin_ready !== 1'b0)
+      fail($sformatf("%s: %0d inbound beats taken with the old settings and sin_ready %b, expected %0d and 0",
+                     name, u_source.next_index, sin_ready, 2 * SETTLE_OLD_WORDS));
+    u_source.stop();
+    clk_cycles(2);
+
+    // First clk edge that fits the timing
+    start_edge = clk_edge_after($realtime + 2.0);
+    plan.valid = 1'b0;
+    for (int i = 0; i < 64 && !plan.valid; i++) plan = plan_settle(timing, start_edge + i * clk_period);
+    if (!plan.valid) begin
+      fail($sformatf("%s: no reset timing fits the %0.3f ns clk", name, clk_period));
+      return;
+    end
+
+    // Old or default settings in use, the defaults from the opening edge
+    settings_old = old_settings[83:0];
+    settings_new = RING_DEFAULTS[83:0];
+    settings_defaults_from = plan.capture_edge + 4.0 * clk_period;
+    settings_check_values = 1'b1;
+
+    $display("%s: from the fall of rst_ring_n at %0.3f ns, rst_n low %0.2f to %0.2f, clk_ring edge %0.2f, rst_ring_n up %0.2f, defaults edge %0.2f, capture edge %0.2f, clear edge %0.2f ns",
+             name, plan.ring_fall, plan.compute_fall - plan.ring_fall,
+             plan.compute_rise - plan.ring_fall, plan.ring_edge - plan.ring_fall,
+             plan.ring_rise - plan.ring_fall, plan.defaults_edge - plan.ring_fall,
+             plan.capture_edge - plan.ring_fall, plan.clear_edge - plan.ring_fall);
+
+    // Resets, inbound beats and ring read. Beats are offered from the
+    // seventh clk edge after rst_n rises, when the ports open, and the ring
+    // is captured at the third clk_ring edge after rst_ring_n rises, the
+    // first that acts.
+    fork
+      begin
+        wait_until(plan.compute_fall);
+        rst_n = 1'b0;
+      end
+      begin
+        wait_until(plan.ring_fall);
+        if (ring_out !== old_settings[0])
+          fail($sformatf("%s: ring_out %b before the ring reset, bit 0 of the shift register is %b",
+                         name, ring_out, old_settings[0]));
+        rst_ring_n = 1'b0;
+        u_ring.note_reset();
+        ring_known = 1'b0;
+        #(0.001);
+        if (ring_out !== 1'b0)
+          fail($sformatf("%s: ring_out %b right after rst_ring_n fell at %0.3f ns", name, ring_out,
+                         plan.ring_fall));
+        @(posedge clk_ring);
+        measured_ring_edge = $realtime;
+      end
+      begin
+        wait_until(plan.ring_rise);
+        rst_ring_n = 1'b1;
+        ring_settings = RING_DEFAULTS;
+        ring_known = 1'b1;
+        u_ring.idle(1);
+        if (!same_time(u_ring.last_edge, plan.clear_edge))
+          fail($sformatf("%s: first clk_ring edge after the rise at %0.3f ns, planned %0.3f ns",
+                         name, u_ring.last_edge, plan.clear_edge));
+        read_ring(name, 3'b000, 1'b1);
+      end
+      begin
+        wait_until(plan.compute_rise);
+        rst_n = 1'b1;
+        repeat (3) @(posedge clk);
+        measured_capture = $realtime;
+        wait_until(plan.capture_edge + 4.0 * clk_period + 0.1 * clk_period);
+        u_source.start(SETTLE_BEATS + 64, quiet_traffic());
+        clk_cycles(SETTLE_BEATS + 48);
+        taken = u_source.next_index;
+        if (taken != SETTLE_BEATS || sin_ready !== 1'b0)
+          fail($sformatf("%s: %0d inbound beats taken and sin_ready %b, expected %0d and 0 with the default threshold",
+                         name, taken, sin_ready, SETTLE_BEATS));
+        u_source.stop();
+      end
+    join
+    if (!same_time(measured_ring_edge, plan.ring_edge) || !same_time(measured_capture, plan.capture_edge))
+      fail($sformatf("%s: first clk_ring edge at %0.3f ns and capture edge at %0.3f ns, planned %0.3f and %0.3f ns",
+                     name, measured_ring_edge, measured_capture, plan.ring_edge, plan.capture_edge));
+
+    settings_check_values = 1'b0;
+    settle_cases++;
+  endtask
+
+  task automatic test_ring_settle();
+    for (int i = 0; i < SETTLE_BEATS + 64; i++) u_source.set_word(i, 32'h5e00_0000 + i);
+    for (int timing = SETTLE_BEFORE_CLEAR; timing <= SETTLE_COMPUTE_AFTER; timing++)
+      for (int parity = 0; parity < 2; parity++) settle_case(timing, parity);
+    $display("ring_settle: %0d cases checked, %0d reset timings with the toggle at 0 and 1, %0d errors",
+             settle_cases, SETTLE_COMPUTE_AFTER + 1, all_errors());
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2427,7 +2659,10 @@
       "ring":     test_ring();
       "testmode": test_testmode();
       "spad_reset": test_spad_reset();
-      "ring_capture": test_ring_capture();
+      "ring_capture": begin
+        test_ring_capture();
+        test_ring_settle();
+      end
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/alc_tb_settings_checker.sv
+++ b/tb/alc_tb_settings_checker.sv
@@ -55,8 +55,9 @@
 
   task automatic close_cycle(realtime clk_edge);
     // Cycles that end in a reload are left out. A reload loads the defaults
-    // after a ring reset, or the ring's register after a compute reset, and
-    // an update that collides with it is covered by the other checks.
+    // after a ring reset, and after a compute reset the ring's register, or
+    // the defaults while the compute side sees the ring in reset. An update
+    // that collides with it is covered by the other checks.
     if (judging(cycle_start) && !cycle_test && capture_high && !reload_high) begin
       foreach (change_time[i])
         if (change_time[i] > cycle_start && change_time[i] < clk_edge)
