# ----------------------------------------------------------------------------
# fastb_skew16.tcl  Power revision: the settings of fastb_buf4_m20 with a skew limit of 0.16 ns
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf4_m20.tcl

set cts_max_skew 0.16
