# ----------------------------------------------------------------------------
# compact_buf4_span150.tcl  Outline B, tree of buf_2 and buf_4, span 150 um
# ----------------------------------------------------------------------------

source flow/trials/compact_buf4.tcl

set cts_cluster_span 150.0
