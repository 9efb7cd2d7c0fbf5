diff --git a/tb/alc_cluster_tb.sv b/tb/alc_cluster_tb.sv
index 05afb1e..94ad349 100644
--- a/tb/alc_cluster_tb.sv
+++ b/tb/alc_cluster_tb.sv
@@ -151,8 +151,10 @@ module alc_cluster_tb;
   // ==========================================================================
 
   // Values are read at the edge, before the design updates, so each check
-  // sees what the cluster presented in the cycle that the edge ends.
+  // sees what the cluster presented in the cycle that the edge ends. With
+  // test_mode = 1 the ports open two edges earlier.
   int  edges_after_release = 8;
+  int  closed_edges = 7;
 
   // Flops start random and the first reset edge may find the synchronizer
   // output already low, so outputs are judged from the second edge in reset.
@@ -162,11 +164,12 @@ module alc_cluster_tb;
   always @(posedge clk) begin
     if (!rst_n) begin
       edges_after_release <= 0;
+      closed_edges <= test_mode ? 5 : 7;
       if (reset_acted) check_closed("in reset");
       reset_acted <= 1'b1;
-    end else if (edges_after_release < 8) begin
+    end else if (edges_after_release <= closed_edges) begin
       edges_after_release <= edges_after_release + 1;
-      if (edges_after_release < 7) begin
+      if (edges_after_release < closed_edges) begin
         check_closed($sformatf("at edge %0d after reset", edges_after_release + 1));
       end else begin
         open_edge <= $realtime;
@@ -183,8 +186,8 @@ module alc_cluster_tb;
 
   function automatic void check_open();
     if (vliw_stall !== 1'b0 || sin_ready !== 1'b1)
-      fail($sformatf("%s: ports not open at the 7th edge after reset at %0.2f ns (vliw_stall %b sin_ready %b)",
-                     test_name, $realtime, vliw_stall, sin_ready));
+      fail($sformatf("%s: ports not open at the %0dth edge after reset at %0.2f ns (vliw_stall %b sin_ready %b)",
+                     test_name, closed_edges, $realtime, vliw_stall, sin_ready));
   endfunction
 
   bit ring_reset_acted = 1'b0;
@@ -269,15 +272,19 @@ module alc_cluster_tb;
     #(drive_delay);
   endtask
 
-  // Returns the next time at least 1 ns away from every clk and clk_ring edge.
+  // Returns the next time at least 1 ns away from every rising clk and
+  // clk_ring edge. The first rising clk_ring edge comes half a ring period
+  // after RING_START.
   function automatic realtime clear_of_edges(realtime start);
     realtime when;
+    realtime ring_rise;
     real     clk_phase;
     real     ring_phase;
     when = start;
+    ring_rise = RING_START + RING_PERIOD / 2.0;
     for (int i = 0; i < 400; i++) begin
       clk_phase  = (when - last_clk_edge) - clk_period * $floor((when - last_clk_edge) / clk_period);
-      ring_phase = (when - RING_START) - RING_PERIOD * $floor((when - RING_START) / RING_PERIOD);
+      ring_phase = (when - ring_rise) - RING_PERIOD * $floor((when - ring_rise) / RING_PERIOD);
       if (clk_phase > 1.0 && clk_phase < clk_period - 1.0 && ring_phase > 1.0
           && ring_phase < RING_PERIOD - 1.0)
         return when;
@@ -1276,6 +1283,555 @@ module alc_cluster_tb;
     check_test_mode_reset();
   endtask
 
