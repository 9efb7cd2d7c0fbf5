# ----------------------------------------------------------------------------
# fastb_buf16.tcl  Power revision: density 0.95, no SRAM clock buffers, a tree of sg13g2_buf_2, buf_4 and buf_16
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density        0.95
set cts_sram_buffer    ""
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16}
set cts_sram_tap_cells {sg13g2_buf_4 sg13g2_buf_16}
