# ----------------------------------------------------------------------------
# tall_c_m10.tcl  Tall outline C with 0.1 ns of setup margin in repair
# ----------------------------------------------------------------------------

source flow/tall.tcl

set repair_setup_margin 0.1
