// ----------------------------------------------------------------------------
// alc_power_tb.sv  Locked testbench with a value change dump
// ----------------------------------------------------------------------------

module alc_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  alc_cluster_tb bench ();

  // The window is printed only at the end of the run, so the whole run is
  // dumped and the window is cut out afterwards. Depth 2 holds the nets of
  // the design and the pins of its cells.
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
    end
  end

endmodule
