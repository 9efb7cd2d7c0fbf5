# ----------------------------------------------------------------------------
# fastb_buf4_d85.tcl  Power revision: density 0.85, no SRAM clock buffers, a tree of sg13g2_buf_2 and buf_4
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density        0.85
set cts_sram_buffer    ""
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells {sg13g2_buf_4}
