# ----------------------------------------------------------------------------
# compact_buf4_span50.tcl  Outline B, tree of buf_2 and buf_4, span 50 um
# ----------------------------------------------------------------------------

source flow/trials/compact_buf4.tcl

set cts_cluster_span 50.0
