# ----------------------------------------------------------------------------
# sp512_tree14_sram.tcl  Release 1.4 SRAM clock buffers without the reset tree
# ----------------------------------------------------------------------------

source flow/sp512.tcl

set gpl_density          0.75
set cts_sram_buffer      sg13g2_buf_8
set cts_sram_buffer_delay 0.15
