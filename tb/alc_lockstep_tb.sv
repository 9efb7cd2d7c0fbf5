// ----------------------------------------------------------------------------
// alc_lockstep_tb.sv  Lockstep of two alc_cluster releases on random traffic
// ----------------------------------------------------------------------------

module alc_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import alc_tb_pkg::*;

  // ==========================================================================
  // Register list
  // ==========================================================================

  `define LOCKSTEP_COUNT(REGISTERS, MEMORIES) \
    localparam int REGISTER_COUNT = REGISTERS; \
    localparam int MEMORY_COUNT   = MEMORIES;
  `define LOCKSTEP_REGISTER(INDEX, NAME, NEW, OLD)
  `define LOCKSTEP_MEMORY(INDEX, NAME, PATH)
  `include "lockstep_registers.svh"
  `undef LOCKSTEP_COUNT
  `undef LOCKSTEP_REGISTER
  `undef LOCKSTEP_MEMORY

  localparam int LIST_SIZE = REGISTER_COUNT > 0 ? REGISTER_COUNT : 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real RING_START = 3.3;

  real  clk_period = 7.5;
  real  drive_delay = 1.5;
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.5;
    drive_delay = clk_period * 0.2;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each process draws from its own generator, so one seed gives one run
  class generator;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      return int'((next() >> 32) % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Designs under test
  // ==========================================================================

  localparam int CHAINS = alc_pkg::SCAN_CHAINS;

  logic              rst_n = 1'b1;
  logic              rst_ring_n = 1'b1;
  logic              vliw_valid = 1'b0;
  logic [111:0]      vliw_word = '0;
  logic              sin_valid = 1'b0;
  logic [31:0]       sin_data = '0;
  logic              sout_ready = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic              ring_in;
  logic              ring_shift;
  logic              ring_capture;
  logic              ring_update;

  logic              new_vliw_stall, old_vliw_stall;
  logic              new_sin_ready,  old_sin_ready;
  logic              new_sout_valid, old_sout_valid;
  logic [31:0]       new_sout_data,  old_sout_data;
  logic              new_ring_out,   old_ring_out;
  logic [CHAINS-1:0] new_scan_out,   old_scan_out;

  // Release 1.3
  alc_cluster u_lp (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .vliw_valid   (vliw_valid),
    .vliw_word    (vliw_word),
    .vliw_stall   (new_vliw_stall),
    .sin_valid    (sin_valid),
    .sin_data     (sin_data),
    .sin_ready    (new_sin_ready),
    .sout_valid   (new_sout_valid),
    .sout_data    (new_sout_data),
    .sout_ready   (sout_ready),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (new_ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (new_scan_out)
  );

  // Release 1.1
  ref_alc_cluster u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .vliw_valid   (vliw_valid),
    .vliw_word    (vliw_word),
    .vliw_stall   (old_vliw_stall),
    .sin_valid    (sin_valid),
    .sin_data     (sin_data),
    .sin_ready    (old_sin_ready),
    .sout_valid   (old_sout_valid),
    .sout_data    (old_sout_data),
    .sout_ready   (sout_ready),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (old_ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (old_scan_out)
  );

  alc_tb_ring_driver u_ring (
    .clk_ring     (clk_ring),
    .ring_out     (new_ring_out),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int      seed = 1;
  longint  cycles = 200000;
  int      minimum_registers = 1;
  longint  compared = 0;
  bit      comparing = 1'b0;
  realtime first_compare = 0;

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  // The SRAM arrays and output registers have no reset and start from
  // different random values in the two designs. Both get one pattern here, so
  // a read of a word never written returns the same data in both.
  task automatic fill_memories(generator random);
    logic [31:0] value;
    `define LOCKSTEP_COUNT(REGISTERS, MEMORIES)
    `define LOCKSTEP_REGISTER(INDEX, NAME, NEW, OLD)
    `define LOCKSTEP_MEMORY(INDEX, NAME, PATH) \
      for (int address = 0; address < $size(u_lp.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory); address++) begin \
        value = 32'(random.next()); \
        u_lp.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value; \
        u_ref.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value; \
      end \
      value = 32'(random.next()); \
      u_lp.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = value; \
      u_ref.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = value;
    `include "lockstep_registers.svh"
    `undef LOCKSTEP_COUNT
    `undef LOCKSTEP_REGISTER
    `undef LOCKSTEP_MEMORY
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  string          names [LIST_SIZE];
  logic [255:0]   previous [LIST_SIZE] = '{default: '0};
  int             changes [LIST_SIZE] = '{default: 0};
  longint         register_bits = 0;
  string          differences [$];
  string          first_difference = "";
  int             errors = 0;

  function automatic void differ(string kind, string name, logic [255:0] new_value,
                                 logic [255:0] old_value);
    if (first_difference == "") first_difference = {kind, " ", name};
    differences.push_back($sformatf("%s %s: 1.3 %0h, 1.1 %0h", kind, name, new_value,
                                    old_value));
  endfunction

  // Names and widths against the old release
  function automatic void list_registers();
    `define LOCKSTEP_COUNT(REGISTERS, MEMORIES)
    `define LOCKSTEP_REGISTER(INDEX, NAME, NEW, OLD) \
      names[INDEX] = NAME; \
      register_bits += $bits(u_lp.NEW); \
      if ($bits(u_lp.NEW) != $bits(u_ref.OLD)) begin \
        $display("ERROR register %s has %0d bits in 1.3 and %0d in 1.1", NAME, $bits(u_lp.NEW), \
                 $bits(u_ref.OLD)); \
        errors++; \
      end \
      if ($bits(u_lp.NEW) > 256) begin \
        $display("ERROR register %s is wider than 256 bits", NAME); \
        errors++; \
      end
    `define LOCKSTEP_MEMORY(INDEX, NAME, PATH)
    `include "lockstep_registers.svh"
    `undef LOCKSTEP_COUNT
    `undef LOCKSTEP_REGISTER
    `undef LOCKSTEP_MEMORY
  endfunction

  function automatic void compare_ports();
    if (new_vliw_stall !== old_vliw_stall) differ("port", "vliw_stall", new_vliw_stall, old_vliw_stall);
    if (new_sin_ready  !== old_sin_ready)  differ("port", "sin_ready",  new_sin_ready,  old_sin_ready);
    if (new_sout_valid !== old_sout_valid) differ("port", "sout_valid", new_sout_valid, old_sout_valid);
    if (new_sout_data  !== old_sout_data)  differ("port", "sout_data",  new_sout_data,  old_sout_data);
    if (new_ring_out   !== old_ring_out)   differ("port", "ring_out",   new_ring_out,   old_ring_out);
    if (new_scan_out   !== old_scan_out)   differ("port", "scan_out",   new_scan_out,   old_scan_out);
  endfunction

  localparam int PORT_COUNT = 6;

  function automatic void compare_registers();
    `define LOCKSTEP_COUNT(REGISTERS, MEMORIES)
    `define LOCKSTEP_REGISTER(INDEX, NAME, NEW, OLD) \
      if (u_lp.NEW !== u_ref.OLD) differ("register", NAME, 256'(u_lp.NEW), 256'(u_ref.OLD)); \
      if (256'(u_lp.NEW) !== previous[INDEX]) begin \
        if (compared > 0) changes[INDEX]++; \
        previous[INDEX] = 256'(u_lp.NEW); \
      end
    `define LOCKSTEP_MEMORY(INDEX, NAME, PATH)
    `include "lockstep_registers.svh"
    `undef LOCKSTEP_COUNT
    `undef LOCKSTEP_REGISTER
    `undef LOCKSTEP_MEMORY
  endfunction

  // SRAM pins every cycle. At the falling edge they hold what the SRAM takes
  // at the next rising edge.
  function automatic void compare_memory_pins();
    `define LOCKSTEP_COUNT(REGISTERS, MEMORIES)
    `define LOCKSTEP_REGISTER(INDEX, NAME, NEW, OLD)
    `define LOCKSTEP_MEMORY(INDEX, NAME, PATH) \
      if (u_lp.PATH.write !== u_ref.PATH.write) differ("memory pin", $sformatf("%s.write", NAME), u_lp.PATH.write, u_ref.PATH.write); \
      if (u_lp.PATH.read !== u_ref.PATH.read) differ("memory pin", $sformatf("%s.read", NAME), u_lp.PATH.read, u_ref.PATH.read); \
      if ((u_lp.PATH.write || u_lp.PATH.read) && u_lp.PATH.address !== u_ref.PATH.address) \
        differ("memory pin", $sformatf("%s.address", NAME), u_lp.PATH.address, u_ref.PATH.address); \
      if (u_lp.PATH.write && u_lp.PATH.write_data !== u_ref.PATH.write_data) \
        differ("memory pin", $sformatf("%s.write_data", NAME), u_lp.PATH.write_data, u_ref.PATH.write_data); \
      if (u_lp.PATH.write && u_lp.PATH.write_mask !== u_ref.PATH.write_mask) \
        differ("memory pin", $sformatf("%s.write_mask", NAME), u_lp.PATH.write_mask, u_ref.PATH.write_mask); \
      if (u_lp.PATH.read_data !== u_ref.PATH.read_data) differ("memory pin", $sformatf("%s.read_data", NAME), u_lp.PATH.read_data, u_ref.PATH.read_data);
    `include "lockstep_registers.svh"
    `undef LOCKSTEP_COUNT
    `undef LOCKSTEP_REGISTER
    `undef LOCKSTEP_MEMORY
  endfunction

  function automatic int compare_memory_words();
    int words;
    words = 0;
    `define LOCKSTEP_COUNT(REGISTERS, MEMORIES)
    `define LOCKSTEP_REGISTER(INDEX, NAME, NEW, OLD)
    `define LOCKSTEP_MEMORY(INDEX, NAME, PATH) \
      for (int address = 0; address < $size(u_lp.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory); address++) begin \
        words++; \
        if (u_lp.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] \
            !== u_ref.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]) \
          differ("memory word", $sformatf("%s[%0d]", NAME, address), \
                 u_lp.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address], \
                 u_ref.PATH.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]); \
      end
    `include "lockstep_registers.svh"
    `undef LOCKSTEP_COUNT
    `undef LOCKSTEP_REGISTER
    `undef LOCKSTEP_MEMORY
    return words;
  endfunction

  localparam int SHOWN_DIFFERENCES = 20;

  task automatic report_differences(string when);
    $display("ERROR %0d differences %s", differences.size(), when);
    foreach (differences[index])
      if (index < SHOWN_DIFFERENCES) $display("ERROR   %s", differences[index]);
    $display("lockstep: first difference: %s, %s", first_difference, when);
    $display("LOCKSTEP FAIL");
    $finish;
  endtask

  always @(negedge clk) begin
    if (comparing) begin
      compare_ports();
      compare_registers();
      compare_memory_pins();
      compared++;
      if (differences.size() > 0)
        report_differences($sformatf("at compared cycle %0d (%0.2f ns)", compared, $realtime));
      if (compared == cycles) finish_run();
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  longint executed = 0;
  longint frozen = 0;
  longint words_presented = 0;
  longint beats_in = 0;
  longint beats_out = 0;
  longint pops = 0;
  longint out_writes = 0;
  longint spad_reads = 0;
  longint spad_writes = 0;
  longint pointer_loads = 0;
  longint queue_writes = 0;
  longint stall_ignored = 0;
  int     ring_writes = 0;
  int     ring_reads = 0;
  int     ring_resets = 0;
  int     compute_resets = 0;
  bit     stall_seen = 1'b1;

  always @(posedge clk) begin
    stall_seen <= new_vliw_stall;
    if (comparing) begin
      if (u_lp.advance) executed++;
      if (u_lp.issue_valid && !u_lp.advance) frozen++;
      if (vliw_valid) words_presented++;
      if (vliw_valid && stall_seen) stall_ignored++;
      if (sin_valid && new_sin_ready) beats_in++;
      if (new_sout_valid && sout_ready) beats_out++;
      if (u_lp.pop) pops++;
      if (u_lp.out_write) out_writes++;
      spad_reads += $countones(u_lp.spad_read);
      spad_writes += $countones(u_lp.sp_write);
      pointer_loads += $countones(u_lp.sp_pointer_load);
      if (u_lp.u_issue.queue_write) queue_writes++;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  typedef struct {
    int alu;
    int mul;
    int divide;
    int pop;
    int spad_read;
    int move;
    int out;
    int spad;
    int pointer;
    int narrow;
    int vliw;
    int sin;
    int sout;
    int careless;
  } profile_t;

  localparam int PROFILES = 5;

  function automatic profile_t draw_profile(generator random);
    profile_t profile;
    int       levels [5] = '{100, 95, 70, 30, 5};
    case (random.below(PROFILES))
      0: profile = '{alu: 80, mul: 50, divide: 10, pop: 8, spad_read: 10, move: 50,
                     out: 8, spad: 5, pointer: 3, narrow: 40, default: 0};
      1: profile = '{alu: 60, mul: 30, divide: 5, pop: 30, spad_read: 5, move: 70,
                     out: 20, spad: 2, pointer: 1, narrow: 30, default: 0};
      2: profile = '{alu: 50, mul: 20, divide: 5, pop: 5, spad_read: 35, move: 60,
                     out: 5, spad: 20, pointer: 8, narrow: 30, default: 0};
      3: profile = '{alu: 40, mul: 60, divide: 50, pop: 10, spad_read: 5, move: 60,
                     out: 10, spad: 3, pointer: 2, narrow: 50, default: 0};
      default: profile = '{alu: random.below(101), mul: random.below(101),
                           divide: random.below(101), pop: random.below(40),
                           spad_read: random.below(60), move: random.below(101),
                           out: random.below(40), spad: random.below(30),
                           pointer: random.below(20), narrow: random.below(101), default: 0};
    endcase
    profile.vliw = levels[3'(random.below(5))];
    profile.sin  = random.chance(10) ? 0 : levels[3'(random.below(5))];
    profile.sout = random.chance(10) ? 0 : levels[3'(random.below(5))];
    profile.careless = random.chance(10) ? 10 : 0;
    return profile;
  endfunction

  function automatic logic [4:0] specifier(generator random, profile_t profile);
    if (random.chance(profile.narrow)) return 5'(random.below(4));
    if (random.chance(90)) return 5'(random.below(alc_pkg::RF_DEPTH));
    return 5'(random.below(32));
  endfunction

  function automatic logic [3:0] destination(generator random, profile_t profile);
    int pick;
    pick = random.below(100);
    if (pick < profile.out) return 4'd11;
    pick -= profile.out;
    if (pick < profile.spad) return random.chance(50) ? 4'd12 : 4'd13;
    pick -= profile.spad;
    if (pick < profile.pointer) return random.chance(50) ? 4'd14 : 4'd15;
    pick -= profile.pointer;
    if (pick < 8) return 4'd0;
    return 4'(1 + random.below(10));
  endfunction

  // Slots from bit 0: alu0, alu1, mul0, mul1, divide, memory, move
  function automatic logic [111:0] draw_word(generator random, profile_t profile);
    logic [111:0] word;
    word = '0;
    for (int unit = 0; unit < 2; unit++) begin
      if (random.chance(profile.alu)) begin
        word[unit * 23 +: 23] = {specifier(random, profile), destination(random, profile),
                                 specifier(random, profile), specifier(random, profile),
                                 4'(random.below(16))};
        if (word[unit * 23 +: 4] == 4'd0) word[unit * 23 +: 4] = 4'(1 + random.below(13));
      end
    end
    for (int unit = 0; unit < 2; unit++) begin
      if (random.chance(profile.mul))
        word[46 + unit * 21 +: 21] = {specifier(random, profile), destination(random, profile),
                                      specifier(random, profile), specifier(random, profile),
                                      2'(1 + random.below(3))};
    end
    if (random.chance(profile.divide))
      word[98:88] = {specifier(random, profile), specifier(random, profile), 1'b1};
    if (random.chance(profile.pop)) word[100:99] = 2'd1;
    else if (random.chance(profile.spad_read)) word[100:99] = 2'(2 + random.below(2));
    if (random.chance(profile.move))
      word[111:101] = {specifier(random, profile), destination(random, profile),
                       2'(random.below(4))};
    // Rare words of random bits
    if (random.chance(2)) word = 112'({random.next(), random.next()});
    return word;
  endfunction

  // Stream samples at the ends of the range reach the saturation, overflow
  // and divide corner cases far more often than uniform ones
  localparam logic [15:0] EDGE_SAMPLES [8] = '{16'h8000, 16'h8001, 16'h7fff, 16'hffff,
                                                16'h0000, 16'h0001, 16'hc000, 16'h4000};

  function automatic logic [15:0] draw_sample(generator random);
    if (random.chance(25)) return EDGE_SAMPLES[3'(random.below(8))];
    return 16'(random.next());
  endfunction

  task automatic drive_traffic(int run_seed);
    generator random;
    profile_t profile;
    int       phase_left;
    random = new(longint'(run_seed) * 4 + 1);
    phase_left = 0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (phase_left == 0) begin
        profile = draw_profile(random);
        phase_left = 500 + random.below(4000);
      end
      phase_left--;

      vliw_word  = draw_word(random, profile);
      vliw_valid = (!stall_seen || random.chance(profile.careless)) && random.chance(profile.vliw);
      sin_valid  = random.chance(profile.sin);
      sin_data   = {draw_sample(random), draw_sample(random)};
      sout_ready = random.chance(profile.sout);
      scan_in    = CHAINS'(random.next());
    end
  endtask

  // ==========================================================================
  // Ring and resets
  // ==========================================================================

  function automatic logic [15:0] draw_frame(generator random);
    case (random.below(3))
      0: return 16'(random.below(64));
      1: return 16'(random.next());
      default: return 16'hffff;
    endcase
  endfunction

  function automatic logic [8:0] draw_upper(generator random, logic [8:0] lower);
    if (random.chance(85)) return lower + 9'(random.below(512 - int'(lower)));
    return 9'(random.below(512));
  endfunction

  function automatic logic [86:0] draw_settings(generator random);
    logic [86:0] settings;
    settings = RING_DEFAULTS;
    settings[SP0_LOWER_LSB +: 9]     = 9'(random.below(512));
    settings[SP0_UPPER_LSB +: 9]     = draw_upper(random, settings[SP0_LOWER_LSB +: 9]);
    settings[SP1_LOWER_LSB +: 9]     = 9'(random.below(512));
    settings[SP1_UPPER_LSB +: 9]     = draw_upper(random, settings[SP1_LOWER_LSB +: 9]);
    settings[IN_THRESHOLD_LSB +: 8]  = random.chance(70) ? 8'(random.below(16)) : 8'(random.below(256));
    settings[OUT_THRESHOLD_LSB +: 8] = random.chance(70) ? 8'(random.below(16)) : 8'(random.below(256));
    settings[IN_FRAME_LSB +: 16]     = draw_frame(random);
    settings[OUT_FRAME_LSB +: 16]    = draw_frame(random);
    settings[FLAGS_LSB +: 3]         = random.chance(30) ? 3'(random.below(8)) : 3'd0;
    return settings;
  endfunction

  // Resets change a little after a rising clk edge, which keeps them at least
  // 0.5 ns away from every clk_ring edge at the default periods.
  task automatic pulse_ring_reset(generator random);
    @(posedge clk);
    #(drive_delay);
    rst_ring_n = 1'b0;
    u_ring.note_reset();
    repeat (5 + random.below(40)) @(posedge clk);
    #(drive_delay);
    rst_ring_n = 1'b1;
    ring_resets++;
  endtask

  task automatic drive_ring(int run_seed);
    generator    random;
    logic [86:0] captured;
    int          pick;
    random = new(longint'(run_seed) * 4 + 2);
    forever begin
      u_ring.idle(random.below(150));
      pick = random.below(100);
      if (pick < 60) begin
        u_ring.write(draw_settings(random));
        ring_writes++;
      end else if (pick < 93) begin
        u_ring.read(captured);
        ring_reads++;
      end else begin
        pulse_ring_reset(random);
      end
    end
  endtask

  task automatic drive_resets(int run_seed);
    generator random;
    random = new(longint'(run_seed) * 4 + 3);
    forever begin
      repeat (10000 + random.below(60000)) @(posedge clk);
      #(drive_delay);
      rst_n = 1'b0;
      repeat (1 + random.below(20)) @(posedge clk);
      #(drive_delay);
      rst_n = 1'b1;
      compute_resets++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    int words;
    int unchanged;
    words = compare_memory_words();
    if (differences.size() > 0) report_differences("in the memory arrays at the end");

    unchanged = 0;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (changes[index] == 0) begin
        unchanged++;
        $display("lockstep: register %s never changed", names[index]);
      end
    end

    $display("lockstep: seed %0d, %0d cycles compared from %0.2f ns to %0.2f ns", seed, compared,
             first_compare, $realtime);
    $display("lockstep: %0d registers (%0d bits), %0d ports and the pins of %0d memories compared every cycle",
             REGISTER_COUNT, register_bits, PORT_COUNT, MEMORY_COUNT);
    $display("lockstep: %0d memory words compared at the end", words);
    $display("lockstep: %0d of %0d registers changed", REGISTER_COUNT - unchanged, REGISTER_COUNT);
    $display("activity: words presented %0d, executed %0d, frozen cycles %0d, queue writes %0d, presented in a stall %0d",
             words_presented, executed, frozen, queue_writes, stall_ignored);
    $display("activity: beats in %0d, beats out %0d, pops %0d, OUT writes %0d",
             beats_in, beats_out, pops, out_writes);
    $display("activity: scratchpad reads %0d, writes %0d, pointer loads %0d",
             spad_reads, spad_writes, pointer_loads);
    $display("activity: ring writes %0d, reads %0d, ring resets %0d, compute resets %0d",
             ring_writes, ring_reads, ring_resets, compute_resets);

    if (executed == 0 || beats_in == 0 || beats_out == 0 || ring_writes == 0) begin
      $display("ERROR the run did no real work");
      errors++;
    end
    if (errors == 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL");
    $finish;
  endtask

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 32;

  initial begin
    generator memory_random;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("registers=%d", minimum_registers));

    memory_random = new(longint'(seed) * 4);
    fill_memories(memory_random);
    list_registers();
    if (REGISTER_COUNT == 0 || REGISTER_COUNT < minimum_registers) begin
      $display("ERROR %0d registers in the list, %0d expected", REGISTER_COUNT, minimum_registers);
      errors++;
    end
    if (errors > 0) begin
      $display("LOCKSTEP FAIL");
      $finish;
    end

    // Both resets fall at an edge, so both designs see them before any clock
    #0.5;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;

    // The registers differ until the resets have acted in both clock domains
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(drive_delay);
    comparing = 1'b1;
    first_compare = $realtime;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #(drive_delay);
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;

    $display("lockstep: seed %0d, %0d cycles, clk period %0.3f ns, %0d registers", seed, cycles,
             clk_period, REGISTER_COUNT);
    fork
      drive_traffic(seed);
      drive_ring(seed);
      drive_resets(seed);
    join_none
  end

endmodule
