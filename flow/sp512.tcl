# ----------------------------------------------------------------------------
# sp512.tcl  Flow settings of the scratchpad derivative
# ----------------------------------------------------------------------------

source flow/lp.tcl

# ============================================================================
# Macros
# ============================================================================
# The scratchpad banks stand side by side at the north edge with their pins
# facing the band, which leaves the whole band below them to the logic.
set macro_cell         {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_arrangement  side

# ============================================================================
# Floorplan
# ============================================================================
# Cells 407,193 um2 and SRAMs 357,394 um2 over 65% give 1,176,288 um2, which
# at 1.3:1 is 1236.60 x 951.23 um, rounded down to 2,576 sites and 251 rows.
set fp_utilization     0.65
set fp_core_size       {1236.48 948.78}

# ============================================================================
# Placement
# ============================================================================
# The clock tree follows the spread of the registers, and its power binds.
# At 65% the placer spreads the cells to its target density, so a higher
# target packs the registers and shortens the tree.
set gpl_density        0.95

# ============================================================================
# ECO
# ============================================================================
# The routed layout is repaired with every capacitance 20% higher, the
# chip's fill aim.
set eco_fill_scale     1.2
