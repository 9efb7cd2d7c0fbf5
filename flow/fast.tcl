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
# ECO
# ============================================================================
# The bypass select paths lose about 0.27 ns with the capacitance 10% higher,
# so the routed layout is repaired at that scale.
set eco_fill_scale     1.1
