# ----------------------------------------------------------------------------
# dense.tcl  Flow settings of the dense derivative
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ============================================================================
# Floorplan
# ============================================================================
# Cells 392,854 um2 and SRAMs 296,931 um2 over 65% give 1,061,208 um2, which
# at 1.3:1 is 1174.60 x 903.54 um. The height is rounded down to 239 rows,
# since 240 rows would put the die above 1,125,000 um2.
set fp_utilization     0.65
set fp_core_size       {1174.56 903.42}

# ============================================================================
# Power grid
# ============================================================================
# No strap within 30 um beside the end of an SRAM pair, where the wiring
# into the pair's channel turns. A strap's via stacks take about nine Metal2
# and Metal4 tracks, which overflowed the west end of the scratchpad pair.
set pdn_tm1_offset     39.12

# ============================================================================
# Placement
# ============================================================================
# The rows are 69% full after the scan swap
set gpl_density        0.75

# ============================================================================
# Clock tree
# ============================================================================
# An SRAM clock pin faces its pair's channel, so the wire from a tap above
# the pair detours round the other SRAM. SRAMs hang only on strong drivers
# above the leaves, one on each, and the reach counts the detour.
set cts_sram_tap_cells  {sg13g2_buf_8 sg13g2_buf_16}
set cts_sram_tap_leaves 0
set cts_sram_detour     1
set cts_sram_reach      600.0
set cts_sram_per_tap    1
