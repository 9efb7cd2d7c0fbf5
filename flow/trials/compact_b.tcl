# ----------------------------------------------------------------------------
# compact_b.tcl  Compact outline B, straps at the first offset
# ----------------------------------------------------------------------------

source flow/compact.tcl

set pdn_tm1_offset     47.04
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_sram_tap_cells {sg13g2_buf_4 sg13g2_buf_8}
