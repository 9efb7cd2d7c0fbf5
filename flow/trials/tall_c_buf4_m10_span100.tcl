# ----------------------------------------------------------------------------
# tall_c_buf4_m10_span100.tcl  Tall outline C, tree of buf_2 and buf_4, span 100 um
# ----------------------------------------------------------------------------

source flow/trials/tall_c_buf4_m10.tcl

set cts_cluster_span 100.0
