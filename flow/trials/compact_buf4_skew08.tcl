# ----------------------------------------------------------------------------
# compact_buf4_skew08.tcl  Outline B, tree of buf_2 and buf_4, skew limit 0.08 ns
# ----------------------------------------------------------------------------

source flow/trials/compact_buf4.tcl

set cts_max_skew 0.08
