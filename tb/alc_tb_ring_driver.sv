// ----------------------------------------------------------------------------
// alc_tb_ring_driver.sv  Register ring driver with upstream cluster model
// ----------------------------------------------------------------------------

module alc_tb_ring_driver
  import alc_tb_pkg::*;
(
  input  logic clk_ring,
  input  logic ring_out,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Upstream cluster
  // ==========================================================================

  // The upstream shift register is a plain flop chain on clk_ring, so ring_in
  // changes right after the edge, as it would from the previous cluster.
  logic [86:0] upstream = '0;
  logic [86:0] load_value = '0;
  int          load_request = 0;
  int          load_done = 0;
  bit          ring_out_sampled = 1'b0;
  realtime     last_edge = 0;

  always @(posedge clk_ring) begin
    ring_out_sampled <= ring_out;
    last_edge <= $realtime;
    if (load_request != load_done) begin
      upstream  <= load_value;
      load_done <= load_request;
    end else if (ring_shift && !ring_capture) begin
      upstream <= {ring_out, upstream[86:1]};
    end
  end

  assign ring_in = upstream[0];

  // ==========================================================================
  // Driver state
  // ==========================================================================

  real     drive_delay = 5.0;
  int      update_count = 0;
  realtime last_update = 0;

  initial begin
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
  end

  // ==========================================================================
  // Ring cycles
  // ==========================================================================

  // Every task starts and ends drive_delay after a clk_ring edge.
  task automatic align();
    @(posedge clk_ring);
    #(drive_delay);
  endtask

  task automatic controls(bit shift, bit capture, bit update);
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    align();
    if (update) begin
      update_count++;
      last_update = last_edge;
    end
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) align();
  endtask

  task automatic load_upstream(logic [86:0] value);
    load_value = value;
    load_request++;
    align();
  endtask

  task automatic shift_in(int count);
    ring_shift = 1'b1;
    repeat (count) align();
    ring_shift = 1'b0;
  endtask

  task automatic shift_out(int count, output logic [86:0] value);
    value = '0;
    ring_shift = 1'b1;
    for (int i = 0; i < count; i++) begin
      align();
      value[i] = ring_out_sampled;
    end
    ring_shift = 1'b0;
  endtask

  // ==========================================================================
  // Settings access
  // ==========================================================================

  task automatic preload(logic [86:0] value);
    align();
    load_upstream(value);
    shift_in(RING_LENGTH);
  endtask

  task automatic write(logic [86:0] value);
    preload(value);
    controls(1'b0, 1'b0, 1'b1);
  endtask

  task automatic read(output logic [86:0] value);
    align();
    controls(1'b0, 1'b1, 1'b0);
    shift_out(RING_LENGTH, value);
  endtask

  function automatic void note_reset();
    update_count = 0;
  endfunction

endmodule
