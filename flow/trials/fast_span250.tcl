# ----------------------------------------------------------------------------
# fast_span250.tcl  Trial of the 160 MHz level with a leaf span of 250 um
# ----------------------------------------------------------------------------

source flow/fast.tcl

set cts_cluster_span   250.0
