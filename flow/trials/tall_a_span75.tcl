# ----------------------------------------------------------------------------
# tall_a_span75.tcl  Tall outline: arrangement A with a leaf span of 75 um
# ----------------------------------------------------------------------------

source flow/trials/tall_a.tcl

set cts_cluster_span 75.0