+  // --------------------------------------------------------------------------
+  // testmode
+  // --------------------------------------------------------------------------
+
+  // Edge observers
+  bit      watch_stall = 1'b0;
+  realtime stall_low_edge = 0;
+  int      stall_low_words = 0;
+  bit      watch_beats = 1'b0;
+  realtime beat_edges [$];
+
+  always @(posedge clk) begin
+    if (watch_stall && vliw_stall === 1'b0) begin
+      watch_stall <= 1'b0;
+      stall_low_edge <= $realtime;
+      stall_low_words <= u_seq.next_index;
+    end
+    if (watch_beats && sin_valid === 1'b1 && sin_ready === 1'b1) beat_edges.push_back($realtime);
+  end
+
+  function automatic realtime next_clk_edge(realtime when);
+    return last_clk_edge + clk_period * $ceil((when - last_clk_edge) / clk_period);
+  endfunction
+
+  // A clk edge with no rising clk_ring edge within a cycle and 1 ns of it
+  function automatic realtime quiet_clk_edge(realtime when);
+    realtime candidate;
+    realtime ring_rise;
+    real     ring_phase;
+    candidate = next_clk_edge(when);
+    ring_rise = RING_START + RING_PERIOD / 2.0;
+    for (int i = 0; i < 64; i++) begin
+      ring_phase = (candidate - ring_rise) - RING_PERIOD * $floor((candidate - ring_rise) / RING_PERIOD);
+      if (ring_phase > clk_period + 1.0 && ring_phase < RING_PERIOD - clk_period - 1.0) return candidate;
+      candidate += clk_period;
+    end
+    return candidate;
+  endfunction
+
+  // Releases rst_ring_n in the clk cycle that ends at capture_edge
+  task automatic release_ring_reset_before(realtime capture_edge);
+    realtime when;
+    when = clear_of_edges(capture_edge - clk_period + 1.25);
+    if (when < $realtime || when > capture_edge - 1.0)
+      fail($sformatf("testmode: no release time clear of the edges before the clk edge at %0.2f ns",
+                     capture_edge));
+    wait_until(when);
+    rst_ring_n = 1'b1;
+    ring_settings = RING_DEFAULTS;
+    ring_known = 1'b1;
+  endtask
+
+  function automatic bit same_time(realtime first, realtime second);
+    return first - second < 0.01 && second - first < 0.01;
+  endfunction
+
+  function automatic string cycle_relation(realtime start, realtime capture_edge);
+    if (same_time(start + clk_period, capture_edge)) return "ends at";
+    if (start + clk_period < capture_edge) return "ends before";
+    if (same_time(start, capture_edge)) return "starts at";
+    return "starts after";
+  endfunction
+
+  // Ring reset with test_mode = 1 in a model case. The shift at the first
+  // clk_ring edge after the release must act, the case must still match the
+  // model, and the defaults must be in use afterwards.
+  task automatic test_mode_ring_reset_in_traffic(string name, int parity);
+    case_t       info;
+    logic [86:0] shifted;
+    logic [86:0] expected;
+    if (!load_case(name, info)) return;
+    if (info.settings[OUT_THRESHOLD_LSB +: 8] == 8'hff)
+      fail($sformatf("%s: outbound threshold equals the default, use of the defaults is not visible",
+                     name));
+
+    assert_compute_reset();
+    set_ring_parity(info.settings, parity);
+    release_compute_reset();
+    start_components(info, random_traffic(10));
+    wait_for_word(info.words / 3);
+    $display("%s: test-mode ring reset at word %0d after %0d updates", name, u_seq.next_index,
+             u_ring.update_count);
+
+    // Shifts at a ring edge in reset and at the first edge after it
+    assert_ring_reset();
+    u_ring.load_upstream('1);
+    u_ring.controls(1'b1, 1'b0, 1'b0);
+    wait_until(clear_of_edges($realtime + 2.0));
+    rst_ring_n = 1'b1;
+    ring_settings = RING_DEFAULTS;
+    ring_known = 1'b1;
+    u_ring.controls(1'b1, 1'b0, 1'b0);
+    u_ring.shift_out(RING_LENGTH, shifted);
+    expected = {1'b1, RING_DEFAULTS[86:1]};
+    if (shifted !== expected)
+      fail($sformatf("%s: shift register %022h after a shift at the 1st ring edge after a test-mode ring reset, expected %022h",
+                     name, shifted, expected));
+
+    await_case(info, 8);
+    read_ring({name, " after test-mode ring reset"}, info.flags, 1'b1);
+    stop_components();
+    check_defaults_in_use({name, " test mode"});
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Scratchpad and inbound use at the capture edge
+  // --------------------------------------------------------------------------
+
+  localparam logic [15:0] SCRATCH_BASE  = 16'h5a00;
+  localparam int          SWEEP_LOOPS   = 6;
+  localparam int          SWEEP_INPUTS  = 2 * SWEEP_LOOPS;
+  localparam int          SWEEP_OUTPUTS = SWEEP_INPUTS + 256;
+  localparam int          SWEEP_EXTRA   = 600;
+
+  // Bank 0 has lower = upper = 3, so an access with these bounds leaves the
+  // pointer at 3 and one with the defaults moves it on. One-word banks and
+  // frames pass at once, the defaults hold a bank for 256 words.
+  function automatic logic [86:0] sweep_settings();
+    logic [86:0] value;
+    value = with_frames(with_thresholds(RING_DEFAULTS, 1, 1), 1, 6);
+    value[SP0_LOWER_LSB +: 9] = 9'd3;
+    value[SP0_UPPER_LSB +: 9] = 9'd3;
+    value[SP1_LOWER_LSB +: 9] = 9'd0;
+    value[SP1_UPPER_LSB +: 9] = 9'd3;
+    return value;
+  endfunction
+
+  function automatic string bounds_name(bit defaults);
+    string name;
+    name = defaults ? "default" : "old";
+    return name;
+  endfunction
+
+  function automatic int next_pointer(int pointer, int lower, int upper);
+    return pointer == upper ? lower : (pointer + 1) % 512;
+  endfunction
+
+  // Halfwords 0 to 7 of bank 0 hold SCRATCH_BASE plus their address. SRAMs
+  // are not reset, so the compute resets of the sweep keep them.
+  task automatic fill_scratchpad();
+    case_t info;
+    int    index;
+    for (int i = 0; i < 4; i++)
+      u_source.set_word(i, {SCRATCH_BASE + 16'(2 * i + 1), SCRATCH_BASE + 16'(2 * i)});
+    index = 0;
+    u_seq.set_word(index++, memory_word(MEMORY_POP, MOVE_LOW, DEST_NONE, 5'd0));
+    u_seq.set_word(index++, '0);
+    for (int i = 0; i < 4; i++) begin
+      u_seq.set_word(index++, memory_word(i < 3 ? MEMORY_POP : MEMORY_NONE, MOVE_LOW, DEST_SP0,
+                                          5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_HIGH, DEST_SP0, 5'd0));
+    end
+    for (int i = 0; i < 8; i++) u_seq.set_word(index++, '0);
+    info.name = "testmode scratchpad fill";
+    info.words = index;
+    info.inputs = 4;
+    info.outputs = 0;
+    fresh_start(with_thresholds(RING_DEFAULTS, 1, 256));
+    start_components(info, quiet_traffic());
+    await_case(info, 4);
+    stop_components();
+  endtask
+
+  // Reads 0 to 3 of bank 0, inbound words through bank 1 to the outbound
+  // stream, a pop that waits for its beat, five reads of bank 0 behind it,
+  // then all nine reads and padding to one full default bank of 256 words
+  task automatic sweep_program(output int pop_index, output int words);
+    int index;
+    index = 0;
+    u_seq.set_word(index++, memory_word(MEMORY_SPRD0, MOVE_LOW, DEST_NONE, 5'd0));
+    u_seq.set_word(index++, memory_word(MEMORY_SPRD0, MOVE_LOW, DEST_NONE, 5'd0));
+    for (int i = 0; i < 2; i++)
+      u_seq.set_word(index++, memory_word(MEMORY_SPRD0, MOVE_SCRATCH, DEST_ALU0_A, 5'(i)));
+    for (int i = 2; i < 4; i++)
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_SCRATCH, DEST_ALU0_A, 5'(i)));
+
+    for (int loop = 0; loop < SWEEP_LOOPS; loop++) begin
+      u_seq.set_word(index++, memory_word(MEMORY_POP, MOVE_LOW, DEST_NONE, 5'd0));
+      u_seq.set_word(index++, '0);
+      u_seq.set_word(index++, memory_word(MEMORY_POP, MOVE_LOW, DEST_SP1, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_HIGH, DEST_SP1, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_LOW, DEST_SP1, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_HIGH, DEST_SP1, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_SPRD1, MOVE_LOW, DEST_NONE, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_SPRD1, MOVE_LOW, DEST_NONE, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_SPRD1, MOVE_SCRATCH, DEST_OUT, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_SPRD1, MOVE_SCRATCH, DEST_OUT, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT, 5'd0));
+    end
+
+    pop_index = index;
+    u_seq.set_word(index++, memory_word(MEMORY_POP, MOVE_LOW, DEST_NONE, 5'd0));
+    u_seq.set_word(index++, memory_word(MEMORY_SPRD0, MOVE_LOW, DEST_NONE, 5'd0));
+    u_seq.set_word(index++, memory_word(MEMORY_SPRD0, MOVE_LOW, DEST_NONE, 5'd0));
+    for (int i = 4; i < 7; i++)
+      u_seq.set_word(index++, memory_word(MEMORY_SPRD0, MOVE_SCRATCH, DEST_ALU0_A, 5'(i)));
+    for (int i = 7; i < 9; i++)
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_SCRATCH, DEST_ALU0_A, 5'(i)));
+
+    for (int i = 0; i < 9; i++)
+      u_seq.set_word(index++, vliw(alu_slot(4'd13, 5'(i), SPEC_ZERO, DEST_OUT, 5'd0), ALU_IDLE, '0));
+    for (int i = 0; i < 503; i++)
+      u_seq.set_word(index++, vliw(alu_slot(4'd11, SPEC_ZERO, SPEC_ZERO, DEST_OUT, 5'd0), ALU_IDLE,
+                                   '0));
+    for (int i = 0; i < 8; i++) u_seq.set_word(index++, '0);
+    words = index;
+  endtask
+
+  // While the pop waits, the pop and the four words behind it are taken and
+  // not loaded, so vliw_stall falls one cycle after the first read behind
+  // the pop runs. The four reads therefore run in the four cycles that start
+  // two cycles before the stall's first low cycle ends.
+  //
+  // capture_offset places the capture edge that many cycles after the start
+  // of the first of these reads, or nowhere when negative, which measures
+  // delay from the pop's beat to the stall's fall. The first beat of the next
+  // inbound bank is taken beat_offset edges after the capture edge.
+  task automatic sweep_trial(int capture_offset, int beat_offset, int parity,
+                             inout realtime delay, inout int straddled);
+    case_t   info;
+    string   label;
+    string   where;
+    int      pop_index;
+    int      waited;
+    realtime pop_beat;
+    realtime bank_beat;
+    realtime capture_edge;
+    realtime first_read;
+    realtime start;
+    bit      reset;
+    bit      use_defaults;
+    int      seen [5];
+    int      expected [5];
+    int      bank_first;
+    int      bank_words;
+    int      next_first;
+    int      next_words;
+    int      taken;
+
+    reset = capture_offset >= 0;
+    label = reset ? $sformatf("capture edge at read %0d", capture_offset) : "no ring reset";
+    info.name = {"testmode sweep, ", label};
+    sweep_program(pop_index, info.words);
+    info.inputs = SWEEP_INPUTS;
+    info.outputs = SWEEP_OUTPUTS;
+    for (int i = 0; i < SWEEP_INPUTS; i++) begin
+      u_source.set_word(i, {16'h6100 + 16'(i), 16'h6000 + 16'(i)});
+      u_sink.expect_word(i, {16'h6100 + 16'(i), 16'h6000 + 16'(i)});
+    end
+    for (int i = SWEEP_INPUTS; i <= SWEEP_INPUTS + SWEEP_EXTRA; i++)
+      u_source.set_word(i, 32'h7e00_0000 + i);
+    u_sink.expect_word(SWEEP_INPUTS, {SCRATCH_BASE + 16'd1, SCRATCH_BASE});
+    u_sink.expect_word(SWEEP_INPUTS + 1, {SCRATCH_BASE + 16'd3, SCRATCH_BASE + 16'd2});
+    for (int i = 2; i < 5; i++) u_sink.expect_decoded(SWEEP_INPUTS + i);
+    for (int i = 5; i < 256; i++) u_sink.expect_word(SWEEP_INPUTS + i, 32'h0001_0001);
+
+    assert_compute_reset();
+    set_ring_parity(sweep_settings(), parity);
+    release_compute_reset();
+    clk_cycles(12);
+    beat_edges.delete();
+    watch_beats = 1'b1;
+    start_components(info, quiet_traffic());
+
+    // Ring reset asserted in the loops
+    waited = 0;
+    while (reset && u_seq.next_index < pop_index / 2 && waited < 2000) begin
+      clk_cycles(1);
+      waited++;
+    end
+    if (reset) assert_ring_reset();
+
+    while (!(u_seq.next_index == pop_index + 5 && vliw_stall === 1'b1) && waited < 2000) begin
+      clk_cycles(1);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      fail($sformatf("%s: %0d words issued with vliw_stall %b, expected the pop at word %0d to hold %0d words and the stall",
+                     info.name, u_seq.next_index, vliw_stall, pop_index, pop_index + 5));
+      end_sweep_trial();
+      return;
+    end
+    clk_cycles(4);
+    watch_stall = 1'b1;
+
+    pop_beat = next_clk_edge($realtime + 3.0 * clk_period);
+    capture_edge = pop_beat + delay + (capture_offset - 2) * clk_period;
+    bank_beat = (reset ? capture_edge : pop_beat + 12.0 * clk_period) + beat_offset * clk_period;
+    fork
+      begin
+        wait_until(pop_beat - clk_period + drive_delay / 2.0);
+        u_source.extend(SWEEP_INPUTS + 1);
+      end
+      begin
+        wait_until(bank_beat - clk_period + drive_delay / 2.0);
+        u_source.extend(SWEEP_INPUTS + 1 + SWEEP_EXTRA);
+      end
+      begin
+        if (reset) release_ring_reset_before(capture_edge);
+      end
+    join
+
+    waited = 0;
+    while (!(u_seq.finished() && u_sink.finished()) && waited < 5000) begin
+      clk_cycles(1);
+      waited++;
+    end
+    clk_cycles(64);
+    watch_beats = 1'b0;
+    if (watch_stall || beat_edges.size() <= SWEEP_INPUTS) begin
+      fail($sformatf("%s: vliw_stall never fell after the pop's beat", info.name));
+      watch_stall = 1'b0;
+      end_sweep_trial();
+      return;
+    end
+    if (u_sink.received != SWEEP_OUTPUTS)
+      fail($sformatf("%s: %0d outbound words received, %0d expected", info.name, u_sink.received,
+                     SWEEP_OUTPUTS));
+    if (!reset) delay = stall_low_edge - beat_edges[SWEEP_INPUTS];
+
+    // Scratchpad pointers, read back through the outbound stream
+    if (stall_low_words != pop_index + 5) begin
+      fail($sformatf("%s: vliw_stall fell with %0d words taken, expected %0d (the pop and four words behind it)",
+                     info.name, stall_low_words, pop_index + 5));
+    end else if (u_sink.received == SWEEP_OUTPUTS) begin
+      for (int i = 0; i < 5; i++) begin
+        logic [31:0] word;
+        logic [15:0] half;
+        word = u_sink.received_words[SWEEP_INPUTS + 2 + i / 2];
+        half = i % 2 ? word[31:16] : word[15:0];
+        seen[i] = int'(half - SCRATCH_BASE);
+      end
+      if (u_sink.received_words[SWEEP_INPUTS + 4][31:16] !== 16'h0001)
+        fail($sformatf("%s: padding halfword %04h after the reads, expected 0001", info.name,
+                       u_sink.received_words[SWEEP_INPUTS + 4][31:16]));
+
+      first_read = stall_low_edge - 2.0 * clk_period;
+      expected[0] = 3;
+      for (int i = 0; i < 4; i++) begin
+        start = first_read + i * clk_period;
+        use_defaults = reset && start > capture_edge - 0.01;
+        expected[i + 1] = use_defaults ? next_pointer(expected[i], 0, 511)
+                                       : next_pointer(expected[i], 3, 3);
+      end
+      if (reset && capture_edge > first_read + 0.01 && capture_edge < first_read + 4.0 * clk_period - 0.01)
+        straddled++;
+
+      where = "";
+      if (reset)
+        where = $sformatf(" (%0.1f cycles after the first read starts)",
+                          (capture_edge - first_read) / clk_period);
+      $display("testmode: %s%s, pointers seen %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
+               label, where, seen[0], seen[1], seen[2], seen[3], seen[4], expected[0], expected[1],
+               expected[2], expected[3], expected[4]);
+      if (seen[0] != expected[0])
+        fail($sformatf("%s: first read behind the pop at pointer %0d, expected %0d", info.name,
+                       seen[0], expected[0]));
+      for (int i = 0; i < 4; i++) begin
+        start = first_read + i * clk_period;
+        use_defaults = reset && start > capture_edge - 0.01;
+        where = reset ? {"in the cycle that ", cycle_relation(start, capture_edge), " the capture edge"}
+                      : "with no ring reset";
+        if (seen[i + 1] != expected[i + 1])
+          fail($sformatf("%s: read %0d %s moved the pointer %0d -> %0d, expected %0d -> %0d with the %s bounds",
+                         info.name, i + 1, where, seen[i], seen[i + 1], expected[i], expected[i + 1],
+                         bounds_name(use_defaults)));
+      end
+    end
+
+    // Each bank latches the settings in use when its first beat is taken,
+    // and nothing is popped after the pop's word
+    bank_first = SWEEP_INPUTS + 1;
+    bank_words = 256;
+    if (bank_first < beat_edges.size())
+      if (!reset || beat_edges[bank_first] < capture_edge + 0.01) bank_words = 1;
+    next_first = bank_first + bank_words;
+    next_words = 256;
+    if (next_first < beat_edges.size())
+      if (!reset || beat_edges[next_first] < capture_edge + 0.01) next_words = 1;
+    taken = u_source.next_index;
+    where = "";
+    if (reset && bank_first < beat_edges.size())
+      where = $sformatf(", inbound bank opened %0.1f edges after it",
+                        (beat_edges[bank_first] - capture_edge) / clk_period);
+    $display("testmode: %s%s, %0d inbound words taken, expected %0d", label, where, taken,
+             next_first + next_words);
+    if (taken != next_first + next_words || sin_ready !== 1'b0)
+      fail($sformatf("%s: %0d inbound words taken with sin_ready %b, expected %0d and then 0 (a %0d-word bank from word %0d with the %s settings, then a %0d-word bank with the %s settings)",
+                     info.name, taken, sin_ready, next_first + next_words, bank_words, bank_first,
+                     bounds_name(bank_words != 1), next_words, bounds_name(next_words != 1)));
+    end_sweep_trial();
+  endtask
+
+  // A trial cut short may leave the ring in reset
+  task automatic end_sweep_trial();
+    watch_beats = 1'b0;
+    stop_components();
+    if (rst_ring_n === 1'b0) pulse_ring_reset();
+  endtask
+
+  task automatic check_scratchpad_sweep();
+    realtime delay;
+    int      straddled;
+    fill_scratchpad();
+    delay = 0;
+    straddled = 0;
+    sweep_trial(-1, 0, 0, delay, straddled);
+    if (delay <= 0) return;
+    $display("testmode: vliw_stall falls %0.1f cycles after the pop's beat", delay / clk_period);
+    for (int offset = 0; offset <= 4; offset++)
+      sweep_trial(offset, offset % 2, (offset + 1) % 2, delay, straddled);
+    if (straddled == 0)
+      fail("testmode: no trial placed the capture edge between two checked scratchpad reads");
+  endtask
+
+  // With test_mode = 1 the flag synchronizers restart at rst_ring_n, so a
+  // capture at the 1st or 2nd clk_ring edge after it rises reads no flag and
+  // one from the 3rd edge on reads the kept flags.
+  task automatic check_test_mode_flag_captures();
+    logic [86:0] captured;
+    logic [2:0]  expected;
+    set_flags(3'b111);
+    for (int capture_edge = 1; capture_edge <= 4; capture_edge++) begin
+      pulse_ring_reset();
+      u_ring.idle(capture_edge - 1);
+      u_ring.controls(1'b0, 1'b1, 1'b0);
+      u_ring.shift_out(RING_LENGTH, captured);
+      expected = capture_edge < 3 ? 3'b000 : 3'b111;
+      $display("testmode: capture at clk_ring edge %0d after a ring reset reads %s", capture_edge,
+               flag_text(captured[86:84]));
+      if (captured !== {expected, RING_DEFAULTS[83:0]})
+        fail($sformatf("testmode: capture at clk_ring edge %0d after a ring reset read %022h, expected %022h",
+                       capture_edge, captured, {expected, RING_DEFAULTS[83:0]}));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Compute reset with test_mode = 1
+  // --------------------------------------------------------------------------
+
+  // Restart of a model case in mid-traffic. Words presented while the ports
+  // are closed must be ignored, and the ring keeps its shift register and
+  // settings register.
+  task automatic test_mode_compute_reset_in_traffic(string name, int parity);
+    case_t       info;
+    logic [86:0] marker;
+    logic [86:0] shifted;
+    if (!load_case(name, info)) return;
+    marker = random_settings();
+    marker[86:84] = 3'b101;
+
+    assert_compute_reset();
+    set_ring_parity(info.settings, parity);
+    u_ring.preload(marker);
+    release_compute_reset();
+    start_components(info, random_traffic(10));
+    wait_for_word(info.words / 3);
+
+    assert_compute_reset();
+    u_seq.junk_words = 0;
+    u_seq.junk_in_reset = 1'b1;
+    #(1.0);
+    check_closed("1 ns after rst_n fell");
+    clk_cycles(5);
+    start_components(info, quiet_traffic());
+    release_compute_reset();
+    fork
+      await_case(info, 8);
+      begin
+        u_ring.shift_out(RING_LENGTH, shifted);
+        if (shifted !== marker)
+          fail($sformatf("%s: shift register %022h after a test-mode compute reset, before it %022h",
+                         name, shifted, marker));
+        read_ring({name, " after test-mode compute reset"}, 3'b000, 1'b0);
+      end
+    join
+
+    if (u_seq.junk_words == 0)
+      fail($sformatf("%s: no word was presented while the ports were closed", name));
+    if (u_seq.first_word_time < open_edge || u_seq.first_word_time > open_edge + clk_period)
+      fail($sformatf("%s: first word after the test-mode reset presented at %0.2f ns, ports opened at %0.2f ns",
+                     name, u_seq.first_word_time, open_edge));
+    finish_case(info);
+    $display("case %-16s done, test-mode compute reset, %0d words ignored while closed", name,
+             u_seq.junk_words);
+  endtask
+
+  // The settings in use are taken from the ring's settings register at the
+  // first clk edge after rst_n rises. A ring reset asserted 1.5 ns after that
+  // edge must leave the 5-word threshold in use, one asserted 1.5 ns before
+  // it the default. Nothing is popped, so two banks fill and sin_ready stays low.
+  task automatic check_compute_capture_edge();
+    logic [86:0] narrow;
+    realtime     capture_edge;
+    int          expected;
+    string       when;
+    narrow = with_thresholds(RING_DEFAULTS, 5, 256);
+    for (int i = 0; i < 600; i++) u_source.set_word(i, 32'h7c00_0000 + i);
+    for (int early = 0; early < 2; early++) begin
+      assert_compute_reset();
+      clk_cycles(3);
+      set_ring(narrow);
+      capture_edge = quiet_clk_edge($realtime + 2.0 * clk_period);
+      wait_until(capture_edge - clk_period + 1.25);
+      rst_n = 1'b1;
+      wait_until(early ? capture_edge - 1.5 : capture_edge + 1.5);
+      rst_ring_n = 1'b0;
+      u_ring.note_reset();
+      ring_known = 1'b0;
+
+      clk_cycles(12);
+      u_source.start(600, quiet_traffic());
+      clk_cycles(700);
+      expected = early ? 512 : 10;
+      when = early ? "before" : "after";
+      $display("testmode: ring reset 1.5 ns %s the first clk edge after rst_n rises, %0d inbound words taken, expected %0d",
+               when, u_source.next_index, expected);
+      if (u_source.next_index != expected || sin_ready !== 1'b0)
+        fail($sformatf("testmode: ring reset 1.5 ns %s the first clk edge after rst_n rises, %0d inbound words taken with sin_ready %b, expected %0d and then 0",
+                       when, u_source.next_index, sin_ready, expected));
+
+      // Held banks are not refilled when the defaults come back
+      release_ring_reset();
+      ring_settings = RING_DEFAULTS;
+      ring_known = 1'b1;
+      clk_cycles(40);
+      if (u_source.next_index != expected)
+        fail($sformatf("testmode: %0d inbound words taken after the ring reset ended, %0d before",
+                       u_source.next_index, expected));
+      u_source.stop();
+    end
+    fresh_start(RING_DEFAULTS);
+  endtask
+
+  task automatic test_testmode();
+    test_mode = 1'b1;
+    clk_cycles(4);
+    test_mode_ring_reset_in_traffic("fir_short", 1);
+    test_mode_ring_reset_in_traffic("fir", 0);
+    check_scratchpad_sweep();
+    check_test_mode_flag_captures();
+    test_mode_compute_reset_in_traffic("scratch", 1);
+    test_mode_compute_reset_in_traffic("frames_101", 0);
+    check_compute_capture_edge();
+    test_mode = 1'b0;
+    fresh_start(RING_DEFAULTS);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1321,6 +1877,7 @@ module alc_cluster_tb;
       "frames":   test_frames();
       "reset":    test_reset();
       "ring":     test_ring();
+      "testmode": test_testmode();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/alc_tb_pkg.sv b/tb/alc_tb_pkg.sv
index ab66914..9f9d02a 100644
--- a/tb/alc_tb_pkg.sv
+++ b/tb/alc_tb_pkg.sv
@@ -116,6 +116,33 @@ package alc_tb_pkg;
     return {spec_b, spec_a, 1'b1};
   endfunction
 
+  // Memory operation and move lane
+  localparam logic [1:0] MEMORY_NONE  = 2'd0;
+  localparam logic [1:0] MEMORY_POP   = 2'd1;
+  localparam logic [1:0] MEMORY_SPRD0 = 2'd2;
+  localparam logic [1:0] MEMORY_SPRD1 = 2'd3;
+
+  localparam logic [1:0] MOVE_LOW     = 2'd0;
+  localparam logic [1:0] MOVE_HIGH    = 2'd1;
+  localparam logic [1:0] MOVE_SCRATCH = 2'd2;
+
+  localparam logic [3:0] DEST_NONE   = 4'd0;
+  localparam logic [3:0] DEST_ALU0_A = 4'd1;
+  localparam logic [3:0] DEST_OUT    = 4'd11;
+  localparam logic [3:0] DEST_SP0    = 4'd12;
+  localparam logic [3:0] DEST_SP1    = 4'd13;
+
+  function automatic logic [111:0] memory_word(logic [1:0] memory, logic [1:0] source,
+                                               logic [3:0] dest, logic [4:0] waddr);
+    logic [111:0] word;
+    word          = '0;
+    word[100:99]  = memory;
+    word[102:101] = source;
+    word[106:103] = dest;
+    word[111:107] = waddr;
+    return word;
+  endfunction
+
   // OUT halfwords appended by the slots of one word
   function automatic int out_writes(logic [111:0] word);
     int count;
diff --git a/tb/alc_tb_sequencer.sv b/tb/alc_tb_sequencer.sv
index 4e728b9..2a1ab2a 100644
--- a/tb/alc_tb_sequencer.sv
+++ b/tb/alc_tb_sequencer.sv
@@ -38,6 +38,9 @@ module alc_tb_sequencer
   realtime  first_word_time = 0;
 
   bit       stall_sampled = 1'b1;
+  bit       junk_in_reset = 1'b0;
+  bit       presented_junk = 1'b0;
+  int       junk_words = 0;
   bit       in_episode = 1'b0;
   int       episode_words = 0;
   int       stall_episodes = 0;
@@ -120,7 +123,7 @@ module alc_tb_sequencer
         episode_words = 0;
         stall_episodes++;
       end
-      if (vliw_valid) episode_words++;
+      if (vliw_valid && !presented_junk) episode_words++;
       if (episode_words > most_episode_words) most_episode_words = episode_words;
       if (episode_words > 1) begin
         errors++;
@@ -131,8 +134,30 @@ module alc_tb_sequencer
     end
   endtask
 
+  // While a compute reset holds vliw_stall high, words that the cluster must
+  // ignore are presented. Each one appends a halfword and pops, so a word
+  // that is taken shows up in the outbound stream.
+  function automatic bit present_junk();
+    logic [111:0] word;
+    presented_junk = 1'b0;
+    if (!junk_in_reset) return 1'b0;
+    if (vliw_stall !== 1'b1) begin
+      junk_in_reset = 1'b0;
+      return 1'b0;
+    end
+    word = {$urandom, $urandom, $urandom, $urandom};
+    word[22:0] = alu_slot(4'd11, SPEC_ZERO, SPEC_ZERO, DEST_OUT, 5'd0);
+    word[100:99] = MEMORY_POP;
+    vliw_valid = 1'b1;
+    vliw_word = word;
+    presented_junk = 1'b1;
+    junk_words++;
+    return 1'b1;
+  endfunction
+
   task automatic present_next();
     bit present;
+    if (present_junk()) return;
     present = running && !stall_sampled && next_index < word_count && next_index != hold_index;
     if (present && gap_before[next_index]) begin
       gap_before[next_index] = 1'b0;
diff --git a/tb/alc_tb_stream_sink.sv b/tb/alc_tb_stream_sink.sv
index ae983ae..a824ab6 100644
--- a/tb/alc_tb_stream_sink.sv
+++ b/tb/alc_tb_stream_sink.sv
@@ -19,6 +19,8 @@ module alc_tb_stream_sink
   // ==========================================================================
 
   logic [32:0] expected_words [0:MAX_WORDS-1];
+  bit          decoded_words  [0:MAX_WORDS-1];
+  logic [31:0] received_words [0:MAX_WORDS-1];
 
   real      drive_delay = 1.5;
   string    case_name = "";
@@ -53,7 +55,10 @@ module alc_tb_stream_sink
 
   function automatic bit load(string name, string folder, int count);
     case_name = name;
-    for (int i = 0; i < MAX_WORDS; i++) expected_words[i] = {1'b1, 32'd0};
+    for (int i = 0; i < MAX_WORDS; i++) begin
+      expected_words[i] = {1'b1, 32'd0};
+      decoded_words[i] = 1'b0;
+    end
     word_count = count;
     if (count < 0 || count >= MAX_WORDS) return 1'b0;
     if (count == 0) return 1'b1;
@@ -64,6 +69,13 @@ module alc_tb_stream_sink
 
   function automatic void expect_word(int index, logic [31:0] word);
     expected_words[index] = {1'b0, word};
+    decoded_words[index] = 1'b0;
+  endfunction
+
+  // The test reads this word from received_words and judges it itself
+  function automatic void expect_decoded(int index);
+    expected_words[index] = {1'b0, 32'd0};
+    decoded_words[index] = 1'b1;
   endfunction
 
   task automatic start(string name, int count, traffic_t profile);
@@ -125,12 +137,13 @@ module alc_tb_stream_sink
       $display("ERROR %s: beat %08h taken while the sink was idle", case_name, data);
       return;
     end
+    if (received < MAX_WORDS) received_words[received] = data;
     if (received >= word_count) begin
       errors++;
       if (received < word_count + MAX_REPORTS)
         $display("ERROR %s: outbound word %0d (%08h) beyond the %0d expected", case_name,
                  received, data, word_count);
-    end else if (data !== expected_words[received][31:0]) begin
+    end else if (!decoded_words[received] && data !== expected_words[received][31:0]) begin
       mismatches++;
       errors++;
       if (mismatches <= MAX_REPORTS)
