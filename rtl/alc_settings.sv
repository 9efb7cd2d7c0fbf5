// ----------------------------------------------------------------------------
// alc_settings.sv  Settings in use on the compute clock
// ----------------------------------------------------------------------------

module alc_settings
  import alc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_reset_n,
  input  logic                  scan_en,

  input  logic [RING_BITS-1:0]  ring_settings,
  input  logic                  ring_toggle,
  input  logic                  reload,

  output logic [8:0]            sp0_lower,
  output logic [8:0]            sp0_upper,
  output logic [8:0]            sp1_lower,
  output logic [8:0]            sp1_upper,
  output logic [7:0]            in_threshold,
  output logic [7:0]            out_threshold,
  output logic [15:0]           in_frame,
  output logic [15:0]           out_frame,
  output logic [FLAG_COUNT-1:0] flag_clear
);

  // ==========================================================================
  // Update toggle
  // ==========================================================================
  // Both toggle flops are held in the ring reset, which drops the ring's own
  // toggle to 0 at the same time, so a ring reset never shows as an update.

  logic toggle_sync;
  logic toggle_seen_q;
  logic capture;

  alc_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (ring_reset_n),
    .d     (ring_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign capture = (toggle_sync != toggle_seen_q) || reload;

  // ==========================================================================
  // Settings in use
  // ==========================================================================

  logic                     settings_clk;
  logic [SETTINGS_BITS-1:0] settings_q;

  alc_clock_gate u_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_q <= RING_RESET[SETTINGS_BITS-1:0];
    end else begin
      settings_q <= ring_settings[SETTINGS_BITS-1:0];
    end
  end

  assign sp0_lower     = settings_q[RING_SP0_LOWER     +: 9];
  assign sp0_upper     = settings_q[RING_SP0_UPPER     +: 9];
  assign sp1_lower     = settings_q[RING_SP1_LOWER     +: 9];
  assign sp1_upper     = settings_q[RING_SP1_UPPER     +: 9];
  assign in_threshold  = settings_q[RING_IN_THRESHOLD  +: 8];
  assign out_threshold = settings_q[RING_OUT_THRESHOLD +: 8];
  assign in_frame      = settings_q[RING_IN_FRAME      +: 16];
  assign out_frame     = settings_q[RING_OUT_FRAME     +: 16];

  // Clear requests act once, in the capturing cycle
  assign flag_clear = capture ? ring_settings[RING_FLAGS +: FLAG_COUNT] : '0;

endmodule
