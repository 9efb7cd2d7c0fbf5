# ----------------------------------------------------------------------------
# fastb_buf8_leaf.tcl  Power revision: the settings of fastb_buf8_m20 with sg13g2_buf_2 and buf_4 at the leaves
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf8_m20.tcl

set cts_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}
