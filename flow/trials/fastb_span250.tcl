# ----------------------------------------------------------------------------
# fastb_span250.tcl  Power revision: the closing settings with a leaf span of 250 um
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf4_m20.tcl

set cts_cluster_span 250.0
