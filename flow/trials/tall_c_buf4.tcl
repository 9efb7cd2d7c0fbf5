# ----------------------------------------------------------------------------
# tall_c_buf4.tcl  Tall outline C with the tree of buf_2 and buf_4 (set 1)
# ----------------------------------------------------------------------------

source flow/tall.tcl

# Arrangement C: outbound and scratchpad pairs together
set macro_column_order {u_spad u_obuf pocket u_ibuf}

set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells {sg13g2_buf_4}

# Built before the level took a span of 100 um
set cts_cluster_span 150.0
