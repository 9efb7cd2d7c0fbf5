# ----------------------------------------------------------------------------
# tall_c_span100.tcl  Tall outline C with a leaf span of 100 um
# ----------------------------------------------------------------------------

source flow/tall.tcl

set cts_cluster_span 100.0
