// ----------------------------------------------------------------------------
// alc_ring.sv  Ring shift register, settings register and update toggle
// ----------------------------------------------------------------------------

module alc_ring
  import alc_pkg::*;
(
  input  logic                  clk_ring,
  input  logic                  ring_reset_n,
  input  logic                  scan_en,

  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_capture,
  input  logic                  ring_update,
  output logic                  ring_out,

  input  logic [FLAG_COUNT-1:0] flags,
  output logic [RING_BITS-1:0]  settings,
  output logic                  toggle
);

  // ==========================================================================
  // Flag synchronizers
  // ==========================================================================

  logic [FLAG_COUNT-1:0] flags_sync;

  for (genvar index = 0; index < FLAG_COUNT; index++) begin : g_flag
    alc_sync u_sync (
      .clk   (clk_ring),
      .rst_n (ring_reset_n),
      .d     (flags[index]),
      .q     (flags_sync[index])
    );
  end

  // ==========================================================================
  // Shift register
  // ==========================================================================
  // The ring inputs have no flop of their own and act at the edge that
  // samples them, so four clusters in a chain stay aligned bit for bit.

  logic                 shift_clk;
  logic [RING_BITS-1:0] shift_q;
  logic [RING_BITS-1:0] settings_q;

  alc_clock_gate u_shift_gate (
    .clk         (clk_ring),
    .reset_n     (ring_reset_n),
    .enable      (ring_capture || ring_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shift_q <= RING_RESET;
    end else if (ring_capture) begin
      shift_q <= {flags_sync, settings_q[SETTINGS_BITS-1:0]};
    end else begin
      shift_q <= {ring_in, shift_q[RING_BITS-1:1]};
    end
  end

  assign ring_out = shift_q[0];

  // ==========================================================================
  // Settings register and update toggle
  // ==========================================================================

  logic                 settings_clk;
  logic                 toggle_q;

  alc_clock_gate u_settings_gate (
    .clk         (clk_ring),
    .reset_n     (ring_reset_n),
    .enable      (ring_update),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      settings_q <= RING_RESET;
      toggle_q   <= 1'b0;
    end else begin
      settings_q <= shift_q;
      toggle_q   <= !toggle_q;
    end
  end

  assign settings = settings_q;
  assign toggle   = toggle_q;

endmodule
