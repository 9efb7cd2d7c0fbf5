// ----------------------------------------------------------------------------
// alc_alu.sv  ALU with saturating arithmetic and predicate
// ----------------------------------------------------------------------------

module alc_alu
  import alc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic [3:0]           issue_operation,
  input  logic [3:0]           issue_destination,
  input  logic [SPEC_BITS-1:0] issue_address,
  input  logic [DATA_BITS-1:0] operand_a,
  input  logic [DATA_BITS-1:0] operand_b,

  output logic [DATA_BITS-1:0] result,
  output logic                 write_request,
  output logic [3:0]           write_destination,
  output logic [SPEC_BITS-1:0] write_address,
  output logic                 overflow
);

  // ==========================================================================
  // X stage registers
  // ==========================================================================

  logic                 stage_clk;
  logic [3:0]           operation_q;
  logic [3:0]           destination_q;
  logic [SPEC_BITS-1:0] address_q;
  logic [DATA_BITS-1:0] operand_a_q;
  logic [DATA_BITS-1:0] operand_b_q;

  alc_clock_gate u_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_q   <= ALU_NOP;
      destination_q <= DEST_NONE;
      address_q     <= '0;
      operand_a_q   <= '0;
      operand_b_q   <= '0;
    end else begin
      operation_q   <= issue_operation;
      destination_q <= issue_destination;
      address_q     <= issue_address;
      operand_a_q   <= operand_a;
      operand_b_q   <= operand_b;
    end
  end

  // ==========================================================================
  // Arithmetic and compare
  // ==========================================================================

  localparam logic [DATA_BITS-1:0] MOST_POSITIVE = 16'h7fff;
  localparam logic [DATA_BITS-1:0] MOST_NEGATIVE = 16'h8000;

  logic [DATA_BITS-1:0] sum;
  logic [DATA_BITS-1:0] difference;
  logic                 sum_overflow;
  logic                 difference_overflow;
  logic [DATA_BITS-1:0] clamp;
  logic                 less;
  logic                 equal;

  assign sum                 = operand_a_q + operand_b_q;
  assign difference          = operand_a_q - operand_b_q;
  assign sum_overflow        = (operand_a_q[15] == operand_b_q[15]) && (sum[15] != operand_a_q[15]);
  assign difference_overflow = (operand_a_q[15] != operand_b_q[15]) && (difference[15] != operand_a_q[15]);
  assign clamp               = operand_a_q[15] ? MOST_NEGATIVE : MOST_POSITIVE;
  assign less                = difference[15] ^ difference_overflow;
  assign equal               = operand_a_q == operand_b_q;

  // ==========================================================================
  // Shifts
  // ==========================================================================

  logic [3:0]           amount;
  logic [DATA_BITS-1:0] shift_left;
  logic [DATA_BITS-1:0] shift_arithmetic;
  logic [DATA_BITS-1:0] shift_logical;

  assign amount           = operand_b_q[3:0];
  assign shift_left       = operand_a_q << amount;
  assign shift_arithmetic = $signed(operand_a_q) >>> amount;
  assign shift_logical    = operand_a_q >> amount;

  // ==========================================================================
  // Predicate
  // ==========================================================================

  logic predicate_q;
  logic compare;

  assign compare = operation_q == ALU_CMPLT || operation_q == ALU_CMPEQ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicate_q <= 1'b0;
    end else if (advance && compare) begin
      predicate_q <= (operation_q == ALU_CMPLT) ? less : equal;
    end
  end

  // ==========================================================================
  // Result bus
  // ==========================================================================

  always_comb begin
    case (operation_q)
      ALU_ADD:   result = sum;
      ALU_SUB:   result = difference;
      ALU_ADDS:  result = sum_overflow ? clamp : sum;
      ALU_SUBS:  result = difference_overflow ? clamp : difference;
      ALU_SHL:   result = shift_left;
      ALU_SRA:   result = shift_arithmetic;
      ALU_SRL:   result = shift_logical;
      ALU_MIN:   result = less ? operand_a_q : operand_b_q;
      ALU_MAX:   result = less ? operand_b_q : operand_a_q;
      ALU_CMPLT: result = {15'd0, less};
      ALU_CMPEQ: result = {15'd0, equal};
      ALU_SEL:   result = predicate_q ? operand_a_q : operand_b_q;
      ALU_MOV:   result = operand_a_q;
      default:   result = '0;
    endcase
  end

  assign write_request     = operation_q != ALU_NOP && operation_q <= ALU_MOV && destination_q != DEST_NONE;
  assign write_destination = destination_q;
  assign write_address     = address_q;
  assign overflow          = (operation_q == ALU_ADDS && sum_overflow) || (operation_q == ALU_SUBS && difference_overflow);

endmodule
