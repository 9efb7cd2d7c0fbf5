# ----------------------------------------------------------------------------
# tall_c_leaf4_span100.tcl  Tall outline C, span 100 um, buf_4 at the register leaves
# ----------------------------------------------------------------------------

source flow/trials/tall_c_span100.tcl

set cts_leaf_buffers sg13g2_buf_4
