# ----------------------------------------------------------------------------
# fastb_buf8_span250.tcl  Power revision: the settings of fastb_buf8_m20 with a leaf span of 250 um
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf8_m20.tcl

set cts_cluster_span 250.0
