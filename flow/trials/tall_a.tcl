# ----------------------------------------------------------------------------
# tall_a.tcl  Tall outline: arrangement A, the inbound pair above the pocket
# ----------------------------------------------------------------------------

source flow/tall.tcl

set macro_column_order {u_spad u_ibuf pocket u_obuf}

# Built before the level took a span of 100 um
set cts_cluster_span 150.0
