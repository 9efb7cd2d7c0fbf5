// ----------------------------------------------------------------------------
// alc_clock_gate.sv  Clock gate wrapper around the kit's scan gate cell
// ----------------------------------------------------------------------------

module alc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
