# ----------------------------------------------------------------------------
# tall_c_m10.tcl  Tall outline C with 0.1 ns of setup margin in repair
# ----------------------------------------------------------------------------

source flow/tall.tcl

# Arrangement C: outbound and scratchpad pairs together
set macro_column_order {u_spad u_obuf pocket u_ibuf}

set repair_setup_margin 0.1

# Built before the level took a span of 100 um
set cts_cluster_span 150.0
