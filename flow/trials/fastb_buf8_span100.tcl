# ----------------------------------------------------------------------------
# fastb_buf8_span100.tcl  Power revision: the settings of fastb_buf8_m20 with a leaf span of 100 um
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf8_m20.tcl

set cts_cluster_span 100.0
