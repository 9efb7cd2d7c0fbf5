--- a/tb/alc_cluster_tb.sv
+++ b/tb/alc_cluster_tb.sv
@@ -133,10 +133,14 @@
   endfunction
 
   function automatic int all_errors();
-    return errors + u_seq.errors + u_sink.errors + sram_pin_errors;
+    return errors + u_seq.errors + u_sink.errors + sram_pin_errors + sram_enable_errors
+           + settings_errors;
   endfunction
 
   task automatic finish_run();
+    $display("sram enable: %0d macro edges judged on %0d macros, %0d of them with test_mode 1, %0d errors",
+             sram_enable_edges + sram_enable_test_edges, sram_checkers, sram_enable_test_edges,
+             sram_enable_errors);
     if (all_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -190,7 +194,12 @@
                      test_name, closed_edges, $realtime, vliw_stall, sin_ready));
   endfunction
 
-  always @(test_mode) sram_check_test = test_mode;
+  always @(test_mode) begin
+    sram_check_test     = test_mode;
+    settings_check_test = test_mode;
+  end
+
+  always @(rst_n) sram_reset_n = rst_n;
 
   bit ring_reset_acted = 1'b0;
 
@@ -2207,6 +2216,168 @@
              spad_checked, spad_open, spad_renewed);
   endtask
 
