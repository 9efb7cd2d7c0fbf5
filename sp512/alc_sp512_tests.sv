// ----------------------------------------------------------------------------
// alc_sp512_tests.sv  Tests of the scratchpad derivative alc_cluster_sp512
// ----------------------------------------------------------------------------
// The tests run inside alc_cluster_tb, which sends them every +test=NAME that
// it does not know itself. Expected values come from a scratchpad reference
// kept here, whose own tables are checked against the specification first.

module alc_sp512_tests;

  timeunit 1ns;
  timeprecision 1ps;

  import alc_tb_pkg::*;

  // Case records are of the bench's own type case_t; the bench holds one for
  // these tests (alc_cluster_tb.sp512_case), used by one test at a time.

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          BANK          = SP_HALFWORDS;   // halfwords a bank
  localparam logic [3:0]  DEST_SP0PTR   = 4'd14;
  localparam logic [3:0]  DEST_SP1PTR   = 4'd15;
  localparam logic [3:0]  OP_CMPEQ      = 4'd11;
  localparam logic [3:0]  OP_MOV        = 4'd13;
  localparam logic [22:0] ALU_IDLE      = '0;

  // ==========================================================================
  // Errors go to the bench's own count
  // ==========================================================================

  function automatic void fail(string text);
    alc_cluster_tb.fail(text);
  endfunction

  task automatic clk_cycles(int count);
    alc_cluster_tb.clk_cycles(count);
  endtask

  // ==========================================================================
  // Fill values: distinct over all 2,048 halfwords of both banks (an odd
  // multiplier is a bijection modulo 2^16)
  // ==========================================================================

  function automatic logic [15:0] fill_value(int bank, int address);
    return 16'((bank * BANK + address) * 29 + 16'h2468);
  endfunction

  int decode_map [logic [15:0]];

  function automatic void build_decode_map();
    decode_map.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < BANK; address++)
        decode_map[fill_value(bank, address)] = bank * BANK + address;
  endfunction

  // Where a value seen on the outbound stream was written by the fill
  function automatic string where_from(logic [15:0] value);
    if ($isunknown(value)) return "unknown";
    if (!decode_map.exists(value)) return "no fill value";
    return $sformatf("fill value of bank %0d halfword %0d", decode_map[value] / BANK,
                     decode_map[value] % BANK);
  endfunction

  // ==========================================================================
  // Reference of the scratchpad
  // ==========================================================================

  logic [15:0] m_mem [2][BANK];
  int          m_ptr [2];
  int          m_lower [2];
  int          m_upper [2];

  function automatic int next_pointer(int pointer, int lower, int upper);
    return pointer == upper ? lower : (pointer + 1) % BANK;
  endfunction

  // Bounds in use are those of the settings the program runs with
  function automatic void model_bounds(ring_t settings);
    m_lower[0] = int'(settings[SP0_LOWER_LSB +: BOUND_BITS]);
    m_upper[0] = int'(settings[SP0_UPPER_LSB +: BOUND_BITS]);
    m_lower[1] = int'(settings[SP1_LOWER_LSB +: BOUND_BITS]);
    m_upper[1] = int'(settings[SP1_UPPER_LSB +: BOUND_BITS]);
  endfunction

  // A compute reset returns the pointers to 0 and keeps the SRAMs
  function automatic void model_compute_reset();
    m_ptr[0] = 0;
    m_ptr[1] = 0;
  endfunction

  function automatic int model_write(int bank, logic [15:0] value);
    int address;
    address = m_ptr[bank];
    m_mem[bank][address] = value;
    m_ptr[bank] = next_pointer(m_ptr[bank], m_lower[bank], m_upper[bank]);
    return address;
  endfunction

  function automatic int model_read(int bank, output logic [15:0] value);
    int address;
    address = m_ptr[bank];
    value = m_mem[bank][address];
    m_ptr[bank] = next_pointer(m_ptr[bank], m_lower[bank], m_upper[bank]);
    return address;
  endfunction

  // A pointer load takes bits 9:0 of the value (section 17.2)
  function automatic void model_load(int bank, logic [15:0] value);
    m_ptr[bank] = int'(value[BOUND_BITS-1:0]);
  endfunction

  // ==========================================================================
  // Settings helpers
  // ==========================================================================

  function automatic ring_t with_bounds(ring_t settings, int lower0, int upper0, int lower1,
                                        int upper1);
    ring_t value;
    value = settings;
    value[SP0_LOWER_LSB +: BOUND_BITS] = BOUND_BITS'(lower0);
    value[SP0_UPPER_LSB +: BOUND_BITS] = BOUND_BITS'(upper0);
    value[SP1_LOWER_LSB +: BOUND_BITS] = BOUND_BITS'(lower1);
    value[SP1_UPPER_LSB +: BOUND_BITS] = BOUND_BITS'(upper1);
    return value;
  endfunction

  // One-word inbound and outbound banks, so short programs flow
  function automatic ring_t short_banks();
    return with_thresholds(RING_DEFAULTS, 1, 1);
  endfunction

  // ==========================================================================
  // Program builder
  // ==========================================================================
  // Words are built in issue order. Each call that accesses the scratchpad
  // updates the reference, so the expected outbound halfwords follow the
  // specification, not the RTL. exp_where holds bank * 1024 + halfword for a
  // read, -1 for a constant.

  logic [111:0] prog [$];
  logic [31:0]  inbound [$];
  logic [15:0]  exp_half [$];
  int           exp_where [$];

  function automatic void builder_clear();
    prog.delete();
    inbound.delete();
    exp_half.delete();
    exp_where.delete();
  endfunction

  function automatic logic [111:0] mem_move(logic [1:0] memory, logic [1:0] source,
                                            logic [3:0] dest, int waddr = 0);
    return memory_word(memory, source, dest, 5'(waddr));
  endfunction

  function automatic logic [3:0] sp_dest(int bank);
    return bank == 0 ? DEST_SP0 : DEST_SP1;
  endfunction

  function automatic logic [1:0] sp_read(int bank);
    return bank == 0 ? MEMORY_SPRD0 : MEMORY_SPRD1;
  endfunction

  function automatic void emit(logic [111:0] word);
    prog.push_back(word);
  endfunction

  function automatic void nops(int count);
    repeat (count) emit('0);
  endfunction

  // POP one inbound word; moves in the words that follow see it
  function automatic void pop_pair(logic [15:0] low, logic [15:0] high);
    inbound.push_back({high, low});
    emit(mem_move(MEMORY_POP, MOVE_LOW, DEST_NONE));
    emit('0);
  endfunction

  // Pointer loads through the move lane; a negative value leaves the bank
  function automatic void load_pointers(int value0, int value1);
    pop_pair(16'(value0 < 0 ? 0 : value0), 16'(value1 < 0 ? 0 : value1));
    if (value0 >= 0) begin
      emit(mem_move(MEMORY_NONE, MOVE_LOW, DEST_SP0PTR));
      model_load(0, 16'(value0));
    end
    if (value1 >= 0) begin
      emit(mem_move(MEMORY_NONE, MOVE_HIGH, DEST_SP1PTR));
      model_load(1, 16'(value1));
    end
  endfunction

  // Writes at the bank pointer, two halfwords an inbound word: the POP of
  // the next word runs beside the move of the low half, whose stream word
  // register still holds the previous word until the move of the high half
  function automatic void write_bank(int bank, logic [15:0] values [$]);
    int pairs;
    pairs = (values.size() + 1) / 2;
    if (pairs == 0) return;
    for (int i = 0; i < pairs; i++)
      inbound.push_back({2 * i + 1 < values.size() ? values[2 * i + 1] : 16'h0, values[2 * i]});
    emit(mem_move(MEMORY_POP, MOVE_LOW, DEST_NONE));
    emit('0);
    for (int i = 0; i < pairs; i++) begin
      emit(mem_move(i + 1 < pairs ? MEMORY_POP : MEMORY_NONE, MOVE_LOW, sp_dest(bank)));
      void'(model_write(bank, values[2 * i]));
      if (2 * i + 1 < values.size()) begin
        emit(mem_move(MEMORY_NONE, MOVE_HIGH, sp_dest(bank)));
        void'(model_write(bank, values[2 * i + 1]));
      end
    end
  endfunction

  // Back-to-back reads at the bank pointer, each moved to OUT two words later
  function automatic void read_bank(int bank, int count);
    for (int j = 0; j < count + 2; j++) begin
      emit(mem_move(j < count ? sp_read(bank) : MEMORY_NONE, j >= 2 ? MOVE_SCRATCH : MOVE_LOW,
                    j >= 2 ? DEST_OUT : DEST_NONE));
      if (j < count) expect_read(bank);
    end
  endfunction

  function automatic void expect_read(int bank);
    logic [15:0] value;
    int          address;
    address = model_read(bank, value);
    exp_half.push_back(value);
    exp_where.push_back(bank * BANK + address);
  endfunction

  // OUT halfwords of value 1 from alu0 (CMPEQ 0 0), one a word, then a NOP
  // so that no move-lane OUT meets the last ALU write
  function automatic void out_ones(int count);
    for (int i = 0; i < count; i++) begin
      emit(vliw(alu_slot(OP_CMPEQ, SPEC_ZERO, SPEC_ZERO, DEST_OUT, 5'd0), ALU_IDLE, '0));
      exp_half.push_back(16'h0001);
      exp_where.push_back(-1);
    end
    emit('0);
  endfunction

  // Completes the last outbound word, or fills banks of the given size
  function automatic void pad_out(int multiple);
    int extra;
    extra = (multiple - exp_half.size() % multiple) % multiple;
    if (extra > 0) out_ones(extra);
  endfunction

  // Flush: results land only when later words execute (section 7)
  function automatic void finish_program();
    nops(24);
  endfunction

  // ==========================================================================
  // Running a built program
  // ==========================================================================

  // Starts the program with the settings given: with fresh = 1 after a
  // compute reset (pointers 0), otherwise on the pointers left by the last
  // program. Outbound words are judged here, halfword by halfword.
  task automatic run_built(string name, ring_t settings, bit fresh, int slowdown = 4,
                           traffic_t traffic = quiet_traffic());
    if (exp_half.size() % 2 != 0) begin
      fail($sformatf("%s: bench error, %0d OUT halfwords do not fill whole words", name,
                     exp_half.size()));
      return;
    end
    if (fresh) begin
      alc_cluster_tb.fresh_start(settings);
      model_compute_reset();
    end else begin
      alc_cluster_tb.set_ring(settings);
      clk_cycles(8);
    end
    model_check_bounds(settings);
    load_built(name);
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, traffic);
    alc_cluster_tb.await_case(alc_cluster_tb.sp512_case, slowdown);
    alc_cluster_tb.stop_components();
    void'(judge_outputs(name, 1'b1));
  endtask

  function automatic void model_check_bounds(ring_t settings);
    if (m_lower[0] != int'(settings[SP0_LOWER_LSB +: BOUND_BITS])
        || m_upper[0] != int'(settings[SP0_UPPER_LSB +: BOUND_BITS])
        || m_lower[1] != int'(settings[SP1_LOWER_LSB +: BOUND_BITS])
        || m_upper[1] != int'(settings[SP1_UPPER_LSB +: BOUND_BITS]))
      fail("bench error: the program was built for other bounds than those it runs with");
  endfunction

  function automatic void load_built(string name);
    alc_cluster_tb.sp512_case.name = name;
    alc_cluster_tb.sp512_case.words = prog.size();
    alc_cluster_tb.sp512_case.inputs = inbound.size();
    alc_cluster_tb.sp512_case.outputs = exp_half.size() / 2;
    foreach (prog[i]) alc_cluster_tb.u_seq.set_word(i, prog[i]);
    foreach (inbound[i]) alc_cluster_tb.u_source.set_word(i, inbound[i]);
    for (int i = 0; i < alc_cluster_tb.sp512_case.outputs; i++) alc_cluster_tb.u_sink.expect_decoded(i);
    alc_cluster_tb.u_sink.case_name = name;
    alc_cluster_tb.u_seq.case_name = name;
  endfunction

  function automatic logic [15:0] seen_half(int index);
    logic [31:0] word;
    word = alc_cluster_tb.u_sink.received_words[index / 2];
    return index % 2 ? word[31:16] : word[15:0];
  endfunction

  // Returns the number of halfwords that differ
  function automatic int judge_outputs(string name, bit report);
    int differ;
    int shown;
    differ = 0;
    shown = 0;
    for (int i = 0; i < exp_half.size(); i++) begin
      logic [15:0] seen;
      if (i / 2 >= alc_cluster_tb.u_sink.received) break;
      seen = seen_half(i);
      if (seen !== exp_half[i]) begin
        differ++;
        if (report && shown < 12) begin
          shown++;
          if (exp_where[i] >= 0)
            fail($sformatf("%s: OUT halfword %0d read bank %0d halfword %0d, expected %04h, seen %04h (%s)",
                           name, i, exp_where[i] / BANK, exp_where[i] % BANK, exp_half[i], seen,
                           where_from(seen)));
          else
            fail($sformatf("%s: OUT halfword %0d expected %04h, seen %04h", name, i, exp_half[i],
                           seen));
        end
      end
    end
    if (report && differ > shown)
      fail($sformatf("%s: %0d OUT halfwords differ in all", name, differ));
    return differ;
  endfunction

  // ==========================================================================
  // Fill of both banks with the fill values (default bounds, pointers from 0)
  // ==========================================================================

  function automatic void build_fill(int bank);
    logic [15:0] values [$];
    for (int address = 0; address < BANK; address++) values.push_back(fill_value(bank, address));
    write_bank(bank, values);
  endfunction

  // Each bank gets 1,024 writes from pointer 0 with bounds 0 and 1,023, so
  // both pointers wrap at 1,023 and end at 0.
  task automatic fill_banks(string name);
    ring_t settings;
    settings = with_thresholds(RING_DEFAULTS, 1, 256);
    model_bounds(settings);
    model_compute_reset();
    builder_clear();
    build_fill(0);
    build_fill(1);
    finish_program();
    run_built({name, " fill"}, settings, 1'b1);
    if (m_ptr[0] != 0 || m_ptr[1] != 0) fail("bench error: the fill leaves the pointers off 0");
  endtask

  // ==========================================================================
  // sp_wrap
  // ==========================================================================

  // Reads six halfwords of each bank from the pointers loaded, with the
  // bounds of the settings given (loaded by a ring write)
  task automatic wrap_case(string label, int lower0, int upper0, int lower1, int upper1,
                           int load0, int load1, int expected0 [6], int expected1 [6]);
    ring_t settings;
    settings = with_bounds(short_banks(), lower0, upper0, lower1, upper1);
    model_bounds(settings);
    builder_clear();
    load_pointers(load0, load1);
    read_bank(0, 6);
    read_bank(1, 6);
    finish_program();
    check_plan(label, expected0, expected1);
    run_built({"sp_wrap ", label}, settings, 1'b0);
    $display("sp_wrap: %s checked", label);
  endtask

  // The addresses the builder's reference expects must be those of the
  // table in section 17.2, so that a fault in the reference cannot hide one
  // in the design
  function automatic void check_plan(string label, int expected0 [6], int expected1 [6]);
    for (int i = 0; i < 6; i++) begin
      if (exp_where[i] != expected0[i])
        fail($sformatf("sp_wrap %s: bench error, read %0d of bank 0 planned at %0d, the table says %0d",
                       label, i, exp_where[i] % BANK, expected0[i]));
      if (exp_where[6 + i] != BANK + expected1[i])
        fail($sformatf("sp_wrap %s: bench error, read %0d of bank 1 planned at %0d, the table says %0d",
                       label, i, exp_where[6 + i] % BANK, expected1[i]));
    end
  endfunction

  task automatic test_sp_wrap();
    ring_t settings;
    build_decode_map();
    fill_banks("sp_wrap");

    // Reset bounds: the pointers are loaded under written settings, then a
    // ring reset brings the defaults (0 and 1,023) into use. The inbound
    // threshold of the defaults is 256 words, so no word is popped then, and
    // the outbound halfwords fill one whole default bank of 256 words.
    settings = short_banks();
    model_bounds(settings);
    builder_clear();
    load_pointers(509, 1021);
    finish_program();
    run_built("sp_wrap pointer loads", settings, 1'b0);

    alc_cluster_tb.pulse_ring_reset();
    clk_cycles(12);
    alc_cluster_tb.read_ring("sp_wrap defaults after a ring reset", 3'b000, 1'b0);
    model_bounds(RING_DEFAULTS);
    builder_clear();
    read_bank(0, 6);
    read_bank(1, 6);
    pad_out(512);
    finish_program();
    check_plan("reset bounds", '{509, 510, 511, 512, 513, 514}, '{1021, 1022, 1023, 0, 1, 2});
    run_built("sp_wrap reset bounds", RING_DEFAULTS, 1'b0);
    $display("sp_wrap: reset bounds checked, bank 0 from 509 and bank 1 from 1021");

    // The rows of the table in section 17.2, each on one bank with another
    // row on the other bank
    wrap_case("upper 511 / pointer above the upper bound", 0, 511, 0, 511, 509, 1021,
              '{509, 510, 511, 0, 1, 2}, '{1021, 1022, 1023, 0, 1, 2});
    wrap_case("lower 600 upper 1023 / upper 700", 600, 1023, 0, 700, 1021, 1021,
              '{1021, 1022, 1023, 600, 601, 602}, '{1021, 1022, 1023, 0, 1, 2});
    wrap_case("upper 700 from 798 / lower 900 upper 700", 0, 700, 900, 700, 798, 698,
              '{798, 799, 800, 801, 802, 803}, '{698, 699, 700, 900, 901, 902});
    wrap_case("lower 520 upper 700 / lower 600 upper 1023", 520, 700, 600, 1023, 698, 1022,
              '{698, 699, 700, 520, 521, 522}, '{1022, 1023, 600, 601, 602, 603});
    wrap_case("lower 900 upper 700 / reset-like bounds from 1021", 900, 700, 0, 1023, 699, 1021,
              '{699, 700, 900, 901, 902, 903}, '{1021, 1022, 1023, 0, 1, 2});

    // Pointer loads take bits 9:0: bits 15:10 set are ignored, bit 9 is kept
    // when set and when clear
    wrap_case("loads FC00|777 / FDFF", 777, 779, 0, 1023, 16'hfc00 | 777, 16'hfdff,
              '{777, 778, 779, 777, 778, 779}, '{511, 512, 513, 514, 515, 516});
    wrap_case("loads 0200|3 / 0300", 0, 1023, 0, 1023, 16'h0200 | 3, 16'h0300,
              '{515, 516, 517, 518, 519, 520}, '{768, 769, 770, 771, 772, 773});
  endtask

  // ==========================================================================
  // sp_collide
  // ==========================================================================

  localparam logic [15:0] COLLIDE_VALUE0 = 16'hc0de;
  localparam logic [15:0] COLLIDE_VALUE1 = 16'hbeef;

  task automatic test_sp_collide();
    ring_t       plain;
    ring_t       bounded;
    logic [15:0] values [$];

    // Known values at 777..780 and 600 of bank 0, 1000..1003 of bank 1, and
    // others at the halfwords 512 lower, where a pointer without bit 9 lands
    plain = short_banks();
    model_bounds(plain);
    model_compute_reset();
    build_decode_map();
    builder_clear();
    load_pointers(777, 1000);
    values.delete();
    for (int i = 0; i < 4; i++) values.push_back(fill_value(0, 777 + i));
    write_bank(0, values);
    values.delete();
    for (int i = 0; i < 4; i++) values.push_back(fill_value(1, 1000 + i));
    write_bank(1, values);
    load_pointers(265, 488);
    values.delete();
    for (int i = 0; i < 4; i++) values.push_back(fill_value(0, 265 + i));
    write_bank(0, values);
    values.delete();
    for (int i = 0; i < 4; i++) values.push_back(fill_value(1, 488 + i));
    write_bank(1, values);
    load_pointers(600, -1);
    write_bank(0, '{fill_value(0, 600)});

    // A pointer load beside an access on each bank: the access uses the old
    // pointer (777, 1000), the load sets 779 and 1002, no flag
    load_pointers(777, 1000);
    pop_pair(16'd779, 16'd1002);
    emit(mem_move(MEMORY_SPRD0, MOVE_LOW, DEST_SP0PTR));
    expect_read(0);
    model_load(0, 16'd779);
    emit(mem_move(MEMORY_SPRD1, MOVE_HIGH, DEST_SP1PTR));
    expect_read(1);
    model_load(1, 16'd1002);
    emit(mem_move(MEMORY_SPRD0, MOVE_SCRATCH, DEST_OUT));
    expect_read(0);
    emit(mem_move(MEMORY_SPRD1, MOVE_SCRATCH, DEST_OUT));
    expect_read(1);
    emit(mem_move(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT));
    emit(mem_move(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT));
    finish_program();
    if (exp_where.size() != 4 || exp_where[0] != 777 || exp_where[1] != BANK + 1000
        || exp_where[2] != 779 || exp_where[3] != BANK + 1002)
      fail("sp_collide: bench error, the pointer loads beside an access are planned wrong");
    run_built("sp_collide setup", plain, 1'b1);
    alc_cluster_tb.read_ring("sp_collide before the meeting", 3'b000, 1'b1);

    // Bank 0 meets at 777 = its upper bound, so the one advance goes to the
    // lower bound 600; bank 1 meets at 1000 with the default bounds.
    bounded = with_bounds(plain, 600, 777, 0, 1023);
    model_bounds(bounded);
    builder_clear();
    load_pointers(777, 1000);
    pop_pair(COLLIDE_VALUE0, COLLIDE_VALUE1);
    emit(mem_move(MEMORY_SPRD0, MOVE_LOW, DEST_SP0));
    void'(model_write(0, COLLIDE_VALUE0));
    m_ptr[0] = 777;                                 // one access, one advance
    expect_read(0);
    emit(mem_move(MEMORY_SPRD1, MOVE_HIGH, DEST_SP1));
    void'(model_write(1, COLLIDE_VALUE1));
    m_ptr[1] = 1000;
    expect_read(1);
    emit(mem_move(MEMORY_SPRD0, MOVE_SCRATCH, DEST_OUT));
    expect_read(0);
    emit(mem_move(MEMORY_SPRD1, MOVE_SCRATCH, DEST_OUT));
    expect_read(1);
    emit(mem_move(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT));
    emit(mem_move(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT));
    if (exp_half[0] !== COLLIDE_VALUE0 || exp_half[1] !== COLLIDE_VALUE1 || exp_where[2] != 600
        || exp_where[3] != BANK + 1001)
      fail("sp_collide: bench error, the meeting is planned wrong");

    // Written halfwords read back, and those 512 lower untouched
    load_pointers(777, 1000);
    read_bank(0, 2);
    read_bank(1, 3);
    load_pointers(265, 488);
    read_bank(0, 1);
    read_bank(1, 1);
    pad_out(2);
    finish_program();
    run_built("sp_collide meeting", bounded, 1'b0);
    alc_cluster_tb.read_ring("sp_collide after the meeting", 3'b100, 1'b1);
    $display("sp_collide: reads returned %04h and %04h at bank 0 halfword 777 and bank 1 halfword 1000, conflict flag set",
             seen_half(0), seen_half(1));
  endtask

  // ==========================================================================
  // sp_ring
  // ==========================================================================

  typedef struct {
    string name;
    int    lsb;
    int    width;
  } field_t;

  function automatic void ring_fields(output field_t fields [8]);
    fields[0] = '{"sp0_lower", SP0_LOWER_LSB, BOUND_BITS};
    fields[1] = '{"sp0_upper", SP0_UPPER_LSB, BOUND_BITS};
    fields[2] = '{"sp1_lower", SP1_LOWER_LSB, BOUND_BITS};
    fields[3] = '{"sp1_upper", SP1_UPPER_LSB, BOUND_BITS};
    fields[4] = '{"in_threshold", IN_THRESHOLD_LSB, 8};
    fields[5] = '{"out_threshold", OUT_THRESHOLD_LSB, 8};
    fields[6] = '{"in_frame", IN_FRAME_LSB, 16};
    fields[7] = '{"out_frame", OUT_FRAME_LSB, 16};
  endfunction

  // The map of section 17.2 as the bench package holds it
  function automatic void check_map(field_t fields [8]);
    int expected_lsb [8] = '{0, 10, 20, 30, 40, 48, 56, 72};
    int next;
    next = 0;
    for (int i = 0; i < 8; i++) begin
      if (fields[i].lsb != expected_lsb[i] || fields[i].lsb != next)
        fail($sformatf("sp_ring: bench error, %s at bit %0d", fields[i].name, fields[i].lsb));
      next = fields[i].lsb + fields[i].width;
    end
    if (next != SETTINGS_BITS || FLAGS_LSB != 88 || RING_LENGTH != 91)
      fail("sp_ring: bench error, the map does not end at bits 87, 90 and 91");
    if (RING_DEFAULTS !== {3'b000, 16'hffff, 16'hffff, 8'hff, 8'hff, 10'd1023, 10'd0, 10'd1023, 10'd0})
      fail("sp_ring: bench error, defaults differ from section 17.2");
  endfunction

  // Each field alone at all ones, alone at zero among ones, and at a pattern
  // of its own, written by shift and update and read back by capture and shift
  task automatic ring_read_back(field_t fields [8]);
    ring_t value;
    for (int i = 0; i < 8; i++) begin
      value = '0;
      value[fields[i].lsb +: 16] = 16'hffff >> (16 - fields[i].width);
      alc_cluster_tb.set_ring(value);
      alc_cluster_tb.read_ring($sformatf("sp_ring %s alone at ones", fields[i].name), 3'b000, 1'b1);
      value = '1;
      value[FLAGS_LSB +: 3] = 3'b000;
      for (int bit_index = 0; bit_index < fields[i].width; bit_index++)
        value[fields[i].lsb + bit_index] = 1'b0;
      alc_cluster_tb.set_ring(value);
      alc_cluster_tb.read_ring($sformatf("sp_ring %s alone at zero", fields[i].name), 3'b000, 1'b1);
    end
    value = '0;
    value[SP0_LOWER_LSB +: BOUND_BITS]  = 10'h2a5;
    value[SP0_UPPER_LSB +: BOUND_BITS]  = 10'h35a;
    value[SP1_LOWER_LSB +: BOUND_BITS]  = 10'h1c3;
    value[SP1_UPPER_LSB +: BOUND_BITS]  = 10'h23c;
    value[IN_THRESHOLD_LSB +: 8]        = 8'h96;
    value[OUT_THRESHOLD_LSB +: 8]       = 8'h69;
    value[IN_FRAME_LSB +: 16]           = 16'hc3a5;
    value[OUT_FRAME_LSB +: 16]          = 16'h5a3c;
    alc_cluster_tb.set_ring(value);
    alc_cluster_tb.read_ring("sp_ring every field at a pattern", 3'b000, 1'b1);
    alc_cluster_tb.set_ring(RING_DEFAULTS);
    $display("sp_ring: every field written and read back alone at ones, at zero and at a pattern");
  endtask

  // Bounds seen in use: each bound with bit 9 set and a value whose
  // neighbours in the ring differ
  task automatic ring_bounds_in_use();
    ring_t settings;
    fill_banks("sp_ring");
    settings = with_bounds(short_banks(), 513, 1022, 682, 693);
    model_bounds(settings);
    builder_clear();
    load_pointers(1020, 691);
    read_bank(0, 5);
    read_bank(1, 5);
    pad_out(2);
    finish_program();
    if (exp_where[3] != 513 || exp_where[8] != BANK + 682)
      fail("sp_ring: bench error, the bounds are planned wrong");
    run_built("sp_ring bounds in use", settings, 1'b0);
    $display("sp_ring: bounds 513/1022 and 682/693 in use");
  endtask

  // Thresholds and frames seen in use
  task automatic ring_streams_in_use();
    logic [111:0] out_word;
    int           index;

    // Nothing is popped, so the inbound side takes two banks of the
    // threshold or frame in use
    for (int i = 0; i < 64; i++) alc_cluster_tb.u_source.set_word(i, 32'h3a00_0000 + i);
    alc_cluster_tb.fresh_start(with_thresholds(RING_DEFAULTS, 5, 256));
    alc_cluster_tb.u_source.start(64, quiet_traffic());
    clk_cycles(200);
    if (alc_cluster_tb.u_source.next_index != 10)
      fail($sformatf("sp_ring: in_threshold 5 words: %0d inbound words taken, expected 10",
                     alc_cluster_tb.u_source.next_index));
    alc_cluster_tb.u_source.stop();

    alc_cluster_tb.fresh_start(with_frames(RING_DEFAULTS, 7, 65536));
    alc_cluster_tb.u_source.start(64, quiet_traffic());
    clk_cycles(200);
    if (alc_cluster_tb.u_source.next_index != 14)
      fail($sformatf("sp_ring: in_frame 7 words: %0d inbound words taken, expected 14",
                     alc_cluster_tb.u_source.next_index));
    alc_cluster_tb.u_source.stop();

    // Outbound threshold of 3 words: 2 words stay, the third passes the bank
    out_word = vliw(alu_slot(OP_CMPEQ, SPEC_ZERO, SPEC_ZERO, DEST_OUT, 5'd0), ALU_IDLE, '0);
    index = 0;
    for (int i = 0; i < 4; i++) alc_cluster_tb.u_seq.set_word(index++, out_word);
    alc_cluster_tb.u_seq.set_word(index++, '0);
    for (int i = 0; i < 2; i++) alc_cluster_tb.u_seq.set_word(index++, out_word);
    for (int i = 0; i < 8; i++) alc_cluster_tb.u_seq.set_word(index++, '0);
    for (int i = 0; i < 3; i++) alc_cluster_tb.u_sink.expect_word(i, 32'h0001_0001);
    alc_cluster_tb.sp512_case.name = "sp_ring out_threshold";
    alc_cluster_tb.sp512_case.words = index;
    alc_cluster_tb.sp512_case.inputs = 0;
    alc_cluster_tb.sp512_case.outputs = 3;
    alc_cluster_tb.fresh_start(with_thresholds(RING_DEFAULTS, 256, 3));
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, quiet_traffic());
    alc_cluster_tb.u_seq.hold_index = 5;
    clk_cycles(60);
    if (alc_cluster_tb.u_sink.received != 0)
      fail($sformatf("sp_ring: out_threshold 3 words: %0d words left a bank holding 2",
                     alc_cluster_tb.u_sink.received));
    alc_cluster_tb.u_seq.hold_index = -1;
    alc_cluster_tb.await_case(alc_cluster_tb.sp512_case, 4);
    alc_cluster_tb.stop_components();

    // Outbound frame of 5 halfwords: the frame's last word is completed with
    // zero and its bank passes under the default threshold
    index = 0;
    for (int i = 0; i < 5; i++) alc_cluster_tb.u_seq.set_word(index++, out_word);
    for (int i = 0; i < 8; i++) alc_cluster_tb.u_seq.set_word(index++, '0);
    alc_cluster_tb.u_sink.expect_word(0, 32'h0001_0001);
    alc_cluster_tb.u_sink.expect_word(1, 32'h0001_0001);
    alc_cluster_tb.u_sink.expect_word(2, 32'h0000_0001);
    alc_cluster_tb.sp512_case.name = "sp_ring out_frame";
    alc_cluster_tb.sp512_case.words = index;
    alc_cluster_tb.sp512_case.outputs = 3;
    alc_cluster_tb.fresh_start(with_frames(RING_DEFAULTS, 65536, 5));
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, quiet_traffic());
    alc_cluster_tb.await_case(alc_cluster_tb.sp512_case, 4);
    alc_cluster_tb.stop_components();
    alc_cluster_tb.fresh_start(RING_DEFAULTS);
    $display("sp_ring: in_threshold, in_frame, out_threshold and out_frame in use");
  endtask

  // Flags captured into bits 88 to 90, and cleared by the clear request of
  // their own bit
  // A clear request in one bit of 88 to 90, then the flags left
  task automatic ring_clear(int flag, logic [2:0] left);
    ring_t clear;
    clear = RING_DEFAULTS;
    clear[FLAGS_LSB + flag] = 1'b1;
    alc_cluster_tb.u_ring.write(clear);
    alc_cluster_tb.u_ring.idle(4);
    alc_cluster_tb.u_ring.write(RING_DEFAULTS);
    alc_cluster_tb.ring_settings = RING_DEFAULTS;
    alc_cluster_tb.u_ring.idle(4);
    alc_cluster_tb.read_ring($sformatf("sp_ring after the clear request in bit %0d", FLAGS_LSB + flag),
                             left, 1'b1);
  endtask

  task automatic ring_flags();
    alc_cluster_tb.set_ring(RING_DEFAULTS);
    alc_cluster_tb.set_flags(3'b101);
    alc_cluster_tb.read_ring("sp_ring overflow and conflict in bits 88 and 90", 3'b101, 1'b1);
    ring_clear(0, 3'b100);
    alc_cluster_tb.set_flags(3'b010);
    alc_cluster_tb.read_ring("sp_ring divide_by_zero in bit 89", 3'b110, 1'b1);
    ring_clear(1, 3'b100);
    ring_clear(2, 3'b000);
    $display("sp_ring: flags captured into bits 88 to 90 and cleared by their own bits");
  endtask

  task automatic test_sp_ring();
    field_t fields [8];
    ring_fields(fields);
    check_map(fields);
    build_decode_map();
    alc_cluster_tb.read_ring("sp_ring defaults", 3'b000, 1'b1);
    ring_read_back(fields);
    ring_bounds_in_use();
    ring_streams_in_use();
    ring_flags();
  endtask

  // ==========================================================================
  // sp_fir
  // ==========================================================================

  // The workload's FIR (case fir) with its 16 taps read from bank 0 at
  // halfwords 520 to 535 instead of popped: the kernel's pops of words 0,
  // 2 .. 14 become SPRD0 in words 0 to 15, and the moves of words 2 to 17
  // take the scratchpad data register, which holds tap j in word j + 2.
  // A preamble writes the taps, then other values at halfwords 8 to 23,
  // where a pointer without bit 9 would put the taps.
  localparam int FIR_TAP_BASE = 520;
  localparam int FIR_TAPS     = 16;

  task automatic test_sp_fir();
    logic [111:0] kernel [$];
    logic [31:0]  samples [$];
    logic [15:0]  taps [$];
    logic [15:0]  decoys [$];
    ring_t        settings;
    int           preamble;
    int           outputs;
    int           words;
    longint       cycles;

    if (!alc_cluster_tb.load_case("fir", alc_cluster_tb.sp512_case)) return;
    for (int i = 0; i < alc_cluster_tb.sp512_case.words; i++) kernel.push_back(alc_cluster_tb.u_seq.program_words[i][111:0]);
    for (int i = 0; i < alc_cluster_tb.sp512_case.inputs; i++) samples.push_back(alc_cluster_tb.u_source.inbound_words[i][31:0]);

    // The kernel as the model schedules it: taps popped in words 0 to 14
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (kernel[j][100:99] != (j % 2 == 0 ? MEMORY_POP : MEMORY_NONE))
        fail($sformatf("sp_fir: word %0d of the fir kernel has memory operation %0d", j, kernel[j][100:99]));
      if (kernel[j + 2][102:101] != (j % 2 == 0 ? MOVE_LOW : MOVE_HIGH) || kernel[j + 2][106:103] == DEST_NONE)
        fail($sformatf("sp_fir: word %0d of the fir kernel does not move tap %0d", j + 2, j));
    end
    for (int i = 0; i < FIR_TAPS / 2; i++) begin
      taps.push_back(samples[i][15:0]);
      taps.push_back(samples[i][31:16]);
    end
    for (int i = 0; i < FIR_TAPS; i++) decoys.push_back(16'h4000 + 16'(i * 257));

    model_bounds(alc_cluster_tb.sp512_case.settings);
    model_compute_reset();
    build_decode_map();
    builder_clear();
    load_pointers(FIR_TAP_BASE, -1);
    write_bank(0, taps);
    load_pointers(FIR_TAP_BASE - 512, -1);
    write_bank(0, decoys);
    load_pointers(FIR_TAP_BASE, -1);
    preamble = prog.size();
    for (int i = 0; i < alc_cluster_tb.sp512_case.words; i++) begin
      logic [111:0] word;
      word = kernel[i];
      if (i < FIR_TAPS) word[100:99] = MEMORY_SPRD0;
      if (i >= 2 && i < FIR_TAPS + 2) word[102:101] = MOVE_SCRATCH;
      emit(word);
    end
    for (int i = FIR_TAPS / 2; i < alc_cluster_tb.sp512_case.inputs; i++) inbound.push_back(samples[i]);

    // One inbound frame over the preamble's words and the samples
    settings = with_frames(alc_cluster_tb.sp512_case.settings, inbound.size(),
                           int'(alc_cluster_tb.sp512_case.settings[OUT_FRAME_LSB +: 16]) + 1);
    alc_cluster_tb.sp512_case.name = "sp_fir";
    alc_cluster_tb.sp512_case.words = prog.size();
    alc_cluster_tb.sp512_case.inputs = inbound.size();
    foreach (prog[i]) alc_cluster_tb.u_seq.set_word(i, prog[i]);
    foreach (inbound[i]) alc_cluster_tb.u_source.set_word(i, inbound[i]);
    $display("sp_fir: taps at bank 0 halfwords %0d to %0d, other values at %0d to %0d, %0d preamble words",
             FIR_TAP_BASE, FIR_TAP_BASE + FIR_TAPS - 1, FIR_TAP_BASE - 512,
             FIR_TAP_BASE - 512 + FIR_TAPS - 1, preamble);

    alc_cluster_tb.begin_case(alc_cluster_tb.sp512_case, settings);
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, quiet_traffic());
    alc_cluster_tb.u_seq.window_first = alc_cluster_tb.sp512_case.window_first + preamble;
    alc_cluster_tb.u_seq.window_last  = alc_cluster_tb.sp512_case.window_last + preamble;
    alc_cluster_tb.await_case(alc_cluster_tb.sp512_case, 4);
    alc_cluster_tb.finish_case(alc_cluster_tb.sp512_case);

    outputs = 0;
    for (int i = alc_cluster_tb.sp512_case.window_first; i <= alc_cluster_tb.sp512_case.window_last; i++) outputs += out_writes(kernel[i]);
    words  = alc_cluster_tb.sp512_case.window_last - alc_cluster_tb.sp512_case.window_first + 1;
    cycles = alc_cluster_tb.u_seq.window_last_cycle - alc_cluster_tb.u_seq.window_first_cycle + 1;
    $display("FIGURE sp_fir_cycles %0d", cycles);
    $display("FIGURE sp_fir_outputs %0d", outputs);
    $display("sp_fir: %0d outputs in %0d cycles, %0.2f cycles an output, %0d outbound words checked",
             outputs, cycles, real'(cycles) / real'(outputs), alc_cluster_tb.u_sink.received);
    if (outputs == 0 || real'(cycles) / real'(outputs) > 8.0)
      fail($sformatf("sp_fir: %0d cycles for %0d outputs, above 8.0 cycles an output", cycles, outputs));
    if (real'(words) / real'(cycles) < 1.0)
      fail($sformatf("sp_fir: %0d words in %0d cycles, below one word a cycle", words, cycles));
  endtask

  // ==========================================================================
  // sp_reset
  // ==========================================================================

  // Compute reset alone in mid-traffic: a program loops over bank 0
  // halfwords 512..1023 (reads) and bank 1 halfwords 600..1023 (writes and
  // reads) with random gaps. During the reset the ring gets other bounds.
  // The first words after the ports open read both banks: the pointers are
  // 0 again, the SRAMs kept their halfwords and the new bounds are in use.
  task automatic reset_compute_in_traffic();
    ring_t       during;
    ring_t       later;
    logic [15:0] values [$];
    int          loops;

    during = with_bounds(short_banks(), 512, 1023, 600, 1023);
    later  = with_bounds(short_banks(), 700, 0, 550, 1);

    model_bounds(during);
    builder_clear();
    load_pointers(1000, 1010);
    loops = 40;
    for (int loop = 0; loop < loops; loop++) begin
      values = '{16'hd000 + 16'(2 * loop), 16'hd001 + 16'(2 * loop)};
      write_bank(1, values);
      read_bank(0, 3);
      read_bank(1, 1);
    end
    pad_out(2);
    finish_program();

    if (m_ptr[0] < 512 || m_ptr[1] < 512)
      fail("sp_reset: bench error, the traffic leaves a pointer below 512");
    alc_cluster_tb.fresh_start(during);
    load_built("sp_reset compute, traffic");
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, random_traffic(15));
    alc_cluster_tb.wait_for_word(alc_cluster_tb.sp512_case.words / 2);
    $display("sp_reset: compute reset at word %0d of %0d, %0d outbound words so far", alc_cluster_tb.u_seq.next_index,
             alc_cluster_tb.sp512_case.words, alc_cluster_tb.u_sink.received);
    void'(judge_outputs("sp_reset compute, traffic before the reset", 1'b1));

    // Reset with the ring rewritten while it lasts (section 8.3: the
    // settings in use are captured at the third clk edge after rst_n rises)
    alc_cluster_tb.assert_compute_reset();
    alc_cluster_tb.clk_cycles(3);
    alc_cluster_tb.set_ring(later);
    model_compute_reset();
    model_bounds(later);
    builder_clear();
    for (int i = 0; i < 4; i++) begin
      emit(mem_move(MEMORY_SPRD0, i >= 1 ? MOVE_SCRATCH : MOVE_LOW, i >= 1 ? DEST_OUT : DEST_NONE));
      expect_read(0);
      emit(mem_move(MEMORY_SPRD1, i >= 1 ? MOVE_SCRATCH : MOVE_LOW, i >= 1 ? DEST_OUT : DEST_NONE));
      expect_read(1);
    end
    emit(mem_move(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT));
    emit(mem_move(MEMORY_NONE, MOVE_SCRATCH, DEST_OUT));
    finish_program();
    if (exp_where[0] != 0 || exp_where[1] != BANK + 0 || exp_where[2] != 700
        || exp_where[3] != BANK + 1 || exp_where[5] != BANK + 550)
      fail("sp_reset: bench error, the reads after the compute reset are planned wrong");
    load_built("sp_reset compute, first words");
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, quiet_traffic());
    alc_cluster_tb.release_compute_reset();
    alc_cluster_tb.await_case(alc_cluster_tb.sp512_case, 4);
    if (alc_cluster_tb.u_seq.first_word_time < alc_cluster_tb.open_edge
        || alc_cluster_tb.u_seq.first_word_time > alc_cluster_tb.open_edge + alc_cluster_tb.clk_period)
      fail($sformatf("sp_reset: first word after the compute reset presented at %0.2f ns, ports opened at %0.2f ns",
                     alc_cluster_tb.u_seq.first_word_time, alc_cluster_tb.open_edge));
    alc_cluster_tb.stop_components();
    void'(judge_outputs("sp_reset compute, first words", 1'b1));
    alc_cluster_tb.read_ring("sp_reset ring kept by the compute reset", 3'b000, 1'b1);
    $display("sp_reset: compute reset: first reads at bank 0 halfwords %0d %0d %0d %0d, bank 1 halfwords %0d %0d %0d %0d",
             seen_addr(0), seen_addr(2), seen_addr(4), seen_addr(6), seen_addr(1) - BANK,
             seen_addr(3) - BANK, seen_addr(5) - BANK, seen_addr(7) - BANK);
  endtask

  function automatic int seen_addr(int index);
    logic [15:0] value;
    value = seen_half(index);
    if ($isunknown(value) || !decode_map.exists(value)) return -1;
    return decode_map[value];
  endfunction

  // Ring reset alone (test_mode = 0). Bank 0 runs with both bounds at 777,
  // so an access leaves its pointer at 777, and with the defaults moves it
  // on. Bank 1 is written and read with bounds 1000 and 1011 before a pop
  // that waits for its beat; five reads of bank 0 run behind that pop.
  // The compute side keeps its settings until the third rising clk edge
  // after rst_ring_n rises and uses the defaults from the access in the clk
  // cycle that starts at that edge (sections 8.3 and 10.2). capture_offset
  // places that edge that many cycles after the first read behind the pop
  // starts; a negative offset runs with no ring reset and measures the
  // cycles from the pop's beat to the fall of vliw_stall.
  localparam int RESET_LOOPS = 4;
  localparam int RESET_READS = 5;
  localparam int HOLD_POINTER = 777;

  task automatic ring_reset_trial(int capture_offset, int parity, inout realtime delay,
                                  inout int straddled);
    ring_t       settings;
    string       label;
    int          pop_index;
    int          pop_input;
    int          reads_first;
    int          waited;
    bit          reset;
    realtime     pop_beat;
    realtime     capture_edge;
    realtime     first_read;
    realtime     start;
    realtime     clk_period;
    int          seen [RESET_READS];
    int          expected [RESET_READS];
    logic [15:0] values [$];

    clk_period = alc_cluster_tb.clk_period;
    reset = capture_offset >= 0;
    label = reset ? $sformatf("capture edge %0d cycles after the first read starts", capture_offset)
                  : "no ring reset";
    settings = with_bounds(with_thresholds(RING_DEFAULTS, 1, 256), HOLD_POINTER, HOLD_POINTER,
                           1000, 1011);

    // Program
    model_bounds(settings);
    model_compute_reset();
    builder_clear();
    load_pointers(HOLD_POINTER, 1000);
    read_bank(0, 2);
    for (int loop = 0; loop < RESET_LOOPS; loop++) begin
      values = '{16'he000 + 16'(8 * loop + parity), 16'he004 + 16'(8 * loop + parity)};
      write_bank(1, values);
      read_bank(1, 2);
    end
    pop_input = inbound.size();
    pop_index = prog.size();
    inbound.push_back(32'h7e7e_7e7e);
    emit(mem_move(MEMORY_POP, MOVE_LOW, DEST_NONE));
    reads_first = exp_half.size();
    for (int j = 0; j < RESET_READS + 2; j++)
      emit(mem_move(j < RESET_READS ? MEMORY_SPRD0 : MEMORY_NONE, j >= 2 ? MOVE_SCRATCH : MOVE_LOW,
                    j >= 2 ? DEST_ALU0_A : DEST_NONE, j - 2));
    for (int i = 0; i < RESET_READS; i++) begin
      emit(vliw(alu_slot(OP_MOV, 5'(i), SPEC_ZERO, DEST_OUT, 5'd0), ALU_IDLE, '0));
      exp_half.push_back('x);
      exp_where.push_back(-1);
    end
    emit('0);
    pad_out(512);
    finish_program();
    for (int i = 0; i < reads_first; i++) begin
      if (i < 2 && exp_where[i] != HOLD_POINTER)
        fail("sp_reset: bench error, bank 0 does not hold its pointer before the pop");
    end

    alc_cluster_tb.assert_compute_reset();
    alc_cluster_tb.set_ring_parity(settings, parity);
    alc_cluster_tb.release_compute_reset();
    clk_cycles(12);
    load_built({"sp_reset ring, ", label});
    alc_cluster_tb.beat_edges.delete();
    alc_cluster_tb.watch_beats = 1'b1;
    alc_cluster_tb.start_components(alc_cluster_tb.sp512_case, quiet_traffic());
    alc_cluster_tb.u_source.word_count = pop_input;

    // Ring reset asserted while bank 1 is in use
    waited = 0;
    while (reset && alc_cluster_tb.u_seq.next_index < pop_index / 2 && waited < 4000) begin
      clk_cycles(1);
      waited++;
    end
    if (reset) alc_cluster_tb.assert_ring_reset();

    while (!(alc_cluster_tb.u_seq.next_index == pop_index + 5 && alc_cluster_tb.vliw_stall === 1'b1)
           && waited < 4000) begin
      clk_cycles(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("sp_reset ring, %s: %0d words issued with vliw_stall %b, expected the pop at word %0d to hold %0d words and the stall",
                     label, alc_cluster_tb.u_seq.next_index, alc_cluster_tb.vliw_stall, pop_index,
                     pop_index + 5));
      end_ring_trial();
      return;
    end
    clk_cycles(4);
    alc_cluster_tb.watch_stall = 1'b1;

    pop_beat = alc_cluster_tb.next_clk_edge($realtime + 6.0 * clk_period);
    capture_edge = pop_beat + delay + (capture_offset - 2) * clk_period;
    fork
      begin
        alc_cluster_tb.wait_until(pop_beat - clk_period + alc_cluster_tb.drive_delay / 2.0);
        alc_cluster_tb.u_source.extend(pop_input + 1);
      end
      begin
        if (reset) release_ring_reset_for(capture_edge);
      end
    join

    alc_cluster_tb.await_case(alc_cluster_tb.sp512_case, 4);
    alc_cluster_tb.watch_beats = 1'b0;
    if (alc_cluster_tb.watch_stall || alc_cluster_tb.beat_edges.size() <= pop_input) begin
      fail($sformatf("sp_reset ring, %s: vliw_stall never fell after the pop's beat", label));
      alc_cluster_tb.watch_stall = 1'b0;
      end_ring_trial();
      return;
    end
    if (!reset) delay = alc_cluster_tb.stall_low_edge - alc_cluster_tb.beat_edges[pop_input];
    if (alc_cluster_tb.stall_low_words != pop_index + 5)
      fail($sformatf("sp_reset ring, %s: vliw_stall fell with %0d words taken, expected %0d",
                     label, alc_cluster_tb.stall_low_words, pop_index + 5));

    // The five reads behind the pop, in the order of their OUT halfwords
    for (int i = 0; i < RESET_READS; i++) begin
      logic [15:0] value;
      value = seen_half(reads_first + i);
      seen[i] = -1;
      if (!$isunknown(value) && decode_map.exists(value) && decode_map[value] < BANK)
        seen[i] = decode_map[value];
    end
    first_read = alc_cluster_tb.stall_low_edge - 2.0 * clk_period;
    expected[0] = HOLD_POINTER;
    for (int i = 0; i < RESET_READS - 1; i++) begin
      bit use_defaults;
      start = first_read + i * clk_period;
      use_defaults = reset && start > capture_edge - 0.01;
      expected[i + 1] = use_defaults ? next_pointer(expected[i], 0, BANK - 1)
                                     : next_pointer(expected[i], HOLD_POINTER, HOLD_POINTER);
    end
    if (reset && capture_edge > first_read + 0.01
        && capture_edge < first_read + (RESET_READS - 1) * clk_period - 0.01)
      straddled++;
    $display("sp_reset: ring reset, %s, halfwords read %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
             label, seen[0], seen[1], seen[2], seen[3], seen[4], expected[0], expected[1],
             expected[2], expected[3], expected[4]);
    for (int i = 0; i < RESET_READS; i++) begin
      if (seen[i] != expected[i]) begin
        string relation;
        if (i == 0) begin
          relation = "the pointer that the ring reset must keep";
        end else begin
          start = first_read + (i - 1) * clk_period;
          relation = reset ? {"advanced by read ", $sformatf("%0d", i - 1), " in the cycle that ",
                              alc_cluster_tb.cycle_relation(start, capture_edge), " the capture edge"}
                           : "no ring reset";
        end
        fail($sformatf("sp_reset ring, %s: read %0d behind the pop at halfword %0d, expected %0d (%s)",
                       label, i, seen[i], expected[i], relation));
      end
    end

    // Everything else on the outbound stream: bank 1 in the loops, padding
    for (int i = 0; i < RESET_READS; i++) exp_half[reads_first + i] = seen_half(reads_first + i);
    void'(judge_outputs({"sp_reset ring, ", label}, 1'b1));
    alc_cluster_tb.read_ring({"sp_reset ring, ", label}, 3'b000, 1'b1);
    end_ring_trial();
  endtask

  // Releases rst_ring_n in the clk cycle that ends two cycles before
  // capture_edge, so that capture_edge is the third rising clk edge after it
  task automatic release_ring_reset_for(realtime capture_edge);
    realtime when;
    realtime clk_period;
    clk_period = alc_cluster_tb.clk_period;
    when = alc_cluster_tb.clear_of_edges(capture_edge - 3.0 * clk_period + 1.25);
    if (when < $realtime || when > capture_edge - 2.0 * clk_period - 1.0)
      fail($sformatf("sp_reset: no release time clear of the edges in the cycle ending at %0.2f ns",
                     capture_edge - 2.0 * clk_period));
    alc_cluster_tb.wait_until(when);
    alc_cluster_tb.rst_ring_n = 1'b1;
    alc_cluster_tb.ring_settings = RING_DEFAULTS;
    alc_cluster_tb.ring_known = 1'b1;
  endtask

  task automatic end_ring_trial();
    alc_cluster_tb.watch_beats = 1'b0;
    alc_cluster_tb.stop_components();
    if (alc_cluster_tb.rst_ring_n === 1'b0) alc_cluster_tb.pulse_ring_reset();
  endtask

  task automatic reset_ring_sweep();
    realtime delay;
    int      straddled;
    delay = 0;
    straddled = 0;
    ring_reset_trial(-1, 0, delay, straddled);
    if (delay <= 0) return;
    $display("sp_reset: vliw_stall falls %0.1f cycles after the pop's beat",
             delay / alc_cluster_tb.clk_period);
    for (int offset = 0; offset < RESET_READS; offset++)
      ring_reset_trial(offset, offset % 2, delay, straddled);
    if (straddled == 0)
      fail("sp_reset: no trial placed the capture edge between two reads");
  endtask

  task automatic test_sp_reset();
    build_decode_map();
    fill_banks("sp_reset");
    reset_compute_in_traffic();
    reset_ring_sweep();
    alc_cluster_tb.fresh_start(RING_DEFAULTS);
  endtask

  // ==========================================================================
  // spfill
  // ==========================================================================

  // Every halfword of both banks is written through the move lane with a
  // value of its own, and read back with SPRD0 and SPRD1. Bank 0 is read
  // from a pointer load of 512 (bit 9 set) through the wrap at 1,023, bank 1
  // from the pointer that its 1,024 writes left at 0. The figure is the
  // smaller over the banks of the halfword addresses read back right.
  task automatic test_spfill();
    ring_t settings;
    int    right [2];
    bit    counted [2][BANK];
    int    figure;

    build_decode_map();
    settings = with_thresholds(RING_DEFAULTS, 1, 256);
    model_bounds(settings);
    model_compute_reset();
    builder_clear();
    build_fill(0);
    build_fill(1);
    load_pointers(512, -1);
    read_bank(0, BANK);
    read_bank(1, BANK);
    pad_out(512);
    finish_program();
    run_built("spfill", settings, 1'b1, 4);

    right = '{0, 0};
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < BANK; address++) counted[bank][address] = 1'b0;
    for (int i = 0; i < exp_half.size(); i++) begin
      int bank;
      int address;
      if (exp_where[i] < 0 || i / 2 >= alc_cluster_tb.u_sink.received) continue;
      bank = exp_where[i] / BANK;
      address = exp_where[i] % BANK;
      if (!counted[bank][address] && seen_half(i) === fill_value(bank, address)) begin
        counted[bank][address] = 1'b1;
        right[bank]++;
      end
    end
    figure = right[0] < right[1] ? right[0] : right[1];
    $display("spfill: bank 0 %0d, bank 1 %0d halfword addresses read back as written", right[0],
             right[1]);
    $display("FIGURE sp_bank_halfwords %0d", figure);
    if (figure != BANK)
      fail($sformatf("spfill: %0d halfwords of a bank read back as written, the derivative holds %0d",
                     figure, BANK));
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run(string name, output bit known);
    known = 1'b1;
    case (name)
      "sp_wrap":    test_sp_wrap();
      "sp_collide": test_sp_collide();
      "sp_ring":    test_sp_ring();
      "sp_fir":     test_sp_fir();
      "sp_reset":   test_sp_reset();
      "spfill":     test_spfill();

      // Bench runs of the level, which the sign-off limits to twelve in all
      "sp_access": begin
        test_sp_wrap();
        test_sp_collide();
        test_sp_fir();
        test_spfill();
      end
      "sp_control": begin
        test_sp_ring();
        test_sp_reset();
      end
      default:      known = 1'b0;
    endcase
  endtask

endmodule
