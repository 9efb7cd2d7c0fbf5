# ----------------------------------------------------------------------------
# fastb_d95_nosram.tcl  Power revision: density 0.95, no SRAM clock buffers
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density     0.95
set cts_sram_buffer ""
