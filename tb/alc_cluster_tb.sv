// ----------------------------------------------------------------------------
// alc_cluster_tb.sv  Self-checking testbench of alc_cluster
// ----------------------------------------------------------------------------

module alc_cluster_tb;

  import alc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  clk_period = 7.5;
  real  drive_delay = 1.5;
  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;

  // The ring starts 3.3 ns late, so its edges never meet those of clk.
  localparam real RING_START = 3.3;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.5;
    drive_delay = clk_period * 0.2;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  realtime last_clk_edge = 0;
  always @(posedge clk) last_clk_edge <= $realtime;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         vliw_valid;
  logic [111:0] vliw_word;
  logic         vliw_stall;
  logic         sin_valid;
  logic [31:0]  sin_data;
  logic         sin_ready;
  logic         sout_valid;
  logic [31:0]  sout_data;
  logic         sout_ready;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         ring_out;
  logic [alc_pkg::SCAN_CHAINS-1:0] scan_out;

  alc_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .vliw_valid   (vliw_valid),
    .vliw_word    (vliw_word),
    .vliw_stall   (vliw_stall),
    .sin_valid    (sin_valid),
    .sin_data     (sin_data),
    .sin_ready    (sin_ready),
    .sout_valid   (sout_valid),
    .sout_data    (sout_data),
    .sout_ready   (sout_ready),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  alc_tb_sequencer u_seq (
    .clk        (clk),
    .vliw_stall (vliw_stall),
    .vliw_valid (vliw_valid),
    .vliw_word  (vliw_word)
  );

  alc_tb_stream_source u_source (
    .clk       (clk),
    .sin_ready (sin_ready),
    .sin_valid (sin_valid),
    .sin_data  (sin_data)
  );

  alc_tb_stream_sink u_sink (
    .clk        (clk),
    .sout_valid (sout_valid),
    .sout_data  (sout_data),
    .sout_ready (sout_ready)
  );

  alc_tb_ring_driver u_ring (
    .clk_ring     (clk_ring),
    .ring_out     (ring_out),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    errors = 0;
  string test_name = "";

  localparam int SHOWN_ERRORS = 60;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR %s", text);
    else if (errors == SHOWN_ERRORS + 1) $display("ERROR further errors are counted, not shown");
  endfunction

  function automatic int all_errors();
    return errors + u_seq.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", all_errors(), test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Port window after a compute reset
  // ==========================================================================

  // Values are read at the edge, before the design updates, so each check
  // sees what the cluster presented in the cycle that the edge ends.
  int  edges_after_release = 8;

  // Flops start random and the first reset edge may find the synchronizer
  // output already low, so outputs are judged from the second edge in reset.
  bit  reset_acted = 1'b0;
  realtime open_edge = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_after_release <= 0;
      if (reset_acted) check_closed("in reset");
      reset_acted <= 1'b1;
    end else if (edges_after_release < 8) begin
      edges_after_release <= edges_after_release + 1;
      if (edges_after_release < 7) begin
        check_closed($sformatf("at edge %0d after reset", edges_after_release + 1));
      end else begin
        open_edge <= $realtime;
        check_open();
      end
    end
  end

  function automatic void check_closed(string when);
    if (vliw_stall !== 1'b1 || sin_ready !== 1'b0 || sout_valid !== 1'b0)
      fail($sformatf("%s: ports not closed %s at %0.2f ns (vliw_stall %b sin_ready %b sout_valid %b)",
                     test_name, when, $realtime, vliw_stall, sin_ready, sout_valid));
  endfunction

  function automatic void check_open();
    if (vliw_stall !== 1'b0 || sin_ready !== 1'b1)
      fail($sformatf("%s: ports not open at the 7th edge after reset at %0.2f ns (vliw_stall %b sin_ready %b)",
                     test_name, $realtime, vliw_stall, sin_ready));
  endfunction

  bit ring_reset_acted = 1'b0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_reset_acted && ring_out !== 1'b0)
        fail($sformatf("%s: ring_out %b during ring reset at %0.2f ns", test_name, ring_out,
                       $realtime));
      ring_reset_acted <= 1'b1;
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef struct {
    string       name;
    string       folder;
    int          words;
    int          inputs;
    int          outputs;
    logic [2:0]  flags;
    logic [86:0] settings;
    int          update_point;
    logic [86:0] second;
    int          window_first;
    int          window_last;
  } case_t;

  logic [32:0] meta [0:15];

  function automatic bit load_case(string name, output case_t info);
    info.name = name;
    info.folder = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) meta[i] = {1'b1, 32'd0};
    $readmemh({info.folder, "/meta.hex"}, meta);
    for (int i = 0; i < 16; i++) begin
      if (meta[i][32]) begin
        fail($sformatf("%s: meta.hex has fewer than 16 lines", name));
        return 1'b0;
      end
    end

    info.words        = meta[0][31:0];
    info.inputs       = meta[1][31:0];
    info.outputs      = meta[2][31:0];
    info.flags        = meta[3][2:0];
    info.settings     = {meta[6][22:0], meta[5][31:0], meta[4][31:0]};
    info.update_point = meta[8][31:0];
    info.second       = {meta[11][22:0], meta[10][31:0], meta[9][31:0]};
    info.window_first = meta[12][31:0];
    info.window_last  = meta[13][31:0];

    if (meta[7][31:0] != alc_pkg::RF_DEPTH) begin
      fail($sformatf("%s: generated for RF_DEPTH %0d, the RTL has %0d", name, meta[7][31:0],
                     alc_pkg::RF_DEPTH));
      return 1'b0;
    end
    if (!u_seq.load(name, info.folder, info.words)) begin
      fail($sformatf("%s: program.hex does not hold exactly %0d words", name, info.words));
      return 1'b0;
    end
    if (!u_source.load(info.folder, info.inputs)) begin
      fail($sformatf("%s: in.hex does not hold exactly %0d words", name, info.inputs));
      return 1'b0;
    end
    if (!u_sink.load(name, info.folder, info.outputs)) begin
      fail($sformatf("%s: out.hex does not hold exactly %0d words", name, info.outputs));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Reset and ring helpers
  // ==========================================================================

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  // Returns the next time at least 1 ns away from every clk and clk_ring edge.
  function automatic realtime clear_of_edges(realtime start);
    realtime when;
    real     clk_phase;
    real     ring_phase;
    when = start;
    for (int i = 0; i < 400; i++) begin
      clk_phase  = (when - last_clk_edge) - clk_period * $floor((when - last_clk_edge) / clk_period);
      ring_phase = (when - RING_START) - RING_PERIOD * $floor((when - RING_START) / RING_PERIOD);
      if (clk_phase > 1.0 && clk_phase < clk_period - 1.0 && ring_phase > 1.0
          && ring_phase < RING_PERIOD - 1.0)
        return when;
      when += 0.25;
    end
    return when;
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic assert_compute_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    u_seq.stop();
    u_source.stop();
    u_sink.stop();
  endtask

  task automatic release_compute_reset();
    @(posedge clk);
    wait_until(clear_of_edges($realtime + clk_period * 0.4));
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge clk_ring);
    wait_until(clear_of_edges($realtime + 11.0));
    rst_ring_n = 1'b0;
    u_ring.note_reset();
    ring_known = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(posedge clk_ring);
    wait_until(clear_of_edges($realtime + 13.0));
    rst_ring_n = 1'b1;
  endtask

  logic [86:0] ring_settings = RING_DEFAULTS;
  bit          ring_known = 1'b1;

  task automatic pulse_ring_reset();
    assert_ring_reset();
    release_ring_reset();
    ring_settings = RING_DEFAULTS;
    ring_known = 1'b1;
  endtask

  task automatic set_ring(logic [86:0] value);
    if (ring_known && value == ring_settings) return;
    u_ring.write(value);
    ring_settings = value;
    ring_known = 1'b1;
  endtask

  // The last write carries the settings, an extra one before it sets the
  // parity of the update count since the last ring reset.
  task automatic set_ring_parity(logic [86:0] value, int parity);
    if ((u_ring.update_count + 1) % 2 != parity) u_ring.write(value);
    u_ring.write(value);
    ring_settings = value;
    ring_known = 1'b1;
  endtask

  task automatic read_ring(string name, logic [2:0] flags, bit check_flags);
    logic [86:0] captured;
    u_ring.read(captured);
    if (captured[83:0] !== ring_settings[83:0])
      fail($sformatf("%s: ring read back settings %021h, written %021h", name, captured[83:0],
                     ring_settings[83:0]));
    if (check_flags && captured[86:84] !== flags)
      fail($sformatf("%s: flags read %s, expected %s", name, flag_text(captured[86:84]),
                     flag_text(flags)));
  endtask

  // ==========================================================================
  // Case sequence
  // ==========================================================================

  task automatic start_components(case_t info, traffic_t traffic);
    u_seq.start(info.words, traffic);
    u_source.start(info.inputs, traffic);
    u_sink.start(info.name, info.outputs, traffic);
  endtask

  task automatic stop_components();
    u_seq.stop();
    u_source.stop();
    u_sink.stop();
  endtask

  task automatic begin_case(case_t info, logic [86:0] settings);
    assert_compute_reset();
    clk_cycles(3);
    set_ring(settings);
    release_compute_reset();
  endtask

  task automatic await_case(case_t info, int slowdown);
    int limit;
    int waited;
    limit = slowdown * (info.words + info.inputs + 2 * info.outputs) + 20000;
    waited = 0;
    while (!(u_seq.finished() && u_source.finished() && u_sink.finished()) && waited < limit) begin
      clk_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: no completion after %0d cycles (words %0d/%0d, inbound %0d/%0d, outbound %0d/%0d)",
                     info.name, limit, u_seq.next_index, info.words, u_source.next_index,
                     info.inputs, u_sink.received, info.outputs));

    // Late and surplus beats show up here.
    clk_cycles(64);
    if (u_sink.received != info.outputs)
      fail($sformatf("%s: %0d outbound words received, %0d expected", info.name, u_sink.received,
                     info.outputs));
    if (u_source.next_index != info.inputs)
      fail($sformatf("%s: %0d inbound words taken, %0d supplied", info.name, u_source.next_index,
                     info.inputs));
    if (u_sink.mismatches > 0)
      fail($sformatf("%s: %0d outbound words differ from the model", info.name,
                     u_sink.mismatches));
  endtask

  task automatic finish_case(case_t info);
    read_ring(info.name, info.flags, 1'b1);
    stop_components();
  endtask

  // ==========================================================================
  // Directed programs
  // ==========================================================================

  localparam logic [22:0] ALU_IDLE = '0;

  // Sets the flags in mask: overflow by ADDS 32767 + 1, divide_by_zero by
  // 0 / 0 and conflict by both ALUs writing alu0_a.
  function automatic int flag_program(logic [2:0] mask);
    int index;
    index = 0;
    for (int i = 0; i < 4; i++) u_seq.set_word(index++, '0);
    if (mask[0]) begin
      u_seq.set_word(index++, vliw(ALU_IDLE,
                                  alu_slot(4'd11, SPEC_ZERO, SPEC_ZERO, 4'd4, 5'd0), '0));
      u_seq.set_word(index++, '0);
      u_seq.set_word(index++, vliw(ALU_IDLE,
                                  alu_slot(4'd2, SPEC_ZERO, 5'd0, 4'd3, 5'd0), '0));
      u_seq.set_word(index++, '0);
      u_seq.set_word(index++, vliw(ALU_IDLE,
                                  alu_slot(4'd7, 5'd0, 5'd0, 4'd3, 5'd1), '0));
      u_seq.set_word(index++, '0);
      u_seq.set_word(index++, vliw(ALU_IDLE,
                                  alu_slot(4'd3, 5'd1, 5'd0, 4'd0, 5'd0), '0));
    end
    if (mask[1]) u_seq.set_word(index++, vliw(ALU_IDLE, ALU_IDLE, div_slot(SPEC_ZERO, SPEC_ZERO)));
    if (mask[2]) u_seq.set_word(index++, conflict_word());
    for (int i = 0; i < 24; i++) u_seq.set_word(index++, '0);
    return index;
  endfunction

  function automatic logic [111:0] conflict_word();
    return vliw(alu_slot(4'd1, SPEC_ZERO, SPEC_ZERO, 4'd1, 5'd0),
                alu_slot(4'd1, SPEC_ZERO, SPEC_ZERO, 4'd1, 5'd1), '0);
  endfunction

  task automatic run_program(string name, int words);
    case_t info;
    info.name = name;
    info.words = words;
    info.inputs = 0;
    info.outputs = 0;
    start_components(info, quiet_traffic());
    await_case(info, 4);
    stop_components();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Variants of one case
  // --------------------------------------------------------------------------

  // Thresholds change only when banks pass, never the data, so the freeze
  // sweeps force one-word banks to reach a freeze at every OUT and POP.
  task automatic run_variant(string name, traffic_t traffic, bit one_word_banks, int gap_at,
                             string label);
    case_t       info;
    logic [86:0] settings;
    if (!load_case(name, info)) return;
    settings = one_word_banks ? with_thresholds(info.settings, 1, 1) : info.settings;
    if (gap_at >= 0) u_seq.gap_before[gap_at] = 1'b1;
    begin_case(info, settings);
    start_components(info, traffic);
    await_case(info, 8);
    finish_case(info);
    $display("case %-16s done, %s", name, label);
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    case_t  info;
    int     outputs;
    int     words;
    longint cycles;
    realtime power_from;
    realtime power_to;
    if (!load_case("fir", info)) return;
    if (info.window_last <= info.window_first || info.window_last >= info.words) begin
      fail($sformatf("fir: steady window %0d..%0d does not lie in the program", info.window_first,
                     info.window_last));
      return;
    end

    begin_case(info, info.settings);
    power_from = $realtime - 16.0 * clk_period;
    start_components(info, quiet_traffic());
    u_seq.window_first = info.window_first;
    u_seq.window_last  = info.window_last;
    await_case(info, 4);
    power_to = $realtime;
    finish_case(info);

    // Power window: the sustained stream, with the last 16 cycles of reset
    // at its start and no ring transfer
    $display("FIGURE power_from_ns %0d", longint'(power_from));
    $display("FIGURE power_to_ns %0d", longint'(power_to));

    outputs = 0;
    for (int i = info.window_first; i <= info.window_last; i++)
      outputs += out_writes(u_seq.program_words[i][111:0]);
    words  = info.window_last - info.window_first + 1;
    cycles = u_seq.window_last_cycle - u_seq.window_first_cycle + 1;
    $display("FIGURE fir_cycles %0d", cycles);
    $display("FIGURE fir_outputs %0d", outputs);
    $display("FIGURE vliw_words %0d", words);
    $display("FIGURE vliw_cycles %0d", cycles);

    if (outputs == 0 || real'(cycles) / real'(outputs) > 8.0)
      fail($sformatf("fir: %0d cycles for %0d outputs, above 8.0 cycles per output", cycles,
                     outputs));
    if (real'(words) / real'(cycles) < 1.0)
      fail($sformatf("fir: %0d words in %0d cycles, below one word per cycle", words, cycles));
  endtask

  // --------------------------------------------------------------------------
  // random, ops, latency, collide
  // --------------------------------------------------------------------------

  task automatic test_random();
    int forced_level;
    if (!$value$plusargs("level=%d", forced_level)) forced_level = -1;
    for (int i = 0; i < 6; i++) begin
      int level;
      level = 5 + $urandom_range(35);
      if (forced_level >= 0) level = forced_level;
      run_variant($sformatf("random_%0d", i), random_traffic(level), 1'b0, -1,
                  $sformatf("random traffic at %0d%%", level));
    end
    for (int i = 0; i < 6; i++) run_stretched($sformatf("random_%0d", i));
  endtask

  // Long stretches on both streams and random thresholds, which move every
  // bank hand-over without changing a result
  task automatic run_stretched(string name);
    case_t       info;
    traffic_t    traffic;
    int          in_words;
    int          out_words;
    if (!load_case(name, info)) return;
    traffic = random_traffic(5);
    traffic.sout_low_period = 20 + $urandom_range(180);
    traffic.sout_low_length = $urandom_range(traffic.sout_low_period - 1);
    traffic.sout_low_phase  = $urandom_range(traffic.sout_low_period - 1);
    traffic.sin_off_period  = 20 + $urandom_range(180);
    traffic.sin_off_length  = $urandom_range(traffic.sin_off_period - 1);
    traffic.sin_off_phase   = $urandom_range(traffic.sin_off_period - 1);
    in_words  = 1 + $urandom_range(255);
    out_words = 1 + $urandom_range(255);
    begin_case(info, with_thresholds(info.settings, in_words, out_words));
    start_components(info, traffic);
    await_case(info, 16);
    finish_case(info);
    $display("case %-16s done, thresholds %0d in, %0d out, stretches %0d/%0d out, %0d/%0d in",
             name, in_words, out_words, traffic.sout_low_length, traffic.sout_low_period,
             traffic.sin_off_length, traffic.sin_off_period);
  endtask

  task automatic run_plain_and_random(string name);
    run_variant(name, quiet_traffic(), 1'b0, -1, "no gaps");
    run_variant(name, random_traffic(20), 1'b0, -1, "random traffic at 20%");
  endtask

  task automatic test_ops();
    run_plain_and_random("alu_ops");
    run_plain_and_random("mul_ops");
    run_plain_and_random("div_ops");
  endtask

  task automatic test_latency();
    run_plain_and_random("latency");
    run_plain_and_random("scratch");
  endtask

  task automatic test_collide();
    case_t info;
    if (!load_case("collide", info)) return;
    if (info.flags[2] !== 1'b1) fail("collide: the vectors expect no conflict flag");
    run_plain_and_random("collide");
  endtask

  // --------------------------------------------------------------------------
  // flow
  // --------------------------------------------------------------------------

  task automatic test_flow();
    case_t    info;
    traffic_t traffic;
    int       base;

    // Sequencer stall under a long outbound block
    traffic = quiet_traffic();
    traffic.sout_hold_start = 1500;
    run_variant("fir", traffic, 1'b0, -1, "outbound blocked for 1500 cycles");
    if (u_seq.stall_episodes == 0)
      fail("fir: vliw_stall never rose while the outbound stream was blocked");
    $display("flow: vliw_stall rose %0d times, at most %0d word taken after it rose",
             u_seq.stall_episodes, u_seq.most_episode_words);

    // Inbound starvation
    traffic = quiet_traffic();
    traffic.sin_off_period = 400;
    traffic.sin_off_length = 250;
    run_variant("fir", traffic, 1'b0, -1, "inbound off 250 of every 400 cycles");

    // Outbound back-pressure
    traffic = quiet_traffic();
    traffic.sout_block_percent = 40;
    traffic.sout_block_max = 40;
    run_variant("fir", traffic, 1'b0, -1, "random outbound back-pressure");

    // One empty issue cycle at each position of the FIR period
    if (!load_case("fir_short", info)) return;
    if (info.flags[2] !== 1'b0) fail("fir_short: the vectors expect a conflict flag");
    base = (info.words / 2) & ~15;
    if (base + 16 > info.words - 20) begin
      fail($sformatf("fir_short: %0d words leave no room for the gap sweep", info.words));
      return;
    end
    for (int position = 0; position < 16; position++)
      run_variant("fir_short", quiet_traffic(), 1'b0, base + position,
                  $sformatf("one-cycle gap before word %0d", base + position));

    // Freezes behind back-to-back reads at every offset
    for (int offset = 0; offset < 8; offset++) begin
      traffic = quiet_traffic();
      traffic.sout_low_period = 23;
      traffic.sout_low_length = 9;
      traffic.sout_low_phase  = offset;
      run_variant("backtoback", traffic, 1'b1, -1,
                  $sformatf("sout_ready low stretches at offset %0d", offset));
      traffic = quiet_traffic();
      traffic.sin_off_period = 23;
      traffic.sin_off_length = 9;
      traffic.sin_off_phase  = offset;
      run_variant("backtoback", traffic, 1'b1, -1,
                  $sformatf("inbound starvation at offset %0d", offset));
    end
  endtask

  // --------------------------------------------------------------------------
  // frames
  // --------------------------------------------------------------------------

  task automatic test_frames();
    run_variant("frames_100", random_traffic(15), 1'b0, -1, "random traffic at 15%");
    run_variant("frames_101", random_traffic(15), 1'b0, -1, "random traffic at 15%");
    run_variant("thresholds_1", random_traffic(15), 1'b0, -1, "random traffic at 15%");
    run_variant("thresholds_256", random_traffic(15), 1'b0, -1, "random traffic at 15%");
    run_midupdate();
    run_live_thresholds("frames_100");
    run_live_thresholds("fir");
    check_inbound_latch();
    check_outbound_latch();
    check_inbound_frame_latch();
  endtask

  task automatic fresh_start(logic [86:0] settings);
    assert_compute_reset();
    clk_cycles(3);
    set_ring(settings);
    release_compute_reset();
    clk_cycles(12);
  endtask

  // Nothing is popped, so the inbound side takes bank 0 at the threshold its
  // first word latched (6) and bank 1 at the one in use after the update (2).
  task automatic check_inbound_latch();
    for (int i = 0; i < 64; i++) u_source.set_word(i, 32'h6b00_0000 + i);
    fresh_start(with_thresholds(RING_DEFAULTS, 6, 256));
    u_source.start(3, quiet_traffic());
    clk_cycles(40);
    set_ring(with_thresholds(RING_DEFAULTS, 2, 256));
    clk_cycles(20);
    u_source.extend(64);
    clk_cycles(200);
    if (u_source.next_index != 8)
      fail($sformatf("frames: %0d inbound words taken, 8 expected from banks latched at 6 and 2 words",
                     u_source.next_index));
    u_source.stop();
    fresh_start(RING_DEFAULTS);
  endtask

  // With nothing popped and a 256-word threshold, bank 0 passes at the end
  // of the first frame, whose first word latched 10 words, and bank 1 at the
  // end of the next frame, which latches the length in use by then.
  task automatic check_inbound_frame_latch();
    logic [86:0] ten_words;
    ten_words = with_frames(RING_DEFAULTS, 10, 65536);
    for (int i = 0; i < 320; i++) u_source.set_word(i, 32'h6c00_0000 + i);

    // Length update in mid-frame
    fresh_start(ten_words);
    u_source.start(5, quiet_traffic());
    clk_cycles(40);
    set_ring(with_frames(RING_DEFAULTS, 3, 65536));
    clk_cycles(20);
    u_source.extend(64);
    clk_cycles(200);
    expect_inbound_taken("a 10-word frame updated to 3 words after 5", 13);
    u_source.stop();

    // Defaults loaded in mid-frame by a ring reset
    fresh_start(ten_words);
    u_source.start(5, quiet_traffic());
    clk_cycles(40);
    pulse_ring_reset();
    clk_cycles(20);
    u_source.extend(320);
    clk_cycles(600);
    expect_inbound_taken("a 10-word frame with a ring reset after 5", 10 + 256);
    u_source.stop();
    fresh_start(RING_DEFAULTS);
  endtask

  function automatic void expect_inbound_taken(string what, int expected);
    if (u_source.next_index != expected || sin_ready !== 1'b0)
      fail($sformatf("frames: %s took %0d inbound words with sin_ready %b, expected %0d and then 0",
                     what, u_source.next_index, sin_ready, expected));
  endfunction

  // Bank 0 latches 3 words at its first word, so after the update to 1 word
  // it must still hold its second word, and later banks pass word by word.
  task automatic check_outbound_latch();
    case_t        info;
    logic [111:0] out_word;
    int           index;
    out_word = vliw(alu_slot(4'd11, SPEC_ZERO, SPEC_ZERO, 4'd11, 5'd0), ALU_IDLE, '0);
    index = 0;
    for (int pair = 0; pair < 2; pair++) begin
      u_seq.set_word(index++, out_word);
      u_seq.set_word(index++, out_word);
      u_seq.set_word(index++, '0);
    end
    for (int i = 0; i < 58; i++) u_seq.set_word(index++, out_word);
    for (int i = 0; i < 8; i++) u_seq.set_word(index++, '0);
    for (int i = 0; i < 31; i++) u_sink.expect_word(i, 32'h0001_0001);
    info.name = "outbound latch";
    info.words = index;
    info.inputs = 0;
    info.outputs = 31;

    fresh_start(with_thresholds(RING_DEFAULTS, 256, 3));
    start_components(info, quiet_traffic());
    u_seq.hold_index = 3;
    clk_cycles(40);
    set_ring(with_thresholds(RING_DEFAULTS, 256, 1));
    clk_cycles(20);
    u_seq.hold_index = 6;
    clk_cycles(40);
    if (u_sink.received != 0)
      fail($sformatf("frames: %0d outbound words left a bank that latched a 3-word threshold with 2 words in it",
                     u_sink.received));
    u_seq.hold_index = -1;
    await_case(info, 4);
    stop_components();
    fresh_start(RING_DEFAULTS);
  endtask

  task automatic run_midupdate();
    case_t info;
    int    waited;
    if (!load_case("midupdate", info)) return;
    if (info.update_point <= 0 || info.update_point >= info.words) begin
      fail($sformatf("midupdate: update point %0d outside the program", info.update_point));
      return;
    end

    begin_case(info, info.settings);
    start_components(info, random_traffic(10));
    u_seq.hold_index = info.update_point;
    waited = 0;
    while (u_seq.next_index < info.update_point && waited < 100000) begin
      clk_cycles(1);
      waited++;
    end
    clk_cycles(64);
    set_ring(info.second);
    clk_cycles(20);
    u_seq.hold_index = -1;

    await_case(info, 8);
    finish_case(info);
    $display("case %-16s done, update after word %0d", info.name, info.update_point - 1);
  endtask

  // The inbound source is paced down so that several ring writes land while
  // inbound words are still arriving.
  task automatic run_live_thresholds(string name);
    case_t    info;
    traffic_t traffic;
    int       landed;
    if (!load_case(name, info)) return;
    traffic = random_traffic(10);
    traffic.sin_off_period = 200;
    traffic.sin_off_length = 185;
    begin_case(info, info.settings);
    start_components(info, traffic);
    landed = 0;
    fork
      await_case(info, 16);
      for (int update = 0; update < 6; update++) begin
        int in_words;
        int out_words;
        clk_cycles(10 + $urandom_range(100));
        if (u_source.finished()) break;
        in_words  = 1 + $urandom_range(255);
        out_words = 1 + $urandom_range(255);
        set_ring(with_thresholds(info.settings, in_words, out_words));
        if (u_source.finished()) break;
        landed++;
        $display("%s: thresholds %0d in, %0d out from inbound word %0d", name, in_words,
                 out_words, u_source.next_index);
      end
    join
    if (landed < 3)
      fail($sformatf("%s: only %0d threshold updates landed in the live inbound stream", name,
                     landed));
    finish_case(info);
    $display("case %-16s done, thresholds changed in a live stream", name);
  endtask

  // --------------------------------------------------------------------------
  // reset
  // --------------------------------------------------------------------------

  task automatic wait_for_word(int index);
    int waited;
    waited = 0;
    while (u_seq.next_index < index && waited < 100000) begin
      clk_cycles(1);
      waited++;
    end
  endtask

  task automatic compute_reset_in_traffic(string name, int parity);
    case_t info;
    if (!load_case(name, info)) return;
    assert_compute_reset();
    set_ring_parity(info.settings, parity);
    release_compute_reset();
    start_components(info, random_traffic(10));
    wait_for_word(info.words / 3);

    // Restart from the top with the ring left as it is
    assert_compute_reset();
    clk_cycles(5);
    start_components(info, quiet_traffic());
    release_compute_reset();
    fork
      await_case(info, 8);
      read_ring({name, " after compute reset"}, 3'b000, 1'b0);
    join

    // The stall is first sampled low at the 8th edge, so word 0 follows it
    if (u_seq.first_word_time < open_edge || u_seq.first_word_time > open_edge + clk_period)
      fail($sformatf("%s: first word after the reset presented at %0.2f ns, ports opened at %0.2f ns",
                     name, u_seq.first_word_time, open_edge));
    finish_case(info);
    $display("case %-16s done, compute reset after %0d updates", name, u_ring.update_count);
  endtask

  task automatic ring_reset_in_traffic(string name, int parity);
    case_t       info;
    logic [86:0] shifted;
    logic [86:0] expected;
    if (!load_case(name, info)) return;
    if (info.settings[OUT_THRESHOLD_LSB +: 8] == 8'hff)
      fail($sformatf("%s: outbound threshold equals the default, use of the defaults is not visible",
                     name));

    assert_compute_reset();
    set_ring_parity(info.settings, parity);
    release_compute_reset();
    start_components(info, random_traffic(10));
    wait_for_word(info.words / 3);
    $display("%s: ring reset at word %0d after %0d updates", name, u_seq.next_index,
             u_ring.update_count);
    assert_ring_reset();
    await_case(info, 8);
    stop_components();

    // Access at the 2nd edge ignored, at the 3rd taken
    u_ring.load_upstream('1);
    release_ring_reset();
    u_ring.controls(1'b0, 1'b0, 1'b0);
    u_ring.controls(1'b1, 1'b0, 1'b0);
    u_ring.controls(1'b1, 1'b0, 1'b0);
    u_ring.shift_out(RING_LENGTH, shifted);
    expected = {1'b1, RING_DEFAULTS[86:1]};
    if (shifted !== expected)
      fail($sformatf("%s: shift register %022h after shifts at the 2nd and 3rd ring edges, expected %022h",
                     name, shifted, expected));

    ring_settings = RING_DEFAULTS;
    ring_known = 1'b1;
    read_ring({name, " after ring reset"}, info.flags, 1'b1);
    check_defaults_in_use(name);
  endtask

  // A fresh outbound bank latches the threshold in use, so with the default
  // of 256 words nothing may leave before 512 OUT halfwords have issued.
  task automatic check_defaults_in_use(string name);
    case_t info;
    int    waited;
    int    issued;
    info.name = {name, " defaults"};
    info.words = 520;
    info.inputs = 0;
    info.outputs = 256;
    for (int i = 0; i < 512; i++)
      u_seq.set_word(i, vliw(alu_slot(4'd11, SPEC_ZERO, SPEC_ZERO, 4'd11, 5'd0), ALU_IDLE, '0));
    for (int i = 512; i < 520; i++) u_seq.set_word(i, '0);
    for (int i = 0; i < 256; i++) u_sink.expect_word(i, 32'h0001_0001);
    start_components(info, quiet_traffic());
    waited = 0;
    while (u_sink.received == 0 && waited < 5000) begin
      clk_cycles(1);
      waited++;
    end
    issued = u_seq.next_index;
    if (issued < 512)
      fail($sformatf("%s: outbound bank passed with %0d words issued, the default threshold is not in use",
                     name, issued));
    await_case(info, 4);
    stop_components();
  endtask

  // Ring update edge placed near the capture edge, the 3rd clk edge after rst_n rises
  task automatic update_at_capture(string name, real offset);
    case_t       info;
    logic [86:0] stale;
    realtime     update_edge;
    realtime     capture_edge;
    if (!load_case(name, info)) return;
    stale = info.settings;
    stale[OUT_FRAME_LSB +: 16] = info.settings[OUT_FRAME_LSB +: 16] - 16'd1;

    assert_compute_reset();
    set_ring(stale);
    u_ring.preload(info.settings);
    start_components(info, quiet_traffic());

    update_edge = u_ring.last_edge + 2.0 * RING_PERIOD;
    capture_edge = last_clk_edge + clk_period
                   * $ceil((update_edge + offset - last_clk_edge) / clk_period - 0.5);
    fork
      begin
        u_ring.controls(1'b0, 1'b0, 1'b0);
        u_ring.controls(1'b0, 1'b0, 1'b1);
      end
      begin
        wait_until(capture_edge - 2.5 * clk_period);
        rst_n = 1'b1;
      end
    join
    ring_settings = info.settings;
    ring_known = 1'b1;
    $display("%s: update edge %0.2f ns from the capture edge", name,
             u_ring.last_update - capture_edge);

    await_case(info, 8);
    finish_case(info);
  endtask

  task automatic test_reset();
    compute_reset_in_traffic("frames_101", 1);
    compute_reset_in_traffic("thresholds_1", 0);
    ring_reset_in_traffic("fir_short", 1);
    ring_reset_in_traffic("fir", 0);
    update_at_capture("fir_short", -2.0 * clk_period);
    update_at_capture("fir_short", -0.4 * clk_period);
    update_at_capture("fir_short", 0.2 * clk_period);
    update_at_capture("fir_short", 0.6 * clk_period);
    update_at_capture("fir_short", 1.5 * clk_period);
    check_outbound_frame_reset();
  endtask

  // The first halfword latches a 6-halfword frame. The ring reset in the
  // pause loads 65536, yet the frame must end at 6 and its bank pass.
  task automatic check_outbound_frame_reset();
    case_t        info;
    logic [111:0] out_word;
    int           index;
    out_word = vliw(alu_slot(4'd11, SPEC_ZERO, SPEC_ZERO, 4'd11, 5'd0), ALU_IDLE, '0);
    index = 0;
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < 3; i++) u_seq.set_word(index++, out_word);
      u_seq.set_word(index++, '0);
    end
    for (int i = 0; i < 8; i++) u_seq.set_word(index++, '0);
    for (int i = 0; i < 3; i++) u_sink.expect_word(i, 32'h0001_0001);
    info.name = "outbound frame across a ring reset";
    info.words = index;
    info.inputs = 0;
    info.outputs = 3;

    // The NOP after the third OUT word lets its halfword land before the pause
    fresh_start(with_frames(RING_DEFAULTS, 65536, 6));
    start_components(info, quiet_traffic());
    u_seq.hold_index = 4;
    clk_cycles(40);
    pulse_ring_reset();
    clk_cycles(20);
    if (u_seq.next_index != 4 || u_sink.received != 0)
      fail($sformatf("reset: %0d words issued and %0d outbound words seen before the resume, expected 4 and 0",
                     u_seq.next_index, u_sink.received));

    u_seq.hold_index = -1;
    await_case(info, 4);
    stop_components();
    fresh_start(RING_DEFAULTS);
  endtask

  // --------------------------------------------------------------------------
  // ring
  // --------------------------------------------------------------------------

  function automatic logic [86:0] random_settings();
    logic [86:0] value;
    value = {$urandom, $urandom, $urandom};
    value[86:84] = 3'b000;
    return value;
  endfunction

  task automatic expect_shift(string what, logic [86:0] expected);
    logic [86:0] shifted;
    u_ring.shift_out(RING_LENGTH, shifted);
    if (shifted !== expected)
      fail($sformatf("ring: %s shifted out %022h, expected %022h", what, shifted, expected));
  endtask

  task automatic set_flags(logic [2:0] mask);
    int words;
    words = flag_program(mask);
    run_program("flag program", words);
    u_ring.idle(4);
  endtask

  // With nothing popped, the inbound side takes exactly two banks of the
  // threshold latched by their first words, so a first beat at the 5th clk
  // edge after the update edge shows whether the update is already in use.
  task automatic check_update_latency();
    logic [86:0] narrow;
    realtime     update_edge;
    narrow = with_thresholds(RING_DEFAULTS, 5, 256);
    for (int i = 0; i < 64; i++) u_source.set_word(i, 32'h5a00_0000 + i);

    assert_compute_reset();
    clk_cycles(3);
    set_ring(RING_DEFAULTS);
    release_compute_reset();
    clk_cycles(12);

    u_ring.preload(narrow);
    update_edge = u_ring.last_edge + RING_PERIOD;
    fork
      u_ring.controls(1'b0, 1'b0, 1'b1);
      begin
        wait_until(update_edge);
        repeat (4) @(posedge clk);
        #(drive_delay / 2.0);
        u_source.start(64, quiet_traffic());
      end
    join
    ring_settings = narrow;
    clk_cycles(200);
    if (u_source.next_index != 10)
      fail($sformatf("ring: %0d inbound words taken with a 5-word threshold updated 4 clk cycles before the first",
                     u_source.next_index));
    u_source.stop();

    assert_compute_reset();
    clk_cycles(3);
    set_ring(RING_DEFAULTS);
    release_compute_reset();
    clk_cycles(12);
  endtask

  // The flag synchronizers restart with the ring while the compute side
  // keeps its flags, so only captures from the 5th clk_ring edge after
  // rst_ring_n rises may read them.
  task automatic check_flags_after_ring_reset();
    logic [86:0] captured;
    logic [86:0] clear;
    logic [2:0]  expected;

    // Conflict is still set from the sweep
    clear = RING_DEFAULTS;
    clear[86:84] = 3'b111;
    u_ring.write(clear);
    ring_settings = clear;
    set_flags(3'b010);
    read_ring("ring divide_by_zero alone", 3'b010, 1'b1);

    for (int capture_edge = 3; capture_edge <= 6; capture_edge++) begin
      pulse_ring_reset();
      u_ring.idle(capture_edge - 1);
      u_ring.controls(1'b0, 1'b1, 1'b0);
      u_ring.shift_out(RING_LENGTH, captured);
      expected = capture_edge < 5 ? 3'b000 : 3'b010;
      $display("ring: capture at clk_ring edge %0d after a ring reset reads %s", capture_edge,
               flag_text(captured[86:84]));
      if (captured !== {expected, RING_DEFAULTS[83:0]})
        fail($sformatf("ring: capture at clk_ring edge %0d after a ring reset read %022h, expected %022h",
                       capture_edge, captured, {expected, RING_DEFAULTS[83:0]}));
    end
  endtask

  // In test mode the ring reset reaches the flops directly, so a pulse that
  // no clk_ring edge sees must still clear the flag synchronizers. A capture
  // at the next edge then reads no flag, and a later one the kept flags.
  task automatic check_test_mode_reset();
    logic [86:0] captured;
    set_flags(3'b111);
    test_mode = 1'b1;
    wait_until(clear_of_edges($realtime + 1.0));
    rst_ring_n = 1'b0;
    #(3.0);
    wait_until(clear_of_edges($realtime));
    rst_ring_n = 1'b1;
    u_ring.note_reset();
    ring_settings = RING_DEFAULTS;

    u_ring.controls(1'b0, 1'b1, 1'b0);
    u_ring.shift_out(RING_LENGTH, captured);
    if (captured !== {3'b000, RING_DEFAULTS[83:0]})
      fail($sformatf("ring: capture right after a test-mode ring reset read %022h, expected %022h",
                     captured, {3'b000, RING_DEFAULTS[83:0]}));
    read_ring("ring after a test-mode ring reset", 3'b111, 1'b1);
    test_mode = 1'b0;
  endtask

  task automatic test_ring();
    logic [86:0] first;
    logic [86:0] second;
    logic [86:0] captured;
    logic [86:0] clear;
    bit          seen_clear;
    bit          monotonic;
    int          rising;
    real         offset;
    int          cleared_by;
    int          lead_cycles;

    // Defaults, then written values read back
    read_ring("ring defaults", 3'b000, 1'b1);
    for (int i = 0; i < 4; i++) begin
      set_ring(random_settings());
      read_ring($sformatf("ring value %0d", i), 3'b000, 1'b1);
    end

    // Chain alignment through the upstream register
    first = random_settings();
    second = random_settings();
    u_ring.preload(first);
    u_ring.preload(second);
    if (u_ring.upstream !== first)
      fail($sformatf("ring: upstream holds %022h after 87 shifts, the cluster had %022h",
                     u_ring.upstream, first));
    u_ring.controls(1'b0, 1'b0, 1'b1);
    ring_settings = second;
    read_ring("ring chain", 3'b000, 1'b0);

    // Capture wins over shift
    set_ring(first);
    u_ring.preload(random_settings());
    u_ring.load_upstream('1);
    u_ring.controls(1'b1, 1'b1, 1'b0);
    expect_shift("capture with shift", {3'b000, first[83:0]});

    // Update with capture, both act
    u_ring.preload(second);
    u_ring.controls(1'b0, 1'b1, 1'b1);
    expect_shift("capture with update", {3'b000, first[83:0]});
    ring_settings = second;
    read_ring("ring update with capture", 3'b000, 1'b0);

    // Update with shift, both act
    first = random_settings();
    u_ring.preload(first);
    u_ring.load_upstream('1);
    u_ring.controls(1'b1, 1'b0, 1'b1);
    expect_shift("shift with update", {1'b1, first[86:1]});
    ring_settings = first;
    read_ring("ring update with shift", 3'b000, 1'b0);

    // Flags set and read
    set_ring(RING_DEFAULTS);
    set_flags(3'b111);
    read_ring("ring flags", 3'b111, 1'b1);

    // Captures 1, 2 and 3 ring cycles after a clearing update. Three edges
    // hold for the 7.5 ns clock, and a slower clk stretches the four-cycle
    // update bound over more ring edges.
    clear = RING_DEFAULTS;
    clear[86:84] = 3'b111;
    cleared_by = 2 + int'($ceil(4.0 * clk_period / RING_PERIOD));
    for (int delay = 1; delay <= cleared_by; delay++) begin
      set_flags(3'b111);
      u_ring.preload(clear);
      u_ring.controls(1'b0, 1'b0, 1'b1);
      u_ring.idle(delay - 1);
      u_ring.controls(1'b0, 1'b1, 1'b0);
      u_ring.shift_out(RING_LENGTH, captured);
      $display("ring: capture %0d ring cycles after the clear reads %s", delay,
               flag_text(captured[86:84]));
      if (delay == cleared_by && captured[86:84] !== 3'b000)
        fail($sformatf("ring: flags %s %0d ring cycles after the clear",
                       flag_text(captured[86:84]), delay));
    end

    check_update_latency();

    // Conflict word swept across the clearing capture
    u_ring.write(RING_DEFAULTS);
    ring_settings = RING_DEFAULTS;
    seen_clear = 1'b0;
    monotonic = 1'b1;
    rising = -1;
    lead_cycles = 1 + int'($ceil(8.0 * clk_period / RING_PERIOD));
    for (int step = 0; step < 24; step++) begin
      int words;
      offset = -8.0 * clk_period + step * clk_period / 2.0;
      words = 0;
      u_seq.set_word(words++, conflict_word());
      for (int i = 0; i < 24; i++) u_seq.set_word(words++, '0);
      u_ring.preload(clear);
      fork
        begin
          u_ring.idle(lead_cycles);
          u_ring.controls(1'b0, 1'b0, 1'b1);
        end
        begin
          #((lead_cycles + 1) * RING_PERIOD - u_ring.drive_delay + offset);
          u_seq.start(words, quiet_traffic());
        end
      join
      clk_cycles(48);
      u_seq.stop();
      u_ring.read(captured);
      if (captured[2 + FLAGS_LSB] === 1'b0) begin
        seen_clear = 1'b1;
        if (rising >= 0) monotonic = 1'b0;
      end else if (rising < 0) begin
        rising = step;
      end
    end
    if (!seen_clear || rising < 0 || !monotonic)
      fail($sformatf("ring: conflict set against a clear is not one clean step (first set at step %0d)",
                     rising));
    else
      $display("ring: a conflict word started %0.2f ns or later after the clearing update survives",
               -8.0 * clk_period + rising * clk_period / 2.0);
    u_ring.write(RING_DEFAULTS);

    check_flags_after_ring_reset();
    check_test_mode_reset();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int seed = 1;

  initial begin
    realtime watchdog;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    u_seq.setup(clk_period * 0.2);
    u_source.setup(clk_period * 0.2);
    u_sink.setup(clk_period * 0.2);

    watchdog = 3.0e6;
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog));
        finish_run();
      end
    join_none

    // Both resets asserted by an edge, so the design sees them before any clock
    #0.5;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RING_START + 100.0);
    release_ring_reset();
    u_ring.idle(3);
    release_compute_reset();
    clk_cycles(10);

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "ops":      test_ops();
      "latency":  test_latency();
      "collide":  test_collide();
      "flow":     test_flow();
      "frames":   test_frames();
      "reset":    test_reset();
      "ring":     test_ring();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
