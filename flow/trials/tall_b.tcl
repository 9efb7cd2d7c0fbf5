# ----------------------------------------------------------------------------
# tall_b.tcl  Tall outline: arrangement B, the scratchpad pair north-west
# ----------------------------------------------------------------------------

source flow/tall.tcl

set macro_column_plan corner
