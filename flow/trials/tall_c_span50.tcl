# ----------------------------------------------------------------------------
# tall_c_span50.tcl  Tall outline C with a leaf span of 50 um
# ----------------------------------------------------------------------------

source flow/tall.tcl

# Arrangement C: outbound and scratchpad pairs together
set macro_column_order {u_spad u_obuf pocket u_ibuf}

set cts_cluster_span 50.0
