// ----------------------------------------------------------------------------
// alc_clock_gate.sv  Clock gate wrapper around the kit's scan gate cell
// ----------------------------------------------------------------------------

module alc_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open in reset so that the registers behind it take their reset
  // values in simulation from any start state, where the reset net may never
  // fall. Reset assertion reaches GATE asynchronously, and a short pulse that
  // it makes can only clock registers that the same reset is clearing.
  logic gate_open;

  assign gate_open = enable || !reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
