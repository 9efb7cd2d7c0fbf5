# ----------------------------------------------------------------------------
# tall_a_span50.tcl  Tall outline: arrangement A with a leaf span of 50 um
# ----------------------------------------------------------------------------

source flow/trials/tall_a.tcl

set cts_cluster_span 50.0
