# ----------------------------------------------------------------------------
# tall_c_span100.tcl  Tall outline C with a leaf span of 100 um
# ----------------------------------------------------------------------------

source flow/tall.tcl

# Arrangement C: outbound and scratchpad pairs together
set macro_column_order {u_spad u_obuf pocket u_ibuf}

set cts_cluster_span 100.0
