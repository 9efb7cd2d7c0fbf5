# ----------------------------------------------------------------------------
# compact.tcl  Flow settings of the compact outline
# ----------------------------------------------------------------------------

source flow/fast_b.tcl

# ============================================================================
# Floorplan
# ============================================================================
# Cells 407,627 um2 and SRAMs 296,931 um2 at 70% give 1,006,511 um2, which
# at 1.3:1 is 2,392 sites by 232 rows: core 1148.16 x 876.96 um, die
# 1177.92 x 907.20 um (1,068,609 um2), 69.98% at the floorplan.
set fp_utilization     0.70
set fp_aspect          1.3
set fp_core_size       {1148.16 876.96}
set fp_die_aspect      {1.28 1.32}
set fp_die_aspect_of   width

# ============================================================================
# Macros
# ============================================================================
# Stream pairs in the south corners as in release 1.6, the scratchpad pair
# above the outbound pair in the north-east corner. With the scratchpad pair
# centred on the north edge, global route left 142 gcell edges over
# capacity beside its south-west corner.
set macro_spad_place   north_east

# ============================================================================
# Power grid
# ============================================================================
# No strap within 30 um beside the open end of a pair, where the wiring
# into its channel turns: strap centres at core x = 49.04 + 50 n um, the
# nearest edges 30.40 um east of the inbound pair and 30.48 um west of the
# other two
set pdn_tm1_offset     49.04
set pdn_end_clearance  30.0

# ============================================================================
# Clock tree
# ============================================================================
# The tree of buf_2 and buf_4 (no buf_8) drew 0.72 mW less on the routed
# layout than release 1.6's tree at the same span, and its clock comes
# 0.36 ns later. Its VLIW port registers beside the clock pin arrive about
# 0.12 ns before the mean, against 0.10 ns with buf_8.
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4}
set cts_sram_tap_cells {sg13g2_buf_4}
set cts_cluster_span   100.0
