# ----------------------------------------------------------------------------
# compact_ne_span200.tcl  Compact outline B with a leaf span of 200 um
# ----------------------------------------------------------------------------

source flow/trials/compact_ne.tcl

set cts_cluster_span 200.0
