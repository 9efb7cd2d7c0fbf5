# ----------------------------------------------------------------------------
# compact_buf4.tcl  Compact outline B with the tree of buf_2 and buf_4
# ----------------------------------------------------------------------------

source flow/trials/compact_b.tcl

set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells {sg13g2_buf_4}
