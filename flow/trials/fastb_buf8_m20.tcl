# ----------------------------------------------------------------------------
# fastb_buf8_m20.tcl  Power revision: the settings of fastb_buf4_m20 with sg13g2_buf_8 in the tree
# ----------------------------------------------------------------------------

source flow/trials/fastb_buf4_m20.tcl

set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_sram_tap_cells {sg13g2_buf_4 sg13g2_buf_8}
