# ----------------------------------------------------------------------------
# fastb_d95_buf8.tcl  Power revision: density 0.95, no SRAM clock buffers,
# a tree of sg13g2_buf_2 to buf_8 below its root
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density     0.95
set cts_sram_buffer ""
set cts_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
