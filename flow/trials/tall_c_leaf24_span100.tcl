# ----------------------------------------------------------------------------
# tall_c_leaf24_span100.tcl  Tall outline C, span 100 um, buf_2 and buf_4 at the leaves
# ----------------------------------------------------------------------------

source flow/trials/tall_c_span100.tcl

set cts_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}
