// ----------------------------------------------------------------------------
// alc_tb_sequencer.sv  VLIW word driver obeying the stall rule
// ----------------------------------------------------------------------------

module alc_tb_sequencer
  import alc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         vliw_stall,
  output logic         vliw_valid,
  output logic [111:0] vliw_word
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [112:0] program_words [0:MAX_WORDS-1];
  bit       gap_before    [0:MAX_WORDS-1];

  real      drive_delay = 1.5;
  string    case_name = "";
  int       word_count = 0;
  int       next_index = 0;
  int       hold_index = -1;
  bit       running = 1'b0;
  traffic_t traffic;
  int       gap_left = 0;
  longint   cycle = 0;

  int       window_first = -1;
  int       window_last = -1;
  longint   window_first_cycle = 0;
  longint   window_last_cycle = 0;
  realtime  first_word_time = 0;

  bit       stall_sampled = 1'b1;
  bit       in_episode = 1'b0;
  int       episode_words = 0;
  int       stall_episodes = 0;
  int       most_episode_words = 0;
  int       errors = 0;

  always @(posedge clk) stall_sampled <= vliw_stall;

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic setup(real delay);
    drive_delay = delay;
    traffic = quiet_traffic();
    for (int i = 0; i < MAX_WORDS; i++) gap_before[i] = 1'b0;
  endtask

  function automatic bit load(string name, string folder, int count);
    case_name = name;
    for (int i = 0; i < MAX_WORDS; i++) begin
      program_words[i] = {1'b1, 112'd0};
      gap_before[i] = 1'b0;
    end
    $readmemh({folder, "/program.hex"}, program_words);
    word_count = count;
    if (count <= 0 || count >= MAX_WORDS) return 1'b0;
    for (int i = 0; i < count; i++) if (program_words[i][112]) return 1'b0;
    return program_words[count][112];
  endfunction

  function automatic void set_word(int index, logic [111:0] word);
    program_words[index] = {1'b0, word};
    gap_before[index] = 1'b0;
  endfunction

  task automatic start(int count, traffic_t profile);
    word_count = count;
    traffic = profile;
    next_index = 0;
    hold_index = -1;
    gap_left = 0;
    window_first = -1;
    window_last = -1;
    stall_episodes = 0;
    most_episode_words = 0;
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  function automatic bit finished();
    return next_index >= word_count;
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  // The stall is sampled at the edge, so an asynchronous reset that raises it
  // in mid-cycle still blocks the next word, as it would in the sequencer.
  initial begin
    vliw_valid = 1'b0;
    vliw_word  = '0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      cycle++;
      check_stall_rule();
      present_next();
    end
  end

  task automatic check_stall_rule();
    if (stall_sampled) begin
      if (!in_episode) begin
        in_episode = 1'b1;
        episode_words = 0;
        stall_episodes++;
      end
      if (vliw_valid) episode_words++;
      if (episode_words > most_episode_words) most_episode_words = episode_words;
      if (episode_words > 1) begin
        errors++;
        $display("ERROR %s: %0d words taken after vliw_stall rose", case_name, episode_words);
      end
    end else begin
      in_episode = 1'b0;
    end
  endtask

  task automatic present_next();
    bit present;
    present = running && !stall_sampled && next_index < word_count && next_index != hold_index;
    if (present && gap_before[next_index]) begin
      gap_before[next_index] = 1'b0;
      present = 1'b0;
    end
    if (present && gap_left > 0) begin
      gap_left--;
      present = 1'b0;
    end else if (present && traffic.vliw_gap_percent > 0
                 && $urandom_range(99) < traffic.vliw_gap_percent) begin
      gap_left = $urandom_range(traffic.vliw_gap_max > 1 ? traffic.vliw_gap_max - 1 : 0);
      present = 1'b0;
    end

    vliw_valid = present;
    if (present) begin
      vliw_word = program_words[next_index][111:0];
      if (next_index == 0) first_word_time = $realtime;
      if (next_index == window_first) window_first_cycle = cycle;
      if (next_index == window_last) window_last_cycle = cycle;
      next_index++;
    end else if (traffic.vliw_junk) begin
      vliw_word = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

endmodule
