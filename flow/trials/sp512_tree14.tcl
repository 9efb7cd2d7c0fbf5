# ----------------------------------------------------------------------------
# sp512_tree14.tcl  Scratchpad derivative with the tree options of release 1.4
# ----------------------------------------------------------------------------

source flow/sp512.tcl

set gpl_density          0.75
set reset_tree_min_sinks 1000
set cts_sram_buffer      sg13g2_buf_8
set cts_sram_buffer_delay 0.15
