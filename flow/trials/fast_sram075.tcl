# ----------------------------------------------------------------------------
# fast_sram075.tcl  Trial of the 160 MHz level with the SRAM clocks 0.75 ns early
# ----------------------------------------------------------------------------

source flow/fast.tcl

set cts_sram_offset    0.75
