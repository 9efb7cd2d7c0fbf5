# ----------------------------------------------------------------------------
# fastb_d95_span250.tcl  Power revision: density 0.95, no SRAM clock buffers,
# leaf span 250 um
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density      0.95
set cts_sram_buffer  ""
set cts_cluster_span 250.0
