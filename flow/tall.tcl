# ----------------------------------------------------------------------------
# tall.tcl  Flow settings of the tall outline
# ----------------------------------------------------------------------------

source flow/fast_b.tcl

# ============================================================================
# Floorplan
# ============================================================================
# Cells 407,627 um2 and SRAMs 296,931 um2 in a die of at most 1,125,000 um2
# at 1.3:1 give 1,874 sites by 312 rows: core 899.52 x 1179.36 um, die
# 929.28 x 1209.60 um, 66.4% at the floorplan. One site more would put a
# strap on the core's east edge with no partner on the west edge.
set fp_core_size       {899.52 1179.36}
set fp_aspect          0.7627
set fp_die_aspect      {1.28 1.32}

# ============================================================================
# Macros
# ============================================================================
# Every pair stays stacked over its channel, down the east edge from the
# north: scratchpad, inbound pair, the stream pocket, outbound pair. With the
# outbound and scratchpad pairs together the layout drew 0.47 mW more after
# routing, and the crossbar's write paths kept over 0.5 ns in either order.
set macro_column_plan  column
set macro_column_order {u_spad u_ibuf pocket u_obuf}
set macro_pocket       297.0

# ============================================================================
# Pins
# ============================================================================
# The broadcast pins keep the span of the wide outline at nine tracks.
set pin_east_layers    {Metal3}
set pin_max_tracks     9
set pin_sides {
    vliw_ west  ring_ west  scan_ west  clk west  rst_ west  test_mode west
    sin_ east   sout_ east
}

# ============================================================================
# Clock tree
# ============================================================================
# The stream port registers lie at the east edge, about 900 um from the
# clock pin, and arrive last. A span of 100 um drew 0.7 mW less than 75 um.
set cts_cluster_span   100.0

# ============================================================================
# Power grid
# ============================================================================
# Straps symmetric about the die's vertical axis, a VSS strap on it, so that
# the chip meets the same straps in R0 and MY
set pdn_tm1_offset     49.76
set fp_mirror_y        1

