# ----------------------------------------------------------------------------
# fastb_buf8_m10.tcl  Power revision: density 0.95, no SRAM clock buffers, a tree of sg13g2_buf_2 to buf_8 with buf_2 and buf_4 at the leaves, setup margin 0.1 ns, ECO at 1.2 times the capacitance
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density         0.95
set cts_sram_buffer     ""
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffers    {sg13g2_buf_2 sg13g2_buf_4}
set repair_setup_margin 0.1
set eco_fill_scale      1.2
