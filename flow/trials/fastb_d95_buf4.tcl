# ----------------------------------------------------------------------------
# fastb_d95_buf4.tcl  Power revision: density 0.95, no SRAM clock buffers,
# a tree of sg13g2_buf_2 and buf_4 below its root
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density        0.95
set cts_sram_buffer    ""
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells {sg13g2_buf_4}
