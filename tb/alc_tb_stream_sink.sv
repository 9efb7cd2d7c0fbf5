// ----------------------------------------------------------------------------
// alc_tb_stream_sink.sv  Outbound stream sink, scoreboard and protocol check
// ----------------------------------------------------------------------------

module alc_tb_stream_sink
  import alc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        sout_valid,
  input  logic [31:0] sout_data,
  output logic        sout_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [32:0] expected_words [0:MAX_WORDS-1];

  real      drive_delay = 1.5;
  string    case_name = "";
  int       word_count = 0;
  int       received = 0;
  bit       running = 1'b0;
  traffic_t traffic;
  int       block_left = 0;
  longint   cycle = 0;

  bit       valid_sampled = 1'b0;
  logic [31:0] data_sampled = '0;
  bit       pending = 1'b0;
  logic [31:0] pending_data = '0;

  int       mismatches = 0;
  int       errors = 0;

  always @(posedge clk) begin
    valid_sampled <= sout_valid;
    data_sampled  <= sout_data;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic setup(real delay);
    drive_delay = delay;
    traffic = quiet_traffic();
  endtask

  function automatic bit load(string name, string folder, int count);
    case_name = name;
    for (int i = 0; i < MAX_WORDS; i++) expected_words[i] = {1'b1, 32'd0};
    word_count = count;
    if (count < 0 || count >= MAX_WORDS) return 1'b0;
    if (count == 0) return 1'b1;
    $readmemh({folder, "/out.hex"}, expected_words);
    for (int i = 0; i < count; i++) if (expected_words[i][32]) return 1'b0;
    return expected_words[count][32];
  endfunction

  function automatic void expect_word(int index, logic [31:0] word);
    expected_words[index] = {1'b0, word};
  endfunction

  task automatic start(string name, int count, traffic_t profile);
    case_name = name;
    word_count = count;
    traffic = profile;
    received = 0;
    mismatches = 0;
    block_left = 0;
    cycle = 0;
    pending = 1'b0;
    running = 1'b1;
  endtask

  // A beat left on the port by a compute reset is lost on purpose, so the
  // stability check restarts with the next case.
  task automatic stop();
    running = 1'b0;
    pending = 1'b0;
  endtask

  function automatic bit finished();
    return received >= word_count;
  endfunction

  // ==========================================================================
  // Receive
  // ==========================================================================

  initial begin
    sout_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      cycle++;
      check_stable();
      if (valid_sampled && sout_ready) take(data_sampled);
      pending = valid_sampled && !sout_ready && running;
      pending_data = data_sampled;
      choose_ready();
    end
  end

  task automatic check_stable();
    if (!running || !pending) return;
    if (!valid_sampled) begin
      errors++;
      $display("ERROR %s: sout_valid fell before beat %0d was taken", case_name, received);
    end else if (data_sampled !== pending_data) begin
      errors++;
      $display("ERROR %s: sout_data changed from %08h to %08h before beat %0d was taken",
               case_name, pending_data, data_sampled, received);
    end
  endtask

  task automatic take(logic [31:0] data);
    if (!running) begin
      errors++;
      $display("ERROR %s: beat %08h taken while the sink was idle", case_name, data);
      return;
    end
    if (received >= word_count) begin
      errors++;
      if (received < word_count + MAX_REPORTS)
        $display("ERROR %s: outbound word %0d (%08h) beyond the %0d expected", case_name,
                 received, data, word_count);
    end else if (data !== expected_words[received][31:0]) begin
      mismatches++;
      errors++;
      if (mismatches <= MAX_REPORTS)
        $display("ERROR %s: outbound word %0d expected %08h seen %08h", case_name, received,
                 expected_words[received][31:0], data);
    end
    received++;
  endtask

  function automatic bit blocked();
    if (traffic.sout_hold_start > 0 && cycle <= traffic.sout_hold_start) return 1'b1;
    if (traffic.sout_low_period > 0
        && ((cycle + traffic.sout_low_phase) % traffic.sout_low_period) < traffic.sout_low_length)
      return 1'b1;
    if (block_left > 0) begin
      block_left--;
      return 1'b1;
    end
    if (traffic.sout_block_percent > 0 && $urandom_range(99) < traffic.sout_block_percent) begin
      block_left = $urandom_range(traffic.sout_block_max > 1 ? traffic.sout_block_max - 1 : 0);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic choose_ready();
    sout_ready = running && !blocked();
  endtask

endmodule
