// ----------------------------------------------------------------------------
// alc_tb_pkg.sv  Testbench types, limits and word builders
// ----------------------------------------------------------------------------

package alc_tb_pkg;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MAX_WORDS   = 32768;
  localparam int MAX_REPORTS = 8;
  localparam int RING_LENGTH = 87;
  localparam real RING_PERIOD = 40.0;

  // ==========================================================================
  // Traffic profile
  // ==========================================================================

  // Periodic stretches are low while ((cycle + phase) % period) < length.
  typedef struct {
    int vliw_gap_percent;
    int vliw_gap_max;
    bit vliw_junk;
    int sin_gap_percent;
    int sin_gap_max;
    int sin_off_period;
    int sin_off_length;
    int sin_off_phase;
    int sout_block_percent;
    int sout_block_max;
    int sout_low_period;
    int sout_low_length;
    int sout_low_phase;
    int sout_hold_start;
  } traffic_t;

  function automatic traffic_t quiet_traffic();
    traffic_t traffic;
    traffic = '{default: 0};
    return traffic;
  endfunction

  function automatic traffic_t random_traffic(int level);
    traffic_t traffic;
    traffic = quiet_traffic();
    traffic.vliw_gap_percent   = level;
    traffic.vliw_gap_max       = 4;
    traffic.vliw_junk          = 1'b1;
    traffic.sin_gap_percent    = level;
    traffic.sin_gap_max        = 12;
    traffic.sout_block_percent = level;
    traffic.sout_block_max     = 24;
    return traffic;
  endfunction

  // ==========================================================================
  // Ring settings fields
  // ==========================================================================

  localparam int SP0_LOWER_LSB     = 0;
  localparam int SP0_UPPER_LSB     = 9;
  localparam int SP1_LOWER_LSB     = 18;
  localparam int SP1_UPPER_LSB     = 27;
  localparam int IN_THRESHOLD_LSB  = 36;
  localparam int OUT_THRESHOLD_LSB = 44;
  localparam int IN_FRAME_LSB      = 52;
  localparam int OUT_FRAME_LSB     = 68;
  localparam int FLAGS_LSB         = 84;

  localparam logic [86:0] RING_DEFAULTS = {
    3'b000, 16'hffff, 16'hffff, 8'hff, 8'hff, 9'd511, 9'd0, 9'd511, 9'd0
  };

  function automatic logic [86:0] with_thresholds(logic [86:0] settings, int in_words,
                                                  int out_words);
    logic [86:0] result;
    result = settings;
    result[IN_THRESHOLD_LSB  +: 8] = 8'(in_words - 1);
    result[OUT_THRESHOLD_LSB +: 8] = 8'(out_words - 1);
    return result;
  endfunction

  function automatic logic [86:0] with_frames(logic [86:0] settings, int in_words,
                                              int out_halfwords);
    logic [86:0] result;
    result = settings;
    result[IN_FRAME_LSB  +: 16] = 16'(in_words - 1);
    result[OUT_FRAME_LSB +: 16] = 16'(out_halfwords - 1);
    return result;
  endfunction

  // ==========================================================================
  // Word builders for directed programs
  // ==========================================================================

  localparam logic [4:0] SPEC_ZERO = 5'd31;

  function automatic logic [22:0] alu_slot(logic [3:0] op, logic [4:0] spec_a,
                                           logic [4:0] spec_b, logic [3:0] dest,
                                           logic [4:0] waddr);
    return {waddr, dest, spec_b, spec_a, op};
  endfunction

  function automatic logic [111:0] vliw(logic [22:0] alu0, logic [22:0] alu1,
                                        logic [10:0] divide);
    logic [111:0] word;
    word        = '0;
    word[22:0]  = alu0;
    word[45:23] = alu1;
    word[98:88] = divide;
    return word;
  endfunction

  function automatic logic [10:0] div_slot(logic [4:0] spec_a, logic [4:0] spec_b);
    return {spec_b, spec_a, 1'b1};
  endfunction

  // OUT halfwords appended by the slots of one word
  function automatic int out_writes(logic [111:0] word);
    int count;
    count = 0;
    if (word[3:0]   inside {[4'd1:4'd13]} && word[17:14]  == 4'd11) count++;
    if (word[26:23] inside {[4'd1:4'd13]} && word[40:37]  == 4'd11) count++;
    if (word[47:46] != 2'd0               && word[61:58]  == 4'd11) count++;
    if (word[68:67] != 2'd0               && word[82:79]  == 4'd11) count++;
    if (word[106:103] == 4'd11) count++;
    return count;
  endfunction

  // ==========================================================================
  // Text helpers
  // ==========================================================================

  function automatic string flag_text(logic [2:0] flags);
    return $sformatf("overflow %0d divide_by_zero %0d conflict %0d", flags[0], flags[1],
                     flags[2]);
  endfunction

endpackage
