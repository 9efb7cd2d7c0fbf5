// ----------------------------------------------------------------------------
// alc_datapath.sv  Register files, operand network and arithmetic units
// ----------------------------------------------------------------------------

module alc_datapath
  import alc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [WORD_BITS-1:0]  issue_word,
  input  logic                  advance,
  input  logic [31:0]           stream_word,
  input  logic [DATA_BITS-1:0]  spad_data,
  output logic                  out_due,
  output logic                  out_write,
  output logic [DATA_BITS-1:0]  out_data,
  output logic                  sp0_write,
  output logic [DATA_BITS-1:0]  sp0_data,
  output logic                  sp1_write,
  output logic [DATA_BITS-1:0]  sp1_data,
  output logic                  sp0_pointer_load,
  output logic [8:0]            sp0_pointer_value,
  output logic                  sp1_pointer_load,
  output logic [8:0]            sp1_pointer_value,
  output logic                  overflow_event,
  output logic                  divide_by_zero_event,
  output logic                  conflict_event
);

  // ==========================================================================
  // Word fields
  // ==========================================================================

  logic [3:0]           alu0_operation;
  logic [3:0]           alu1_operation;
  logic [1:0]           mul0_operation;
  logic [1:0]           mul1_operation;
  logic                 div_operation;
  logic [3:0]           alu0_destination;
  logic [3:0]           alu1_destination;
  logic [3:0]           mul0_destination;
  logic [3:0]           mul1_destination;
  logic [3:0]           move_destination;
  logic [SPEC_BITS-1:0] alu0_address;
  logic [SPEC_BITS-1:0] alu1_address;
  logic [SPEC_BITS-1:0] mul0_address;
  logic [SPEC_BITS-1:0] mul1_address;
  logic [SPEC_BITS-1:0] move_address;
  logic [1:0]           move_source;

  assign alu0_operation   = issue_word[ALU0_LSB      +: 4];
  assign alu0_destination = issue_word[ALU0_LSB + 14 +: 4];
  assign alu0_address     = issue_word[ALU0_LSB + 18 +: SPEC_BITS];
  assign alu1_operation   = issue_word[ALU1_LSB      +: 4];
  assign alu1_destination = issue_word[ALU1_LSB + 14 +: 4];
  assign alu1_address     = issue_word[ALU1_LSB + 18 +: SPEC_BITS];
  assign mul0_operation   = issue_word[MUL0_LSB      +: 2];
  assign mul0_destination = issue_word[MUL0_LSB + 12 +: 4];
  assign mul0_address     = issue_word[MUL0_LSB + 16 +: SPEC_BITS];
  assign mul1_operation   = issue_word[MUL1_LSB      +: 2];
  assign mul1_destination = issue_word[MUL1_LSB + 12 +: 4];
  assign mul1_address     = issue_word[MUL1_LSB + 16 +: SPEC_BITS];
  assign div_operation    = issue_word[DIV_LSB];
  assign move_source      = issue_word[MOVE_LSB      +: 2];
  assign move_destination = issue_word[MOVE_LSB + 2  +: 4];
  assign move_address     = issue_word[MOVE_LSB + 6  +: SPEC_BITS];

  // Files in destination-code order: alu0_a, alu0_b, alu1_a, ... div_b.
  logic [RF_COUNT-1:0][SPEC_BITS-1:0] read_specifier;

  assign read_specifier[0] = issue_word[ALU0_LSB + 4 +: SPEC_BITS];
  assign read_specifier[1] = issue_word[ALU0_LSB + 9 +: SPEC_BITS];
  assign read_specifier[2] = issue_word[ALU1_LSB + 4 +: SPEC_BITS];
  assign read_specifier[3] = issue_word[ALU1_LSB + 9 +: SPEC_BITS];
  assign read_specifier[4] = issue_word[MUL0_LSB + 2 +: SPEC_BITS];
  assign read_specifier[5] = issue_word[MUL0_LSB + 7 +: SPEC_BITS];
  assign read_specifier[6] = issue_word[MUL1_LSB + 2 +: SPEC_BITS];
  assign read_specifier[7] = issue_word[MUL1_LSB + 7 +: SPEC_BITS];
  assign read_specifier[8] = issue_word[DIV_LSB  + 1 +: SPEC_BITS];
  assign read_specifier[9] = issue_word[DIV_LSB  + 6 +: SPEC_BITS];

  // ==========================================================================
  // Register files and bypass
  // ==========================================================================

  logic [SOURCE_COUNT-1:0]                request;
  logic [SOURCE_COUNT-1:0][3:0]           destination;
  logic [SOURCE_COUNT-1:0][SPEC_BITS-1:0] address;
  logic [SOURCE_COUNT-1:0][DATA_BITS-1:0] data;

  logic [RF_COUNT-1:0]                    file_write;
  logic [RF_COUNT-1:0][SPEC_BITS-1:0]     file_address;
  logic [RF_COUNT-1:0][DATA_BITS-1:0]     file_data;
  logic [RF_COUNT-1:0]                    alu0_owns_file;
  logic [RF_COUNT-1:0]                    alu1_owns_file;
  logic [RF_COUNT-1:0]                    bypass_alu0;
  logic [RF_COUNT-1:0]                    bypass_alu1;
  logic [RF_COUNT-1:0][DATA_BITS-1:0]     read_data;

  logic [DATA_BITS-1:0]                   alu0_result;
  logic [DATA_BITS-1:0]                   alu1_result;
  logic                                   alu0_in_range;
  logic                                   alu1_in_range;

  assign alu0_in_range = 32'(address[SOURCE_ALU0]) < RF_DEPTH;
  assign alu1_in_range = 32'(address[SOURCE_ALU1]) < RF_DEPTH;

  for (genvar file = 0; file < RF_COUNT; file++) begin : g_bypass
    assign bypass_alu0[file] = alu0_owns_file[file] && alu0_in_range && address[SOURCE_ALU0] == read_specifier[file];
    assign bypass_alu1[file] = alu1_owns_file[file] && alu1_in_range && address[SOURCE_ALU1] == read_specifier[file];
  end

  alc_regfile u_rf_alu0_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[0]),
    .bypass_alu0    (bypass_alu0[0]),
    .bypass_alu1    (bypass_alu1[0]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[0]),
    .write_enable   (file_write[0]),
    .write_address  (file_address[0]),
    .write_data     (file_data[0])
  );

  alc_regfile u_rf_alu0_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[1]),
    .bypass_alu0    (bypass_alu0[1]),
    .bypass_alu1    (bypass_alu1[1]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[1]),
    .write_enable   (file_write[1]),
    .write_address  (file_address[1]),
    .write_data     (file_data[1])
  );

  alc_regfile u_rf_alu1_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[2]),
    .bypass_alu0    (bypass_alu0[2]),
    .bypass_alu1    (bypass_alu1[2]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[2]),
    .write_enable   (file_write[2]),
    .write_address  (file_address[2]),
    .write_data     (file_data[2])
  );

  alc_regfile u_rf_alu1_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[3]),
    .bypass_alu0    (bypass_alu0[3]),
    .bypass_alu1    (bypass_alu1[3]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[3]),
    .write_enable   (file_write[3]),
    .write_address  (file_address[3]),
    .write_data     (file_data[3])
  );

  alc_regfile u_rf_mul0_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[4]),
    .bypass_alu0    (bypass_alu0[4]),
    .bypass_alu1    (bypass_alu1[4]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[4]),
    .write_enable   (file_write[4]),
    .write_address  (file_address[4]),
    .write_data     (file_data[4])
  );

  alc_regfile u_rf_mul0_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[5]),
    .bypass_alu0    (bypass_alu0[5]),
    .bypass_alu1    (bypass_alu1[5]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[5]),
    .write_enable   (file_write[5]),
    .write_address  (file_address[5]),
    .write_data     (file_data[5])
  );

  alc_regfile u_rf_mul1_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[6]),
    .bypass_alu0    (bypass_alu0[6]),
    .bypass_alu1    (bypass_alu1[6]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[6]),
    .write_enable   (file_write[6]),
    .write_address  (file_address[6]),
    .write_data     (file_data[6])
  );

  alc_regfile u_rf_mul1_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[7]),
    .bypass_alu0    (bypass_alu0[7]),
    .bypass_alu1    (bypass_alu1[7]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[7]),
    .write_enable   (file_write[7]),
    .write_address  (file_address[7]),
    .write_data     (file_data[7])
  );

  alc_regfile u_rf_div_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[8]),
    .bypass_alu0    (bypass_alu0[8]),
    .bypass_alu1    (bypass_alu1[8]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[8]),
    .write_enable   (file_write[8]),
    .write_address  (file_address[8]),
    .write_data     (file_data[8])
  );

  alc_regfile u_rf_div_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_specifier (read_specifier[9]),
    .bypass_alu0    (bypass_alu0[9]),
    .bypass_alu1    (bypass_alu1[9]),
    .alu0_result    (alu0_result),
    .alu1_result    (alu1_result),
    .read_data      (read_data[9]),
    .write_enable   (file_write[9]),
    .write_address  (file_address[9]),
    .write_data     (file_data[9])
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [SOURCE_COUNT-2:0] unit_overflow;
  logic [DATA_BITS-1:0]    quotient;
  logic                    div_busy;
  logic                    div_overflow;
  logic                    div_by_zero;

  alc_alu u_alu0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .issue_operation   (alu0_operation),
    .issue_destination (alu0_destination),
    .issue_address     (alu0_address),
    .operand_a         (read_data[0]),
    .operand_b         (read_data[1]),
    .result            (alu0_result),
    .write_request     (request[SOURCE_ALU0]),
    .write_destination (destination[SOURCE_ALU0]),
    .write_address     (address[SOURCE_ALU0]),
    .overflow          (unit_overflow[SOURCE_ALU0])
  );

  alc_alu u_alu1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .issue_operation   (alu1_operation),
    .issue_destination (alu1_destination),
    .issue_address     (alu1_address),
    .operand_a         (read_data[2]),
    .operand_b         (read_data[3]),
    .result            (alu1_result),
    .write_request     (request[SOURCE_ALU1]),
    .write_destination (destination[SOURCE_ALU1]),
    .write_address     (address[SOURCE_ALU1]),
    .overflow          (unit_overflow[SOURCE_ALU1])
  );

  alc_mul u_mul0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .issue_operation   (mul0_operation),
    .issue_destination (mul0_destination),
    .issue_address     (mul0_address),
    .operand_a         (read_data[4]),
    .operand_b         (read_data[5]),
    .result            (data[SOURCE_MUL0]),
    .write_request     (request[SOURCE_MUL0]),
    .write_destination (destination[SOURCE_MUL0]),
    .write_address     (address[SOURCE_MUL0]),
    .overflow          (unit_overflow[SOURCE_MUL0])
  );

  alc_mul u_mul1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .issue_operation   (mul1_operation),
    .issue_destination (mul1_destination),
    .issue_address     (mul1_address),
    .operand_a         (read_data[6]),
    .operand_b         (read_data[7]),
    .result            (data[SOURCE_MUL1]),
    .write_request     (request[SOURCE_MUL1]),
    .write_destination (destination[SOURCE_MUL1]),
    .write_address     (address[SOURCE_MUL1]),
    .overflow          (unit_overflow[SOURCE_MUL1])
  );

  alc_div u_div (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .issue_operation (div_operation),
    .operand_a       (read_data[8]),
    .operand_b       (read_data[9]),
    .quotient        (quotient),
    .busy            (div_busy),
    .overflow        (div_overflow),
    .divide_by_zero  (div_by_zero)
  );

  assign data[SOURCE_ALU0] = alu0_result;
  assign data[SOURCE_ALU1] = alu1_result;

  // ==========================================================================
  // Move lane
  // ==========================================================================

  logic [DATA_BITS-1:0] move_data;

  always_comb begin
    case (move_source)
      MOVE_STREAM_LOW:  move_data = stream_word[15:0];
      MOVE_STREAM_HIGH: move_data = stream_word[31:16];
      MOVE_SPAD:        move_data = spad_data;
      default:          move_data = quotient;
    endcase
  end

  assign request[SOURCE_MOVE]     = move_destination != DEST_NONE;
  assign data[SOURCE_MOVE]        = move_data;
  assign destination[SOURCE_MOVE] = move_destination;
  assign address[SOURCE_MOVE]     = move_address;

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic write_conflict;

  alc_crossbar u_crossbar (
    .advance           (advance),
    .request           (request),
    .destination       (destination),
    .address           (address),
    .data              (data),
    .file_write        (file_write),
    .file_address      (file_address),
    .file_data         (file_data),
    .alu0_owns_file    (alu0_owns_file),
    .alu1_owns_file    (alu1_owns_file),
    .out_due           (out_due),
    .out_write         (out_write),
    .out_data          (out_data),
    .sp0_write         (sp0_write),
    .sp0_data          (sp0_data),
    .sp1_write         (sp1_write),
    .sp1_data          (sp1_data),
    .sp0_pointer_load  (sp0_pointer_load),
    .sp0_pointer_value (sp0_pointer_value),
    .sp1_pointer_load  (sp1_pointer_load),
    .sp1_pointer_value (sp1_pointer_value),
    .conflict          (write_conflict)
  );

  // ==========================================================================
  // Events
  // ==========================================================================

  assign overflow_event       = advance && (|unit_overflow || div_overflow);
  assign divide_by_zero_event = advance && div_by_zero;
  assign conflict_event       = write_conflict || (advance && div_operation == DIV_DIV && div_busy);

endmodule
