# ----------------------------------------------------------------------------
# fast_b.tcl  Flow settings of the power revision of the 160 MHz level
# ----------------------------------------------------------------------------

source flow/fast.tcl

# ============================================================================
# Placement
# ============================================================================
# At 66% of the core the placer spread the registers over the whole band at
# a target of 0.75, and the clock tree and its wires with them.
set gpl_density 0.95

# ============================================================================
# Clock tree
# ============================================================================
# sg13g2_buf_16 and buf_8 took 3.8 of the 5.5 mW of the 1.4 tree, most of it
# at the levels that toggle every cycle. Without buf_16 the tree keeps its
# skew and port registers inside the aims; with buf_2 and buf_4 alone the
# ring's port registers spread by 0.136 ns.
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_sram_tap_cells {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_span   150.0

# The SRAM clock buffers kept the skew's move with span inside its aim on
# the 1.4 tree. The smaller tree keeps it without them.
set cts_sram_buffer ""

# ============================================================================
# Repair and ECO
# ============================================================================
# Setup margin in every repair, and the routed layout repaired with every
# capacitance 20% higher, for the fill aims (at least zero at 1.1 times, no
# worse than release 1.4 at 1.2 times).
set repair_setup_margin 0.2
set eco_fill_scale      1.2
