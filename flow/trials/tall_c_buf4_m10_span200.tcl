# ----------------------------------------------------------------------------
# tall_c_buf4_m10_span200.tcl  Tall outline C, tree of buf_2 and buf_4, span 200 um
# ----------------------------------------------------------------------------

source flow/trials/tall_c_buf4_m10.tcl

set cts_cluster_span 200.0
