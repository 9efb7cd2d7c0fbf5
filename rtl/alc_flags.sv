// ----------------------------------------------------------------------------
// alc_flags.sv  Sticky overflow, divide-by-zero and conflict flags
// ----------------------------------------------------------------------------

module alc_flags
  import alc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  overflow_event,
  input  logic                  divide_by_zero_event,
  input  logic                  conflict_event,
  input  logic [FLAG_COUNT-1:0] clear,

  output logic [FLAG_COUNT-1:0] flags
);

  logic [FLAG_COUNT-1:0] set;
  logic [FLAG_COUNT-1:0] flags_q;

  assign set[FLAG_OVERFLOW]       = overflow_event;
  assign set[FLAG_DIVIDE_BY_ZERO] = divide_by_zero_event;
  assign set[FLAG_CONFLICT]       = conflict_event;

  // A set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= (flags_q & ~clear) | set;
    end
  end

  assign flags = flags_q;

endmodule
