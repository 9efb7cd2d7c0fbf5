# ----------------------------------------------------------------------------
# tall_c_span200.tcl  Tall outline C with a leaf span of 200 um
# ----------------------------------------------------------------------------

source flow/tall.tcl

set cts_cluster_span 200.0
