# ----------------------------------------------------------------------------
# compact_span150.tcl  Compact outline with a leaf span of 150 um
# ----------------------------------------------------------------------------

source flow/compact.tcl

set cts_cluster_span 150.0
