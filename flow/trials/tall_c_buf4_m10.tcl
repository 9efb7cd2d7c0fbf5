# ----------------------------------------------------------------------------
# tall_c_buf4_m10.tcl  Tall outline C, tree of buf_2 and buf_4, 0.1 ns of setup margin
# ----------------------------------------------------------------------------

source flow/trials/tall_c_buf4.tcl

set repair_setup_margin 0.1
