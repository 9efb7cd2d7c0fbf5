// ----------------------------------------------------------------------------
// alc_reset.sv  Reset synchronizers, port window and settings reload
// ----------------------------------------------------------------------------

module alc_reset (
  input  logic clk,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic test_mode,

  output logic reset_n,
  output logic ring_reset_n,
  output logic ring_reset_clk_n,

  output logic ports_open,
  output logic ports_open_next,
  output logic settings_reload
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic compute_sync_n;
  logic ring_sync_n;
  logic ring_clk_sync_n;

  alc_sync u_compute_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (compute_sync_n)
  );

  alc_sync u_ring_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  alc_sync u_ring_clk_sync (
    .clk   (clk),
    .rst_n (rst_ring_n),
    .d     (1'b1),
    .q     (ring_clk_sync_n)
  );

  // Test bypass
  assign reset_n          = test_mode ? rst_n      : compute_sync_n;
  assign ring_reset_n     = test_mode ? rst_ring_n : ring_sync_n;
  assign ring_reset_clk_n = test_mode ? rst_ring_n : ring_clk_sync_n;

  // ==========================================================================
  // Port window after a compute reset
  // ==========================================================================
  // The count is 0 in the first cycle after the release, which ends at the
  // third edge after rst_n rises, and reaches 5 at the seventh.

  localparam logic [2:0] WINDOW_OPEN = 3'd5;

  logic [2:0] window_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_q <= 3'd0;
    end else if (window_q != WINDOW_OPEN) begin
      window_q <= window_q + 3'd1;
    end
  end

  assign ports_open      = (window_q == WINDOW_OPEN);
  assign ports_open_next = (window_q == WINDOW_OPEN) || (window_q == WINDOW_OPEN - 3'd1);

  // ==========================================================================
  // Settings reload
  // ==========================================================================
  // The synchronized ring reset is read as data here so that the reload
  // falls on the third edge after rst_ring_n rises and never during the reset.

  logic ring_started_q;

  always_ff @(posedge clk or negedge ring_reset_clk_n) begin
    if (!ring_reset_clk_n) begin
      ring_started_q <= 1'b0;
    end else begin
      ring_started_q <= 1'b1;
    end
  end

  assign settings_reload = (window_q == 3'd0) || (ring_clk_sync_n && !ring_started_q);

endmodule
