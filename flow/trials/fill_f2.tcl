# ----------------------------------------------------------------------------
# fill_f2.tcl  Fill trial F2: clock and port wires clear on every layer
# ----------------------------------------------------------------------------

source flow/compact_fill.tcl

set fill_net_layers       {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fill_trunk_clearance  0.0
