# ----------------------------------------------------------------------------
# fastb_span150.tcl  Power revision: the closing settings with a leaf span of 150 um
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf4_m20.tcl

set cts_cluster_span 150.0
