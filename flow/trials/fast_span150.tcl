# ----------------------------------------------------------------------------
# fast_span150.tcl  Trial of the 160 MHz level with a leaf span of 150 um
# ----------------------------------------------------------------------------

source flow/fast.tcl

set cts_cluster_span   150.0
