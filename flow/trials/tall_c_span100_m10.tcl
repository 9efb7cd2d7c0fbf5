# ----------------------------------------------------------------------------
# tall_c_span100_m10.tcl  Tall outline C, leaf span 100 um, 0.1 ns of setup margin
# ----------------------------------------------------------------------------

source flow/trials/tall_c_span100.tcl

set repair_setup_margin 0.1
