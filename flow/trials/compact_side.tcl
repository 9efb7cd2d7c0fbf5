# ----------------------------------------------------------------------------
# compact_side.tcl  Compact outline S, scratchpad banks side by side
# ----------------------------------------------------------------------------

source flow/compact.tcl

set macro_spad_place   side
set pdn_tm1_offset     21.12
set cts_cluster_span   150.0
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_sram_tap_cells {sg13g2_buf_4 sg13g2_buf_8}
