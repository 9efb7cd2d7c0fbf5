// ----------------------------------------------------------------------------
// alc_idle_tb.sv  Idle cluster after reset, for the power estimate
// ----------------------------------------------------------------------------

module alc_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real RING_PERIOD = 40.0;
  localparam real RING_START  = 3.3;

  real  clk_period = 7.5;
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.5;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // No word, no beat and no ring transfer, with the outbound side ready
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
  logic         sout_ready = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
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
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Depth 2 holds the nets of the design and the pins of its cells
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(2, dut);
    end
  end

  // ==========================================================================
  // Reset release
  // ==========================================================================

  realtime last_clk_edge = 0;
  always @(posedge clk) last_clk_edge <= $realtime;

  // Next time at least 1 ns away from every rising edge of both clocks
  function automatic realtime clear_of_edges(realtime start);
    realtime when;
    real     clk_phase;
    real     ring_phase;
    when = start;
    for (int i = 0; i < 400; i++) begin
      clk_phase  = (when - last_clk_edge) - clk_period * $floor((when - last_clk_edge) / clk_period);
      ring_phase = (when - RING_START - RING_PERIOD / 2.0)
                   - RING_PERIOD * $floor((when - RING_START - RING_PERIOD / 2.0) / RING_PERIOD);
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

  // ==========================================================================
  // Main
  // ==========================================================================

  // The window opens well after the compute reset is released, once the
  // synchronizers and the ports have settled.
  int settle_cycles = 200;
  int window_cycles = 2000;
  int errors = 0;
  realtime power_from;
  realtime power_to;

  function automatic void check_idle();
    if (vliw_stall !== 1'b0 || sin_ready !== 1'b1 || sout_valid !== 1'b0) begin
      errors++;
      if (errors <= 20)
        $display("ERROR ports not idle at %0.2f ns (vliw_stall %b sin_ready %b sout_valid %b)", $realtime,
                 vliw_stall, sin_ready, sout_valid);
    end
  endfunction

  initial begin
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 200;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 2000;

    // Both resets asserted by an edge, the ring released first
    #0.5;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RING_START + 100.0);
    @(posedge clk_ring);
    wait_until(clear_of_edges($realtime + 13.0));
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    @(posedge clk);
    wait_until(clear_of_edges($realtime + clk_period * 0.4));
    rst_n = 1'b1;

    repeat (settle_cycles) @(posedge clk);
    power_from = $realtime;
    repeat (window_cycles) begin
      @(posedge clk);
      check_idle();
    end
    power_to = $realtime;

    $display("idle: %0d clk cycles from %0.2f ns, %0d after the compute reset", window_cycles, power_from,
             settle_cycles);
    $display("FIGURE power_from_ns %0d", longint'(power_from));
    $display("FIGURE power_to_ns %0d", longint'(power_to));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
