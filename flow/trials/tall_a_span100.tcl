# ----------------------------------------------------------------------------
# tall_a_span100.tcl  Tall outline: arrangement A with a leaf span of 100 um
# ----------------------------------------------------------------------------

source flow/trials/tall_a.tcl

set cts_cluster_span 100.0