+  // --------------------------------------------------------------------------
+  // ring_capture
+  // --------------------------------------------------------------------------
+
+  // Every field differs between the two and from the defaults. Frames are
+  // longer than both thresholds, so only the threshold passes an inbound bank.
+  // Bit 0 of the new settings is 1, so ring_out shows the fall of rst_ring_n.
+  localparam int CAPTURE_OLD_WORDS = 3;
+  localparam int CAPTURE_NEW_WORDS = 5;
+  localparam logic [2:0] CAPTURE_FLAGS = 3'b111;
+
+  function automatic logic [86:0] capture_old_settings();
+    logic [86:0] value;
+    value = with_frames(with_thresholds(RING_DEFAULTS, CAPTURE_OLD_WORDS, 7), 1000, 500);
+    value[SP0_LOWER_LSB +: 9] = 9'd2;
+    value[SP0_UPPER_LSB +: 9] = 9'd100;
+    value[SP1_LOWER_LSB +: 9] = 9'd4;
+    value[SP1_UPPER_LSB +: 9] = 9'd200;
+    return value;
+  endfunction
+
+  function automatic logic [86:0] capture_new_settings();
+    logic [86:0] value;
+    value = with_frames(with_thresholds(RING_DEFAULTS, CAPTURE_NEW_WORDS, 9), 2000, 700);
+    value[SP0_LOWER_LSB +: 9] = 9'd5;
+    value[SP0_UPPER_LSB +: 9] = 9'd300;
+    value[SP1_LOWER_LSB +: 9] = 9'd6;
+    value[SP1_UPPER_LSB +: 9] = 9'd400;
+    value[FLAGS_LSB +: 3] = CAPTURE_FLAGS;
+    return value;
+  endfunction
+
+  int capture_resets = 0;
+  int capture_took_new = 0;
+
+  // The update at clk_ring edge U is captured at clk edge C, the third after
+  // U. The compute side sees the ring reset from the second clk edge after
+  // the fall, so the new settings must be in use when C is at or before that
+  // edge and must never be when C is later.
+  task automatic ring_reset_at_capture(real offset, int parity);
+    logic [86:0] old_settings;
+    logic [86:0] new_settings;
+    logic [2:0]  expected_flags;
+    realtime     update_edge;
+    realtime     capture_edge;
+    realtime     measured_capture;
+    realtime     fall;
+    realtime     seen_edge;
+    bit          expect_new;
+    bit          took_new;
+    int          taken;
+    string       name;
+
+    name = $sformatf("ring_capture: reset %0.1f periods from the capture edge, parity %0d",
+                     offset, parity);
+    old_settings = capture_old_settings();
+    new_settings = capture_new_settings();
+
+    // Old settings in use, every flag set
+    assert_compute_reset();
+    clk_cycles(3);
+    set_ring_parity(old_settings, parity);
+    release_compute_reset();
+    clk_cycles(12);
+    set_flags(CAPTURE_FLAGS);
+
+    settings_old = old_settings[83:0];
+    settings_new = new_settings[83:0];
+    settings_defaults_from = 1.0e15;
+    settings_check_values = 1'b1;
+
+    // Update and ring reset around its capture edge
+    u_ring.preload(new_settings);
+    update_edge = u_ring.last_edge + RING_PERIOD;
+    capture_edge = next_clk_edge(update_edge) + 2.0 * clk_period;
+    fall = capture_edge + offset * clk_period;
+    seen_edge = next_clk_edge(fall) + clk_period;
+    expect_new = capture_edge < seen_edge + 0.01;
+
+    fork
+      u_ring.controls(1'b0, 1'b0, 1'b1);
+      begin
+        wait_until(update_edge);
+        repeat (3) @(posedge clk);
+        measured_capture = $realtime;
+      end
+      begin
+        wait_until(fall);
+        if (ring_out !== new_settings[0])
+          fail($sformatf("%s: ring_out %b before the reset, the shift register holds bit 0 = %b",
+                         name, ring_out, new_settings[0]));
+        rst_ring_n = 1'b0;
+        ring_known = 1'b0;
+        #(0.001);
+        if (ring_out !== 1'b0)
+          fail($sformatf("%s: ring_out %b right after rst_ring_n fell at %0.3f ns", name,
+                         ring_out, fall));
+      end
+    join
+    if (!same_time(u_ring.last_update, update_edge) || !same_time(measured_capture, capture_edge))
+      fail($sformatf("%s: update at %0.3f ns and capture edge at %0.3f ns, planned %0.3f and %0.3f ns",
+                     name, u_ring.last_update, measured_capture, update_edge, capture_edge));
+
+    // Threshold in use and ring inputs to be ignored. The shift and update
+    // come at the second or a later clk_ring edge after the fall.
+    clk_cycles(2);
+    u_source.start(64, quiet_traffic());
+    fork
+      begin
+        clk_cycles(24);
+        taken = u_source.next_index;
+      end
+      begin
+        u_ring.load_upstream('1);
+        u_ring.controls(1'b1, 1'b0, 1'b1);
+      end
+    join
+
+    if (ring_out !== 1'b0)
+      fail($sformatf("%s: ring_out %b before the release", name, ring_out));
+    release_ring_reset();
+    settings_defaults_from = next_clk_edge($realtime) + 2.0 * clk_period;
+    ring_settings = RING_DEFAULTS;
+    ring_known = 1'b1;
+    u_ring.note_reset();
+
+    // Two inbound banks of the threshold in use are taken while nothing is popped
+    took_new = (taken == 2 * CAPTURE_NEW_WORDS);
+    if (taken != 2 * CAPTURE_OLD_WORDS && !took_new)
+      fail($sformatf("%s: %0d inbound words taken, %0d with the old and %0d with the new settings",
+                     name, taken, 2 * CAPTURE_OLD_WORDS, 2 * CAPTURE_NEW_WORDS));
+    else if (took_new != expect_new)
+      fail($sformatf("%s: %s settings in use in the reset, expected %s with the capture edge at %0.3f ns and the reset seen at %0.3f ns",
+                     name, took_new ? "new" : "old", expect_new ? "new" : "old", capture_edge,
+                     seen_edge));
+
+    // Defaults read back, flags cleared only with the new settings
+    expected_flags = took_new ? CAPTURE_FLAGS & ~new_settings[FLAGS_LSB +: 3] : CAPTURE_FLAGS;
+    u_ring.idle(4);
+    read_ring(name, expected_flags, 1'b1);
+
+    settings_check_values = 1'b0;
+    u_source.stop();
+    capture_resets++;
+    if (took_new) capture_took_new++;
+  endtask
+
+  task automatic test_ring_capture();
+    real offset;
+    int  offsets;
+    for (int i = 0; i < 64; i++) u_source.set_word(i, 32'h7c00_0000 + i);
+    offsets = 0;
+    for (int step = 0; step < 25; step++) begin
+      offset = -2.9 + 0.2 * step;
+      ring_reset_at_capture(offset, 0);
+      ring_reset_at_capture(offset, 1);
+      offsets++;
+    end
+    $display("ring_capture: %0d ring resets at %0d offsets from -2.9 to 1.9 clk periods around the capture edge, %0d took the new settings",
+             capture_resets, offsets, capture_took_new);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2239,6 +2410,7 @@
     release_ring_reset();
     u_ring.idle(3);
     release_compute_reset();
+    settings_check_from = $realtime;
     clk_cycles(10);
     sram_check_from = $realtime;
 
@@ -2255,6 +2427,7 @@
       "ring":     test_ring();
       "testmode": test_testmode();
       "spad_reset": test_spad_reset();
+      "ring_capture": test_ring_capture();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/alc_tb_pkg.sv
+++ b/tb/alc_tb_pkg.sv
@@ -27,6 +27,35 @@
   bit      sram_check_test  = 1'b0;
   int      sram_pin_errors = 0;
 
+  // The enable check judges every compute reset from power-up on, in both
+  // modes. The testbench top copies rst_n to sram_reset_n, and test_mode to
+  // sram_check_test.
+  localparam int MAX_ENABLE_REPORTS = 20;
+
+  logic    sram_reset_n           = 1'b1;
+  int      sram_checkers          = 0;
+  int      sram_enable_errors     = 0;
+  int      sram_enable_edges      = 0;
+  int      sram_enable_test_edges = 0;
+
+  // ==========================================================================
+  // Settings in use checks
+  // ==========================================================================
+
+  // The checker bound into alc_settings counts here and judges like the SRAM
+  // checkers. It compares settings_q only while settings_check_values is
+  // set, with old or new before settings_defaults_from and the defaults
+  // from that edge on.
+  localparam int MAX_SETTINGS_REPORTS = 20;
+
+  realtime     settings_check_from    = 1.0e15;
+  bit          settings_check_test    = 1'b0;
+  int          settings_errors        = 0;
+  bit          settings_check_values  = 1'b0;
+  logic [83:0] settings_old           = '0;
+  logic [83:0] settings_new           = '0;
+  realtime     settings_defaults_from = 1.0e15;
+
   // ==========================================================================
   // Traffic profile
   // ==========================================================================
--- /dev/null
+++ b/tb/alc_tb_settings_checker.sv
@@ -0,0 +1,163 @@
+// ----------------------------------------------------------------------------
+// alc_tb_settings_checker.sv  Settings load timing and value check
+// ----------------------------------------------------------------------------
+
+module alc_tb_settings_checker
+  import alc_tb_pkg::*;
+(
+  input logic        clk,
+  input logic        capture,
+  input logic        reload,
+  input logic [86:0] ring_settings,
+  input logic [2:0]  flag_clear,
+  input logic [83:0] settings_q
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  realtime last_rise = -1.0;
+  string   instance_name;
+
+  initial instance_name = $sformatf("%m");
+
+  function automatic bit judging(realtime when);
+    return when >= settings_check_from && !settings_check_test;
+  endfunction
+
+  function automatic void report(string text);
+    settings_errors++;
+    if (settings_errors <= MAX_SETTINGS_REPORTS)
+      $display("ERROR settings: %s", text);
+    else if (settings_errors == MAX_SETTINGS_REPORTS + 1)
+      $display("ERROR settings: further errors are counted, not shown");
+  endfunction
+
+  // ==========================================================================
+  // Open clk cycle
+  // ==========================================================================
+
+  realtime cycle_start = -1.0;
+  bit      cycle_test = 1'b1;
+  bit      capture_high = 1'b0;
+  bit      reload_high = 1'b0;
+  realtime change_time [$];
+  string   change_text [$];
+
+  // The cycle that a clk edge ends is closed 2 ps after the edge. Capture and
+  // reload are noted 1 ps after a change, by when a change at the edge itself
+  // is known to belong to the next cycle.
+  always @(posedge clk) begin
+    last_rise = $realtime;
+    #(0.002);
+    close_cycle(last_rise);
+  end
+
+  task automatic close_cycle(realtime clk_edge);
+    // Cycles that end in a reload are left out. A reload loads the defaults
+    // after a ring reset, or the ring's register after a compute reset, and
+    // an update that collides with it is covered by the other checks.
+    if (judging(cycle_start) && !cycle_test && capture_high && !reload_high) begin
+      foreach (change_time[i])
+        if (change_time[i] > cycle_start && change_time[i] < clk_edge)
+          report($sformatf("%s at %0.3f ns, inside the clk cycle from %0.3f to %0.3f ns with capture 1",
+                           change_text[i], change_time[i], cycle_start, clk_edge));
+    end
+    change_time.delete();
+    change_text.delete();
+
+    cycle_start  = clk_edge;
+    cycle_test   = settings_check_test;
+    capture_high = (capture === 1'b1);
+    reload_high  = (reload === 1'b1);
+    check_value(clk_edge);
+  endtask
+
+  // ==========================================================================
+  // Load enable
+  // ==========================================================================
+
+  logic capture_seen;
+
+  task automatic judge_capture(logic previous, logic value);
+    realtime when;
+    when = $realtime;
+    #(0.001);
+    if (when == last_rise) return;
+    if (value === 1'b1) capture_high = 1'b1;
+    if (!judging(when)) return;
+    report($sformatf("capture of %s changed %b -> %b at %0.3f ns, last clk rise at %0.3f ns",
+                     instance_name, previous, value, when, last_rise));
+  endtask
+
+  always @(capture) begin
+    judge_capture(capture_seen, capture);
+    capture_seen = capture;
+  end
+
+  always @(reload) begin
+    realtime when;
+    when = $realtime;
+    #(0.001);
+    if (when != last_rise) reload_high = (reload === 1'b1);
+  end
+
+  // ==========================================================================
+  // Load data and flag clears
+  // ==========================================================================
+
+  logic [86:0] ring_settings_seen;
+  logic [2:0]  flag_clear_seen;
+
+  function automatic void note_change(string text);
+    change_time.push_back($realtime);
+    change_text.push_back(text);
+  endfunction
+
+  always @(ring_settings) begin
+    note_change($sformatf("ring_settings of %s changed %022h -> %022h", instance_name,
+                          ring_settings_seen, ring_settings));
+    ring_settings_seen = ring_settings;
+  end
+
+  always @(flag_clear) begin
+    note_change($sformatf("flag_clear of %s changed %b -> %b", instance_name, flag_clear_seen,
+                          flag_clear));
+    flag_clear_seen = flag_clear;
+  end
+
+  // ==========================================================================
+  // Settings in use
+  // ==========================================================================
+
+  function automatic void check_value(realtime clk_edge);
+    logic [83:0] defaults;
+    defaults = RING_DEFAULTS[83:0];
+    if (!settings_check_values || !judging(clk_edge)) return;
+
+    if (clk_edge > settings_defaults_from - 0.001) begin
+      if (settings_q !== defaults)
+        report($sformatf("settings_q of %s is %021h at the clk edge at %0.3f ns, the defaults are due from %0.3f ns",
+                         instance_name, settings_q, clk_edge, settings_defaults_from));
+    end else if (settings_q !== settings_old && settings_q !== settings_new) begin
+      if (settings_q === defaults)
+        report($sformatf("settings_q of %s took the defaults at the clk edge at %0.3f ns, before they are due",
+                         instance_name, clk_edge));
+      else
+        report($sformatf("settings_q of %s is %021h at the clk edge at %0.3f ns, neither old %021h nor new %021h",
+                         instance_name, settings_q, clk_edge, settings_old, settings_new));
+    end
+  endfunction
+
+endmodule
+
+// Bound by module name, so every cluster in a bench is checked. Like the SRAM
+// checker, the file is left out of the sign-off bench.
+bind alc_settings alc_tb_settings_checker u_settings_check (
+  .clk           (clk),
+  .capture       (capture),
+  .reload        (reload),
+  .ring_settings (ring_settings),
+  .flag_clear    (flag_clear),
+  .settings_q    (settings_q)
+);
--- a/tb/alc_tb_sram_checker.sv
+++ b/tb/alc_tb_sram_checker.sv
@@ -77,6 +77,81 @@
   always @(A_BIST_DIN)  begin judge("A_BIST_DIN",  tied_seen[7], A_BIST_DIN);       tied_seen[7] = A_BIST_DIN;       end
   always @(A_BIST_BM)   begin judge("A_BIST_BM",   tied_seen[8], A_BIST_BM);        tied_seen[8] = A_BIST_BM;        end
 
+  // ==========================================================================
+  // Enable during a compute reset
+  // ==========================================================================
+
+  // A_MEN, rst_n and test_mode are copied 1 ps after they change, so an A_CLK
+  // edge reads them as they stood before its time step. An edge in the same
+  // step as a change of rst_n then counts as before that change.
+  logic men_before;
+  logic reset_n_before = 1'b1;
+  bit   test_before    = 1'b0;
+
+  initial begin
+    sram_checkers++;
+    #(0.001);
+    men_before = A_MEN;
+  end
+
+  always @(A_MEN) begin
+    #(0.001);
+    men_before = A_MEN;
+  end
+
+  always @(sram_reset_n) begin
+    #(0.001);
+    reset_n_before = sram_reset_n;
+  end
+
+  always @(sram_check_test) begin
+    #(0.001);
+    test_before = sram_check_test;
+  end
+
+  // Edges since the last fall and rise of rst_n, past the window at start
+  bit in_reset         = 1'b0;
+  int edges_after_fall = 0;
+  int edges_after_rise = 8;
+
+  always @(posedge A_CLK) begin
+    bit    enable_off;
+    string position;
+
+    if (!reset_n_before && !in_reset) begin
+      in_reset = 1'b1;
+      edges_after_fall = 0;
+    end else if (reset_n_before && in_reset) begin
+      in_reset = 1'b0;
+      edges_after_rise = 0;
+    end
+    edges_after_fall++;
+    if (!in_reset) edges_after_rise++;
+
+    // The func mode window ends at the seventh edge after the rise, five
+    // edges after the clocked form is released.
+    if (test_before)
+      enable_off = in_reset;
+    else
+      enable_off = edges_after_fall >= 3 && (in_reset || edges_after_rise <= 7);
+
+    if (enable_off) begin
+      if (test_before) sram_enable_test_edges++;
+      else sram_enable_edges++;
+
+      if (men_before !== 1'b0) begin
+        position = in_reset ? $sformatf("edge %0d after rst_n fell", edges_after_fall)
+                            : $sformatf("edge %0d after rst_n rose", edges_after_rise);
+        sram_enable_errors++;
+        if (sram_enable_errors <= MAX_ENABLE_REPORTS)
+          $display("ERROR sram enable: A_MEN of %s is %b at the A_CLK rise at %0.3f ns, %s, test_mode %b",
+                   macro_name, men_before, $realtime, position, test_before);
+        else if (sram_enable_errors == MAX_ENABLE_REPORTS + 1)
+          $display("ERROR sram enable: further errors are counted, not shown");
+      end
+    end
+  end
+
 endmodule
 
 // Bound by module name, because a netlist keeps the macros but not the
