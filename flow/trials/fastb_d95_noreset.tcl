# ----------------------------------------------------------------------------
# fastb_d95_noreset.tcl  Power revision: density 0.95, neither the reset tree
# nor the SRAM clock buffers (to measure what the tree costs)
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density          0.95
set cts_sram_buffer      ""
set reset_tree_min_sinks 0
