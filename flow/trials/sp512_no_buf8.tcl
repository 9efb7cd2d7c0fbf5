# ----------------------------------------------------------------------------
# sp512_no_buf8.tcl  Release 1.4 tree options, tree without sg13g2_buf_8
# ----------------------------------------------------------------------------

source flow/sp512.tcl

set gpl_density          0.75
set reset_tree_min_sinks 1000
set cts_sram_buffer      sg13g2_buf_8
set cts_sram_buffer_delay 0.15
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16}
