# ----------------------------------------------------------------------------
# fastb_leaf4_sram.tcl  Power revision: density 0.95, SRAM clock buffers, sg13g2_buf_4 at the leaves
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density      0.95
set cts_leaf_buffers sg13g2_buf_4
