// ----------------------------------------------------------------------------
// alc_fourstate_tb.sv  Control outputs known after each reset
// ----------------------------------------------------------------------------

module alc_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CLK_PERIOD  = 7.5;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_START  = 3.3;
  localparam real CLK_DRIVE   = 1.5;
  localparam real RING_DRIVE  = 5.0;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every input is known from time 0, and every flop of the design starts at X.
  logic         rst_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         vliw_valid = 1'b0;
  logic [111:0] vliw_word = '0;
  logic         vliw_stall;
  logic         sin_valid = 1'b0;
  logic [31:0]  sin_data = '0;
  logic         sin_ready;
  logic         sout_valid;
  logic [31:0]  sout_data;
  logic         sout_ready = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic [9:0]   scan_out;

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
    .test_mode    (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int SHOWN_ERRORS = 20;

  int errors = 0;

  function automatic void report_unknown(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s at %0.2f ns", text, $realtime);
  endfunction

  // The outputs must be unknown before any reset, or the run did not start
  // from X and proves nothing.
  logic [3:0] first_values = 'z;

  initial begin
    @(posedge clk);
    first_values[2:0] = {vliw_stall, sin_ready, sout_valid};
  end

  initial begin
    @(posedge clk_ring);
    first_values[3] = ring_out;
  end

  // A domain is judged from the second rising edge of its clock after its
  // reset pin falls, and from then on at every edge, later resets included.
  int compute_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  bit compute_judged = 1'b0;
  bit ring_judged = 1'b0;
  int compute_checks = 0;
  int ring_checks = 0;

  always @(negedge rst_n) compute_edges_in_reset = 0;
  always @(negedge rst_ring_n) ring_edges_in_reset = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && compute_edges_in_reset < 2) begin
      compute_edges_in_reset++;
      if (compute_edges_in_reset == 2) compute_judged = 1'b1;
    end
    if (compute_judged) begin
      compute_checks++;
      if ($isunknown(vliw_stall)) report_unknown($sformatf("vliw_stall is %b", vliw_stall));
      if ($isunknown(sin_ready)) report_unknown($sformatf("sin_ready is %b", sin_ready));
      if ($isunknown(sout_valid)) report_unknown($sformatf("sout_valid is %b", sout_valid));
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0 && ring_edges_in_reset < 2) begin
      ring_edges_in_reset++;
      if (ring_edges_in_reset == 2) ring_judged = 1'b1;
    end
    if (ring_judged) begin
      ring_checks++;
      if ($isunknown(ring_out)) report_unknown($sformatf("ring_out is %b", ring_out));
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  localparam logic [4:0] ZERO = 5'd31;

  function automatic logic [111:0] alu0_word(logic [3:0] op, logic [3:0] dest);
    logic [111:0] word;
    word        = '0;
    word[22:0]  = {5'd0, dest, ZERO, ZERO, op};
    return word;
  endfunction

  function automatic logic [111:0] memory_word(logic [1:0] memory_op, logic [1:0] source,
                                               logic [3:0] dest);
    logic [111:0] word;
    word          = '0;
    word[100:99]  = memory_op;
    word[102:101] = source;
    word[106:103] = dest;
    return word;
  endfunction

  // Short programs of known data only, because an unknown operand would
  // reach the flags and from there ring_out.
  localparam int PROGRAMS = 5;

  logic [111:0] program_words [$];

  task automatic queue_program(int choice);
    case (choice)
      0: begin
        program_words.push_back(alu0_word(4'd1, 4'd11));
        program_words.push_back(alu0_word(4'd1, 4'd11));
      end
      1: begin
        program_words.push_back(memory_word(2'd1, 2'd0, 4'd11));
        program_words.push_back(memory_word(2'd0, 2'd1, 4'd11));
      end
      2: begin
        program_words.push_back(alu0_word(4'd1, 4'd14));
        program_words.push_back(alu0_word(4'd1, 4'd12));
        program_words.push_back(alu0_word(4'd1, 4'd14));
        program_words.push_back('0);
        program_words.push_back(memory_word(2'd2, 2'd0, 4'd0));
        program_words.push_back('0);
        program_words.push_back(memory_word(2'd0, 2'd2, 4'd11));
      end
      3: begin
        program_words.push_back({13'd0, 10'h3ff, 1'b1, 88'd0});
        program_words.push_back(alu0_word(4'd1, 4'd1) | (112'(alu0_word(4'd1, 4'd1)) << 23));
      end
      default: begin
        program_words.push_back('0);
      end
    endcase
  endtask

  // The stall is read in mid-cycle, where it holds the value that the next
  // edge samples, to avoid a race with the flop in a netlist of zero delay.
  bit   sequencer_on = 1'b0;
  logic stall_sampled = 1'b1;

  always @(negedge clk) stall_sampled <= vliw_stall;

  always @(posedge clk) begin
    #(CLK_DRIVE);
    vliw_valid = 1'b0;
    vliw_word  = '0;
    if (sequencer_on && rst_n === 1'b1 && stall_sampled === 1'b0 && $urandom_range(99) < 40) begin
      if (program_words.size() == 0) queue_program($urandom_range(PROGRAMS - 1));
      vliw_valid = 1'b1;
      vliw_word  = program_words.pop_front();
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  bit streams_on = 1'b0;

  always @(negedge clk) begin
    if (sin_valid && sin_ready === 1'b1) sin_data <= sin_data + 32'h0001_0001;
  end

  always @(posedge clk) begin
    #(CLK_DRIVE);
    sin_valid  = streams_on && $urandom_range(99) < 50;
    sout_ready = streams_on && $urandom_range(99) < 70;
  end

  // Traffic counts
  int words_taken = 0;
  int beats_in = 0;
  int beats_out = 0;
  int ring_ones = 0;

  always @(posedge clk) begin
    if (vliw_valid && stall_sampled === 1'b0) words_taken++;
    if (sin_valid && sin_ready === 1'b1) beats_in++;
    if (sout_ready && sout_valid === 1'b1) beats_out++;
  end

  always @(posedge clk_ring) begin
    if (ring_shift && ring_out === 1'b1) ring_ones++;
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  // Thresholds of four words on both streams, so that light traffic still
  // passes banks
  localparam logic [86:0] RING_SETTINGS = {
    3'b000, 16'hffff, 16'hffff, 8'd3, 8'd3, 9'd511, 9'd0, 9'd511, 9'd0
  };

  task automatic ring_edge();
    @(posedge clk_ring);
    #(RING_DRIVE);
  endtask

  task automatic ring_write(logic [86:0] value);
    ring_shift = 1'b1;
    for (int i = 0; i < 87; i++) begin
      ring_in = value[i];
      ring_edge();
    end
    ring_shift  = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b1;
    ring_edge();
    ring_update = 1'b0;
  endtask

  task automatic ring_read();
    ring_capture = 1'b1;
    ring_edge();
    ring_capture = 1'b0;
    ring_shift   = 1'b1;
    repeat (87) ring_edge();
    ring_shift = 1'b0;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(CLK_PERIOD * 0.4);
  endtask

  task automatic traffic(int cycles);
    ring_write(RING_SETTINGS);
    sequencer_on = 1'b1;
    streams_on   = 1'b1;
    fork
      clk_cycles(cycles);
      forever begin
        ring_read();
        ring_edge();
      end
    join_any
    disable fork;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    sequencer_on = 1'b0;
    streams_on   = 1'b0;
  endtask

  initial begin
    clk_cycles(5);

    // Compute reset alone. The settings in use are then taken from a ring
    // that was never reset, so the ports stay idle until the ring reset.
    rst_n = 1'b0;
    clk_cycles(6);
    rst_n = 1'b1;
    clk_cycles(40);
    $display("compute reset alone: %0d clk edges checked", compute_checks);

    // Ring reset alone
    ring_edge();
    #(2.0);
    rst_ring_n = 1'b0;
    repeat (3) ring_edge();
    rst_ring_n = 1'b1;
    repeat (4) ring_edge();
    traffic(1000);
    $display("ring reset alone and traffic: %0d clk and %0d clk_ring edges checked",
             compute_checks, ring_checks);

    // Both resets in traffic
    sequencer_on = 1'b1;
    streams_on   = 1'b1;
    clk_cycles(100);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    sequencer_on = 1'b0;
    repeat (3) ring_edge();
    #(3.0);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) ring_edge();
    traffic(1000);
    $display("both resets and traffic: %0d clk and %0d clk_ring edges checked", compute_checks,
             ring_checks);

    if (first_values !== 4'bxxxx) begin
      $error("control outputs %b before any reset, not all X", first_values);
      errors++;
    end
    $display("traffic: %0d words, %0d inbound beats, %0d outbound beats, %0d ones on ring_out",
             words_taken, beats_in, beats_out, ring_ones);
    if (compute_checks < 1000 || ring_checks < 200) begin
      $error("too few edges checked: %0d clk, %0d clk_ring", compute_checks, ring_checks);
      errors++;
    end
    if (words_taken < 100 || beats_in < 100 || beats_out < 20 || ring_ones < 10) begin
      $error("too little traffic to judge the outputs");
      errors++;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("%0d unknown control outputs", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $error("watchdog: still running at %0.0f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
