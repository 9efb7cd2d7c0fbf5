# ----------------------------------------------------------------------------
# fastb_leaf4_d85.tcl  Power revision: density 0.85, no SRAM clock buffers, sg13g2_buf_4 at the leaves
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density      0.85
set cts_sram_buffer  ""
set cts_leaf_buffers sg13g2_buf_4
