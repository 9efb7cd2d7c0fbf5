# ----------------------------------------------------------------------------
# compact_ne_span100.tcl  Compact outline B with a leaf span of 100 um
# ----------------------------------------------------------------------------

source flow/trials/compact_ne.tcl

set cts_cluster_span 100.0
