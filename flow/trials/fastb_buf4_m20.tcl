# ----------------------------------------------------------------------------
# fastb_buf4_m20.tcl  Power revision: density 0.95, no SRAM clock buffers, a tree of sg13g2_buf_2 and buf_4, setup margin 0.2 ns, ECO at 1.2 times the capacitance
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density         0.95
set cts_sram_buffer     ""
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells  {sg13g2_buf_4}
set repair_setup_margin 0.2
set eco_fill_scale      1.2
