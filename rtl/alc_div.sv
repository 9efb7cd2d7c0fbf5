// ----------------------------------------------------------------------------
// alc_div.sv  Radix-2 restoring signed divider, 16 iterations
// ----------------------------------------------------------------------------

module alc_div
  import alc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic                 issue_operation,
  input  logic [DATA_BITS-1:0] operand_a,
  input  logic [DATA_BITS-1:0] operand_b,

  output logic [DATA_BITS-1:0] quotient,
  output logic                 busy,
  output logic                 overflow,
  output logic                 divide_by_zero
);

  localparam int                   ITERATIONS    = 16;
  localparam logic [DATA_BITS-1:0] MOST_POSITIVE = 16'h7fff;
  localparam logic [DATA_BITS-1:0] MOST_NEGATIVE = 16'h8000;

  // ==========================================================================
  // Issue and operand registers
  // ==========================================================================

  logic [4:0] remaining_q;
  logic       accept;

  assign busy   = remaining_q > 5'd1;
  assign accept = advance && issue_operation == DIV_DIV && !busy;

  logic                 operand_clk;
  logic [DATA_BITS-1:0] operand_a_q;
  logic [DATA_BITS-1:0] operand_b_q;

  alc_clock_gate u_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_q <= '0;
      operand_b_q <= '0;
    end else begin
      operand_a_q <= operand_a;
      operand_b_q <= operand_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
    end else if (accept) begin
      remaining_q <= 5'(ITERATIONS);
    end else if (advance && remaining_q != '0) begin
      remaining_q <= remaining_q - 5'd1;
    end
  end

  // ==========================================================================
  // Iteration
  // ==========================================================================

  // Magnitudes are divided and the sign is applied at the end. The divisor
  // is added or subtracted by its own sign, so no negation of it is needed.
  logic                 running;
  logic                 first;
  logic [DATA_BITS-1:0] dividend_magnitude;
  logic [DATA_BITS-1:0] partial_q;
  logic [DATA_BITS-1:0] shifter_q;
  logic [DATA_BITS-1:0] partial;
  logic [DATA_BITS-1:0] shifter;
  logic [DATA_BITS:0]   shifted;
  logic [DATA_BITS+1:0] trial;
  logic                 fits;
  logic [DATA_BITS-1:0] next_partial;
  logic [DATA_BITS-1:0] next_shifter;

  assign running            = remaining_q != '0;
  assign first              = remaining_q == 5'(ITERATIONS);
  assign dividend_magnitude = operand_a_q[15] ? -operand_a_q : operand_a_q;
  assign partial            = first ? '0 : partial_q;
  assign shifter            = first ? dividend_magnitude : shifter_q;
  assign shifted            = {partial, shifter[DATA_BITS-1]};

  always_comb begin
    if (operand_b_q[15]) begin
      trial = {1'b0, shifted} + {{2{1'b1}}, operand_b_q};
    end else begin
      trial = {1'b0, shifted} - {2'b00, operand_b_q};
    end
  end

  assign fits         = !trial[DATA_BITS+1];
  assign next_partial = fits ? trial[DATA_BITS-1:0] : shifted[DATA_BITS-1:0];
  assign next_shifter = {shifter[DATA_BITS-2:0], fits};

  logic iteration_clk;

  alc_clock_gate u_iteration_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance && running),
    .test_enable (scan_en),
    .gated_clk   (iteration_clk)
  );

  always_ff @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
      shifter_q <= '0;
    end else begin
      partial_q <= next_partial;
      shifter_q <= next_shifter;
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic                 last;
  logic                 negative;
  logic [DATA_BITS-2:0] upper_negated;
  logic [DATA_BITS-1:0] quotient_negated;
  logic [DATA_BITS-1:0] signed_quotient;
  logic [DATA_BITS-1:0] final_quotient;
  logic [DATA_BITS-1:0] quotient_q;

  // The quotient is negated around its last bit, so the negation runs beside
  // the last subtraction instead of after it. The last iteration is never the
  // first, so the stored shifter stands in for the selected one.
  assign last             = remaining_q == 5'd1;
  assign negative         = operand_a_q[15] ^ operand_b_q[15];
  assign upper_negated    = -shifter_q[DATA_BITS-2:0];
  assign quotient_negated = fits ? {~shifter_q[DATA_BITS-2:0], 1'b1} : {upper_negated, 1'b0};
  assign signed_quotient  = negative ? quotient_negated : {shifter_q[DATA_BITS-2:0], fits};
  assign divide_by_zero  = last && operand_b_q == '0;
  assign overflow        = last && operand_a_q == MOST_NEGATIVE && operand_b_q == '1;

  always_comb begin
    if (operand_b_q == '0) begin
      final_quotient = operand_a_q[15] ? MOST_NEGATIVE : MOST_POSITIVE;
    end else if (overflow) begin
      final_quotient = MOST_POSITIVE;
    end else begin
      final_quotient = signed_quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_q <= '0;
    end else if (advance && last) begin
      quotient_q <= final_quotient;
    end
  end

  assign quotient = quotient_q;

endmodule
