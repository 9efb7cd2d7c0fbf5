# ----------------------------------------------------------------------------
# compact_ne_span100_m10.tcl  Outline B, span 100 um, 0.1 ns repair margin
# ----------------------------------------------------------------------------

source flow/trials/compact_ne_span100.tcl

set repair_setup_margin 0.1
