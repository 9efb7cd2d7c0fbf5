// ----------------------------------------------------------------------------
// alc_pkg.sv  Cluster constants, word fields and codes
// ----------------------------------------------------------------------------

package alc_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int RF_DEPTH   = 20;
  localparam int WORD_BITS  = 112;
  localparam int DATA_BITS  = 16;
  localparam int SPEC_BITS  = 5;
  localparam int RING_BITS  = 87;
  localparam int SCAN_CHAINS = 10;
  localparam int RF_COUNT   = 10;

  // ==========================================================================
  // Word fields (low bit of each)
  // ==========================================================================

  localparam int ALU0_LSB   = 0;
  localparam int ALU1_LSB   = 23;
  localparam int MUL0_LSB   = 46;
  localparam int MUL1_LSB   = 67;
  localparam int DIV_LSB    = 88;
  localparam int MEM_LSB    = 99;
  localparam int MOVE_LSB   = 101;

  // ==========================================================================
  // Destination codes
  // ==========================================================================

  localparam logic [3:0] DEST_NONE   = 4'd0;
  localparam logic [3:0] DEST_ALU0_A = 4'd1;
  localparam logic [3:0] DEST_ALU0_B = 4'd2;
  localparam logic [3:0] DEST_ALU1_A = 4'd3;
  localparam logic [3:0] DEST_ALU1_B = 4'd4;
  localparam logic [3:0] DEST_MUL0_A = 4'd5;
  localparam logic [3:0] DEST_MUL0_B = 4'd6;
  localparam logic [3:0] DEST_MUL1_A = 4'd7;
  localparam logic [3:0] DEST_MUL1_B = 4'd8;
  localparam logic [3:0] DEST_DIV_A  = 4'd9;
  localparam logic [3:0] DEST_DIV_B  = 4'd10;
  localparam logic [3:0] DEST_OUT    = 4'd11;
  localparam logic [3:0] DEST_SP0    = 4'd12;
  localparam logic [3:0] DEST_SP1    = 4'd13;
  localparam logic [3:0] DEST_SP0PTR = 4'd14;
  localparam logic [3:0] DEST_SP1PTR = 4'd15;

  // ==========================================================================
  // ALU operations
  // ==========================================================================

  localparam logic [3:0] ALU_NOP   = 4'd0;
  localparam logic [3:0] ALU_ADD   = 4'd1;
  localparam logic [3:0] ALU_SUB   = 4'd2;
  localparam logic [3:0] ALU_ADDS  = 4'd3;
  localparam logic [3:0] ALU_SUBS  = 4'd4;
  localparam logic [3:0] ALU_SHL   = 4'd5;
  localparam logic [3:0] ALU_SRA   = 4'd6;
  localparam logic [3:0] ALU_SRL   = 4'd7;
  localparam logic [3:0] ALU_MIN   = 4'd8;
  localparam logic [3:0] ALU_MAX   = 4'd9;
  localparam logic [3:0] ALU_CMPLT = 4'd10;
  localparam logic [3:0] ALU_CMPEQ = 4'd11;
  localparam logic [3:0] ALU_SEL   = 4'd12;
  localparam logic [3:0] ALU_MOV   = 4'd13;

  // ==========================================================================
  // Multiplier, divider, memory and move codes
  // ==========================================================================

  localparam logic [1:0] MUL_NOP  = 2'd0;
  localparam logic [1:0] MUL_Q15  = 2'd1;
  localparam logic [1:0] MUL_LOW  = 2'd2;
  localparam logic [1:0] MUL_HIGH = 2'd3;

  localparam logic       DIV_NOP  = 1'b0;
  localparam logic       DIV_DIV  = 1'b1;

  localparam logic [1:0] MEM_NONE  = 2'd0;
  localparam logic [1:0] MEM_POP   = 2'd1;
  localparam logic [1:0] MEM_SPRD0 = 2'd2;
  localparam logic [1:0] MEM_SPRD1 = 2'd3;

  localparam logic [1:0] MOVE_STREAM_LOW  = 2'd0;
  localparam logic [1:0] MOVE_STREAM_HIGH = 2'd1;
  localparam logic [1:0] MOVE_SPAD        = 2'd2;
  localparam logic [1:0] MOVE_QUOTIENT    = 2'd3;

  // ==========================================================================
  // Write sources in priority order
  // ==========================================================================

  localparam int SOURCE_COUNT = 5;
  localparam int SOURCE_ALU0  = 0;
  localparam int SOURCE_ALU1  = 1;
  localparam int SOURCE_MUL0  = 2;
  localparam int SOURCE_MUL1  = 3;
  localparam int SOURCE_MOVE  = 4;

  // ==========================================================================
  // Ring settings fields (low bit of each) and reset value
  // ==========================================================================

  localparam int SETTINGS_BITS      = 84;
  localparam int RING_SP0_LOWER     = 0;
  localparam int RING_SP0_UPPER     = 9;
  localparam int RING_SP1_LOWER     = 18;
  localparam int RING_SP1_UPPER     = 27;
  localparam int RING_IN_THRESHOLD  = 36;
  localparam int RING_OUT_THRESHOLD = 44;
  localparam int RING_IN_FRAME      = 52;
  localparam int RING_OUT_FRAME     = 68;
  localparam int RING_FLAGS         = 84;

  localparam logic [RING_BITS-1:0] RING_RESET = {
    3'd0,      // flags and clear requests
    16'hFFFF,  // out_frame
    16'hFFFF,  // in_frame
    8'hFF,     // out_threshold
    8'hFF,     // in_threshold
    9'd511,    // sp1_upper
    9'd0,      // sp1_lower
    9'd511,    // sp0_upper
    9'd0       // sp0_lower
  };

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  localparam int FLAG_COUNT          = 3;
  localparam int FLAG_OVERFLOW       = 0;
  localparam int FLAG_DIVIDE_BY_ZERO = 1;
  localparam int FLAG_CONFLICT       = 2;

endpackage
