# ----------------------------------------------------------------------------
# fast.tcl  Flow settings of the 160 MHz level
# ----------------------------------------------------------------------------

source flow/lp.tcl

# ============================================================================
# Placement
# ============================================================================
# The compute reset drives 5,188 pins. The placer's repair split it into
# chains of up to 27 buffers, so it is kept out of that repair and rebuilt
# as a tree before the repair stage.
set reset_tree_min_sinks 1000

# ============================================================================
# Clock tree
# ============================================================================
# An SRAM's clock wire detours round its pair and slowed the gated branches
# below its tap by up to 0.15 ns. Each SRAM gets a buffer of its own beside
# the tap, whose delay the tap choice allows for.
set cts_sram_buffer       sg13g2_buf_8
set cts_sram_buffer_delay 0.15

# ============================================================================
# ECO
# ============================================================================
# The bypass select paths lose about 0.27 ns with the capacitance 10% higher,
# so the routed layout is repaired at that scale.
set eco_fill_scale     1.1
