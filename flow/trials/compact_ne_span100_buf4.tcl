# ----------------------------------------------------------------------------
# compact_ne_span100_buf4.tcl  Outline B, span 100 um, tree of buf_2 and buf_4
# ----------------------------------------------------------------------------

source flow/trials/compact_ne_span100.tcl

set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells {sg13g2_buf_4}
