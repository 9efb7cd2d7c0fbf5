# ----------------------------------------------------------------------------
# fastb_buf8_span150.tcl  Power revision: the settings of fastb_buf8_m20 with a leaf span of 150 um
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf8_m20.tcl

set cts_cluster_span 150.0
