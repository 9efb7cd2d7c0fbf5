# ----------------------------------------------------------------------------
# tall_b_span100.tcl  Tall outline: arrangement B with a leaf span of 100 um
# ----------------------------------------------------------------------------

source flow/trials/tall_b.tcl

set cts_cluster_span 100.0
