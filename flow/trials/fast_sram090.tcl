# ----------------------------------------------------------------------------
# fast_sram090.tcl  Trial of the 160 MHz level with the SRAM clocks 0.90 ns early
# ----------------------------------------------------------------------------

source flow/fast.tcl

set cts_sram_offset    0.90
