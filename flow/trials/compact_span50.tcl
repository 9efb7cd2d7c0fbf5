# ----------------------------------------------------------------------------
# compact_span50.tcl  Compact outline with a leaf span of 50 um
# ----------------------------------------------------------------------------

source flow/compact.tcl

set cts_cluster_span 50.0
