// ----------------------------------------------------------------------------
// alc_scan_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

module alc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS     = 10;
  localparam real PERIOD     = 40.0;
  localparam int  MAX_LENGTH = 4096;

  // ==========================================================================
  // Clocks and design under test
  // ==========================================================================

  // Both clocks run at the shift period, clk_ring a quarter period ahead of
  // clk, so that a flop on the wrong clock drops or repeats a bit. Inputs
  // change at the falling edge of clk, where the outputs are also sampled.
  logic       clk = 1'b0;
  logic       clk_ring = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic       vliw_stall;
  logic       sin_ready;
  logic       sout_valid;
  logic       ring_out;
  logic [31:0] sout_data;

  initial forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  alc_cluster dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .clk_ring     (clk_ring),
    .rst_ring_n   (1'b1),
    .vliw_valid   (1'b0),
    .vliw_word    (112'd0),
    .vliw_stall   (vliw_stall),
    .sin_valid    (1'b0),
    .sin_data     (32'd0),
    .sin_ready    (sin_ready),
    .sout_valid   (sout_valid),
    .sout_data    (sout_data),
    .sout_ready   (1'b0),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  logic [31:0] lengths [0:CHAINS-1];
  int          longest = 0;
  string       chain_file;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = 'x;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(chain_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $error("chain %0d has no usable length in %s", chain, chain_file);
        $display("SCAN FAIL");
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeating, shifted by the chain number, then zeros with one walking
  // one at a place of its own in each chain, so that crossed chains differ.
  function automatic logic pattern_bit(int chain, int index);
    int stripe_end;
    stripe_end = longest + 32;
    if (index < 0 || index >= 2 * longest + 96) return 1'b0;
    if (index < stripe_end) return ((index + chain) % 4) >= 2;
    return index == stripe_end + 1 + 5 * chain;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  localparam int SHOWN_ERRORS = 20;

  int errors = 0;
  int compared [CHAINS];
  int ones [CHAINS];

  initial begin
    int total;
    #1;
    total = 2 * longest + 96;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      ones[chain] = 0;
    end

    // After shift edge k the last flop of a chain of length L holds bit k - L
    for (int shift = 0; shift <= total + longest; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - int'(lengths[chain]);
        if (index >= 0 && index < total) begin
          compared[chain]++;
          if (scan_out[chain] === 1'b1) ones[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            errors++;
            if (errors <= SHOWN_ERRORS)
              $error("chain %0d: scan_out %b after %0d shifts, bit %0d of the pattern is %b",
                     chain, scan_out[chain], shift, index, pattern_bit(chain, index));
          end
        end
        scan_in[chain] = pattern_bit(chain, shift);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d ones", chain, lengths[chain],
               compared[chain], ones[chain]);
      if (compared[chain] != total) begin
        $error("chain %0d: %0d bits compared, %0d expected", chain, compared[chain], total);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d scan bits differ", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
