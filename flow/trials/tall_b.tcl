# ----------------------------------------------------------------------------
# tall_b.tcl  Tall outline: arrangement B, the scratchpad pair north-west
# ----------------------------------------------------------------------------

source flow/tall.tcl

set macro_column_plan corner

# Built before the level took a span of 100 um
set cts_cluster_span 150.0
