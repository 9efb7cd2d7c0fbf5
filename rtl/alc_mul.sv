// ----------------------------------------------------------------------------
// alc_mul.sv  Four-stage signed 16 x 16 multiplier
// ----------------------------------------------------------------------------

module alc_mul
  import alc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  input  logic [1:0]           issue_operation,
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

  localparam int ROWS         = 8;
  localparam int ROW_BITS     = 17;
  localparam int PRODUCT_BITS = 32;
  localparam int LOW_BITS     = 6;

  // Each row carries its inverted sign bit in place of a sign extension, and
  // this constant (the sum of -2^(17+2i) over the rows) makes up the difference.
  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION = 32'h5556_0000;

  typedef struct packed {
    logic [1:0]           operation;
    logic [3:0]           destination;
    logic [SPEC_BITS-1:0] address;
  } control_t;

  function automatic void compress(input  logic [PRODUCT_BITS-1:0] x,
                                   input  logic [PRODUCT_BITS-1:0] y,
                                   input  logic [PRODUCT_BITS-1:0] z,
                                   output logic [PRODUCT_BITS-1:0] sum,
                                   output logic [PRODUCT_BITS-1:0] carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic                 operand_clk;
  control_t             operand_control_q;
  logic [DATA_BITS-1:0] operand_a_q;
  logic [DATA_BITS-1:0] operand_b_q;

  alc_clock_gate u_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_control_q <= '0;
      operand_a_q       <= '0;
      operand_b_q       <= '0;
    end else begin
      operand_control_q <= '{issue_operation, issue_destination, issue_address};
      operand_a_q       <= operand_a;
      operand_b_q       <= operand_b;
    end
  end

  // ==========================================================================
  // M1 partial products
  // ==========================================================================

  // Radix-4 Booth rows. Each row holds the selected multiple with its bits
  // inverted when the digit is negative, and the +1 that completes the
  // negation is added in the correction row of M2.
  logic [ROWS-1:0][ROW_BITS-1:0] row;
  logic [ROWS-1:0]               negative;
  logic [DATA_BITS:0]            booth_bits;

  assign booth_bits = {operand_b_q, 1'b0};

  always_comb begin
    for (int index = 0; index < ROWS; index++) begin
      logic [2:0]          digit;
      logic                single;
      logic                double;
      logic [ROW_BITS-1:0] multiple;

      digit           = booth_bits[2*index +: 3];
      single          = digit[1] ^ digit[0];
      double          = (digit == 3'b011) || (digit == 3'b100);
      multiple        = single ? {operand_a_q[15], operand_a_q} : (double ? {operand_a_q, 1'b0} : '0);
      negative[index] = digit[2];
      row[index]      = multiple ^ {ROW_BITS{digit[2]}};
    end
  end

  logic                          m1_clk;
  control_t                      m1_control_q;
  logic [ROWS-1:0][ROW_BITS-1:0] m1_row_q;
  logic [ROWS-1:0]               m1_negative_q;
  logic                          m1_saturate_q;

  alc_clock_gate u_m1_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_control_q  <= '0;
      m1_row_q      <= '0;
      m1_negative_q <= '0;
      m1_saturate_q <= 1'b0;
    end else begin
      m1_control_q  <= operand_control_q;
      m1_row_q      <= row;
      m1_negative_q <= negative;
      m1_saturate_q <= operand_a_q == 16'h8000 && operand_b_q == 16'h8000;
    end
  end

  // ==========================================================================
  // M2 reduction
  // ==========================================================================

  logic [ROWS:0][PRODUCT_BITS-1:0] term;
  logic [PRODUCT_BITS-1:0]         level1_sum [3];
  logic [PRODUCT_BITS-1:0]         level1_carry [3];
  logic [PRODUCT_BITS-1:0]         level2_sum [2];
  logic [PRODUCT_BITS-1:0]         level2_carry [2];
  logic [PRODUCT_BITS-1:0]         level3_sum;
  logic [PRODUCT_BITS-1:0]         level3_carry;
  logic [PRODUCT_BITS-1:0]         reduced_sum;
  logic [PRODUCT_BITS-1:0]         reduced_carry;

  always_comb begin
    term[ROWS] = SIGN_CORRECTION;
    for (int index = 0; index < ROWS; index++) begin
      term[index]           = PRODUCT_BITS'({!m1_row_q[index][ROW_BITS-1], m1_row_q[index]}) << (2 * index);
      term[ROWS][2 * index] = m1_negative_q[index];
    end

    compress(term[0], term[1], term[2], level1_sum[0], level1_carry[0]);
    compress(term[3], term[4], term[5], level1_sum[1], level1_carry[1]);
    compress(term[6], term[7], term[8], level1_sum[2], level1_carry[2]);
    compress(level1_sum[0], level1_carry[0], level1_sum[1], level2_sum[0], level2_carry[0]);
    compress(level1_carry[1], level1_sum[2], level1_carry[2], level2_sum[1], level2_carry[1]);
    compress(level2_sum[0], level2_carry[0], level2_sum[1], level3_sum, level3_carry);
    compress(level3_sum, level3_carry, level2_carry[1], reduced_sum, reduced_carry);
  end

  // The low bits are added here, because the tree leaves constant carries
  // there and registers for them would hold nothing.
  logic [LOW_BITS:0] low_product;

  assign low_product = reduced_sum[LOW_BITS-1:0] + reduced_carry[LOW_BITS-1:0];

  logic                           m2_clk;
  control_t                       m2_control_q;
  logic [PRODUCT_BITS-1:LOW_BITS] m2_sum_q;
  logic [PRODUCT_BITS-1:LOW_BITS] m2_carry_q;
  logic [LOW_BITS-1:0]            m2_low_q;
  logic                           m2_low_carry_q;
  logic                           m2_saturate_q;

  alc_clock_gate u_m2_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_control_q   <= '0;
      m2_sum_q       <= '0;
      m2_carry_q     <= '0;
      m2_low_q       <= '0;
      m2_low_carry_q <= 1'b0;
      m2_saturate_q  <= 1'b0;
    end else begin
      m2_control_q   <= m1_control_q;
      m2_sum_q       <= reduced_sum[PRODUCT_BITS-1:LOW_BITS];
      m2_carry_q     <= reduced_carry[PRODUCT_BITS-1:LOW_BITS];
      m2_low_q       <= low_product[LOW_BITS-1:0];
      m2_low_carry_q <= low_product[LOW_BITS];
      m2_saturate_q  <= m1_saturate_q;
    end
  end

  // ==========================================================================
  // M3 final add
  // ==========================================================================

  logic                    m3_clk;
  control_t                m3_control_q;
  logic [PRODUCT_BITS-1:0] m3_product_q;
  logic                    m3_saturate_q;

  alc_clock_gate u_m3_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  always_ff @(posedge m3_clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_control_q  <= '0;
      m3_product_q  <= '0;
      m3_saturate_q <= 1'b0;
    end else begin
      m3_control_q  <= m2_control_q;
      m3_product_q  <= {m2_sum_q + m2_carry_q + (PRODUCT_BITS - LOW_BITS)'(m2_low_carry_q), m2_low_q};
      m3_saturate_q <= m2_saturate_q;
    end
  end

  // ==========================================================================
  // M4 round and select
  // ==========================================================================

  logic [DATA_BITS-1:0] rounded;

  assign rounded = m3_product_q[30:15] + DATA_BITS'(m3_product_q[14]);

  always_comb begin
    case (m3_control_q.operation)
      MUL_Q15:  result = m3_saturate_q ? 16'h7fff : rounded;
      MUL_LOW:  result = m3_product_q[15:0];
      MUL_HIGH: result = m3_product_q[31:16];
      default:  result = '0;
    endcase
  end

  assign write_request     = m3_control_q.operation != MUL_NOP && m3_control_q.destination != DEST_NONE;
  assign write_destination = m3_control_q.destination;
  assign write_address     = m3_control_q.address;
  assign overflow          = m3_control_q.operation == MUL_Q15 && m3_saturate_q;

endmodule
