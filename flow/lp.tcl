# ----------------------------------------------------------------------------
# lp.tcl  Flow settings of the low-power derivative
# ----------------------------------------------------------------------------

source flow/dense.tcl

# ============================================================================
# Floorplan
# ============================================================================
# The outline of release 1.2 stays. The data holds and clock gates add about
# 13,000 um2 of cells, which bring its core to 66.4%.
set fp_utilization     0.664

# ============================================================================
# Clock tree
# ============================================================================
# With a leaf span of 250 um the tree of clk came out two levels deeper above
# the clock gates, 0.17 ns later and 0.7 mW higher in clock power than at
# 200 um, the span of least power among the four tried from 150 to 300 um.
set cts_cluster_span   200.0

# ============================================================================
# Routing
# ============================================================================
# The inbound pins' neighbours came down to Metal2 beside them, inside the
# 0.6 um clearance that the abstract opens along each pin.
set route_pin_guard    0.6
