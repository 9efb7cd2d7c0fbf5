// ----------------------------------------------------------------------------
// alc_tb_stream_source.sv  Inbound stream source with gaps and starvation
// ----------------------------------------------------------------------------

module alc_tb_stream_source
  import alc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        sin_ready,
  output logic        sin_valid,
  output logic [31:0] sin_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [32:0] inbound_words [0:MAX_WORDS-1];

  real      drive_delay = 1.5;
  int       word_count = 0;
  int       next_index = 0;
  bit       running = 1'b0;
  traffic_t traffic;
  int       gap_left = 0;
  longint   cycle = 0;

  bit       ready_sampled = 1'b0;

  always @(posedge clk) ready_sampled <= sin_ready;

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic setup(real delay);
    drive_delay = delay;
    traffic = quiet_traffic();
  endtask

  function automatic bit load(string folder, int count);
    for (int i = 0; i < MAX_WORDS; i++) inbound_words[i] = {1'b1, 32'd0};
    word_count = count;
    if (count < 0 || count >= MAX_WORDS) return 1'b0;
    if (count == 0) return 1'b1;
    $readmemh({folder, "/in.hex"}, inbound_words);
    for (int i = 0; i < count; i++) if (inbound_words[i][32]) return 1'b0;
    return inbound_words[count][32];
  endfunction

  function automatic void set_word(int index, logic [31:0] word);
    inbound_words[index] = {1'b0, word};
  endfunction

  task automatic start(int count, traffic_t profile);
    word_count = count;
    traffic = profile;
    next_index = 0;
    gap_left = 0;
    cycle = 0;
    running = 1'b1;
  endtask

  function automatic void extend(int count);
    word_count = count;
  endfunction

  task automatic stop();
    running = 1'b0;
  endtask

  function automatic bit finished();
    return next_index >= word_count;
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  initial begin
    sin_valid = 1'b0;
    sin_data  = '0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      cycle++;
      if (sin_valid && ready_sampled) next_index++;
      offer_next();
    end
  end

  function automatic bit starved();
    if (traffic.sin_off_period <= 0) return 1'b0;
    return ((cycle + traffic.sin_off_phase) % traffic.sin_off_period) < traffic.sin_off_length;
  endfunction

  // An offered beat stays on the port until it is taken.
  task automatic offer_next();
    bit offer;
    if (!running || next_index >= word_count) begin
      sin_valid = 1'b0;
      return;
    end
    if (sin_valid && !ready_sampled) return;

    offer = !starved();
    if (offer && gap_left > 0) begin
      gap_left--;
      offer = 1'b0;
    end else if (offer && traffic.sin_gap_percent > 0
                 && $urandom_range(99) < traffic.sin_gap_percent) begin
      gap_left = $urandom_range(traffic.sin_gap_max > 1 ? traffic.sin_gap_max - 1 : 0);
      offer = 1'b0;
    end

    sin_valid = offer;
    if (offer) sin_data = inbound_words[next_index][31:0];
    else if (traffic.vliw_junk) sin_data = $urandom;
  endtask

endmodule
