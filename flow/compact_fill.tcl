# ----------------------------------------------------------------------------
# compact_fill.tcl  Fill settings of the filled compact macro
# ----------------------------------------------------------------------------

source flow/compact.tcl

# ============================================================================
# Metal fill
# ============================================================================
# SG13G2 Layout Rules 5.18: Metal(n):filler 1.0 to 5.0 um wide, 0.42 um
# apart and from drawn metal. Shapes are width and height pairs, largest
# first; the router turns them along each layer's direction.
set fill_metal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_metal_shapes     {5.0 5.0 5.0 1.0 1.0 5.0 2.0 1.0 1.0 1.0}
set fill_metal_space      0.42
set fill_metal_clearance  0.42
set fill_metal_edge       1.0

# SG13G2 Layout Rules 5.23: TopMetal1:filler 5.0 to 10.0 um wide, 3.0 um
# apart and from drawn TopMetal1
set fill_top_layers       {TopMetal1}
set fill_top_shapes       {10.0 10.0 5.0 10.0 5.0 5.0}
set fill_top_space        3.0
set fill_top_clearance    3.0
set fill_top_edge         3.0

# ============================================================================
# Keep-outs
# ============================================================================
# Metal5 over an SRAM would load the memory's own Metal4 wiring, which its
# Liberty does not hold, so Metal1 to Metal5 stay clear of each outline.
# TopMetal1 fill crosses the SRAMs as the straps do.
set fill_sram_clearance   1.0
set fill_sram_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_pin_clearance    2.0

# Fill 0.42 um from the clock and port wires added 12.8% and 37.5% to those
# nets and took the fill margin at 1.2 times to -0.188 ns, so it keeps 1.0 um
# from them. Metal2 keeps 0.42 um, since 1.0 um took it under 35%.
set fill_net_clearance    1.0
set fill_net_classes      {clock ports}
set fill_net_layers       {Metal3 Metal4 Metal5 TopMetal1}

# The trunks of the clock tree, long wires on Metal4 and Metal5 that drive
# buffers alone, took the mean clock arrival 0.09 ns later and the port
# registers 0.03 ns further apart through the fill above and below them.
# Fill on the layers next to a trunk's keeps 1.0 um from it.
set fill_trunk_clearance  1.0
set fill_trunk_layers     {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ============================================================================
# Top-up
# ============================================================================
# Layers that the router's fill leaves under these densities, over the die
# and in any 800 um window, get more fill in the space left
set fill_aim_die          0.38
set fill_aim_window       0.28

# ============================================================================
# Front-end fill
# ============================================================================
# SG13G2 Layout Rules 5.6 and 5.9. Activ and GatPoly squares alternate on a
# checkerboard, so no GatPoly fill crosses Activ fill, and both keep 1.1 um
# from every cell, SRAM and drawn front-end shape.
set fill_front_pitch      4.4
set fill_activ_size       3.0
set fill_gatpoly_size     2.0
set fill_front_clearance  1.1
set fill_front_edge       1.0
