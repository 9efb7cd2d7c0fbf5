--- a/tb/alc_cluster_tb.sv
+++ b/tb/alc_cluster_tb.sv
@@ -133,7 +133,7 @@
   endfunction
 
   function automatic int all_errors();
-    return errors + u_seq.errors + u_sink.errors;
+    return errors + u_seq.errors + u_sink.errors + sram_pin_errors;
   endfunction
 
   task automatic finish_run();
@@ -190,6 +190,8 @@
                      test_name, closed_edges, $realtime, vliw_stall, sin_ready));
   endfunction
 
+  always @(test_mode) sram_check_test = test_mode;
+
   bit ring_reset_acted = 1'b0;
 
   always @(posedge clk_ring) begin
@@ -1832,6 +1834,379 @@
     fresh_start(RING_DEFAULTS);
   endtask
 
+  // --------------------------------------------------------------------------
+  // spad_reset
+  // --------------------------------------------------------------------------
+
+  localparam int SPAD_DEPTH     = 512;
+  localparam int TRAFFIC_WORDS  = 480;
+  localparam int READBACK_WORDS = 2 * SPAD_DEPTH + 2;
+  localparam int MAX_ALLOWED    = 16;
+
+  // The port register, the queue, the issue register and the ALU stage hold
+  // at most seven taken words whose scratchpad writes are still to come. The
+  // writes of the last twelve taken words may therefore be done or lost.
+  localparam int OPEN_WORDS     = 12;
+
+  typedef struct {
+    int          bank;
+    int          address;
+    logic [15:0] value;
+    int          word;
+  } spad_write_t;
+
+  // Scratchpad record
+  logic [15:0] spad_record        [2][SPAD_DEPTH];
+  logic [15:0] spad_allowed       [2][SPAD_DEPTH][MAX_ALLOWED];
+  int          spad_allowed_word  [2][SPAD_DEPTH][MAX_ALLOWED];
+  int          spad_allowed_count [2][SPAD_DEPTH];
+  spad_write_t untaken_writes [$];
+
+  int spad_checked = 0;
+  int spad_open = 0;
+  int spad_renewed = 0;
+
+  // A word is taken at an edge that samples vliw_valid high while rst_n is
+  // still high. The word on the port when rst_n falls is sampled after it.
+  bit count_taken = 1'b0;
+  int taken_words = 0;
+
+  always @(posedge clk)
+    if (count_taken && rst_n === 1'b1 && vliw_valid === 1'b1) taken_words <= taken_words + 1;
+
+  function automatic logic [86:0] spad_settings();
+    return with_frames(with_thresholds(RING_DEFAULTS, 16, 64), 65536, 2 * SPAD_DEPTH);
+  endfunction
+
+  // Distinct and never 0, which the ALU writes carry
+  function automatic logic [15:0] fill_value(int bank, int address);
+    return 16'((bank * SPAD_DEPTH + address) * 40503) ^ 16'h5a5a;
+  endfunction
+
+  // Fill and read-back
+  task automatic spad_fill();
+    case_t      info;
+    int         index;
+    logic [3:0] dest;
+    for (int bank = 0; bank < 2; bank++)
+      for (int address = 0; address < SPAD_DEPTH; address += 2)
+        u_source.set_word(bank * SPAD_DEPTH / 2 + address / 2,
+                          {fill_value(bank, address + 1), fill_value(bank, address)});
+
+    index = 0;
+    u_seq.set_word(index++, memory_word(MEMORY_POP, MOVE_LOW, DEST_NONE, 5'd0));
+    u_seq.set_word(index++, '0);
+    for (int pop = 0; pop < SPAD_DEPTH; pop++) begin
+      dest = pop < SPAD_DEPTH / 2 ? DEST_SP0 : DEST_SP1;
+      u_seq.set_word(index++, memory_word(pop < SPAD_DEPTH - 1 ? MEMORY_POP : MEMORY_NONE, MOVE_LOW,
+                                          dest, 5'd0));
+      u_seq.set_word(index++, memory_word(MEMORY_NONE, MOVE_HIGH, dest, 5'd0));
+    end
+    for (int i = 0; i < 8; i++) u_seq.set_word(index++, '0);
+
+    info.name = "spad_reset fill";
+    info.words = index;
+    info.inputs = SPAD_DEPTH;
+    info.outputs = 0;
+    fresh_start(spad_settings());
+    start_components(info, quiet_traffic());
+    await_case(info, 4);
+    stop_components();
+    for (int bank = 0; bank < 2; bank++)
+      for (int address = 0; address < SPAD_DEPTH; address++) begin
+        spad_record[bank][address] = fill_value(bank, address);
+        spad_allowed_count[bank][address] = 0;
+      end
+  endtask
+
+  // Bank 0 and then bank 1 from pointer 0, each read moved to OUT two words
+  // later, so halfword h of bank b is outbound halfword 512 * b + h.
+  task automatic spad_readback(string label);
+    case_t      info;
+    int         index;
+    int         open;
+    int         renewed;
+    int         newest_landed;
+    int         oldest_lost;
+    logic [1:0] memory;
+    index = 0;
+    for (int step = 0; step < READBACK_WORDS; step++) begin
+      memory = step < SPAD_DEPTH ? MEMORY_SPRD0 : step < 2 * SPAD_DEPTH ? MEMORY_SPRD1 : MEMORY_NONE;
+      u_seq.set_word(index++, memory_word(memory, MOVE_SCRATCH, step >= 2 ? DEST_OUT : DEST_NONE,
+                                          5'd0));
+    end
+    for (int i = 0; i < 8; i++) u_seq.set_word(index++, '0);
+    for (int i = 0; i < SPAD_DEPTH; i++) u_sink.expect_decoded(i);
+
+    info.name = {"spad_reset read-back ", label};
+    info.words = index;
+    info.inputs = 0;
+    info.outputs = SPAD_DEPTH;
+    start_components(info, quiet_traffic());
+    await_case(info, 4);
+    stop_components();
+    if (u_sink.received != SPAD_DEPTH) return;
+
+    open = 0;
+    renewed = 0;
+    newest_landed = -1;
+    oldest_lost = -1;
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int address = 0; address < SPAD_DEPTH; address++) begin
+        logic [31:0] word;
+        logic [15:0] seen;
+        int          slot;
+        int          count;
+        bit          allowed;
+        slot = bank * SPAD_DEPTH + address;
+        word = u_sink.received_words[slot / 2];
+        seen = slot % 2 ? word[31:16] : word[15:0];
+        count = spad_allowed_count[bank][address];
+        allowed = seen === spad_record[bank][address];
+        if (count > 0) open++;
+        for (int i = 0; i < count; i++) begin
+          if (!allowed && seen === spad_allowed[bank][address][i]) begin
+            allowed = 1'b1;
+            renewed++;
+            if (spad_allowed_word[bank][address][i] > newest_landed)
+              newest_landed = spad_allowed_word[bank][address][i];
+          end
+        end
+
+        // A write counts as lost only if every allowed value differs from the old one
+        if (count > 0 && seen === spad_record[bank][address] && !holds_old(bank, address)
+            && (oldest_lost < 0 || spad_allowed_word[bank][address][0] < oldest_lost))
+          oldest_lost = spad_allowed_word[bank][address][0];
+        if (!allowed) report_spad_mismatch(label, bank, address, seen);
+        spad_record[bank][address] = seen;
+        spad_allowed_count[bank][address] = 0;
+      end
+    end
+    spad_checked += 2 * SPAD_DEPTH;
+    spad_open += open;
+    spad_renewed += renewed;
+    $display("spad_reset: %s, %0d halfwords read back, %0d open of which %0d new, newest write seen from word %0d, oldest lost from word %0d",
+             label, 2 * SPAD_DEPTH, open, renewed, newest_landed, oldest_lost);
+  endtask
+
+  function automatic bit holds_old(int bank, int address);
+    for (int i = 0; i < spad_allowed_count[bank][address]; i++)
+      if (spad_allowed[bank][address][i] === spad_record[bank][address]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void report_spad_mismatch(string label, int bank, int address,
+                                               logic [15:0] seen);
+    string text;
+    text = $sformatf("spad_reset %s: bank %0d halfword %0d reads %04h, expected %04h", label, bank,
+                     address, seen, spad_record[bank][address]);
+    for (int i = 0; i < spad_allowed_count[bank][address]; i++)
+      text = {text, $sformatf(" or %04h (word %0d)", spad_allowed[bank][address][i],
+                              spad_allowed_word[bank][address][i])};
+    foreach (untaken_writes[i])
+      if (untaken_writes[i].bank == bank && untaken_writes[i].address == address
+          && untaken_writes[i].value === seen)
+        text = {text, $sformatf(", the value of word %0d, which was presented but not taken",
+                                untaken_writes[i].word)};
+    fail(text);
+  endfunction
+
+  // Traffic on both banks
+  function automatic logic [111:0] traffic_word();
+    logic [111:0] word;
+    logic [3:0]   dest;
+    case ($urandom_range(8))
+      0:       dest = DEST_NONE;
+      1, 2, 3: dest = DEST_SP0;
+      4, 5, 6: dest = DEST_SP1;
+      7:       dest = DEST_SP0PTR;
+      default: dest = DEST_SP1PTR;
+    endcase
+    word = memory_word(2'($urandom_range(3)), 2'($urandom_range(2)), dest, 5'd0);
+    if ($urandom_range(7) == 0) word[22:0] = alu_slot(ALU_MOV, SPEC_ZERO, SPEC_ZERO, DEST_SP0, 5'd0);
+    if ($urandom_range(7) == 0) word[45:23] = alu_slot(ALU_MOV, SPEC_ZERO, SPEC_ZERO, DEST_SP1, 5'd0);
+    return word;
+  endfunction
+
+  function automatic bit alu_writes(logic [22:0] slot, logic [3:0] dest);
+    return slot[3:0] inside {[4'd1:4'd13]} && slot[17:14] == dest;
+  endfunction
+
+  function automatic logic [15:0] move_value(logic [111:0] word, logic [31:0] stream_word,
+                                             logic [15:0] scratch_data);
+    case (word[102:101])
+      MOVE_LOW:     return stream_word[15:0];
+      MOVE_HIGH:    return stream_word[31:16];
+      MOVE_SCRATCH: return scratch_data;
+      default:      return 16'd0;
+    endcase
+  endfunction
+
+  function automatic void note_write(int bank, int address, logic [15:0] value, int writer,
+                                     int taken);
+    int count;
+    if (writer < taken - OPEN_WORDS) begin
+      spad_record[bank][address] = value;
+    end else if (writer < taken) begin
+      count = spad_allowed_count[bank][address];
+      if (count < MAX_ALLOWED) begin
+        spad_allowed[bank][address][count] = value;
+        spad_allowed_word[bank][address][count] = writer;
+        spad_allowed_count[bank][address] = count + 1;
+      end
+    end else begin
+      untaken_writes.push_back('{bank, address, value, writer});
+    end
+  endfunction
+
+  // Replays the presented words of a traffic program from the reset state,
+  // one executed cycle per word. Cycle t takes the ALU writes of word t - 1
+  // ahead of the move of word t, an access uses the pointer from the start
+  // of the cycle, and a read meeting a write returns the written halfword.
+  // Stream pops and scratchpad reads reach the move lane two words later.
+  function automatic void spad_replay(int taken, int presented);
+    logic [15:0] memory [2][SPAD_DEPTH];
+    logic [32:0] stream_load  [0:TRAFFIC_WORDS + 8];
+    logic [16:0] scratch_load [0:TRAFFIC_WORDS + 8];
+    int          pointer [2];
+    logic [31:0] stream_word;
+    logic [15:0] scratch_data;
+    int          pops;
+    memory = spad_record;
+    pointer = '{0, 0};
+    stream_word = '0;
+    scratch_data = '0;
+    pops = 0;
+    untaken_writes.delete();
+
+    for (int t = 0; t <= presented; t++) begin
+      logic [111:0] word;
+      logic [111:0] prior;
+      word  = t < presented ? u_seq.program_words[t][111:0] : '0;
+      prior = t > 0 ? u_seq.program_words[t - 1][111:0] : '0;
+      stream_load[t]  = '0;
+      scratch_load[t] = '0;
+      if (t >= 2 && stream_load[t - 2][32]) stream_word = stream_load[t - 2][31:0];
+      if (t >= 2 && scratch_load[t - 2][16]) scratch_data = scratch_load[t - 2][15:0];
+
+      for (int bank = 0; bank < 2; bank++) begin
+        logic [3:0]  data_dest;
+        logic [3:0]  pointer_dest;
+        logic [1:0]  read_code;
+        bit          write;
+        bit          read;
+        logic [15:0] value;
+        int          writer;
+        int          address;
+        data_dest    = bank ? DEST_SP1 : DEST_SP0;
+        pointer_dest = bank ? DEST_SP1PTR : DEST_SP0PTR;
+        read_code    = bank ? MEMORY_SPRD1 : MEMORY_SPRD0;
+        write  = 1'b0;
+        value  = '0;
+        writer = -1;
+        if (t > 0 && (alu_writes(prior[22:0], data_dest) || alu_writes(prior[45:23], data_dest))) begin
+          write  = 1'b1;
+          writer = t - 1;
+        end else if (t < presented && word[106:103] == data_dest) begin
+          write  = 1'b1;
+          value  = move_value(word, stream_word, scratch_data);
+          writer = t;
+        end
+        read = t < presented && word[100:99] == read_code;
+
+        address = pointer[bank];
+        if (write) begin
+          memory[bank][address] = value;
+          note_write(bank, address, value, writer, taken);
+        end
+        if (read) scratch_load[t] = {1'b1, memory[bank][address]};
+        if (t < presented && word[106:103] == pointer_dest)
+          pointer[bank] = int'(move_value(word, stream_word, scratch_data) & 16'h01ff);
+        else if (write || read)
+          pointer[bank] = next_pointer(pointer[bank], 0, SPAD_DEPTH - 1);
+      end
+
+      if (t < presented && word[100:99] == MEMORY_POP)
+        stream_load[t] = {1'b1, u_source.inbound_words[pops++][31:0]};
+    end
+  endfunction
+
+  task automatic spad_reset_in_traffic(real offset, bit test_mode_reset);
+    string   label;
+    int      pops;
+    int      inputs;
+    int      taken;
+    int      presented;
+    int      open_writes [2];
+    realtime fall;
+    label = $sformatf("reset at %0.1f of the period", offset);
+    if (test_mode_reset) label = {label, " with test_mode"};
+
+    pops = 0;
+    for (int i = 0; i < TRAFFIC_WORDS; i++) begin
+      logic [111:0] word;
+      word = traffic_word();
+      u_seq.set_word(i, word);
+      if (word[100:99] == MEMORY_POP) pops++;
+    end
+    for (int i = TRAFFIC_WORDS; i < TRAFFIC_WORDS + 8; i++) u_seq.set_word(i, '0);
+    inputs = 16 * (pops / 16 + 1);
+    for (int i = 0; i < inputs; i++) u_source.set_word(i, $urandom);
+
+    fresh_start(spad_settings());
+    test_mode = test_mode_reset;
+    taken_words = 0;
+    count_taken = 1'b1;
+    u_seq.start(TRAFFIC_WORDS + 8, quiet_traffic());
+    u_source.start(inputs, quiet_traffic());
+    wait_for_word(TRAFFIC_WORDS / 2);
+    clk_cycles($urandom_range(7));
+
+    // Words keep coming until the sequencer samples the stall, and junk
+    // follows while the ports are closed.
+    @(posedge clk);
+    #(offset * clk_period);
+    rst_n = 1'b0;
+    fall = $realtime;
+    u_seq.junk_words = 0;
+    u_seq.junk_in_reset = 1'b1;
+    #(0.1);
+    check_closed("0.1 ns after rst_n fell");
+    clk_cycles(2);
+    u_seq.stop();
+    u_source.stop();
+    count_taken = 1'b0;
+    taken = taken_words;
+    presented = u_seq.next_index;
+    if (presented < taken || presented > taken + 1)
+      fail($sformatf("spad_reset %s: %0d words presented and %0d taken", label, presented, taken));
+
+    clk_cycles(4);
+    release_compute_reset();
+    clk_cycles(12);
+    test_mode = 1'b0;
+
+    spad_replay(taken, presented);
+    open_writes = '{0, 0};
+    for (int bank = 0; bank < 2; bank++)
+      for (int address = 0; address < SPAD_DEPTH; address++)
+        open_writes[bank] += spad_allowed_count[bank][address];
+    $display("spad_reset: %s, rst_n fell at %0.2f ns, %0d words taken, %0d presented, open writes %0d on bank 0 and %0d on bank 1, %0d from untaken words",
+             label, fall, taken, presented, open_writes[0], open_writes[1], untaken_writes.size());
+    spad_readback(label);
+  endtask
+
+  task automatic test_spad_reset();
+    real offsets [9] = '{0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9};
+    spad_fill();
+    spad_readback("after the fill");
+    foreach (offsets[i]) spad_reset_in_traffic(offsets[i], 1'b0);
+    spad_reset_in_traffic(0.3, 1'b1);
+    spad_reset_in_traffic(0.7, 1'b1);
+    $display("spad_reset: %0d halfwords checked, %0d open after a reset, %0d of them new",
+             spad_checked, spad_open, spad_renewed);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1865,6 +2240,7 @@
     u_ring.idle(3);
     release_compute_reset();
     clk_cycles(10);
+    sram_check_from = $realtime;
 
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
     case (test_name)
@@ -1878,6 +2254,7 @@
       "reset":    test_reset();
       "ring":     test_ring();
       "testmode": test_testmode();
+      "spad_reset": test_spad_reset();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/alc_tb_pkg.sv
+++ b/tb/alc_tb_pkg.sv
@@ -14,6 +14,20 @@
   localparam real RING_PERIOD = 40.0;
 
   // ==========================================================================
+  // SRAM input checks
+  // ==========================================================================
+
+  // The checkers bound into every SRAM macro count here, and stay quiet until
+  // the testbench moves the start past the power-up reset. With test_mode = 1
+  // a reset reaches the registers directly and the chip asserts it clear of
+  // the clk edges, so the pins may change between edges and are not judged.
+  localparam int MAX_PIN_REPORTS = 20;
+
+  realtime sram_check_from = 1.0e15;
+  bit      sram_check_test  = 1'b0;
+  int      sram_pin_errors = 0;
+
+  // ==========================================================================
   // Traffic profile
   // ==========================================================================
 
@@ -131,6 +145,10 @@
   localparam logic [3:0] DEST_OUT    = 4'd11;
   localparam logic [3:0] DEST_SP0    = 4'd12;
   localparam logic [3:0] DEST_SP1    = 4'd13;
+  localparam logic [3:0] DEST_SP0PTR = 4'd14;
+  localparam logic [3:0] DEST_SP1PTR = 4'd15;
+
+  localparam logic [3:0] ALU_MOV     = 4'd13;
 
   function automatic logic [111:0] memory_word(logic [1:0] memory, logic [1:0] source,
                                                logic [3:0] dest, logic [4:0] waddr);
--- a/tb/alc_tb_sram_checker.sv
+++ b/tb/alc_tb_sram_checker.sv
@@ -0,0 +1,102 @@
+// ----------------------------------------------------------------------------
+// alc_tb_sram_checker.sv  SRAM macro input timing check
+// ----------------------------------------------------------------------------
+
+module alc_tb_sram_checker
+  import alc_tb_pkg::*;
+(
+  input logic        A_CLK,
+  input logic        A_MEN,
+  input logic        A_WEN,
+  input logic        A_REN,
+  input logic [7:0]  A_ADDR,
+  input logic [31:0] A_DIN,
+  input logic        A_DLY,
+  input logic [31:0] A_BM,
+  input logic        A_BIST_CLK,
+  input logic        A_BIST_EN,
+  input logic        A_BIST_MEN,
+  input logic        A_BIST_WEN,
+  input logic        A_BIST_REN,
+  input logic [7:0]  A_BIST_ADDR,
+  input logic [31:0] A_BIST_DIN,
+  input logic [31:0] A_BIST_BM
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  realtime last_rise = -1.0;
+  string   macro_name;
+
+  initial macro_name = $sformatf("%m");
+
+  always @(posedge A_CLK) last_rise = $realtime;
+
+  // A change is judged 1 ps after it happens. A flop and the macro clock that
+  // it serves may update in either order within one time step, so the
+  // clock edge of that step must be seen first.
+  task automatic judge(string pin, logic [31:0] previous, logic [31:0] value);
+    realtime when;
+    when = $realtime;
+    #(0.001);
+    if (when < sram_check_from || last_rise == when || sram_check_test) return;
+    sram_pin_errors++;
+    if (sram_pin_errors <= MAX_PIN_REPORTS)
+      $display("ERROR sram pins: %s of %s changed %0h -> %0h at %0.3f ns, last A_CLK rise at %0.3f ns",
+               pin, macro_name, previous, value, when, last_rise);
+    else if (sram_pin_errors == MAX_PIN_REPORTS + 1)
+      $display("ERROR sram pins: further changes between A_CLK edges are counted, not shown");
+  endtask
+
+  // Functional pins
+  logic        men_seen;
+  logic        wen_seen;
+  logic        ren_seen;
+  logic [7:0]  addr_seen;
+  logic [31:0] din_seen;
+  logic [31:0] bm_seen;
+
+  always @(A_MEN)  begin judge("A_MEN",  32'(men_seen),  32'(A_MEN));  men_seen  = A_MEN;  end
+  always @(A_WEN)  begin judge("A_WEN",  32'(wen_seen),  32'(A_WEN));  wen_seen  = A_WEN;  end
+  always @(A_REN)  begin judge("A_REN",  32'(ren_seen),  32'(A_REN));  ren_seen  = A_REN;  end
+  always @(A_ADDR) begin judge("A_ADDR", 32'(addr_seen), 32'(A_ADDR)); addr_seen = A_ADDR; end
+  always @(A_DIN)  begin judge("A_DIN",  din_seen,       A_DIN);       din_seen  = A_DIN;  end
+  always @(A_BM)   begin judge("A_BM",   bm_seen,        A_BM);        bm_seen   = A_BM;   end
+
+  // Tied-off pins
+  logic [31:0] tied_seen [9];
+
+  always @(A_DLY)       begin judge("A_DLY",       tied_seen[0], 32'(A_DLY));       tied_seen[0] = 32'(A_DLY);       end
+  always @(A_BIST_CLK)  begin judge("A_BIST_CLK",  tied_seen[1], 32'(A_BIST_CLK));  tied_seen[1] = 32'(A_BIST_CLK);  end
+  always @(A_BIST_EN)   begin judge("A_BIST_EN",   tied_seen[2], 32'(A_BIST_EN));   tied_seen[2] = 32'(A_BIST_EN);   end
+  always @(A_BIST_MEN)  begin judge("A_BIST_MEN",  tied_seen[3], 32'(A_BIST_MEN));  tied_seen[3] = 32'(A_BIST_MEN);  end
+  always @(A_BIST_WEN)  begin judge("A_BIST_WEN",  tied_seen[4], 32'(A_BIST_WEN));  tied_seen[4] = 32'(A_BIST_WEN);  end
+  always @(A_BIST_REN)  begin judge("A_BIST_REN",  tied_seen[5], 32'(A_BIST_REN));  tied_seen[5] = 32'(A_BIST_REN);  end
+  always @(A_BIST_ADDR) begin judge("A_BIST_ADDR", tied_seen[6], 32'(A_BIST_ADDR)); tied_seen[6] = 32'(A_BIST_ADDR); end
+  always @(A_BIST_DIN)  begin judge("A_BIST_DIN",  tied_seen[7], A_BIST_DIN);       tied_seen[7] = A_BIST_DIN;       end
+  always @(A_BIST_BM)   begin judge("A_BIST_BM",   tied_seen[8], A_BIST_BM);        tied_seen[8] = A_BIST_BM;        end
+
+endmodule
+
+// Bound by module name, because a netlist keeps the macros but not the
+// hierarchy above them. The file is left out of the sign-off bench, which
+// must not reach inside the design, and is added by the project's own runs.
+bind RM_IHPSG13_1P_256x32_c2_bm_bist alc_tb_sram_checker u_pin_check (
+  .A_CLK       (A_CLK),
+  .A_MEN       (A_MEN),
+  .A_WEN       (A_WEN),
+  .A_REN       (A_REN),
+  .A_ADDR      (A_ADDR),
+  .A_DIN       (A_DIN),
+  .A_DLY       (A_DLY),
+  .A_BM        (A_BM),
+  .A_BIST_CLK  (A_BIST_CLK),
+  .A_BIST_EN   (A_BIST_EN),
+  .A_BIST_MEN  (A_BIST_MEN),
+  .A_BIST_WEN  (A_BIST_WEN),
+  .A_BIST_REN  (A_BIST_REN),
+  .A_BIST_ADDR (A_BIST_ADDR),
+  .A_BIST_DIN  (A_BIST_DIN),
+  .A_BIST_BM   (A_BIST_BM)
+);
